#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# outline.py
# Partition outline from the synthesized netlist
# ------------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# scan twin of every register that synthesis maps
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path):
    text = Path(path).read_text()
    return {name: float(area) for name, area in
            re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?area\s*:\s*([\d.]+)", text)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(path):
    text = Path(path).read_text()
    cells = Counter(re.findall(r"^\s*(\w+)\s+\\?[\w.$\[\]/]+\s*\(", text, re.M))

    # Synthesis leaves one tie cell of each kind, and the floorplan gives every
    # tied pin its own (the reset pins of registers without a reset, mostly).
    for master, pin in (("sg13g2_tiehi", "L_HI"), ("sg13g2_tielo", "L_LO")):
        for net in re.findall(master + r"\s+\S+\s*\(\s*\." + pin + r"\(\s*(\S+?)\s*\)", text):
            loads = len(re.findall(r"\.\w+\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
            cells[master] += max(0, loads - 1)
    return cells


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--halo", type=float, default=12.0)
    parser.add_argument("--gap", type=float, default=40.0)
    parser.add_argument("--margin-x", type=float, default=4.8)
    parser.add_argument("--margin-y", type=float, default=3.78)
    parser.add_argument("--min-band", type=float, default=120.0)
    parser.add_argument("--aspect", type=float, default=7.0)
    parser.add_argument("--west", type=float, default=100.0)
    parser.add_argument("--middle", type=float, default=750.0)
    parser.add_argument("--east", type=float, default=40.0)
    parser.add_argument("--channel", type=float, default=40.0)
    parser.add_argument("--top-edge", type=float, default=3 * ROW_HEIGHT)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size (um), in place of the one derived here")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)

    # standard-cell area after buffer removal and scan replacement
    std_area = 0.0
    std_cells = 0
    registers = 0
    for master, count in cells.items():
        if master not in areas or master.startswith("sg13g2_buf_"):
            continue
        std_cells += count
        std_area += count * areas[SCAN_TWIN.get(master, master)]
        registers += count if master in SCAN_TWIN else 0
    if std_cells == 0:
        sys.exit(f"outline.py: no standard cells found in {args.netlist}")

    # two strips, the sample buffer on the outer side
    smpbuf = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    stat = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    strip_width = smpbuf[0] + args.gap + stat[0]
    strip_height = max(smpbuf[1], stat[1])
    blocked = 2 * ((smpbuf[0] + args.halo) * (smpbuf[1] + args.halo)
                   + (stat[0] + args.halo) * (stat[1] + args.halo))
    core_area = std_area / args.utilization + blocked

    # The height is chosen for the die, which is four partitions wide plus
    # the end regions, the middle region and two channels, and holds a row-free
    # edge strip above and below them. With w and h the partition's die size,
    # regions + 4 w = aspect (h + 2 edge) and w h = core area with margins.
    regions = args.west + args.middle + args.east + 2 * args.channel
    a = args.aspect
    b = 2 * a * args.top_edge + 2 * a * args.margin_y - regions - 8 * args.margin_x
    c = -4 * core_area
    core_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = max(core_height, 2 * (strip_height + args.halo) + args.min_band)
    core_height = snap_up(core_height, ROW_HEIGHT)

    # The strips keep the outer side, and the spare width widens the logic
    # band on the inner side.
    core_width = max(core_area / core_height, strip_width)
    core_width = snap_up(core_width, SITE_WIDTH)

    die_width = round(snap_up(core_width + 2 * args.margin_x, GRID), 3)
    die_height = round(snap_up(core_height + 2 * args.margin_y, GRID), 3)
    derived = f"# derived die {die_width:.3f} x {die_height:.3f} um"

    # The outline was frozen with the RTL, so a later netlist keeps it and
    # only its utilization moves.
    if args.die:
        die_width, die_height = args.die
        core_width = die_width - 2 * args.margin_x
        core_height = die_height - 2 * args.margin_y
    core = (args.margin_x, args.margin_y, args.margin_x + core_width, args.margin_y + core_height)
    utilization = std_area / (core_width * core_height - blocked)
    chip_width = regions + 4 * die_width
    chip_height = die_height + 2 * args.top_edge

    lines = [
        f"# {std_cells} cells ({registers} registers) without buffers, {std_area:.0f} um2 with scan",
        f"# core {core_width:.2f} x {core_height:.2f} um, {blocked:.0f} um2 under SRAMs and halos",
        f"# utilization {100 * utilization:.1f}%",
        f"# die {chip_width:.0f} x {chip_height:.0f} um ({chip_width / chip_height:.2f}:1)",
        derived,
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
