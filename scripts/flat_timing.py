#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing.py
# Flat timing across the hierarchy, every mode and corner
# ------------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import Failure, finish, need

ROOT           = Path(__file__).resolve().parents[1]
PLATFORM       = Path("/opt/orfs/flow/platforms/ihp-sg13g2")
SRAM_LIBERTY   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
PARTITION_DIR  = ROOT / "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/eco"
TOP_DIR        = ROOT / "build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/eco"
OUTPUT_DIR     = ROOT / "build/closure/flat_timing"
SESSION_TCL    = Path(__file__).resolve().with_suffix(".tcl")
FLAT_SDC       = {"func": Path(__file__).resolve().with_name("flat_timing_func.sdc")}
REFERENCE_CASE = ROOT / "tests/cases/flat_timing_reference"

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
MODES      = ("func", "shift")
PARTITIONS = [f"u_carrier{index}" for index in range(4)]
HOLD_PORTS = "smp* sym*_ready"

# Every slack must be at least zero. A few loaded nets can carry no
# parasitics in a routed design (pins joined by abutment), so a small count
# is allowed before the SPEF is taken to be misread.
SLACK_LIMIT       = 0.0
UNANNOTATED_LIMIT = 100


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def macro_liberty(netlists, corner):
    names = set()
    for netlist in netlists:
        names |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M))
    libraries = []
    for name in sorted(names):
        libraries.append(need(SRAM_LIBERTY / f"{name}_{CORNERS[corner][1]}.lib", "SRAM Liberty"))
    return libraries


def corner_spef(args, level, folder, corner, netlist):
    """The level's SPEF of one corner, as make spef-carrier and spef-top write it beside 6_final.odb."""
    given = getattr(args, f"{level}_{corner}_spef")
    spef = need(given or Path(folder) / f"6_final_{corner}.spef", f"{level} {corner} SPEF").resolve()
    # Refuse a SPEF older than its netlist, because it comes from an earlier
    # layout (the ECO rewrites 6_final.*).
    if spef.stat().st_mtime < Path(netlist).stat().st_mtime:
        raise Failure(f"{level} {corner} SPEF {spef} is older than {netlist}; extract the final layout again")
    return spef


def design(args):
    """Netlists, {corner: [(path, SPEF)]}, SDC folder, top module and partition instances."""
    partition = Path(args.partition)
    partition_netlist = need(args.partition_netlist or partition / "6_final.v", "partition netlist").resolve()
    if args.level == "partition":
        spef = {corner: [("", corner_spef(args, "partition", partition, corner, partition_netlist))]
                for corner in args.corners}
        return [partition_netlist], spef, ROOT / "flow/eq_carrier", "eq_carrier", []

    top = Path(args.top)
    top_netlist = need(args.top_netlist or top / "6_final.v", "top netlist").resolve()
    spef = {}
    for corner in args.corners:
        inner = corner_spef(args, "partition", partition, corner, partition_netlist)
        spef[corner] = ([("", corner_spef(args, "top", top, corner, top_netlist))]
                        + [(instance, inner) for instance in PARTITIONS])
    return [top_netlist, partition_netlist], spef, ROOT / "flow/otemanu_eq", "otemanu_eq", PARTITIONS


# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------

# The flow's antenna diodes are physical cells: 6_final.v leaves them out,
# while the extracted SPEF lists them among their nets' pins, and the timer
# then leaves those nets without parasitics (237 drivers in run 30). Each
# diode is made again in the session from the level's DEF, on the net of
# another pin that the DEF names on the same net.
ANTENNA_CELL = "sg13g2_antennanp"
ANTENNA_LOCK = threading.Lock()
ANTENNA_SCRIPTS = {}


