#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stage.py
# Content-based decision to rerun a flow stage
# ------------------------------------------------------------------------------
"""Decide whether a flow stage must run again.

    stage.py check  CONFIG WORK STAGE   exit 0 if the stage's inputs are unchanged
    stage.py record CONFIG WORK STAGE   store the inputs after a successful run
    stage.py round check|record CONFIG WORK VARIANT SOURCE SCRIPT [NAME=VALUE ...]
                                        the same for one ECO round

A stage's inputs are the result of the stage before it, the files that its
settings name and the text of those settings. Each is hashed, so a file that
is only touched, or rewritten with the same content, reruns nothing.

The ECO stage runs in rounds, each a flow variant that reads the final
layout of the round before (SOURCE) and runs one script. A round's inputs are
the ECO stage's, less the scripts of the other rounds, with the round's
source layout, its script with the project scripts that it sources (such as
flow/eco_common.tcl) and its NAME=VALUE arguments. So a change to the last
round's script reruns that round alone, and a change to a script that every
round sources reruns them all. A round that has no stamp of its own counts
as done when the ECO stage's stamp holds the same inputs and the round's
result is older than that stamp, since the whole stage then made it from
them; after a round that ran again, every later round runs.
"""

import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VARIABLES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "scripts", "variables.yaml")

STAGES = ["synth", "floorplan", "place", "cts", "route", "finish", "eco", "merge"]

# result of the stage before, as the next stage reads it
UPSTREAM = {
    "synth":     [],
    "floorplan": ["1_2_yosys.v", "1_synth.sdc"],
    "place":     ["2_floorplan.odb"],
    "cts":       ["3_place.odb"],
    "route":     ["4_cts.odb"],
    "finish":    ["5_route.odb"],
    "eco":       ["6_final.odb"],
    "merge":     ["../eco/6_final.odb"],
}

# what each stage leaves, to tell a missing result from a kept one
RESULT = {
    "synth":     "1_synth.odb",
    "floorplan": "2_floorplan.odb",
    "place":     "3_place.odb",
    "cts":       "4_cts.odb",
    "route":     "5_route.odb",
    "finish":    "6_final.gds",
    "eco":       "../eco/6_final.gds",
    "merge":     "../eco/6_final.gds",
}

# the flow's own stage names in its variable list
FLOW_STAGE = {
    "synth":     {"synth"},
    "floorplan": {"floorplan"},
    "place":     {"place"},
    "cts":       {"cts"},
    "route":     {"grt", "route"},
    "finish":    {"final"},
    "eco":       {"final"},
    "merge":     {"final"},
}

# scripts that the Makefile runs inside a stage; those of the ECO stage
# after the first are rounds of their own
MAKE_FILES = {
    "eco": ["flow/extract.tcl", "flow/eco_hold.tcl", "flow/eco_setup.tcl"],
}

