#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_antennas.py
# Antenna areas for the pins of a partition's LEF abstract
# ------------------------------------------------------------------------------
"""Add ANTENNAGATEAREA and ANTENNADIFFAREA to the pins of a block's LEF.

    lef_antennas.py --lef BLOCK.lef --pins PINS.txt --cells CELL.lef ...

PINS.txt holds one line a pin, as write_views.tcl dumps it:

    NAME DIRECTION LAYER JOINED MASTER/PIN/DIRECTION ...

JOINED is 1 where every shape of the pin's net inside the block lies on the
pin's layer or below, 0 where a shape lies above it, and - before routing.
"""

import argparse
import re
import sys


def cell_areas(paths):
    """Largest gate and diffusion area of each pin of each cell."""
    areas = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                areas.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
                areas[master].setdefault(pin, [0.0, 0.0])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                areas[master][pin][slot] = max(areas[master][pin][slot], float(words[1]))
    return areas


def pin_areas(pins_path, areas):
    values = {}
    for number, line in enumerate(open(pins_path), 1):
        words = line.split()
        if len(words) < 4 or words[3] not in ("0", "1", "-"):
            sys.exit(f"lef_antennas: {pins_path}:{number}: unparsed line: {line.strip()}")
        name, direction, layer, joined = words[:4]
        gate = diff = 0.0
        for item in words[4:]:
            parts = item.split("/")
            if len(parts) != 3:
                sys.exit(f"lef_antennas: {pins_path}:{number}: unparsed item {item}")
            master, pin, pin_direction = parts
            if master not in areas or pin not in areas[master]:
                sys.exit(f"lef_antennas: {pins_path}:{number}: {master}/{pin} is in no cell LEF")
            cell_gate, cell_diff = areas[master][pin]
            if pin_direction == "INPUT":
                gate += cell_gate
            diff += cell_diff
        if direction == "INPUT" and words[4:] and gate == 0.0:
            sys.exit(f"lef_antennas: input {name} reaches pins without a gate area")
        values[name] = (direction, layer, joined, gate, diff)
    return values


def annotate(lef_path, values):
    lines = open(lef_path).read().split("\n")
    written = []
    seen = set()
    held = {"gate": 0, "diff": 0, "unjoined": 0, "unrouted": 0}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        written.append(line)
        if pin and words[:2] == ["USE", "SIGNAL"]:
            if pin not in values:
                sys.exit(f"lef_antennas: pin {pin} of the LEF has no entry")
            seen.add(pin)
            direction, layer, joined, gate, diff = values[pin]
            indent = re.match(r"\s*", line).group(0)
            # A diffusion that joins the pin above the pin's layer does not
            # protect the top's wires below that layer, and OpenROAD places
            # every area of a block pin on the pin's own shapes, so such a
            # pin is given no diffusion.
            if diff > 0 and joined == "1":
                written.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
                held["diff"] += 1
            elif diff > 0:
                held["unjoined" if joined == "0" else "unrouted"] += 1
            if gate > 0:
                written.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                written.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
                held["gate"] += 1
    missing = sorted(set(values) - seen)
    if missing:
        sys.exit(f"lef_antennas: {len(missing)} pins not in the LEF, first {missing[0]}")
    with open(lef_path, "w") as handle:
        handle.write("\n".join(written))
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()

    values = pin_areas(args.pins, cell_areas(args.cells))
    held = annotate(args.lef, values)
    print(f"lef_antennas: {held['gate']} pins with a gate area, {held['diff']} with a diffusion area; "
          f"diffusion left out on {held['unjoined']} pins joined above their layer "
          f"and {held['unrouted']} unrouted")


if __name__ == "__main__":
    main()
