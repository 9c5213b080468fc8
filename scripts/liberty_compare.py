#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_compare.py
# Hand-off timing views against extracted port timing
# ------------------------------------------------------------------------------
import argparse
import contextlib
import hashlib
import io
import json
import os
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing as flat  # noqa: E402
from check_common import Failure, finish, need, openroad  # noqa: E402

ROOT        = flat.ROOT
HANDOFF_DIR = ROOT / "build/handoff"
OUTPUT_DIR  = ROOT / "build/closure/liberty_compare"
SESSION_TCL = Path(__file__).resolve().with_suffix(".tcl")
CASE_DIR    = ROOT / "tests/cases/liberty_compare"
LEVELS      = ("eq_carrier", "otemanu_eq")
PARTITION   = "eq_carrier"
CORNERS     = ("slow", "fast")

# Largest difference between a view's arc and the extracted timing (ns).
# What remains on a matching view is the straight-line reading of an output's
# delay table at the pin's own load, at most 0.3 ps on both levels of run 31.
# A slow view written with the SPEF read before the SDC was up to 56 ps late
# on the partition's clock-to-output.
DIFFERENCE_LIMIT = 0.002

CHECK_TYPES = {"max": "setup", "min": "hold"}


# ------------------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------------------

def liberty_view(path, cell):
    """Pin capacitances and {(pin, timing type, related pin): {table: value or (index, values)}}."""
    text = need(path, "timing view").read_text()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise Failure(f"{path} holds no cell {cell}")
    capacitance, arcs = {}, {}
    pieces = re.split(r'\n\s*(?:pin|bus)\("([^"]+)"\)\s*\{', text[start:])
    for pin, body in zip(pieces[1::2], pieces[2::2]):
        found = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
        if found:
            capacitance[pin] = float(found.group(1))
        for group in body.split("timing() {")[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                raise Failure(f"{path}: a timing group of {pin} has no timing_type")
            tables = {}
            for name, table in re.findall(r"(\w+)\(\w+\)\s*\{(.*?)\}", group, re.S):
                values = re.search(r'values\("([^"]*)"\)', table)
                index = re.search(r'index_1\("([^"]*)"\)', table)
                if not values:
                    raise Failure(f"{path}: table {name} of {pin} has no values")
                numbers = [float(value) for value in values.group(1).split(",")]
                if index:
                    tables[name] = ([float(value) for value in index.group(1).split(",")], numbers)
                elif len(numbers) == 1:
                    tables[name] = numbers[0]
                else:
                    raise Failure(f"{path}: table {name} of {pin} has values but no index")
            arcs[(pin, kind.group(1), related.group(1) if related else "")] = tables
    if not arcs:
        raise Failure(f"{path} has no timing arc")
    return capacitance, arcs


def interpolate(table, load):
    """The table's value at a load, on the straight line through the two nearest points."""
    index, values = table
    if len(index) < 2:
        return values[0]
    step = 1
    while step < len(index) - 1 and index[step] < load:
        step += 1
    low, high = index[step - 1], index[step]
    return values[step - 1] + (load - low) * (values[step] - values[step - 1]) / (high - low)


# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

def read_listing(path):
    """Port clocks {clock: port} and the listing's INPUT, OTHER and OUTPUT lines as word lists."""
    lines = need(path, "session listing").read_text().splitlines()
    if not lines or lines[-1] != "DONE":
        raise Failure(f"{path} does not end with DONE; the session stopped early")
    clocks, records = {}, []
    sizes = {"CLOCK": 3, "INPUT": 10, "OTHER": 4, "OUTPUT": 8}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or sizes.get(words[0]) != len(words):
            raise Failure(f"{path}:{number}: unparsed line {line}")
        if words[0] == "CLOCK":
            clocks[words[1]] = words[2]
        else:
            records.append(words)
    if not clocks:
        raise Failure(f"{path} names no port clock")
    return clocks, records


def extracted_arcs(clocks, records):
    """{(pin, timing type, related pin): {table: ns}} as write_timing_model forms them, and counts to note."""
    arcs, counts = {}, {"inner": set(), "other": set(), "false": set()}

    def keep(key, table, value):
        tables = arcs.setdefault(key, {})
        tables[table] = max(tables.get(table, value), value)

    for words in records:
        try:
            if words[0] == "INPUT":
                _, port, edge, side, _, clock, clock_edge, data, latency, margin = words
                data, latency, margin = float(data), float(latency), float(margin)
                if clock not in clocks:
                    counts["inner"].add(port)
                    continue
                role = CHECK_TYPES[side]
                value = (data - latency if role == "setup" else latency - data) + margin
                kind = f"{role}_{'rising' if clock_edge == 'rise' else 'falling'}"
                keep((port, kind, clocks[clock]), f"{edge}_constraint", value)
            elif words[0] == "OTHER":
                counts["other"].add((words[1], CHECK_TYPES[words[3]]))
            else:
                _, port, edge, clock, clock_edge, arrival, _, state = words
                if clock not in clocks or clock_edge != "rise":
                    raise Failure(f"{port} is reached from {clock} {clock_edge}, "
                                  "where a rising port clock was asked for")
                if state != "timed":
                    counts["false"].add(port)
                keep((port, "rising_edge", clocks[clock]), f"cell_{edge}", float(arrival))
        except (KeyError, ValueError) as error:
            raise Failure(f"unparsed listing line {' '.join(words)} ({error})")
    return arcs, counts


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(view, listing, cell, tag):
    """Figures, misses and notes for one view against one session's listing."""
    capacitance, view_arcs = liberty_view(view, cell)
    clocks, records = read_listing(listing)
    measured, counts = extracted_arcs(clocks, records)
    clock_pins = set(clocks.values())

    compared_types = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge"}
    left_out = sorted({f"{kind} from {related or 'no pin'}" for (pin, kind, related) in view_arcs
                       if kind not in compared_types or related not in clock_pins})
    misses, worst, unmatched = [], {}, []
    for key in sorted(set(view_arcs) | set(measured)):
        pin, kind, related = key
        if kind not in compared_types or related not in clock_pins:
            continue
        if key not in view_arcs:
            misses.append(f"{tag}: {pin} has an extracted {kind} path from {related} but no arc in the view")
            continue
        if key not in measured:
            if (pin, kind.split("_")[0]) in counts["other"]:
                unmatched.append(f"{pin} {kind}")
            else:
                misses.append(f"{tag}: the view's {kind} arc of {pin} from {related} has no extracted path")
            continue
        for table, value in measured[key].items():
            if table not in view_arcs[key]:
                misses.append(f"{tag}: the view's {kind} arc of {pin} has no {table}")
                continue
            entry = view_arcs[key][table]
            if isinstance(entry, tuple):
                if pin not in capacitance:
                    raise Failure(f"{view}: output {pin} has no capacitance")
                entry = interpolate(entry, capacitance[pin])
            group = "clock_to_output" if kind.endswith("edge") else kind.split("_")[0]
            difference = round(entry - value, 6) + 0.0
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, f"{pin} {table}", entry, value)
            if abs(difference) > DIFFERENCE_LIMIT:
                misses.append(f"{tag}: {pin} {kind} {table} {entry:.4f} ns in the view, "
                              f"{value:.4f} ns extracted, {difference:+.4f} ns")

    figures = [(f"arcs_compared_{tag}", sum(len(tables) for tables in measured.values()), "{:.0f}")]
    for group in ("setup", "hold", "clock_to_output"):
        if group in worst:
            figures.append((f"worst_difference_ns_{tag}_{group}", worst[group][0], "{:+.4f}"))
    notes = [f"{tag}: worst {group} difference at {where}, {in_view:.4f} ns in the view, {extracted:.4f} ns extracted"
             for group, (_, where, in_view, extracted) in sorted(worst.items())]
    if left_out:
        notes.append(f"{tag}: view arcs not compared: {', '.join(left_out)}")
    if counts["inner"]:
        notes.append(f"{tag}: {len(counts['inner'])} inputs reach checks of clocks made inside the level, "
                     f"which the view cannot refer to (first {sorted(counts['inner'])[0]})")
    if unmatched:
        notes.append(f"{tag}: {len(unmatched)} view arcs not compared, whose worst extracted path ends at "
                     f"an output or a path delay and at no check: {', '.join(unmatched)}")
    if counts["false"]:
        notes.append(f"{tag}: {len(counts['false'])} outputs have arrivals only on paths that the SDC declares "
                     f"false, compared all the same (first {sorted(counts['false'])[0]})")
    return figures, misses, notes


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def handoff_files(handoff, level):
    """The level's manifest, with every file that the session reads checked against it."""
    folder = Path(handoff) / level
    manifest = json.loads(need(folder / "MANIFEST.json", "hand-off manifest").read_text())
    listed = {item["name"]: item["sha256"] for item in manifest["files"]}
    database = ROOT / manifest["database"]["path"]
    if sha256(need(database, "final database")) != manifest["database"]["sha256"]:
        raise Failure(f"{database} has changed since the views of {level} were written")
    return folder, listed, database


