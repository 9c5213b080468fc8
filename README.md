<!-- ----------------------------------------------------------------------
     README.md
     Otemanu-EQ block overview and status
     ---------------------------------------------------------------------- -->

# Otemanu-EQ

Otemanu-EQ is the reverse-link chip equalizer of one sector of a cdma2000
EV-DO Rev. B base-station modem, in IHP SG13G2 at 117.9648 MHz. It equalizes
four 1.2288 Mcps carriers received on two antennas. Each carrier has its own
hardened partition, `eq_carrier`, placed four times as `u_carrier0` to
`u_carrier3`. The top level, `otemanu_eq`, holds the shared MMSE solver with
its two SRAMs, the AXI4-Lite register file and the memory BIST controller.
A partition collects the 16x16 covariance and the pilot correlations of five
users over each window of 1,024 chips, the solver turns them into 16 taps per
user, and the partition equalizes the buffered window with two FIR lanes and
despreads each user's DRC, ACK and traffic symbols.

![Routed otemanu_eq](doc/images/otemanu_eq_route.png)

*The chip after its detailed route and ECO rounds (drawn from run 31's
layout, which differs from run 29's by one TopMetal2 wire that the picture
does not show), die
9,350 x 1,285 um: the four `eq_carrier` partitions (light blue, R0, R0, MY,
MY), the middle region with the solver's logic and its two SRAMs, the west
and east end regions, and the port buffers in the edge strips. The routed
partition of run 32 after its three ECO rounds, with the current RTL,
is in `doc/images/eq_carrier_route.png`. Both are drawn by
`flow/picture.py`.*

## Status

The design is **not signed off** at this commit. The RTL changed after
run 31: five scan chains per partition and three top chains (commit
`d2d5b20`), for the chain balance that `scripts/scan_shift.py` missed on
run 30's netlists. Run 31's layouts passed both levels' whole sign-off
runs (SIGNOFF PASS, `runs/31_signoff_both_levels.rst`, figures in
`runs/signoff.csv`), but they hold the earlier RTL and no longer match.

Run 32 rebuilds both levels from an empty build folder with
`make -j2 signoff`, with the fixes of the Otemanu-EQ Design Review,
section 4: antenna diodes at the partition's inputs and antenna areas in
its abstract, the new scan chains ending on registers with a reset, a
partition clock tree of smaller buffers with scan chains grouped by clock
net, fast-corner parasitics at 0.88 of nominal, a hold pad on `rst_n`, and
a top clock tree that balances its west region and channel registers to
the core mean. Its record, `runs/32_clean_rebuild.rst`, gives each stage's
wall time and figures and how far the run has come; the build resumes
from its content-hashed stages. Its partition is through its ECO rounds
at 60.78% utilization, and its whole sign-off run had passed slack
(setup +0.022 ns, hold +0.035 ns) and failed one item of electrical, an
SRAM output 0.48 fF over its 64 fF limit, and passed routing and lvs,
with gatesim, mutants and drc still running; the top was in its ECO
rounds. Until it ends in SIGNOFF PASS at both
levels with every own check passing, each miss stands in
`signoff/pending`.

Sign-off's antenna check reads each partition as its LEF abstract and
cannot count the metal inside a partition that a net across its edge
joins. That item stands open as a `tool:` row (`hardened_antennas`), and
the kit's own antenna deck on the merged top GDS, run by
`scripts/antenna_deck.py` as a step of `make signoff`, stands in for it.

Figures below come from run 26 unless a row names another run, and each
names the run record in `runs/` that made it. Rows from runs 26 to 31
describe the layouts of the RTL before commit `d2d5b20`. Run 31's sign-off
runs were made with the files of commit `3362f3e` (partition) and
`f15e093` (top), run 30's with those of commit `5e036af`, run 29's with
those of commit `b4ee47b` and the merged RTL guard of `7241bb6`, and the
sign-off runs of run 26 with the configuration of commit `57931b5`. Run
32's figures come from the flow of the commits that its record names.

