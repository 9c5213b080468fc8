#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py
# Inputs, copies and manifest of the hand-off views
# ------------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[1]
CORNERS = ("slow", "typ", "fast")
MODES   = ("func", "shift")

# nominal supply of each corner's standard-cell Liberty (V)
CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}


class Failure(Exception):
    pass


def label(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Views of a level
# ------------------------------------------------------------------------------

def views(args):
    """Every file of the level's hand-off folder, where it comes from and how it is made."""
    level, final, out = args.level, Path(args.final), Path(args.out)
    database = final / "6_final.odb"
    sdc = ROOT / "flow" / level / "func.sdc"
    items = [{"name": f"{level}.gds", "stage": "eco 6_final", "source": [final / "6_final.gds"], "copy": True}]

    if args.lef:
        items.append({"name": f"{level}.lef", "stage": "write_views.tcl 6_final", "source": [Path(args.lef)],
                      "copy": True})
    else:
        items.append({"name": f"{level}.lef", "stage": "handoff.tcl", "source": [database]})

    for corner in CORNERS:
        spef = out / f"{level}_typ.spef" if corner == "typ" else final / f"6_final_{corner}.spef"
        sources = [database, spef, sdc]
        if args.partition_views:
            partition = Path(args.partition_views)
            sources.append(partition / f"{partition.name}_{corner}.lib")
        items.append({"name": f"{level}_{corner}.lib", "stage": "handoff.tcl", "source": sources, "corner": corner})
    items.append({"name": f"{level}_typ.spef", "stage": "handoff.tcl", "source": [database], "corner": "typ"})
    for corner in ("slow", "fast"):
        items.append({"name": f"{level}_{corner}.spef", "stage": "extract.tcl",
                      "source": [final / f"6_final_{corner}.spef"], "corner": corner, "copy": True})

    items.append({"name": f"{level}.v", "stage": "handoff.tcl", "source": [database]})
    items.append({"name": f"{level}_pg.v", "stage": "handoff.tcl", "source": [database]})
    for mode in MODES:
        items.append({"name": f"{level}_{mode}.sdc", "stage": f"{mode} mode constraints",
                      "source": [ROOT / "flow" / level / f"{mode}.sdc"], "copy": True})
    return items


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} {label(path)} is missing or empty")
    return path


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def prepare(args):
    """Checks every input of the level and empties its hand-off folder."""
    final = Path(args.final)
    database = need(final / "6_final.odb", "final database")
    layout = [final / "6_final.gds", final / "6_final_slow.spef", final / "6_final_fast.spef"]
    if args.lef:
        layout.append(Path(args.lef))
    for path in layout:
        need(path, "input")
        if path.stat().st_mtime < database.stat().st_mtime:
            raise Failure(f"{label(path)} is older than {label(database)} and belongs to an earlier layout")
    for mode in MODES:
        need(ROOT / "flow" / args.level / f"{mode}.sdc", f"{mode} constraints")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(f"handoff: {args.level} inputs present, {label(out)} emptied")


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def lef_pins(path, level):
    text = path.read_text()
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M) or f"END {level}" not in text:
        raise Failure(f"{label(path)} holds no macro {level}")
    pins, supplies = set(), set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        (supplies if re.search(r"USE (POWER|GROUND)", body) else pins).add(name)
    if not pins:
        raise Failure(f"{label(path)} lists no signal pin")
    return pins, supplies


def liberty_pins(path, level, corner):
    text = path.read_text()
    if not text.startswith("library (") or not text.rstrip().endswith("}"):
        raise Failure(f"{label(path)} is not a complete Liberty library")
    if f'cell ("{level}")' not in text:
        raise Failure(f"{label(path)} holds no cell {level}")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNER_VOLTAGE[corner]) > 1e-6:
        raise Failure(f"{label(path)} has a nominal voltage of {voltage.group(1) if voltage else 'none'}, "
                      f"not the {corner} corner's {CORNER_VOLTAGE[corner]} V")
    for role in ("setup_rising", "hold_rising", "rising_edge"):
        if f"timing_type : {role};" not in text:
            raise Failure(f"{label(path)} has no {role} arc")
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


def verilog_ports(path, level):
    text = path.read_text()
    found = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise Failure(f"{label(path)} holds no complete module {level}")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", found.group(2), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports |= {f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    return ports


def spef_design(path, level):
    with open(path) as handle:
        head = handle.read(4096)
    if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"?{re.escape(level)}"?\s*$', head, re.M):
        raise Failure(f"{label(path)} is no SPEF of {level}")


def check_outputs(args, items):
    """Compares the views with each other, so that a view of the wrong design or corner fails."""
    out = Path(args.out)
    for item in items:
        need(out / item["name"], "output")
    level = args.level

    pins, supplies = lef_pins(out / f"{level}.lef", level)
    if not supplies:
        raise Failure(f"{level}.lef lists no supply pin")
    for corner in CORNERS:
        # write_timing_model lists the supply ports as plain inputs.
        listed = liberty_pins(out / f"{level}_{corner}.lib", level, corner) - supplies
        if listed != pins:
            raise Failure(f"{level}_{corner}.lib and {level}.lef differ in {len(listed ^ pins)} pins, "
                          f"first {sorted(listed ^ pins)[0]}")
    ports = verilog_ports(out / f"{level}.v", level)
    if ports != pins:
        raise Failure(f"{level}.v and {level}.lef differ in {len(ports ^ pins)} ports, first {sorted(ports ^ pins)[0]}")
    powered = verilog_ports(out / f"{level}_pg.v", level)
    if powered != pins | supplies:
        raise Failure(f"{level}_pg.v does not have the ports of {level}.lef with supplies {sorted(supplies)}")
    for corner in CORNERS:
        spef_design(out / f"{level}_{corner}.spef", level)


# ------------------------------------------------------------------------------
# Copies and manifest
# ------------------------------------------------------------------------------

def finish(args):
    out = Path(args.out)
    items = views(args)
    for item in items:
        if item.get("copy"):
            shutil.copyfile(need(item["source"][0], "input"), out / item["name"])
    check_outputs(args, items)

    database = Path(args.final) / "6_final.odb"
    files = []
    for item in items:
        path = out / item["name"]
        digest = sha256(path)
        if item.get("copy") and digest != sha256(item["source"][0]):
            raise Failure(f"{item['name']} differs from {label(item['source'][0])} after the copy")
        files.append({"name": item["name"], "stage": item["stage"],
                      "source": [label(source) for source in item["source"]],
                      "corner": item.get("corner"), "bytes": path.stat().st_size, "sha256": digest})
    manifest = {"level": args.level, "database": {"path": label(database), "sha256": sha256(database)},
                "files": files}
    (out / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff: {args.level} {len(files)} files in {label(out)}, listed in MANIFEST.json")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one level.")
    parser.add_argument("action", choices=("prepare", "finish"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True, help="the level's folder of 6_final.odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", help="abstract to copy; without it handoff.tcl writes one")
    parser.add_argument("--partition-views", help="hand-off folder of a partition whose views the level reads")
    args = parser.parse_args()
    try:
        prepare(args) if args.action == "prepare" else finish(args)
    except (Failure, OSError) as error:
        print(f"handoff: {args.level}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
