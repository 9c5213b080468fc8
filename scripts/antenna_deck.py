#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_deck.py
# The kit's KLayout antenna deck on a merged layout
# ------------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from check_common import Failure, finish, need

ROOT       = Path(__file__).resolve().parents[1]
PDK        = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECK       = PDK / "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
TOP_GDS    = ROOT / "build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/eco/6_final.gds"
OUTPUT_DIR = ROOT / "build/closure/antenna_deck"
GENERATOR  = ROOT / "tests/cases/antenna_deck/make_layouts.py"

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS   = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# The stricter form of the deck counts a diode, or a driver's diffusion, only
# from the layer on which it joins the gate's net: each layer's ratio is
# taken where no diffusion over 0.16 um2 joins the net up to that layer, and
# the net-wide diode flag is dropped, so every marker is one of Ant.b or
# Ant.d against the ratio without a diode. Each edit must match the kit's
# deck once.
STRICT_EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# The strict form marks a gate at a ratio of 200 on a metal (Ant.b), the
# kit's limit without a diode. Its sums read a few per cent above the router's
# own count, and the sign-off tool's guide to closing (ihp-sg13g2 section)
# lets a ratio up to 220 stand for this form. A marker of Ant.b up to that
# ratio is therefore listed with its ratio and not counted as a miss; every
# other marker is.
STANDING = 220.0
# the deck's property that holds a marker's cumulative ratio, by layer
RATIO_KEY = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
PROPERTY = re.compile(r"^\[#(\w+)\] float: (-?\d+(?:\.\d*)?(?:e-?\d+)?)$")

# Every category that the deck writes, with or without markers. A report that
# lacks one is from a deck that stopped early or from another deck.
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])
SHOWN = 5
GEOMETRY = re.compile(r"(polygon|box|path|edge|edge-pair|text): ")
POINT    = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")


# ------------------------------------------------------------------------------
# Deck run
# ------------------------------------------------------------------------------

def strict_deck(output):
    """The stricter deck, written from the kit's into the output folder."""
    text = need(DECK, "kit antenna deck").read_text()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            raise Failure(f"{DECK} holds {old!r} {text.count(old)} times, not once: the strict deck cannot be made")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda found: f"{found.group(1)}script_dir = '{DECK.parent}'", text)
    if count != 1:
        raise Failure(f"{DECK} sets script_dir {count} times, not once: the strict deck cannot be made")
    output.mkdir(parents=True, exist_ok=True)
    path = output / "antenna_strict.drc"
    path.write_text(text)
    return path


def run_deck(gds, topcell, threads, timeout, output, strict=False):
    deck = strict_deck(output) if strict else need(DECK, "kit antenna deck")
    if shutil.which("klayout") is None:
        raise Failure("klayout is not on PATH")
    output.mkdir(parents=True, exist_ok=True)
    report = output / f"{topcell}.lyrdb"
    log = output / f"{topcell}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    started = time.time()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the deck took over {timeout:g} s on {gds} (log {log})")
    seconds = time.time() - started
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"\s*ERROR\b", line)]
    if done.returncode != 0 or errors:
        reason = errors[0].strip() if errors else (text.strip().splitlines() or ["no output"])[-1]
        raise Failure(f"the deck ended with exit code {done.returncode}: {reason} (log {log})")
    polygons = re.findall(r"Total no\. of polygons in the design is (\d+)", text)
    if len(polygons) != 1:
        raise Failure(f"no polygon count in {log}")
    if int(polygons[0]) == 0:
        raise Failure(f"the deck read no polygon of {topcell} in {gds}")
    return report, seconds, int(polygons[0])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def unquoted(name):
    name = (name or "").strip()
    return name[1:-1] if len(name) > 1 and name[0] == name[-1] == "'" else name


def location(item, path):
    """The centre of the marker's box, in um, with its cell."""
    cell = unquoted(item.findtext("cell"))
    values = [value.text or "" for value in item.iter("value")]
    points = [(float(x), float(y)) for value in values if GEOMETRY.match(value) for x, y in POINT.findall(value)]
    if not points:
        raise Failure(f"{path}: a marker of {unquoted(item.findtext('category'))} has no geometry: {values}")
    xs, ys = zip(*points)
    return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f}) in {cell}"