def checked(folder, listed, name):
    path = need(folder / name, "hand-off file")
    if name not in listed or sha256(path) != listed[name]:
        raise Failure(f"{path} is not the file that the manifest lists")
    return path


def session(args, level, corner):
    """Runs the timing session of one level and corner, and returns the view and the listing."""
    folder, listed, database = handoff_files(args.handoff, level)
    netlist = checked(folder, listed, f"{level}.v")
    libraries = [flat.PLATFORM / "lib" / flat.CORNERS[corner][0]] + flat.macro_liberty([netlist], corner)
    if level != PARTITION:
        partition_folder, partition_listed, _ = handoff_files(args.handoff, PARTITION)
        libraries.append(checked(partition_folder, partition_listed, f"{PARTITION}_{corner}.lib"))
    view = checked(folder, listed, f"{level}_{corner}.lib")

    settings = {
        "COMPARE_LIBERTY": " ".join(str(library) for library in libraries),
        "COMPARE_ODB":     str(database),
        "COMPARE_SDC":     str(checked(folder, listed, f"{level}_func.sdc")),
        "COMPARE_SPEF":    str(checked(folder, listed, f"{level}_{corner}.spef")),
        "COMPARE_LISTING": str(Path(args.output) / f"{level}_{corner}.listing"),
    }

    # The views were written in the flow's environment, which leaves scan
    # enable free where the level's settings say so.
    os.environ.pop("SCAN_ENABLE_FREE", None)
    config = need(ROOT / "flow" / level / "config.mk", "flow settings").read_text()
    if re.search(r"^\s*export\s+SCAN_ENABLE_FREE\s*\??=\s*1\s*$", config, re.M):
        settings["SCAN_ENABLE_FREE"] = "1"
    done = openroad(SESSION_TCL, settings, args.timeout, f"the {level} {corner} session")
    log = Path(args.output) / f"{level}_{corner}.log"
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise Failure(f"the {level} {corner} session failed; see {log}")
    return view, Path(settings["COMPARE_LISTING"])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Each level's slow and fast timing view against its extracted timing.")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--handoff", default=HANDOFF_DIR, help="folder of make handoff")
    parser.add_argument("--output", default=OUTPUT_DIR)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--view", help="compare this Liberty file with --listing, without a session")
    parser.add_argument("--listing", help="a session listing for --view")
    parser.add_argument("--cell", default=PARTITION, help="the cell of --view")
    parser.add_argument("--self-test", action="store_true", help="see the check fail on bad inputs")
    args = parser.parse_args()

    if args.self_test:
        return self_test()

    figures, misses, notes = [], [], []
    try:
        if args.view or args.listing:
            if not (args.view and args.listing):
                raise Failure("--view and --listing go together")
            pairs = [(Path(args.view), Path(args.listing), args.cell, "given")]
        else:
            Path(args.output).mkdir(parents=True, exist_ok=True)
            pairs = []
            for level in args.levels:
                for corner in args.corners:
                    view, listing = session(args, level, corner)
                    pairs.append((view, listing, level, f"{level}_{corner}"))
        for view, listing, cell, tag in pairs:
            found = compare(view, listing, cell, tag)
            figures += found[0]
            misses += found[1]
            notes += found[2]
    except Failure as error:
        return finish("liberty_compare", [], blocked=str(error))

    for name, value, form in figures:
        print(f"FIGURE {name} {form.format(value)}")
    for note in notes:
        print(f"# {note}")
    return finish("liberty_compare", misses, f"limit {DIFFERENCE_LIMIT} ns, {len(figures)} figures")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test():
    """A listing against a matching view, an altered view and a cut listing, each with its expected outcome."""
    listing = CASE_DIR / "case.listing"
    folder = tempfile.TemporaryDirectory()
    cut = Path(folder.name) / "cut.listing"
    cut.write_text("\n".join(need(listing, "case listing").read_text().splitlines()[:-1]) + "\n")
    cases = [
        ("the view that matches the listing", "good.lib", listing, 0, "liberty_compare: PASS"),
        ("a view with 46 ps more clock-to-output and a setup arc missing", "bad.lib", listing, 1,
         "MISS given: sym_valid rising_edge cell_rise"),
        ("a listing cut before its DONE line", "good.lib", cut, 2, "CANNOT RUN"),
    ]
    passed = True
    for label, view, path, expected, symptom in cases:
        sys.argv = [__file__, "--view", str(CASE_DIR / view), "--listing", str(path), "--cell", "case_block"]
        stream = io.StringIO()
        with contextlib.redirect_stdout(stream):
            code = main()
        good = code == expected and symptom in stream.getvalue()
        passed &= good
        verdict = "as expected" if expected == 0 else "seen to fail"
        print(f"{verdict if good else 'NOT AS EXPECTED'}: {label} (exit {code}, expected {expected})")
        for line in stream.getvalue().splitlines():
            if line.startswith(("MISS", "CANNOT RUN", "FIGURE")):
                print(f"  {line}")
    folder.cleanup()
    print(f"liberty_compare self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
