#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_metrics.py
# Utilization, insertion delay and skew per level
# ------------------------------------------------------------------------------
import argparse
import contextlib
import copy
import io
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing as flat  # noqa: E402
from check_common import Failure, finish, need, openroad  # noqa: E402

ROOT        = flat.ROOT
OUTPUT_DIR  = ROOT / "build/closure/clock_metrics"
AREA_TCL    = Path(__file__).resolve().with_name("clock_metrics_area.tcl")
SESSION_TCL = Path(__file__).resolve().with_suffix(".tcl")
CORE_CLOCK  = "clk_core"

# The floorplan check's ceiling for a placed partition, 52% at the floorplan
# plus what taps, repair and the tree add.
UTILIZATION_LIMIT = 62.0

# The partition's minimum port delays of -0.3 ns, counted from the mean clock
# arrival at its registers, are its hold budget at every data port. A path
# through two partition pins crosses two budgets. The spread of the whole
# clock is bound by neither and is only reported.
PORT_SKEW_LIMIT = 0.3
NON_DATA_PINS   = ("clk", "test_mode", "scan_en")
CASE_DIR        = ROOT / "tests/cases/clock_metrics"


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def config_value(level, name):
    text = need(ROOT / "flow" / level / "config.mk", "flow settings").read_text()
    found = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    if not found:
        raise Failure(f"flow/{level}/config.mk sets no {name}")
    return float(found.group(1))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def utilization(level, odb, args):
    log = Path(args.output) / f"area_{level}.log"
    settings = {"METRICS_ODB": str(need(odb, "routed database"))}
    done = openroad(AREA_TCL, settings, args.timeout, f"reading {odb}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "AREA DONE" not in done.stdout:
        raise Failure(f"could not read {odb}; see {log}")

    halo = config_value(level, "SRAM_HALO")
    core, macros, cells = None, [], None
    for line in done.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "CORE":
                core = [float(value) for value in words[1:5]]
            elif words[0] == "MACRO":
                grow = halo if words[2].startswith("RM_IHPSG13_") else 0.0
                box = [float(value) for value in words[3:7]]
                macros.append((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
            elif words[0] == "CELLS":
                cells = (int(words[1]), float(words[2]), int(words[3]))
        except (ValueError, IndexError):
            raise Failure(f"unparsed line in {log}: {line}")
    if core is None or cells is None or not cells[0]:
        raise Failure(f"no core or no cells in {odb}")

    clipped = [(max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
               for box in macros]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)
    return {"cells": cells[0], "cell_area": cells[1], "left_out": cells[2], "macros": len(macros),
            "free_area": free, "utilization": 100 * cells[1] / free, "halo": halo}


# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

def clock_sessions(args):
    """(level, corner, design) for each sta session to run."""
    jobs = []
    levels = ["eq_carrier"] + (["otemanu_eq"] if args.level == "top" else [])
    for level in levels:
        settings = copy.copy(args)
        settings.level = "partition" if level == "eq_carrier" else "top"
        netlists, spef, sdc_dir, top, partitions = flat.design(settings)
        for corner in args.corners:
            jobs.append((level, corner, (netlists, spef[corner], sdc_dir, top, partitions)))
    return jobs


def judge(level, corner, results, figures, misses, partitions):
    clocks = sorted({key[:-len("_sinks")] for key in results if key.endswith("_sinks")})
    if CORE_CLOCK not in clocks:
        misses.append(f"{level} {corner}: no register is clocked by a propagated {CORE_CLOCK}")
    for clock in clocks:
        tag = f"{level}_{clock}_{corner}"
        figures.append((f"sinks_{tag}", results[f"{clock}_sinks"], "{:.0f}"))
        figures.append((f"insertion_ns_{tag}", results[f"{clock}_insertion"], "{:.4f}"))
        figures.append((f"skew_ns_{tag}", results[f"{clock}_skew"], "{:.4f}"))
        for instance in partitions + ["own"]:
            key = f"{clock}_insertion_{instance}"
            if key in results:
                figures.append((f"insertion_ns_{tag}_{instance}", results[key], "{:.4f}"))


# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

PORT_TCL = r"""
# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# Registers by instance, and the mean arrival of each partition's registers.
# The arrays are named apart from those of the session that this follows.
foreach clock [array names arrivals] {
  foreach entry $arrivals($clock) {
    lassign $entry time pin
    set port_register([string range $pin 0 [expr {[string last / $pin] - 1}]]) [list $pin $clock $time]
    set owner [lindex [split $pin /] 0]
    if {$owner in $::flat(partitions)} {
      lappend partition_times($owner,$clock) $time
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set port_sequential([get_full_name [$pin instance]]) 1
}

set listing [open $::flat(report).ports w]
foreach key [lsort [array names partition_times]] {
  lassign [split $key ,] owner clock
  set times $partition_times($key)
  puts $listing "MEAN $owner $clock [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]"
}

# Tracing stops at pins held constant by case analysis.
set traced 0
foreach instance $::flat(partitions) {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} [string range $name [string length $instance/] end] {} port
    if {$port in $skipped_pins} continue
    incr traced
    set ends {}
    foreach end [get_fanin -to $pin -flat -startpoints_only] { lappend ends from $end }
    foreach end [get_fanout -from $pin -flat -endpoints_only] { lappend ends to $end }
    foreach {side end} $ends {
      if {[$end is_top_level_port]} {
        puts $listing "PORT $name $side [get_full_name $end]"
        continue
      }
      set cell [get_full_name [$end instance]]
      if {[info exists port_register($cell)]} {
        puts $listing "REG $name $side [join $port_register($cell)]"
      } elseif {[info exists port_sequential($cell)]} {
        puts $listing "UNMEASURED $name $side [get_full_name $end] [get_property [$end instance] ref_name]"
      } else {
        puts $listing "UNTIMED $name $side [get_full_name $end] [get_property [$end instance] ref_name]"
      }
    }
  }
}
puts $listing "PINS $traced"
close $listing
"""


def port_script(output):
    script = Path(output).resolve() / "clock_metrics_ports.tcl"
    script.write_text(f"set skipped_pins {{{' '.join(NON_DATA_PINS)}}}\n"
                      f"source {{{SESSION_TCL}}}\n" + PORT_TCL)
    return script


def read_ports(path):
    """Means, register ends per partition pin and side, and the other ends, from a session's listing."""
    means, pins, others = {}, {}, {"PORT": 0, "UNTIMED": 0, "UNMEASURED": []}
    traced = None
    for line in need(path, "port listing").read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "MEAN" and len(words) == 4:
                means[words[1]] = float(words[3])
            elif words[0] == "REG" and len(words) == 6 and words[2] in ("from", "to"):
                pin, side, register, clock, arrival = words[1:]
                pins.setdefault(pin, {"from": [], "to": []})[side].append((register, float(arrival)))
            elif words[0] == "PORT" and len(words) == 4 and words[2] in ("from", "to"):
                others["PORT"] += 1
            elif words[0] == "UNTIMED" and len(words) == 5 and words[2] in ("from", "to"):
                others["UNTIMED"] += 1
            elif words[0] == "UNMEASURED" and len(words) == 5 and words[2] in ("from", "to"):
                others["UNMEASURED"].append(f"{words[3]} ({words[4]}) through {words[1]}")
            elif words[0] == "PINS" and len(words) == 2:
                traced = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"unparsed line in {path}: {line}")
    if traced is None:
        raise Failure(f"{path} ends before its PINS line")
    if not traced:
        raise Failure(f"{path} traces no partition pin")
    if not means:
        raise Failure(f"{path} gives no mean arrival of a partition")
    return means, pins, others


def port_paths(means, pins):
    """{group: [(skew, launch, capture, pin)]} of every register pair joined through a partition pin."""

    # A partition register is taken at its partition's mean arrival, the
    # reference of the partition's port delays.
    partitions = {pin.split("/")[0] for pin in pins}

    def reference(register, arrival):
        owner = register.split("/")[0]
        if owner not in partitions:
            return "top", arrival
        if owner not in means:
            raise Failure(f"no mean arrival for the partition of {register}")
        return owner, means[owner]

    pairs = {}
    for pin, sides in pins.items():
        for launch, launch_time in sides["from"]:
            for capture, capture_time in sides["to"]:
                if (launch, capture) in pairs:
                    continue
                launch_owner, launch_reference = reference(launch, launch_time)
                capture_owner, capture_reference = reference(capture, capture_time)
                group = "top" if (launch_owner == "top") != (capture_owner == "top") else "partitions"
                pairs[(launch, capture)] = (group, capture_reference - launch_reference, pin)

    groups = {"top": [], "partitions": []}
    for (launch, capture), (group, skew, pin) in pairs.items():
        groups[group].append((skew, launch, capture, pin))
    return groups


def judge_ports(level, corner, groups, others, figures, misses):
    limits = {"top": PORT_SKEW_LIMIT, "partitions": 2 * PORT_SKEW_LIMIT}
    print(f"# {level} {corner}: {others['PORT']} ends at chip ports, {others['UNTIMED']} at constants, "
          f"diodes or cut arcs")
    if not groups["top"]:
        misses.append(f"{level} {corner}: no port path joins a top register and a partition register")
    for group, paths in groups.items():
        tag = f"{level}_{group}_{corner}"
        figures.append((f"port_paths_{tag}", len(paths), "{:.0f}"))
        if not paths:
            continue
        skew, launch, capture, pin = max(paths)
        figures.append((f"port_skew_ns_{tag}", skew, "{:.4f}"))
        print(f"# {level} {corner}: largest {group} port skew from {launch} to {capture} through {pin}")
        if skew > limits[group]:
            misses.append(f"port_skew_ns_{tag} {skew:.3f} ns against at most {limits[group]:g} ns "
                          f"(from {launch} to {capture} through {pin})")
    if others["UNMEASURED"]:
        misses.append(f"{level} {corner}: {len(others['UNMEASURED'])} port path ends have no measured arrival, "
                      f"first {others['UNMEASURED'][0]}")


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew per level.")
    flat.design_arguments(parser, OUTPUT_DIR)
    args = parser.parse_args()
    args.extra_sdc = []
    if args.self_test:
        return self_test(args)

    Path(args.output).mkdir(parents=True, exist_ok=True)
    try:
        jobs = clock_sessions(args)
        areas = {"eq_carrier": utilization("eq_carrier", Path(args.partition) / "6_final.odb", args)}
        if args.level == "top":
            areas["otemanu_eq"] = utilization("otemanu_eq", Path(args.top) / "6_final.odb", args)

        ports_tcl = port_script(args.output) if args.level == "top" else None

        def run(job):
            level, corner, (netlists, spef, sdc_dir, top, partitions) = job
            name = f"{level}_{corner}"
            listing = Path(args.output).resolve() / f"{name}.ports"
            listing.unlink(missing_ok=True)
            script = ports_tcl if partitions else SESSION_TCL
            results = flat.session(args, netlists, spef, sdc_dir, top, partitions, "func", corner, script, name)[1]
            ports = None
            if partitions:
                means, pins, others = read_ports(listing)
                ports = (port_paths(means, pins), others)
            return level, corner, partitions, results, ports

        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            outcomes = list(pool.map(run, jobs))
    except Failure as error:
        print(f"clock_metrics: CANNOT RUN: {error}")
        return 2

    figures, misses = [], []
    for level, area in areas.items():
        figures += [(f"utilization_pct_{level}", area["utilization"], "{:.2f}"),
                    (f"cell_area_um2_{level}", area["cell_area"], "{:.0f}"),
                    (f"free_core_area_um2_{level}", area["free_area"], "{:.0f}"),
                    (f"cells_{level}", area["cells"], "{:.0f}")]
        print(f"# {level}: {area['macros']} macros, {area['halo']:g} um SRAM halo, "
              f"{area['left_out']} fill, decap and tap cells left out")
        if area["utilization"] > UTILIZATION_LIMIT:
            misses.append(f"utilization_pct_{level} {area['utilization']:.2f}% against at most {UTILIZATION_LIMIT}%")
    for level, corner, partitions, results, ports in outcomes:
        judge(level, corner, results, figures, misses, partitions)
        if ports:
            judge_ports(level, corner, *ports, figures, misses)
        for key in sorted(results):
            if key.startswith("worst_"):
                print(f"# {level} {corner}: {key[len('worst_'):]} at {results[key]}")

    for name, value, form in figures:
        print(f"FIGURE {name} {form.format(value)}")
    return finish("clock_metrics", misses, ", ".join(areas))


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def listing_case(label, listing, expected, symptom, values=None):
    """Judges a port listing as a top session's, and compares exit code, symptom and figures."""
    figures, misses = [], []
    stream = io.StringIO()
    with contextlib.redirect_stdout(stream):
        try:
            means, pins, others = read_ports(listing)
            judge_ports("otemanu_eq", "slow", port_paths(means, pins), others, figures, misses)
            code = finish("clock_metrics", misses)
        except Failure as error:
            code = finish("clock_metrics", [], blocked=str(error))
    found = {name: value for name, value, form in figures}
    good = code == expected and symptom in stream.getvalue() and all(
        abs(found.get(name, float("nan")) - value) < 1e-6 for name, value in (values or {}).items())
    print(f"{'as expected' if good else 'NOT AS EXPECTED'}: {label} (exit {code}, expected {expected})")
    for line in stream.getvalue().splitlines():
        if line.startswith(("MISS", "CANNOT RUN")):
            print(f"  {line}")
    return good


def self_test(args):
    """Hand-made port listings, then the partition against a ceiling that it must miss and with a missing netlist."""
    output = Path(args.output) / "self_test"
    output.mkdir(parents=True, exist_ok=True)
    passed = True

    # port listings, good, bad and broken
    sample = CASE_DIR / "good.ports"
    text = need(sample, "self-test listing").read_text()
    truncated = output / "truncated.ports"
    truncated.write_text("".join(line for line in text.splitlines(True) if not line.startswith("PINS")))
    unmeasured = output / "unmeasured.ports"
    unmeasured.write_text(text + "UNMEASURED u_carrier0/smp_valid to u_carrier0/u_smpbuf0/A_DIN[0] "
                                 "RM_IHPSG13_1P_512x64_c2_bm_bist\n")
    passed &= listing_case("good listing", sample, 0, "clock_metrics: PASS", CASE_FIGURES)
    passed &= listing_case("bad listing: a top register 0.45 ns ahead of the partition", CASE_DIR / "bad.ports",
                           1, "MISS port_skew_ns_otemanu_eq_top_slow")
    passed &= listing_case("a listing without its PINS line", truncated, 2, "CANNOT RUN")
    passed &= listing_case("a port path ending at an SRAM", unmeasured, 1, "no measured arrival")

    # The union must not count overlapping halos twice.
    area = union_area([(0, 0, 10, 10), (5, 5, 15, 15), (20, 0, 30, 10)])
    good = abs(area - 275.0) < 1e-9
    passed &= good
    print(f"{'as expected' if good else 'NOT AS EXPECTED'}: union of three boxes {area:g} um2 (275)")

    global UTILIZATION_LIMIT
    ceiling = UTILIZATION_LIMIT
    base = ["--level", "partition", "--partition", str(args.partition), "--corners", "slow",
            "--output", str(output), "--timeout", str(args.timeout)]
    if args.partition_slow_spef:
        base += ["--partition-slow-spef", args.partition_slow_spef]
    cases = [
        ("the partition against a 1% utilization ceiling", 1.0, 1, "MISS utilization_pct",
         base + (["--partition-netlist", args.partition_netlist] if args.partition_netlist else [])),
        ("a missing partition netlist", ceiling, 2, "CANNOT RUN",
         base + ["--partition-netlist", str(output / "none.v")]),
    ]
    for label, limit, expected, symptom, argv in cases:
        UTILIZATION_LIMIT = limit
        sys.argv = [__file__] + argv
        stream = io.StringIO()
        with contextlib.redirect_stdout(stream):
            code = main()
        UTILIZATION_LIMIT = ceiling
        good = code == expected and symptom in stream.getvalue()
        passed &= good
        print(f"{'seen to fail' if good else 'NOT SEEN TO FAIL'}: {label} (exit {code}, expected {expected})")
        for line in stream.getvalue().splitlines():
            if line.startswith("MISS") or "CANNOT RUN" in line:
                print(f"  {line}")
    print(f"clock_metrics self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# Worked out by hand in tests/cases/clock_metrics/README.rst.
CASE_FIGURES = {
    "port_paths_otemanu_eq_top_slow":          3,
    "port_skew_ns_otemanu_eq_top_slow":        0.25,
    "port_paths_otemanu_eq_partitions_slow":   2,
    "port_skew_ns_otemanu_eq_partitions_slow": 0.50,
}


if __name__ == "__main__":
    sys.exit(main())
