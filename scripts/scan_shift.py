#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain
# ------------------------------------------------------------------------------
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb" / "netlist"))
import netlist_sim as sim  # noqa: E402
from check_common import finish  # noqa: E402

import numpy as np  # noqa: E402

CARRIER_CHAINS = 5
TOP_CHAINS     = 23
CARRIERS       = 4
SHIFT_INPUTS   = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "axi_aresetn": "1'b1"}


# ------------------------------------------------------------------------------
# Bench pieces
# ------------------------------------------------------------------------------

def instance_text(netlist, module, chains, probes):
    connections = []
    for name, direction, width in sim.module_ports(netlist, module):
        if name == "clk":
            connections.append(".clk(clk)")
        elif name in ("scan_in", "scan_out"):
            if width != chains:
                raise sim.Failure(f"{module}.{name} is {width} bits wide, expected {chains}")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({SHIFT_INPUTS.get(name, chr(39) + '0')})")
        else:
            connections.append(f".{name}()")
    for name in ("test_mode", "scan_en", "rst_n"):
        if not any(c.startswith(f".{name}(") for c in connections):
            raise sim.Failure(f"{module} has no port {name}")
    observed = " , ".join(probes + ["scan_out"])
    return ("/* verilator lint_off PINCONNECTEMPTY */\n"
            f"{module} dut (\n  " + ",\n  ".join(connections) + ");\n"
            "/* verilator lint_on PINCONNECTEMPTY */\n\n"
            f"assign observed = {{{observed}}};\n")


def stimulus(chains, flush, seed):
    """Per chain: a flush of zeros, a walking one, a walking zero, alternating bits and a random tail."""
    generator = random.Random(seed)
    sequences = []
    for chain in range(chains):
        pattern = [1] + [0] * 15 + [1] * 8 + [0] + [1] * 7 + [0, 1] * 32
        pattern += [generator.getrandbits(1) for _ in range(128)] + [chain >> bit & 1 for bit in range(8)]
        sequences.append([0] * flush + pattern)
    return np.array(sequences, dtype=np.uint8), flush


def measure(sent, received, flush, limit):
    """Returns (length, intact, note): the delay at which the sent sequence comes out whole."""
    ones = np.flatnonzero(received[flush:]) if len(received) > flush else []
    candidates = [index for index in ones if 1 <= index <= limit]
    end = len(received)
    for length in candidates:
        if np.array_equal(received[length:end], sent[:end - length]):
            return int(length), True, ""
    if not candidates:
        return None, False, f"the walking one did not come out within {limit} cycles"
    length = int(candidates[0])
    errors = int(np.count_nonzero(received[length:end] != sent[:end - length]))
    return length, False, f"first one after {length} cycles but {errors} bits differ after it"


# ------------------------------------------------------------------------------
# One simulation
# ------------------------------------------------------------------------------

def simulate(level, arguments, work):
    work.mkdir(parents=True, exist_ok=True)
    if level == "eq_carrier":
        netlist = sim.need_file(arguments.carrier, "partition netlist")
        netlists = [netlist]
        module, chains, probes = "eq_carrier", CARRIER_CHAINS, []
    else:
        carrier, netlist = sim.netlist_pair(arguments.carrier, arguments.top)
        netlists = [carrier, netlist]
        module, chains = "otemanu_eq", TOP_CHAINS
        probes = [f"dut.u_carrier{c}.scan_out" for c in reversed(range(CARRIERS))]

    sim.write_text(work / "scan_dut.svh", instance_text(netlist, module, chains, probes))
    cells = sim.write_cell_models(work / "cells.v")
    srams = sim.memory_models(work, netlists, functional=False)

    sent, flush = stimulus(chains, arguments.max_length, arguments.seed)
    cycles = sent.shape[1] + arguments.max_length
    sent = np.pad(sent, ((0, 0), (0, cycles - sent.shape[1])))
    words = []
    for cycle in range(cycles):
        word = 0
        for chain in range(chains):
            word |= int(sent[chain, cycle]) << chain
        words.append(f"{word:x}\n")
    sim.write_text(work / "stimulus.hex", "".join(words))

    observed = chains + CARRIER_CHAINS * len(probes)
    defines = {"SCAN_CHAINS": chains, "SCAN_OBSERVED": observed, "SCAN_CYCLES": cycles}
    sources = [cells] + srams + netlists + [sim.BENCHES / "scan_shift_tb.sv"]
    started = time.time()
    binary = sim.verilator_build(work, "scan_shift_tb", sources, defines, [work],
                                 work / "build.log", arguments.timeout)
    print(f"note: {level} bench built in {time.time() - started:.0f} s", flush=True)
    response_file = work / "response.hex"
    if response_file.exists():
        response_file.unlink()
    started = time.time()
    sim.run([str(binary), f"+stimulus={work / 'stimulus.hex'}", f"+response={response_file}",
             "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed + 1}"],
            work / "sim.log", arguments.timeout)
    print(f"note: {level} shifted {cycles} cycles in {time.time() - started:.0f} s", flush=True)

    words = response_file.read_text().split()
    if len(words) != cycles:
        raise sim.Failure(f"{response_file}: {len(words)} samples, expected {cycles}")
    received = np.zeros((observed, cycles), dtype=np.uint8)
    try:
        for cycle, word in enumerate(words):
            value = int(word, 16)
            for bit in range(observed):
                received[bit, cycle] = value >> bit & 1
    except ValueError:
        raise sim.Failure(f"{response_file}: unreadable sample '{word}' (X or Z on a scan output?)")
    return sent, received, flush


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_level(level, sent, received, flush, limit, tolerance):
    chains = sent.shape[0]
    failures = []
    lengths = {}
    for chain in range(chains):
        length, intact, note = measure(sent[chain], received[chain], flush, limit)
        if length is not None:
            lengths[chain] = length
            print(f"FIGURE scan_chain {level} {chain} {length}")
        if not intact:
            failures.append(f"{level} chain {chain}: {note}")
    if len(lengths) == chains:
        mean = sum(lengths.values()) / chains
        low, high = min(lengths.values()), max(lengths.values())
        print(f"note: {level} {chains} chains, {sum(lengths.values())} registers, "
              f"mean {mean:.1f}, shortest {low}, longest {high}")
        for chain, length in lengths.items():
            if abs(length - mean) > tolerance * mean:
                failures.append(f"{level} chain {chain}: length {length} is more than "
                                f"{tolerance:.0%} from the mean {mean:.1f}")
    return lengths, failures