def def_antennas(def_path):
    """[(diode, reference pin)] of a DEF, the reference being another instance pin or port on its net."""
    text = need(def_path, "DEF beside the netlist").read_text()
    diodes = set(re.findall(rf"^\s*-\s+(\S+)\s+{ANTENNA_CELL}\s", text, re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if diodes and not nets:
        raise Failure(f"{def_path} has antenna diodes but no NETS section")
    found = []
    for block in re.split(r"^\s*- ", nets.group(1) if nets else "", flags=re.M)[1:]:
        head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        mine = [inst for inst, pin in pins if inst in diodes]
        if not mine:
            continue
        others = [(inst, pin) for inst, pin in pins if inst not in diodes]
        if not others:
            raise Failure(f"{def_path}: the net of {mine[0]} joins nothing but diodes")
        # a plain instance name first, then any instance, then a port
        others.sort(key=lambda item: (item[0] == "PIN", "\\" in item[0]))
        inst, pin = others[0]
        reference = pin if inst == "PIN" else f"{inst}/{pin}"
        found += [(diode, reference) for diode in mine]
    if len(found) != len(diodes):
        raise Failure(f"{def_path}: {len(diodes)} antenna diodes, {len(found)} found on nets")
    return found


def antenna_script(netlists, partitions, output):
    """A Tcl file that makes every diode of the levels in the session, written once per run."""
    key = (tuple(str(item) for item in netlists), tuple(partitions), str(output))
    with ANTENNA_LOCK:
        if key in ANTENNA_SCRIPTS:
            return ANTENNA_SCRIPTS[key]
        levels = [("", Path(netlists[0]).with_name("6_final.def"))]
        if partitions:
            levels += [(f"{instance}/", Path(netlists[1]).with_name("6_final.def")) for instance in partitions]
        lines, count, parsed = [], 0, {}
        for prefix, def_path in levels:
            if def_path not in parsed:
                parsed[def_path] = def_antennas(def_path)
            for diode, reference in parsed[def_path]:
                lines.append(f"add_antenna {{{prefix}{diode}}} {{{prefix}{reference}}}")
                count += 1
        lines.append(f"result antenna_cells {count}")
        script = Path(output) / "antennas.tcl"
        script.write_text("\n".join(lines) + "\n")
        ANTENNA_SCRIPTS[key] = script
        return script


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_tool(command, script, log, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=log.parent, delete=False) as handle:
        handle.write(script)
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command + [handle.name], stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=log.parent)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran over {timeout} s; see {log}")
    finally:
        os.unlink(handle.name)
    text = log.read_text(errors="replace")
    if done.returncode != 0 or re.search(r"^Error", text, re.M):
        lines = [line for line in text.splitlines() if line.startswith("Error")] or text.splitlines()[-3:]
        raise Failure(f"{command[0]} failed ({done.returncode}): {' / '.join(lines)[:400]}; see {log}")
    return text


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def session(args, netlists, spef, sdc_dir, top, partitions, mode, corner, script=SESSION_TCL, name=None):
    """RESULT lines of one sta session as {name: value}, with WORST lines under their own names."""
    name = name or f"{mode}_{corner}"
    output = Path(args.output).resolve()
    liberty = [need(PLATFORM / "lib" / CORNERS[corner][0], "standard-cell Liberty")]
    liberty += macro_liberty(netlists, corner)
    sdc = need(sdc_dir / f"{mode}.sdc", "SDC")
    extra = [Path(item).resolve() for item in getattr(args, "extra_sdc", [])]
    if partitions and mode in FLAT_SDC:
        extra.insert(0, need(FLAT_SDC[mode], "flat exceptions"))
    pairs = [item for pair in spef for item in pair]
    output.mkdir(parents=True, exist_ok=True)
    antennas = antenna_script(netlists, partitions, output)
    header = "\n".join([
        f"set ::flat(liberty)    {tcl_list(liberty)}",
        f"set ::flat(netlists)   {tcl_list(netlists)}",
        f"set ::flat(top)        {top}",
        f"set ::flat(spef)       {tcl_list(pairs)}",
        f"set ::flat(sdc)        {{{sdc}}}",
        f"set ::flat(extra_sdc)  {tcl_list(extra)}",
        f"set ::flat(partitions) {tcl_list(partitions)}",
        f"set ::flat(ports)      {{{HOLD_PORTS}}}",
        f"set ::flat(report)     {{{output / name}}}",
        f"set ::flat(antennas)   {{{antennas}}}",
        f"source {script}",
        ""])
    text = run_tool(["sta", "-no_init", "-no_splash", "-exit"], header, output / f"{name}.log", args.timeout)
    if "SESSION DONE" not in text:
        raise Failure(f"the {name} session stopped early; see {output / name}.log")
    results = {}
    for line in text.splitlines():
        if line.startswith("RESULT "):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"unparsed line in {name}.log: {line}")
            try:
                results[fields[1]] = float(fields[2])
            except ValueError:
                raise Failure(f"unparsed value in {name}.log: {line}")
        elif line.startswith("WORST "):
            fields = line.split(maxsplit=2)
            if len(fields) != 3:
                raise Failure(f"unparsed line in {name}.log: {line}")
            results[f"worst_{fields[1]}"] = fields[2]
        elif line.startswith("REFERENCE "):
            fields = line.split()
            if len(fields) != 5:
                raise Failure(f"unparsed line in {name}.log: {line}")
            try:
                top_mean, all_mean = float(fields[3]), float(fields[4])
            except ValueError:
                raise Failure(f"unparsed value in {name}.log: {line}")
            results[f"reference_{fields[1]}"] = (f"{fields[2]}, mean {top_mean:.4f} ns over the top, "
                                                 f"{all_mean:.4f} ns over all")
    return name, results


