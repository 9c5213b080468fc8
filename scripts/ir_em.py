#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_em.py
# Static drop and current density at the grid margin
# ------------------------------------------------------------------------------
import argparse
import csv
import json
import math
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from check_common import Failure, finish, need, openroad

ROOT       = Path(__file__).resolve().parents[1]
TECH_LEF   = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
DUMP_TCL   = Path(__file__).resolve().with_suffix(".tcl")
OUTPUT_DIR = ROOT / "build/closure/ir_em"
CASE_DIR   = ROOT / "tests/cases/ir_em"

LEVELS = {
    "eq_carrier": (ROOT / "build/signoff/eq_carrier",
                   ROOT / "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/eco/6_final.odb"),
    "otemanu_eq": (ROOT / "build/signoff/otemanu_eq",
                   ROOT / "build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/eco/6_final.odb"),
}
PARTITION_INSTANCE = re.compile(r"u_carrier\d+$")

MARGIN        = 1.25    # on the peak interval's power
DROP_LIMIT_MV = 24.0    # 2% of 1.2 V, both levels together
DENSITY_SHARE = 0.70    # of the technology LEF's DC limit
SUPPLY_V      = 1.2     # the typical corner, at which sign-off solves the grid
TOLERANCE     = 0.0025  # um, for nodes on shape edges


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failure(f"unparsed number {text!r} in {where}")
    if not math.isfinite(value):
        raise Failure(f"{text!r} in {where} is not a finite number")
    return value


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    """{layer: {type, width, limit}} in LEF order; limit in mA/um (wires) or mA per cut."""
    layers = {}
    current = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = layers.setdefault(words[1], {"type": None, "width": None, "limit": None})
            name = words[1]
        elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
            current = None
        elif current is None:
            continue
        elif words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and current["width"] is None:
            current["width"] = number(words[1], f"{path}:{line_number}")
        elif words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"]:
                raise Failure(f"{path}:{line_number}: only AVERAGE DC limits are read: {line}")
            if len(words) == 4 and words[3] == ";":
                current["limit"] = number(words[2], f"{path}:{line_number}")
            else:
                raise Failure(f"{path}:{line_number}: DC limit tables (WIDTH, CUTAREA) are not read: {line}")
    known = {name: layer for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")}
    if not known:
        raise Failure(f"no routing or cut layer in {path}")
    return known


def cut_between(layers, bottom, top):
    names = list(layers)
    if bottom not in names or top not in names:
        raise Failure(f"layer {bottom} or {top} is not in the technology LEF")
    low, high = sorted((names.index(bottom), names.index(top)))
    cuts = [name for name in names[low + 1:high] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise Failure(f"{bottom} and {top} are not neighbours across one cut layer")
    return cuts[0]


# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

class Shapes:
    """Wires and vias of one net, bucketed along x for lookup."""

    BUCKET = 20.0

    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    def add(self, table, key, box, payload):
        for index in range(int(box[0] // self.BUCKET), int(box[2] // self.BUCKET) + 1):
            table[key][index].append((box, payload))

    def near(self, table, key, x):
        return table.get(key, {}).get(int(x // self.BUCKET), [])


def inside(point, box):
    return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)


def read_shapes(path):
    nets = defaultdict(Shapes)
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if not words:
                continue
            if words[0] == "wire" and len(words) == 7:
                box = tuple(number(value, where) for value in words[3:7])
                nets[words[1]].add(nets[words[1]].wires, words[2], box, None)
            elif words[0] == "via" and len(words) == 9:
                box = tuple(number(value, where) for value in words[5:9])
                cuts = int(number(words[4], where))
                if cuts < 1:
                    raise Failure(f"{where}: a via with no cut")
                key = tuple(sorted((words[2], words[3])))
                nets[words[1]].add(nets[words[1]].vias, key, box, [cuts, 0, box])
                # A via stack's landing pads carry current between its levels.
                for layer in key:
                    nets[words[1]].add(nets[words[1]].wires, layer, box, None)
            else:
                raise Failure(f"unparsed line {where}: {line.strip()}")
    if not nets:
        raise Failure(f"no supply shapes in {path}")
    return nets


def dump_shapes(name, odb, output, timeout):
    # Named after the level too: both levels' final databases are eco/6_final.odb,
    # and a name from the path alone let the top reuse the partition's shapes
    # (run 31 record, section 5).
    wires = output / f"{name}_{Path(odb).parent.name}_{Path(odb).stem}.wires"
    if wires.is_file() and wires.stat().st_mtime > Path(odb).stat().st_mtime:
        return wires
    settings = {"IR_EM_ODB": str(odb), "IR_EM_WIRES": str(wires)}
    done = openroad(DUMP_TCL, settings, timeout, f"the supply shapes of {odb}")
    if done.returncode != 0 or "WIRES DONE" not in done.stdout:
        raise Failure(f"could not read the supply shapes of {odb}: {(done.stdout + done.stderr)[-300:]}")
    return wires


# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

def figure_value(path, key, value):
    # sign-off 1.6 gives a check's figures as {"value": ..., "recorded": ...}
    if isinstance(value, dict):
        if "value" not in value:
            raise Failure(f"{path}: figure {key} has no value: {value}")
        value = value["value"]
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: figure {key} is not a number: {value!r}")
    return value


def report_figures(path):
    report = json.loads(need(path, "sign-off report").read_text())
    checks = report.get("checks", {})
    figures = dict(report.get("figures", {}))
    figures.update(checks.get("ir", {}).get("figures", {}))
    figures.update({key: value for key, value in checks.get("power", {}).get("figures", {}).items()
                    if key not in figures})
    figures = {key: figure_value(path, key, value) for key, value in figures.items()
               if not isinstance(value, str)}
    if "ir_drop_mv" not in figures:
        raise Failure(f"{path} has no ir_drop_mv figure (ir status: "
                      f"{report.get('checks', {}).get('ir', {}).get('status', 'not run')})")
    return figures


def read_voltages(path, extra=()):
    """(instance, voltage, then the extra columns as numbers) of every row of a voltage file."""
    with open(need(path, "voltage file")) as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage", *extra} - set(reader.fieldnames or [])
        if missing:
            raise Failure(f"{path} has no column {', '.join(sorted(missing))}")
        rows = []
        for line_number, row in enumerate(reader, 2):
            where = f"{path}:{line_number}"
            rows.append((row["Instance"].replace("\\", ""), number(row["Voltage"], where),
                         *(number(row[name], where) for name in extra)))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def is_ground(values, supply):
    return sorted(values)[len(values) // 2] < supply / 2


def read_drops(path, supply):
    """{instance: worst drop in V} of one net, and whether the net is a ground."""
    volts = {}
    for instance, value in read_voltages(path):
        volts.setdefault(instance, []).append(value)
    ground = is_ground([value for values in volts.values() for value in values], supply)
    drops = {instance: max(abs(value - (0.0 if ground else supply)) for value in values)
             for instance, values in volts.items()}
    return drops, ground


# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------

def read_currents(path):
    with open(need(path, "current file")) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            raise Failure(f"{path} does not start with the analysis' segment header")
        width_column = next((index for index, name in enumerate(header) if name.strip().lower().startswith("width")),
                            None)
        rows = []
        for line_number, row in enumerate(reader, 2):
            where = f"{path}:{line_number}"
            if len(row) != len(header):
                raise Failure(f"unparsed line {where}: {','.join(row)}")
            first = (row[0], number(row[1], where), number(row[2], where))
            second = (row[3], number(row[4], where), number(row[5], where))
            width = None
            if width_column is not None and row[width_column].strip():
                width = number(row[width_column], where)
            rows.append((first, second, abs(number(row[6], where)), width))
    if not rows:
        raise Failure(f"{path} has no segments")
    return rows


def wire_width(shapes, layer, first, second):
    """Width across the segment of the widest shape that holds both ends, or None."""
    horizontal = abs(first[2] - second[2]) <= TOLERANCE
    vertical = abs(first[1] - second[1]) <= TOLERANCE
    middle = ((first[1] + second[1]) / 2, (first[2] + second[2]) / 2)
    best = None
    for box, _ in shapes.near(shapes.wires, layer, middle[0]):
        if not (inside(first[1:], box) and inside(second[1:], box)):
            continue
        across = box[3] - box[1] if horizontal and not vertical else box[2] - box[0] if vertical and not horizontal \
            else min(box[2] - box[0], box[3] - box[1])
        best = across if best is None else max(best, across)
    return best


def find_via(shapes, layers, first, second):
    for point in (first, second):
        for box, via in shapes.near(shapes.vias, layers, point[1]):
            if inside(point[1:], box):
                return via
    return None


def densities(rows, shapes, lef, scale):
    """Worst share of the DC limit, per layer, and counts of segments judged on the LEF's minimum width."""
    via_rows = []
    for first, second, amps, width in rows:
        if first[0] != second[0]:
            via = find_via(shapes, tuple(sorted((first[0], second[0]))), first, second)
            if via is not None:
                via[1] += 1
            via_rows.append((first, second, amps, via))

    worst = {}
    fallback = defaultdict(int)

    def judge(layer, share, where):
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, where)

    for first, second, amps, width in rows:
        if first[0] != second[0]:
            continue
        layer = lef.get(first[0])
        if layer is None or layer["limit"] is None:
            raise Failure(f"layer {first[0]} has no DC limit in the technology LEF")
        if width is None:
            width = wire_width(shapes, first[0], first, second)
        if width is None:
            width = layer["width"]
            fallback[first[0]] += 1
        if not width:
            raise Failure(f"no width for a segment on {first[0]} at ({first[1]}, {first[2]})")
        share = 1e3 * amps * scale / width / layer["limit"]
        judge(first[0], share, f"{first[1]:.2f} {first[2]:.2f} to {second[1]:.2f} {second[2]:.2f}, "
                               f"{1e3 * amps * scale:.3g} mA over {width:.3g} um")

    for first, second, amps, via in via_rows:
        cut = cut_between(lef, first[0], second[0])
        if lef[cut]["limit"] is None:
            raise Failure(f"cut layer {cut} has no DC limit in the technology LEF")
        # The analysis splits a via array over a few parallel segments, so each
        # takes its share of the cuts. A via not in the database counts as one cut.
        if via is None:
            cuts = 1
            fallback[cut] += 1
        else:
            cuts = max(1.0, via[0] / max(1, via[1]))
        share = 1e3 * amps * scale / cuts / lef[cut]["limit"]
        judge(cut, share, f"{first[1]:.2f} {first[2]:.2f}, {1e3 * amps * scale:.3g} mA over {cuts:.3g} cuts")
    return worst, fallback


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def solved_figures(name, folder, supply):
    """report.json's figures, whose drop must have been solved at the given supply."""
    figures = report_figures(Path(folder) / "report.json")
    if figures.get("ir_drop_pct"):
        implied = 0.1 * figures["ir_drop_mv"] / figures["ir_drop_pct"]
        if abs(implied - supply) > 0.02 * supply:
            raise Failure(f"{name}: report.json's drop figures imply a {implied:.3f} V supply, not {supply} V "
                          "(give --supply)")
    return figures


def check_same_run(name, worst, figures):
    """The voltage files, whose worst drop is given in mV, must be the ones that the report's figure came from."""
    if worst < figures["ir_drop_mv"] * 0.99 - 1e-3:
        raise Failure(f"{name}: the voltage files give at most {worst:.3f} mV, but report.json has "
                      f"{figures['ir_drop_mv']:.3f} mV, so they are from another run")


def level_data(name, folder, odb, wires, output, args):
    folder = Path(folder)
    figures = solved_figures(name, folder, args.supply)
    supply = args.supply
    voltage_files = sorted((folder / "ir").glob("*.voltage.csv"))
    if not voltage_files:
        raise Failure(f"no voltage files in {folder / 'ir'}")
    if wires is None:
        wires = dump_shapes(name, need(odb, "routed database"), output, args.timeout)
    shapes = read_shapes(wires)
    nets = {}
    for voltage in voltage_files:
        net = voltage.name[:-len(".voltage.csv")]
        drops, ground = read_drops(voltage, supply)
        nets[net] = {"drops": drops, "ground": ground,
                     "currents": read_currents(folder / "ir" / f"{net}.current.csv")}
        if net not in shapes:
            raise Failure(f"{net} has no supply shapes in {wires}")
        # Every layer that carries the analysis' wire segments must have shapes of
        # the net, or the shapes are of another layout.
        layers = {first[0] for first, second, _, _ in nets[net]["currents"] if first[0] == second[0]}
        missing = sorted(layer for layer in layers if layer not in shapes[net].wires)
        if missing:
            raise Failure(f"{name}: {net} has segments on {', '.join(missing)} in its current file, "
                          f"but no shapes there in {wires}")
    worst = 1e3 * max(max(data["drops"].values()) for data in nets.values())
    check_same_run(name, worst, figures)
    return {"figures": figures, "supply": supply, "nets": nets, "shapes": shapes}


def scale_for(name, figures, peaks):
    """The margin on the peak interval's power, over the power that the files were solved at."""
    if name not in peaks:
        return MARGIN, None
    power = figures.get("power_mw")
    if not power:
        raise Failure(f"{name}: a peak power is given, but report.json has no power_mw")
    return MARGIN * peaks[name] / power, power


def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels together and current density, "
                                                 "at 1.25 times the peak interval's power.")
    parser.add_argument("--partition", default=LEVELS["eq_carrier"][0], help="partition's sign-off folder")
    parser.add_argument("--top", default=LEVELS["otemanu_eq"][0], help="top's sign-off folder")
    parser.add_argument("--partition-odb", default=LEVELS["eq_carrier"][1])
    parser.add_argument("--top-odb", default=LEVELS["otemanu_eq"][1])
    parser.add_argument("--partition-wires", help="supply shapes as ir_em.tcl writes them, instead of the database")
    parser.add_argument("--top-wires")
    parser.add_argument("--level", choices=("both", "partition"), default="both",
                        help="partition: density and the partition's own drop only")
    parser.add_argument("--peak-mw", action="append", default=[], metavar="LEVEL=MW",
                        help="peak interval power of a level, if the workload's power is not it")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="the power corner's supply (V)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--output", default=OUTPUT_DIR)
    parser.add_argument("--self-test", action="store_true", help="run the hand-made cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    try:
        return run(args)
    except Failure as error:
        print(f"ir_em: CANNOT RUN: {error}")
        return 2


def run(args):
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    lef = read_lef(need(args.lef, "technology LEF"))
    peaks = {}
    for item in args.peak_mw:
        level, _, value = item.partition("=")
        if level not in LEVELS:
            raise Failure(f"--peak-mw names no level: {item}")
        peaks[level] = number(value, "--peak-mw")

    levels = {"eq_carrier": level_data("eq_carrier", args.partition, args.partition_odb, args.partition_wires,
                                       output, args)}
    if args.level == "both":
        levels["otemanu_eq"] = level_data("otemanu_eq", args.top, args.top_odb, args.top_wires, output, args)

    misses, lines = [], []
    scales = {}
    for name, data in levels.items():
        scales[name], solved = scale_for(name, data["figures"], peaks)
        power = f", solved at {solved:g} mW" if solved else ""
        lines.append(f"# {name}: supply {data['supply']:.3f} V, scale {scales[name]:.3f}{power}, "
                     f"report.json ir_drop_mv {data['figures']['ir_drop_mv']:.3f}")

    # drop, the partition's on top of the top's at the partition's pins
    partition = levels["eq_carrier"]
    for net, own in sorted(partition["nets"].items()):
        inner = 1e3 * scales["eq_carrier"] * max(own["drops"].values())
        lines.append(f"FIGURE ir_drop_mv_eq_carrier_{net} {inner:.3f}")
        total = inner
        if "otemanu_eq" in levels:
            top = levels["otemanu_eq"]["nets"].get(net)
            if top is None:
                raise Failure(f"the top has no voltage file for {net}")
            at_pins = [value for instance, value in top["drops"].items() if PARTITION_INSTANCE.search(instance)]
            if not at_pins:
                raise Failure(f"the top's {net} voltages name no partition instance")
            at_partition = 1e3 * scales["otemanu_eq"] * max(at_pins)
            top_own = 1e3 * scales["otemanu_eq"] * max(top["drops"].values())
            total = max(at_partition + inner, top_own)
            lines.append(f"FIGURE ir_drop_mv_otemanu_eq_{net} {top_own:.3f}")
            lines.append(f"FIGURE ir_drop_mv_at_partition_{net} {at_partition:.3f}")
        lines.append(f"FIGURE ir_drop_mv_{net} {total:.3f}")
        if total > DROP_LIMIT_MV:
            misses.append(f"ir_drop_mv_{net} {total:.3f} mV against at most {DROP_LIMIT_MV} mV")

    # current density, per level and net
    for name, data in levels.items():
        for net, own in sorted(data["nets"].items()):
            worst, fallback = densities(own["currents"], data["shapes"][net], lef, scales[name])
            if not worst:
                raise Failure(f"{name} {net}: no segment was judged")
            layer, (share, where) = max(worst.items(), key=lambda item: item[1][0])
            key = f"em_pct_{name}_{net}"
            lines.append(f"FIGURE {key} {100 * share:.2f}")
            lines.append(f"# {key}: worst on {layer} at {where}")
            for other, (value, _) in sorted(worst.items()):
                lines.append(f"#   {other:10s} {100 * value:7.2f}%")
            if fallback:
                lines.append(f"# {key}: judged on the LEF's minimum width or one cut: "
                             + ", ".join(f"{count} on {other}" for other, count in sorted(fallback.items())))
            if share > DENSITY_SHARE:
                misses.append(f"{key} {100 * share:.2f}% against at most {100 * DENSITY_SHARE:.0f}% of the DC limit "
                              f"({layer} at {where})")

    print("\n".join(lines))
    return finish("ir_em", misses, ", ".join(levels))


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(args):
    """The hand-made good case must pass with known figures; the bad and broken ones must fail."""
    output = Path(args.output) / "self_test"
    broken = output / "broken"
    if broken.exists():
        shutil.rmtree(broken)
    shutil.copytree(CASE_DIR / "good" / "otemanu_eq", broken)
    with open(broken / "ir" / "VDD.current.csv", "a") as stream:
        stream.write("TopMetal2,100.0000,643.8200\n")

    def case(label, folder, top, expected, figures=None):
        command = [sys.executable, __file__, "--lef", str(args.lef), "--output", str(output),
                   "--partition", str(folder / "eq_carrier"), "--partition-wires", str(folder / "eq_carrier.wires"),
                   "--top", str(top), "--top-wires", str(folder / "otemanu_eq.wires")]
        done = subprocess.run(command, capture_output=True, text=True)
        found = dict(line.split()[1:3] for line in done.stdout.splitlines() if line.startswith("FIGURE "))
        good = done.returncode == expected and all(
            abs(float(found.get(key, "nan")) - value) < 0.01 for key, value in (figures or {}).items())
        print(f"{'as expected' if good else 'NOT AS EXPECTED'}: {label} (exit {done.returncode}, expected {expected})")
        for line in done.stdout.splitlines():
            if line.startswith(("MISS", "ir_em:")):
                print(f"  {line}")
        return good

    good = CASE_DIR / "good"
    bad = CASE_DIR / "bad"
    passed = case("good case", good, good / "otemanu_eq", 0, CASE_FIGURES)
    passed &= case("bad case: drop and TopMetal2 over their limits", bad, bad / "otemanu_eq", 1)
    passed &= case("broken case: a short line in a current file", good, broken, 2)
    mixed = output / "mixed"
    if mixed.exists():
        shutil.rmtree(mixed)
    shutil.copytree(good, mixed)
    shutil.copy(good / "eq_carrier.wires", mixed / "otemanu_eq.wires")
    passed &= case("broken case: the partition's shapes given for the top", mixed, mixed / "otemanu_eq", 2)
    print(f"ir_em self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# Worked out by hand in tests/cases/ir_em/README.rst.
CASE_FIGURES = {
    "ir_drop_mv_VDD": 12.5,
    "ir_drop_mv_VSS": 10.0,
    "em_pct_eq_carrier_VDD": 62.5,
    "em_pct_eq_carrier_VSS": 28.41,
    "em_pct_otemanu_eq_VDD": 62.5,
    "em_pct_otemanu_eq_VSS": 31.25,
}


if __name__ == "__main__":
    sys.exit(main())