def register_count(netlist):
    """Scan registers and other registers of one netlist."""
    counts = sim.cell_counts(netlist)
    scan = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_sdf"))
    other = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_df"))
    return scan, other


def check_coverage(level, lengths, arguments):
    """Every scan register of the level's netlists lies on a chain."""
    scan, other = register_count(arguments.carrier)
    if level == "otemanu_eq":
        top_scan, top_other = register_count(arguments.top)
        instances = sim.cell_counts(arguments.top).get("eq_carrier", 0)
        scan, other = top_scan + instances * scan, top_other + instances * other
    chained = sum(lengths.values())
    print(f"note: {level} {scan} scan registers in the netlists, {chained} on chains, "
          f"{other} registers without scan")
    if chained != scan:
        return [f"{level}: {chained} registers on chains, {scan} scan registers in the netlists"]
    return []


def check_instances(sent, received, flush, limit, carrier_lengths):
    """Partition chains observed at each u_carrier<c> scan output inside the top."""
    failures = []
    for c in range(CARRIERS):
        for k in range(CARRIER_CHAINS):
            port = CARRIER_CHAINS * c + k
            probe = TOP_CHAINS + CARRIER_CHAINS * c + k
            length, intact, note = measure(sent[port], received[probe], flush, limit)
            label = f"u_carrier{c} chain {k} (scan_in[{port}])"
            if not intact:
                failures.append(f"{label}: {note}")
                continue
            print(f"note: {label} {length} registers inside the top")
            if carrier_lengths and carrier_lengths.get(k) != length:
                failures.append(f"{label}: {length} registers, the partition alone has "
                                f"{carrier_lengths.get(k)}")
    return failures


def main():
    parser = sim.argument_parser("Scan shift through every chain of the final netlists.", "scan_shift")
    parser.add_argument("--level", choices=["both", "eq_carrier", "otemanu_eq"], default="both")
    parser.add_argument("--max-length", type=int, default=4096, help="longest chain expected")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed distance from the mean length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true",
                        help="self-test: cut one chain in a copy of the partition netlist; the run must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    failures = []
    blocked = None
    try:
        if arguments.break_chain:
            arguments.carrier = str(broken_copy(Path(arguments.carrier), work))
        levels = ["eq_carrier", "otemanu_eq"] if arguments.level == "both" else [arguments.level]
        carrier_lengths = {}
        for level in levels:
            sent, received, flush = simulate(level, arguments, work / level)
            lengths, level_failures = check_level(level, sent, received[:sent.shape[0]], flush,
                                                  arguments.max_length, arguments.tolerance)
            failures += level_failures
            if len(lengths) == sent.shape[0]:
                failures += check_coverage(level, lengths, arguments)
            if level == "eq_carrier":
                carrier_lengths = lengths
            else:
                failures += check_instances(sent, received, flush, arguments.max_length, carrier_lengths)
    except sim.Failure as error:
        blocked = str(error)

    summary = "could not run" if blocked is not None else f"{len(failures)} failures"
    return finish("scan_shift", failures, summary, "FAIL", blocked)


def broken_copy(netlist, work):
    """Ties the scan data input of one register low, so that its chain breaks."""
    work.mkdir(parents=True, exist_ok=True)
    text = sim.need_file(netlist, "partition netlist").read_text(errors="replace")
    marker = ".SCD("
    cut = text.find(marker, len(text) // 2)
    if cut < 0:
        raise sim.Failure(f"no scan register found in {netlist}")
    close = text.index(")", cut)
    copy = work / "broken_carrier.v"
    sim.write_text(copy, text[:cut] + ".SCD(1'b0" + text[close:])
    print(f"note: self-test, one scan data input tied low in {copy}")
    return copy


if __name__ == "__main__":
    sys.exit(main())