# ------------------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------------------

def judge(name, results, partitions):
    """FIGURE lines and the misses of one session."""
    figures, misses = [], []

    def figure(key, limit=None, above=True, unit="ns"):
        if key not in results:
            misses.append(f"{name}: no {key} in the session's results")
            return
        value = results[key]
        if abs(value) > 1e20:
            misses.append(f"{name}: {key} is unconstrained ({value:g})")
            return
        figures.append((f"{key}_{name}", value, unit))
        if limit is not None and (value < limit if above else value > limit):
            shown = f"{value:.3f} ns" if unit == "ns" else f"{value:.0f} {unit}"
            misses.append(f"{name}: {key} {shown} against {'at least' if above else 'at most'} {limit}")

    for check in ("setup", "hold", "port_hold", "recovery", "removal"):
        figure(f"{check}_wns", SLACK_LIMIT)
        figure(f"{check}_tns")
    figure("unannotated_drivers", UNANNOTATED_LIMIT, above=False, unit="drivers")
    figure("leaf_cells", unit="cells")

    ports, timed = results.get("port_count", 0), results.get("port_hold_timed", 0)
    if ports == 0:
        misses.append(f"{name}: no port matches {HOLD_PORTS}")
    elif timed < ports:
        misses.append(f"{name}: {ports - timed:.0f} of {ports:.0f} sample and ready ports have no hold path")
    if results.get("async_pins", 0) == 0:
        misses.append(f"{name}: no register has an asynchronous reset pin")
    for instance in partitions:
        if results.get(f"leaf_cells_{instance}", 0) == 0:
            misses.append(f"{name}: {instance} has no leaf cells")
    return figures, misses


def design_arguments(parser, output):
    """Options for the results of both levels, the sessions and the reports, as clock_metrics.py takes them too."""
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--top", default=TOP_DIR, help="top's result folder")
    parser.add_argument("--partition", default=PARTITION_DIR, help="partition's result folder")
    for level in ("top", "partition"):
        parser.add_argument(f"--{level}-netlist")
        for corner in sorted(CORNERS):
            parser.add_argument(f"--{level}-{corner}-spef", help=f"instead of 6_final_{corner}.spef")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, at most 4")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--output", default=output)
    parser.add_argument("--self-test", action="store_true", help="see the check fail on bad inputs")