The table compares the specification's targets with the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (slow corner, OCV, uncertainty) | WNS no worse than -0.42 ns | partition -0.006 ns; top 0.000 ns on its own paths and at the partition pins, apart from `scan_en` into the partitions (-6.0 ns against the flow's bound only; sign-off holds it at 0) | 12, 17 |
| Core clock after the clock tree | met | partition -0.112 / +0.050 ns; top setup -0.146 ns, hold -2.92 ns on `clk_axi` registers, read with both corners in one session (met with the fast corner alone in run 20) | 21, 22 |
| Partition sign-off timing, extracted (slow setup, fast hold) | met | run 32: setup +0.022 ns, hold +0.035 ns after its third ECO round; run 30: setup +0.141 ns, hold +0.060 ns after the third ECO round; -0.561 ns on 5 endpoints after the second, -1.134 ns on 46 endpoints after the first | 32, 30, 26, 23 |
| Partition sign-off, whole run | SIGNOFF PASS | run 32 (current RTL): running, slack met, electrical failed on one SRAM output (64.48 fF against 64); run 31: SIGNOFF PASS, 28 checks passed (mutants 26 of 30 with `mbist_fault`), figures recorded; run 30: OPEN on mutants alone (25 of 30); run 28, on run 26's layout: OPEN on slack (-0.561 ns), mutants and record | 32, 31, 30, 28 |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) | bench on `8443b10`, `scripts/solve_cycles_6.py` |
| Window solved and equalized | 98,304 cycles | 61,287 cycles | bench on `8443b10` |
| Partition utilization | 52% at the floorplan, at most 62% | run 32: 60.78% after its three ECO rounds (clock tree 3.66 points, hold cells 1.31); runs 30 and 31: 64.69% (missed) | 32, 30 (`scripts/clock_metrics.py`, `flow/area_breakdown.tcl`) |
| Clock insertion and skew | port skew 0.3 ns between a top and a partition register (Otemanu-EQ Specification, section 4) | run 32 partition: 2.886 ns slow, 1.197 ns fast, skew 0.670 / 0.276 ns; run 31 top: port skew 0.608 ns slow (missed, register-bus paths from `u_reg_bridge` into `u_carrier0`), 0.285 ns fast, whole-chip spread 1.520 / 0.763 ns (a figure without a bound) | 32, 31 (`scripts/clock_metrics.py`) |
| Testbench on RTL, coverage, mutants | every run passes; 90% lines and branches; bars 26 of 30 and 14 of 20 | 12 of 12 runs pass; coverage 99.2% / 98.5% (top), 98.5% / 97.6% (partition); top mutants 27 of 30 and 17 of 20; partition 26 of 30 and 18 of 20 (25 of 30 before `mbist_fault`, run 30) | 31, Otemanu-EQ Chip Testbench |
| Die outline | strip of about 7:1 | 9,349.92 x 1,285.20 um (7.28:1) | 22 |
| Partition size | about 18,000 cells (limit 54,000) | 51,314 cells | 01 |
| Top's own size | about 14,000 cells (limit 42,000) | 40,083 cells | solver pipelining, `8443b10` |
| Detailed route and antennas | no violation | run 32 partition: 0 routing and 0 antenna violations after its three ECO rounds, 254 edge diodes at its inputs; run 32 top: 2 shorts on TopMetal1 after detailed route, ECO rounds running; runs 26 to 31: 0 and 0 at both levels after the last ECO round. The kit's antenna deck on a merged top GDS (`scripts/antenna_deck.py`) has not yet finished on any layout; sign-off's antenna check cannot see metal inside a partition | 32, 26, 29 |
| Top global route | no overflow | 0 (19,579 in run 17, 406 in run 20) | 22 |
| Scan chains within 10% of their mean | every chain | run 32 stitches five partition chains of 1,792 to 1,793 and three top chains (RTL of `d2d5b20`), not yet shifted; run 30: partition 2,240 to 2,241, the top's own 1,313 against a mean of 2,055 (missed with four partition chains) | 32, 30 (`scripts/scan_shift.py`) |
| Control outputs known after reset | none unknown | 8 `scan_out` bits unknown after reset on run 30's final netlists (missed); run 32's chains end on registers with a reset, not yet run | 30 (`scripts/four_state.py`) |
| Memory BIST on the netlist | every memory | 18 of 18 pass on the final netlists | 30 (`scripts/mbist_netlist.py`) |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | the two levels together at 1.25 x: VDD 4.50 mV, VSS 4.26 mV, now with each partition's 56.76 mW drawn through the top's grid (1.33 mV in run 30 without it; 27.2 mV on VDD in run 26, before the partitions cleared the top's straps); sign-off's own figure passes at both levels (partition 0.065%, top 0.265%) | 31 (`scripts/ir_em.py`) |
| Supply current density at that current | 70% of the LEF's DC limit | at most 42.0% (top VDD), partition at most 34.1%; earlier runs' top figures were judged with the partition's shapes and do not stand (run 31 record, section 5) | 31 (`scripts/ir_em.py`) |
| Top sign-off timing, extracted | met | met in every mode and corner, setup +0.225 ns, hold +0.014 ns (runs 29 to 31); run 26: hold -0.815 ns from `scan_in[16]` | 31, 29, 26 |
| Flat timing across both levels (slow setup, fast hold, both modes) | met | on run 31's layouts with the port delays referenced to the top's own registers, as sign-off does: met in every session, setup +0.117 ns, functional hold +0.054 ns, shift hold from `rst_n` +0.006 ns (-0.060 ns with the old reference); 4 drivers without parasitics (bound 100) | 31 (`scripts/flat_timing.py`) |
| Solve and window goals at the top's sign-off | 16,384 and 98,304 cycles | 11,495 and 61,287 cycles, goals pass | 30 |
| Sign-off in every mode and corner | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, whole runs with `--record` (partition 28 checks, top 30); the top's drc on the kit's main rules, the partition's with the extra rules too | 31 |

In the top's whole sign-off run of run 31 every item of 30 checks passes:
lock, design, bench, coverage, mutants, gatesim, size, equivalence, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels and goals. Its drc runs the kit's main
rules without the extra ones, as a release run does above 10,000 cells,
with the partitions as black boxes that passed their own run (which keeps
the extra rules). Sign-off's drop is 0.265% (3.175 mV), now with each
partition's power counted, and its clock_slew figure 65.7 ps. The
project's flat timing across both levels meets setup (+0.141 ns) and
functional hold, and misses hold by 0.060 ns in shift mode at the fast
corner from `rst_n` to the first stage of `u_core_sync`, the core reset's
synchronizer input, which sign-off's slack does not report (run 30
record, section 5). The project's ir_em check named its dump of supply
shapes after the database alone, so the top was judged with the
partition's shapes up to run 31; it now names the level too and stops on
a layer without shapes (run 31 record, section 5).