# project settings that the flow doesn't know
OWN_SETTINGS = {
    "FLOW_SDC":        {"cts", "eco"},
    "ECO_TCL":         {"eco"},
    "ECO_FIX_TCL":     {"eco"},
    "ECO_SPACING_TCL": {"eco"},
    "ECO_CLOCK_SLEW":  {"eco"},
    "ECO_BUFFER_SLACK": {"eco"},
    "ECO_BUFFER_SLEW":  {"eco"},
    "ECO_BUFFER_CELL":  {"eco"},
    "ECO_HOLD_SKIP_CLOCKS": {"eco"},
    "ECO_SETUP_SKIP":       {"eco"},
    "ECO_BUFFER_INPUTS":    {"eco"},
    "ECO_SIZING_ONLY":      {"eco"},
    "ECO_HOLD_PADS":        {"eco"},
    "ECO_DESIGN_FREE_PORTS": {"eco"},
    "SRAM_HALO":       {"floorplan"},
    "SRAM_GAP":        {"floorplan"},
    "WEST_REGION":     {"floorplan"},
    "CHANNEL":         {"floorplan"},
    "SCAN_CHAINS":     {"place"},
    "SCAN_FIRST_PORT": {"place"},
    "SCAN_CUT":        {"place"},
    "SCAN_ORDER_BY_CLOCK": {"place"},
    "SCAN_END_ON_RESET":   {"place"},
    "SCAN_GROUP_BY_CLOCK_NET": {"place"},
    "SETUP_REPAIR_MARGIN": {"place"},
    "SIGNAL_TOP_LAYER":    {"route", "eco"},
    "EDGE_GATE_DISTANCE":  {"route"},
    "EDGE_DIODE_CELL":     {"route"},
    "ECO_LAYER_ADJUSTMENTS": {"eco"},
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def flow_variables():
    stages = {}
    name = None
    in_stages = False
    with open(VARIABLES) as handle:
        for line in handle:
            top = re.match(r"^([A-Z0-9_]+):\s*$", line)
            if top:
                name = top.group(1)
                stages[name] = set()
                in_stages = False
            elif re.match(r"^  stages:", line):
                in_stages = True
            elif in_stages and re.match(r"^    - ", line):
                stages[name].add(line.split("-", 1)[1].strip())
            elif re.match(r"^  \S", line):
                in_stages = False
    return stages


def settings(config):
    """Assignments of a config file and of the files it includes, joined lines."""
    found = []
    text = open(config).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^-?include\s+(.*)$", line)
        if include:
            path = include.group(1).replace("$(FLOW_SCRIPTS)", os.path.join(ROOT, "flow"))
            if os.path.isfile(path):
                found += settings(path)
            continue
        assign = re.match(r"^(?:export\s+)?([A-Za-z0-9_]+)\s*[:?+]?=\s*(.*)$", line)
        if assign:
            found.append((assign.group(1), " ".join(assign.group(2).split())))
    return found


def own_files(value):
    """Project files that a setting names, and the scripts that they source."""
    files = []
    for token in value.split():
        for prefix, folder in (("$(FLOW_SCRIPTS)/", "flow"), ("$(PROJECT_ROOT)/", "")):
            if token.startswith(prefix):
                path = os.path.join(ROOT, folder, token[len(prefix):])
                if os.path.isfile(path):
                    files.append(path)
    for path in list(files):
        if path.endswith(".tcl"):
            for name in re.findall(r"source \$::env\(FLOW_SCRIPTS\)/(\S+)", open(path).read()):
                files += own_files("$(FLOW_SCRIPTS)/" + name)
    return files


def inputs(config, work, stage):
    results = os.path.join(work, "results", "ihp-sg13g2", os.path.basename(os.path.dirname(config)), "base")
    known = flow_variables()
    items = {}

    for name, value in settings(config):
        used = OWN_SETTINGS.get(name, known.get(name))
        if used is None or not used:
            used = set().union(*FLOW_STAGE.values())
        if stage in OWN_SETTINGS.get(name, set()) or used & FLOW_STAGE[stage]:
            items["setting " + name] = hashlib.sha256(value.encode()).hexdigest()
            for path in own_files(value):
                items["file " + os.path.relpath(path, ROOT)] = digest(path)

    # Sources that the level leaves out are listed in a setting named *_ONLY,
    # as module names where % stands for any text.
    if stage == "synth":
        left_out = []
        for name, value in settings(config):
            if name.endswith("_ONLY"):
                left_out += [re.escape(word).replace("%", ".*") + r"\.sv" for word in value.split()]
        for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
            if not any(re.fullmatch(pattern, name) for pattern in left_out):
                items["file rtl/" + name] = digest(os.path.join(ROOT, "rtl", name))

    # Views of the partition, and the outline that follows the netlist. The
    # top's layout stages read the views of the partition's clock-tree
    # stage. Only the merge of the top's final GDS reads the partition's
    # final GDS, so a partition ECO reruns that merge and no layout stage.
    carrier = os.environ.get("CARRIER_RESULTS")
    if carrier and stage in ("synth", "floorplan", "place", "cts", "route", "finish"):
        for name in ("eq_carrier.lef", "eq_carrier_slow.lib", "eq_carrier_fast.lib", "eq_carrier_typ.lib"):
            path = os.path.join(carrier, name)
            items["view " + name] = digest(path) if os.path.isfile(path) else "missing"
    if carrier and stage == "merge":
        path = os.path.join(carrier, "..", "eco", "6_final.gds")
        items["view 6_final.gds"] = digest(path) if os.path.isfile(path) else "missing"
    if stage == "floorplan":
        path = os.path.join(work, "outline.mk")
        items["outline"] = digest(path) if os.path.isfile(path) else "missing"

    for path in MAKE_FILES.get(stage, []):
        items["file " + path] = digest(os.path.join(ROOT, path))

    for name in UPSTREAM[stage]:
        path = os.path.join(results, name)
        items["upstream " + name] = digest(path) if os.path.isfile(path) else "missing"
    return items, os.path.join(results, RESULT[stage])


# settings that name the scripts of the ECO rounds
ROUND_SCRIPTS = ("ECO_TCL", "ECO_FIX_TCL", "ECO_SPACING_TCL")


def round_inputs(config, work, variant, source, script, arguments):
    """Inputs of one ECO round, and the layout that it leaves."""
    items, _ = inputs(config, work, "eco")
    for name, value in settings(config):
        if name in ROUND_SCRIPTS:
            for path in own_files(value):
                items.pop("file " + os.path.relpath(path, ROOT), None)
    for path in MAKE_FILES["eco"][1:]:
        items.pop("file " + path, None)
    items.pop("upstream 6_final.odb", None)
    for path in own_files("$(FLOW_SCRIPTS)/" + script):
        items["file " + os.path.relpath(path, ROOT)] = digest(path)
    if not own_files("$(FLOW_SCRIPTS)/" + script):
        sys.exit(f"stage.py: no script flow/{script}")
    items["arguments"] = " ".join(sorted(arguments))
    results = os.path.join(work, "results", "ihp-sg13g2", os.path.basename(os.path.dirname(config)))
    upstream = os.path.join(source, "6_final.odb")
    items["source " + os.path.relpath(os.path.abspath(source), results)] = \
        digest(upstream) if os.path.isfile(upstream) else "missing"
    return items, os.path.join(results, variant, "6_final.odb")


def round_main(args):
    if len(args) < 6 or args[0] not in ("check", "record"):
        sys.exit(__doc__)
    action, config, work, variant, source, script = args[:6]
    config, work = os.path.abspath(config), os.path.abspath(work)
    items, result = round_inputs(config, work, variant, source, script, args[6:])
    stamps = os.path.join(work, "stamps")
    stamp = os.path.join(stamps, "round_" + variant + ".json")
    label = f"eco round {variant}"

    if action == "record":
        os.makedirs(stamps, exist_ok=True)
        with open(stamp, "w") as handle:
            json.dump({"inputs": items, "result": digest(result), "derived": False},
                      handle, indent=1, sort_keys=True)
        return

    if not os.path.isfile(result):
        print(f"{label}: no earlier result, runs")
        sys.exit(1)
    if os.path.isfile(stamp):
        recorded = json.load(open(stamp))
        changed = sorted(key for key in set(items) | set(recorded["inputs"])
                         if items.get(key) != recorded["inputs"].get(key))
        if recorded["result"] != digest(result):
            changed.append("result")
        if changed:
            print(f"{label}: runs, changed: " + ", ".join(changed[:8]) + (" ..." if len(changed) > 8 else ""))
            sys.exit(1)
        print(f"{label}: inputs unchanged, result kept")
        return

    # no stamp of its own: taken from the ECO stage's stamp where that holds it
    whole = os.path.join(stamps, "eco.json")
    if not os.path.isfile(whole) or os.path.getmtime(result) > os.path.getmtime(whole):
        print(f"{label}: no stamp, runs")
        sys.exit(1)
    recorded = json.load(open(whole))
    source_key = [key for key in items if key.startswith("source ")][0]
    missing = []
    for key, value in items.items():
        if key == "arguments":
            continue
        if key == source_key:
            if source_key == "source base":
                if recorded.get("upstream 6_final.odb") != value:
                    missing.append(key)
            else:
                before = os.path.join(stamps, "round_" + os.path.basename(os.path.abspath(source)) + ".json")
                if not os.path.isfile(before) or not json.load(open(before)).get("derived") \
                        or json.load(open(before))["result"] != value:
                    missing.append(key)
        elif recorded.get(key) != value:
            missing.append(key)
    if missing:
        print(f"{label}: no stamp, runs, not in the ECO stage's stamp: " + ", ".join(missing[:8]))
        sys.exit(1)
    os.makedirs(stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        json.dump({"inputs": items, "result": digest(result), "derived": True},
                  handle, indent=1, sort_keys=True)
    print(f"{label}: inputs as in the ECO stage's stamp, result kept")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "round":
        round_main(sys.argv[2:])
        return
    if len(sys.argv) != 5 or sys.argv[1] not in ("check", "record") or sys.argv[4] not in STAGES:
        sys.exit(__doc__)
    action, config, work, stage = sys.argv[1:]
    items, result = inputs(os.path.abspath(config), os.path.abspath(work), stage)
    stamp = os.path.join(work, "stamps", stage + ".json")

    if action == "record":
        os.makedirs(os.path.dirname(stamp), exist_ok=True)
        with open(stamp, "w") as handle:
            json.dump(items, handle, indent=1, sort_keys=True)
        return

    if not os.path.isfile(result) or not os.path.isfile(stamp):
        print(f"{stage}: no earlier result, runs")
        sys.exit(1)
    recorded = json.load(open(stamp))
    changed = sorted(key for key in set(items) | set(recorded) if items.get(key) != recorded.get(key))
    if changed:
        print(f"{stage}: runs, changed: " + ", ".join(changed[:8]) + (" ..." if len(changed) > 8 else ""))
        sys.exit(1)
    print(f"{stage}: inputs unchanged, result kept")


if __name__ == "__main__":
    main()