def main():
    parser = argparse.ArgumentParser(description="Flat setup, hold, recovery and removal over both modes and corners.")
    design_arguments(parser, OUTPUT_DIR)
    parser.add_argument("--extra-sdc", action="append", default=[], help="read after the mode's SDC")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)

    Path(args.output).mkdir(parents=True, exist_ok=True)
    try:
        netlists, spef, sdc_dir, top, partitions = design(args)
        jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            outcomes = list(pool.map(lambda job: session(args, netlists, spef[job[1]], sdc_dir, top, partitions, *job),
                                     jobs))
    except Failure as error:
        print(f"flat_timing: CANNOT RUN: {error}")
        return 2

    misses = []
    for name, results in outcomes:
        figures, found = judge(name, results, partitions)
        for key, value, unit in figures:
            print(f"FIGURE {key} {value:.0f}" if unit != "ns" else f"FIGURE {key} {value:.4f}")
        if "worst_port_hold" in results:
            print(f"# {name}: worst sample or ready port {results['worst_port_hold']}")
        for key in sorted(key for key in results if key.startswith("reference_")):
            print(f"# {name}: {key[len('reference_'):]} port delays from {results[key]}")
        misses += found
    return finish("flat_timing", misses, f"{args.level}, {len(outcomes)} sessions, reports in {args.output}")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(args):
    """Four bad inputs at the partition level and one at the top, each of which must fail."""
    output = Path(args.output) / "self_test"
    output.mkdir(parents=True, exist_ok=True)
    partition = Path(args.partition)
    netlist = args.partition_netlist or str(partition / "6_final.v")
    hold = output / "hold_uncertainty.sdc"
    hold.write_text("set_clock_uncertainty -hold 3.0 [all_clocks]\n")
    common = [sys.executable, __file__, "--level", "partition", "--partition-netlist", netlist,
              "--modes", "func", "--corners", "fast", "--timeout", str(args.timeout)]
    spef = ["--partition-fast-spef", args.partition_fast_spef] if args.partition_fast_spef else []

    # A result folder that holds the flow's nominal SPEF but no corner SPEF.
    nominal = output / "nominal_only"
    nominal.mkdir(exist_ok=True)
    for name in ("6_final.v", "6_final.odb", "6_final.spef"):
        link = nominal / name
        if link.is_symlink() or link.exists():
            link.unlink()
        if (partition / name).is_file():
            link.symlink_to(partition / name)

    # A DEF whose extra diode sits on a net with a pin that the netlist lacks.
    bad_def = output / "bad_def"
    bad_def.mkdir(exist_ok=True)
    # The netlist is copied with its date, because the session finds the DEF
    # beside the netlist's real path, and the SPEF must not be older.
    for name in ("6_final.v", "6_final_fast.spef"):
        link = bad_def / name
        if link.is_symlink() or link.exists():
            link.unlink()
    shutil.copy2(need(partition / "6_final.v", "partition netlist"), bad_def / "6_final.v")
    if (partition / "6_final_fast.spef").is_file():
        (bad_def / "6_final_fast.spef").symlink_to((partition / "6_final_fast.spef").resolve())
    text = need(partition / "6_final.def", "partition DEF").read_text()
    text = re.sub(r"^(COMPONENTS \d+ ;\n)", rf"\1    - ANTENNA_SELF_TEST {ANTENNA_CELL} + PLACED ( 0 0 ) N ;\n",
                  text, count=1, flags=re.M)
    text = re.sub(r"^(NETS \d+ ;\n)", r"\1    - self_test_net ( ANTENNA_SELF_TEST A ) ( no_such_cell A ) + USE SIGNAL ;\n",
                  text, count=1, flags=re.M)
    (bad_def / "6_final.def").write_text(text)

    # A top with no register of its own, where the helper's pick would fall
    # inside a partition. The SPEF files are copied after the netlists so
    # that none is older.
    reference = output / "no_top_register"
    for level in ("top", "partition"):
        folder = reference / level
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("6_final.v", "6_final.def", "6_final_fast.spef"):
            shutil.copy(need(REFERENCE_CASE / level / name, "self-test file"), folder / name)

    stale = output / "stale_fast.spef"
    stale.write_text("*SPEF \"IEEE 1481-1998\"\n")
    os.utime(stale, (0, 0))

    cases = [
        ("3 ns of hold uncertainty", 1, "hold_wns",
         common + ["--partition", str(partition), "--output", str(output / "hold"), "--extra-sdc", str(hold)] + spef),
        ("a folder with the nominal 6_final.spef only", 2, "partition fast SPEF",
         common + ["--partition", str(nominal), "--output", str(output / "nominal")]),
        ("a SPEF older than the netlist", 2, "older than",
         common + ["--partition", str(partition), "--output", str(output / "stale"),
                   "--partition-fast-spef", str(stale)]),
        ("a DEF diode on a pin that the netlist lacks", 2, "no pin no_such_cell/A",
         [item for item in common if item != netlist and item != "--partition-netlist"]
         + ["--partition", str(bad_def), "--output", str(output / "bad_def_run")]),
        ("a top with no register on its clock", 2, "reaches no register of the top",
         [sys.executable, __file__, "--top", str(reference / "top"), "--partition", str(reference / "partition"),
          "--modes", "shift", "--corners", "fast", "--timeout", str(args.timeout),
          "--output", str(output / "no_top_register_run")]),
    ]
    passed = True
    for label, expected, symptom, command in cases:
        done = subprocess.run(command, capture_output=True, text=True)
        last = (done.stdout.strip().splitlines() or [""])[-1]
        good = done.returncode == expected and symptom in done.stdout
        passed &= good
        print(f"{'seen to fail' if good else 'NOT SEEN TO FAIL'}: {label} (exit {done.returncode}): {last}")
        for line in done.stdout.splitlines():
            if line.startswith("MISS"):
                print(f"  {line}")
    print(f"flat_timing self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