def ratio(item, category, path):
    """The cumulative ratio that an Ant.b marker of the strict form carries."""
    key = RATIO_KEY[category.split("_", 1)[1]]
    found = {}
    for value in item.iter("value"):
        match = PROPERTY.match((value.text or "").strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if key not in found:
        raise Failure(f"{path}: a marker of {category} carries no {key}")
    return found[key]


def read_report(path, ratios=False):
    """{category: [marker locations]} for every category of the report; with
    ratios, {category: [(location, ratio or None)]}."""
    need(path, "deck report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path} is not a readable report: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Failure(f"{path} has no categories or items section")
    markers = {unquoted(category.findtext("name")): [] for category in root.find("categories").iter("category")}
    missing = [name for name in CATEGORIES if name not in markers]
    if missing:
        raise Failure(f"{path} lacks the categories {', '.join(missing)}")
    for item in root.find("items").findall("item"):
        category = unquoted(item.findtext("category"))
        if category not in markers:
            raise Failure(f"{path}: a marker of the unknown category {category!r}")
        if not ratios:
            markers[category].append(location(item, path))
        elif category.startswith("Ant.b_"):
            markers[category].append((location(item, path), ratio(item, category, path)))
        else:
            markers[category].append((location(item, path), None))
    return markers


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="The kit's KLayout antenna deck on a merged layout; "
                                                 "passes when the report holds no marker.")
    parser.add_argument("--gds", default=TOP_GDS, help="merged layout")
    parser.add_argument("--topcell", default="otemanu_eq")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds for the deck")
    parser.add_argument("--output", default=OUTPUT_DIR)
    parser.add_argument("--strict", action="store_true",
                        help="the stricter deck, which counts a diode only from the layer that joins it")
    parser.add_argument("--self-test", action="store_true", help="run the deck on generated layouts")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    return check(args)


def check(args):
    lines, misses, blocked = [], [], None
    try:
        gds = need(args.gds, "merged layout").resolve()
        # KLayout takes a relative report path from the layout's folder
        report, seconds, polygons = run_deck(gds, args.topcell, args.threads, args.timeout,
                                             Path(args.output).resolve(),
                                             args.strict)
        if args.strict:
            return check_strict(args, gds, report, seconds, polygons)
        markers = read_report(report)
        lines.append(f"# {gds}, {polygons} polygons read, deck ran {seconds:.0f} s, report {report}")
        lines.append(f"FIGURE antenna_markers {sum(len(found) for found in markers.values())}")
        for category, found in markers.items():
            lines.append(f"FIGURE antenna_markers_{category} {len(found)}")
            for place in found[:SHOWN]:
                lines.append(f"#   {category} at {place}")
            if found:
                if len(found) == 1:
                    misses.append(f"{category}: 1 marker at {found[0]}")
                else:
                    misses.append(f"{category}: {len(found)} markers, the first listed above")
    except Failure as error:
        blocked = str(error)
    print("\n".join(lines))
    if args.strict:
        return finish("antenna_strict", misses, f"{args.topcell}, kit antenna deck, strict form", blocked=blocked)
    return finish("antenna_deck", misses, f"{args.topcell}, kit antenna deck", blocked=blocked)


def check_strict(args, gds, report, seconds, polygons):
    """The strict form: Ant.b markers up to STANDING are listed, the rest miss."""
    lines, misses, blocked = [], [], None
    try:
        markers = read_report(report, ratios=True)
        lines.append(f"# {gds}, {polygons} polygons read, strict deck ran {seconds:.0f} s, report {report}")
        lines.append(f"FIGURE antenna_markers {sum(len(found) for found in markers.values())}")
        over = standing = 0
        for category, found in markers.items():
            lines.append(f"FIGURE antenna_markers_{category} {len(found)}")
            for place, value in found[:SHOWN]:
                shown = "" if value is None else f", ratio {value:.2f}"
                lines.append(f"#   {category} at {place}{shown}")
            missed = [(place, value) for place, value in found if value is None or value > STANDING]
            standing += len(found) - len(missed)
            over += len(missed)
            if missed:
                place, value = max(missed, key=lambda pair: -1 if pair[1] is None else pair[1])
                worst = "" if value is None else f", up to a ratio of {value:.2f}"
                count = f"{len(missed)} marker{'' if len(missed) == 1 else 's'}"
                misses.append(f"{category}: {count} over {STANDING:g}{worst}, one at {place}")
        lines.append(f"FIGURE antenna_markers_standing {standing}")
        lines.append(f"FIGURE antenna_markers_missed {over}")
        if standing:
            lines.append(f"# {standing} markers of Ant.b at a ratio from 200 to {STANDING:g} stand")
    except Failure as error:
        blocked = str(error)
    print("\n".join(lines))
    return finish("antenna_strict", misses, f"{args.topcell}, kit antenna deck, strict form", blocked=blocked)


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(args):
    """The long wire must fail on Ant.b_Metal2, the short wire and the diode must pass, broken runs must not run."""
    output = Path(args.output).resolve() / "self_test"
    output.mkdir(parents=True, exist_ok=True)
    made = subprocess.run([sys.executable, str(GENERATOR), str(output)], capture_output=True, text=True)
    if made.returncode != 0:
        print(f"NOT AS EXPECTED: the generator failed: {(made.stdout + made.stderr).strip()[-400:]}")
        print(f"{'antenna_strict' if args.strict else 'antenna_deck'} self-test: FAIL")
        return 1

    def case(label, expected, layout, folder, extra=(), figures=None, reason=None):
        command = [sys.executable, __file__, "--gds", str(output / f"{layout}.gds"), "--topcell", "antenna_case",
                   "--threads", str(args.threads), "--output", str(output / folder)] + list(extra)
        if args.strict:
            command.append("--strict")
        done = subprocess.run(command, capture_output=True, text=True)
        found = dict(line.split()[1:3] for line in done.stdout.splitlines() if line.startswith("FIGURE "))
        good = done.returncode == expected and all(found.get(key) == value for key, value in (figures or {}).items())
        good &= reason is None or reason in done.stdout
        print(f"{'as expected' if good else 'NOT AS EXPECTED'}: {label} (exit {done.returncode}, expected {expected})")
        for line in done.stdout.splitlines():
            if line.startswith(("MISS", "CANNOT RUN", "antenna_deck:", "antenna_strict:")):
                print(f"  {line}")
        return good

    clean = {"antenna_markers": "0"}
    passed = case("long Metal2 wire, no diode", 1, "long_wire", "long_wire",
                  figures={"antenna_markers_Ant.b_Metal1": "0", "antenna_markers_Ant.b_Metal2": "1"}
                  | ({"antenna_markers_missed": "6"} if args.strict else {}))
    passed &= case("short Metal2 wire", 0, "short_wire", "short_wire", figures=clean)
    # a ratio of 210: over the kit's 200, within what the strict form lets stand
    if args.strict:
        passed &= case("medium Metal2 wire, ratio 210", 0, "medium_wire", "medium_wire",
                       figures={"antenna_markers_Ant.b_Metal2": "1", "antenna_markers_standing": "6",
                                "antenna_markers_missed": "0"})
    else:
        passed &= case("medium Metal2 wire, ratio 210", 1, "medium_wire", "medium_wire",
                       figures={"antenna_markers_Ant.b_Metal2": "1"})
    passed &= case("long Metal2 wire with a diode", 0, "long_wire_diode", "long_wire_diode", figures=clean)
    # a diode that only a Metal3 bridge joins: the kit's deck counts it for
    # the whole net, the strict form only from Metal3, and its sums from
    # Metal1 keep the Metal2 wire's ratio on every layer above
    if args.strict:
        passed &= case("long Metal2 wire, diode joined on Metal3", 1, "long_wire_high_diode", "long_wire_high_diode",
                       figures={"antenna_markers_Ant.b_Metal1": "0", "antenna_markers_Ant.b_Metal2": "1",
                                "antenna_markers_Ant.e_Metal2": "0"})
    else:
        passed &= case("long Metal2 wire, diode joined on Metal3", 0, "long_wire_high_diode", "long_wire_high_diode",
                       figures=clean)
    passed &= case("broken: a top cell not in the layout", 2, "long_wire", "no_top_cell",
                   ["--topcell", "no_such_cell"], reason="no_such_cell not found")
    passed &= case("broken: a time-out", 2, "long_wire", "time_out", ["--timeout", "0.01"], reason="took over")
    passed &= case("broken: no layout", 2, "no_such_layout", "no_layout", reason="is missing or empty")
    passed &= case("broken: a top cell with no shape", 2, "empty", "empty", reason="read no polygon")

    report = output / "long_wire" / "antenna_case.lyrdb"
    truncated = output / "truncated.lyrdb"
    truncated.unlink(missing_ok=True)
    try:
        text = need(report, "long wire's report").read_text()
        truncated.write_text(text[:len(text) // 2])
        read_report(truncated)
        print("NOT AS EXPECTED: a truncated report was read")
        passed = False
    except Failure as error:
        refused = truncated.is_file()
        passed &= refused
        print(f"{'as expected' if refused else 'NOT AS EXPECTED'}: a truncated report is refused ({error})")

    if args.strict:
        # a strict report whose markers lost their ratios must be refused
        stripped = output / "no_ratio.lyrdb"
        stripped.unlink(missing_ok=True)
        try:
            text = need(output / "medium_wire" / "antenna_case.lyrdb", "medium wire's report").read_text()
            stripped.write_text(re.sub(r"<value>\[#\w+\] float: [^<]*</value>", "", text))
            read_report(stripped, ratios=True)
            print("NOT AS EXPECTED: a report without ratios was read")
            passed = False
        except Failure as error:
            refused = stripped.is_file() and "carries no" in str(error)
            passed &= refused
            print(f"{'as expected' if refused else 'NOT AS EXPECTED'}: a report without ratios is refused ({error})")

    print(f"{'antenna_strict' if args.strict else 'antenna_deck'} self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