### RTL freeze

The RTL was frozen at commit `7241bb6`. One change followed, with its
reason in its commit: commit `d2d5b20` widens the scan ports to five
chains per partition (`scan_in[4:0]` and `scan_out[4:0]` on `eq_carrier`)
and three top chains (`scan_in[22:0]` and `scan_out[22:0]` on
`otemanu_eq`), since `scripts/scan_shift.py` found that four chains per
partition leave the top's own registers no chain count within 10% of the
mean. At 52% utilization the partition's outline is 1,985.28 x 1,254.96 um,
with a core of 1,975.68 x 1,247.40 um for 944,822 um2 of cells with scan
(`flow/outline.py` on run 32's netlist, written to the build's
`outline.mk`; 944,815 um2 on the frozen RTL), and the die is
9,349.92 x 1,285.20 um (run 22). Both outlines are now goals of the
locked limits (`die_area_um2`). An RTL change needs a reason from a
report, a review or a failing test, given in its commit.

Open items stand in `signoff/pending` with their figures and causes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eq_pkg.sv` holds `NUM_USERS` (5) |
| `tb/` | Chip testbench and its test plan |
| `model/` | Bit-exact Python model of a carrier and of the solver, and the stimulus generator |
| `tests/cases/` | Generated test cases (written by `model/make_cases.py`) |
| `doc/` | Specification, interface, integration notes, design review |
| `flow/` | Constraints by level and mode, OpenROAD-flow-scripts settings and hooks |
| `signoff/` | Sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `runs/` | Run table and run records |
| `scripts/` | The project's own checks |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK (`$PDK_ROOT/ihp-sg13g2`, including its `sg13g2_sram` library).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off tool's lock, design, bench and mutant checks, takes the
partition through global placement with its constraint, floorplan and scan
checks, and runs `signoff run --early` on both levels. On a clean clone of
commit `843d1ab` with an empty HOME it ended `7 passed, 0 failed` after
about 16 minutes, while two ECO runs shared this 15-core machine. A clean
clone of `a7e774b` also ended `7 passed, 0 failed`, in 58 minutes at a
lower priority beside both levels' routing runs (load average above 30),
which is no measure of its time alone. A clean clone of `fdbebf9` ended
`7 passed, 0 failed` in about 20 minutes with no other run on the machine,
and so did a clean clone of `b4c15d7` (run 29's flow, records and RTL
freeze), in about 20 minutes. A clean clone of `5e036af` (run 30's flow)
ended `7 passed, 0 failed` in 21 minutes beside the partition's sign-off
run on the other cores, a clean clone of `530766d` (run 30's records)
in 19 minutes with no other run on the machine, and a clean clone of
`7cb6ee3` (the flat timing script with the antenna diodes) in 17 minutes.
A clean clone of `1f5c81c` (run 31's records, twelve bench runs) ended
`7 passed, 0 failed` in 23 minutes with CI held to 8 cores beside a
KLayout job, and a clean clone of `7b3907d` in about 15 minutes with no
other run on the machine. A clean clone of `a01a55f` (the new scan
chains, edge diodes and clock tree changes) ended `7 passed, 0 failed` in
27 minutes with CI held to 6 cores while both levels of run 32 routed on
the other 9, and a clean clone of `b6bffb3` (run 32's first records) in
37 minutes on 6 cores beside the partition's sign-off run and the top's
ECO round (21 threads on 15 cores); neither is a measure of its time
alone, which was 15 to 20 minutes on an idle machine for the commits
before them.
Other targets:

| Target | Result |
|---|---|
| `make place` | Both levels through global placement |
| `make views` | Partition views for the top, from the partition's clock-tree stage |
| `make eco-carrier`, `make eco-top` | The ECO rounds on each routed level (flow variants `eco1` and `eco2` from `flow/eco.tcl`, then the partition's third, `eco`, and the top's third and fourth, `eco3` and `eco`): the partition's third buffers slow drivers on failing paths (`flow/eco_buffer.tcl`), the top's third routes violating nets again and buffers slow clock pins (`flow/eco_fix.tcl`), and its fourth routes again the TopMetal2 wires that run too close to a wide strap (`flow/eco_spacing.tcl`) |
| `make merge-top` | The top's final GDS merged again when the partition's final GDS changes, with no top layout stage run again |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS |
| `make -j2 signoff` | Every level to GDS, both sign-off runs and the project's own checks (`flow/signoff.sh`), with a tally on the last line; under `-j2` the partition's sign-off runs beside the top's layout stages. Each level's flow runs at a fixed thread count (`CARRIER_CORES` 8, `TOP_CORES` 7) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
