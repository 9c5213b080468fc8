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

*The chip after its detailed route and both ECO rounds (run 26), die
9,350 x 1,285 um: the four `eq_carrier` partitions (light blue, R0, R0, MY,
MY), the middle region with the solver's logic and its two SRAMs, the west
and east end regions, and the port buffers in the edge strips. The routed
partition after its ECO rounds (run 26) is in
`doc/images/eq_carrier_route.png`. Both are drawn by `flow/picture.py`.*

## Status

The design is **not signed off**. Both levels were rebuilt from an empty
build folder in run 26 (flow of commits `de9f67d` to `99a1e8b`, RTL of
`6880dfd`), which reproduced the partition of runs 21 and 23 figure for
figure. In run 26 both levels were routed to GDS with no routing or antenna
violation, through their two ECO rounds and through `signoff`. The
partition misses setup by 0.561 ns on 5 endpoints and the mutant bar (25 of
30 against 26); every other check passes, DRC included, in the whole run on run
26's layout (run 28). In run 26 the top missed hold from `scan_in[16]` (-0.815 ns), the drop limit
(1.81% against 1%), and gatesim, where assertions in the partition's RTL
fire before the reset has arrived; lvs and levels wait for a partition that
passes. The shift-mode hold of the AXI inputs and
the slew of the reset gate's net, open after run 25, now pass. A grid with
the partitions moved to clear the top's TopMetal1 straps and 12 um
TopMetal2 pairs read 0.082% in sign-off's ir, but its detailed route left
16 violations in a channel that the moves had narrowed (run 27). Run 28 built the top again with the partitions moved to clear the straps
while every channel stays at 40 um or more (commit `a40244d`), and three hold
pads on `scan_in[16]`. Its sign-off (every check but drc, bench, coverage,
mutants, faults and record) passes slack and ir, so the top's hold and drop
are closed, and fails routing on 8 TopMetal1 shorts that its second ECO
round left and clocks on one register's clock slew (217.72 ps against 150). The partition's whole sign-off run on run
26's layout (run 28) is OPEN on slack, mutants and record only, with 26
checks passed, DRC among them. The RTL is
not frozen. Figures below come from run 26 unless a row names another run,
and each names the run record in `runs/` that made it. The sign-off runs of
run 26 were made with the configuration of commit `57931b5`, the repeated
top checks on the copy with joined pads with that of `99a1e8b`, and
`scripts/ir_em.py` as of `9ac05a9`.

The table compares the specification's targets with the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (slow corner, OCV, uncertainty) | WNS no worse than -0.42 ns | partition -0.006 ns; top 0.000 ns on its own paths and at the partition pins, apart from `scan_en` into the partitions (-6.0 ns against the flow's bound only; sign-off holds it at 0) | 12, 17 |
| Core clock after the clock tree | met | partition -0.112 / +0.050 ns; top setup -0.146 ns, hold -2.92 ns on `clk_axi` registers, read with both corners in one session (met with the fast corner alone in run 20) | 21, 22 |
| Partition sign-off timing, extracted (slow setup, fast hold) | met | setup -0.561 ns on 5 endpoints, hold met, after the second ECO round; -1.134 ns on 46 endpoints after the first | 23, 26 |
| Partition sign-off, whole run | SIGNOFF PASS | run 28, on run 26's layout: OPEN on slack (-0.561 ns), mutants (25 of 30) and record, 26 checks passed, drc among them; run 23, first ECO round: OPEN on slack, electrical and mutants | 28, 23 |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) | bench on `8443b10`, `scripts/solve_cycles_6.py` |
| Window solved and equalized | 98,304 cycles | 61,287 cycles | bench on `8443b10` |
| Partition utilization | 52% | 52.4% at floorplan, 64.55% after the ECO rounds | 04, 26 (`scripts/clock_metrics.py`) |
| Clock insertion and skew | | partition 2.538 ns slow, 1.089 ns fast, skew 0.402 / 0.173 ns; top core clock 5.256 ns slow, skew 1.117 / 0.571 ns (missed, bar 0.3 ns); top `clk_axi` skew 0.047 / 0.050 ns | 26 (`scripts/clock_metrics.py`) |
| Testbench on RTL, coverage, mutants | every run passes; 90% lines and branches; bars 26 of 30 and 14 of 20 | 11 of 11 runs pass; coverage 99.2% / 98.5% (top), 98.5% / 97.6% (partition); top mutants 27 of 30 and 16 of 20; partition 25 of 30 (missed) and 18 of 20 | 16, `tb/README.rst` |
| Die outline | strip of about 7:1 | 9,349.92 x 1,285.20 um (7.28:1) | 22 |
| Partition size | about 18,000 cells (limit 54,000) | 51,314 cells | 01 |
| Top's own size | about 14,000 cells (limit 42,000) | 40,083 cells | solver pipelining, `8443b10` |
| Detailed route and antennas | no violation | 0 routing and 0 antenna violations at both levels after each ECO round, no partition signal on TopMetal1 | 21, 22, 23, 25, 26 |
| Top global route | no overflow | 0 (19,579 in run 17, 406 in run 20) | 22 |
| Scan chains within 10% of their mean | every chain | every chain of both final netlists shifts; partition 2,240 to 2,241; the top's own 1,313 against a mean of 2,055 (missed; no chain count meets it) | 26 (`scripts/scan_shift.py`) |
| Control outputs known after reset | none unknown | 8 `scan_out` bits unknown after reset on the final netlists (missed) | 26 (`scripts/four_state.py`) |
| Memory BIST on the netlist | every memory | 18 of 18 pass on the final netlists | 26 (`scripts/mbist_netlist.py`) |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | sign-off's own figure passes at both levels (top: run 28; run 26 read 1.81%); the two levels together at 1.25 x: VDD 27.2 mV (missed), VSS 1.8 mV | 26 (`scripts/ir_em.py`) |
| Supply current density at that current | 70% of the LEF's DC limit | at most 40.2% (top VDD), partition at most 34.1% | 26 (`scripts/ir_em.py`) |
| Top sign-off timing, extracted | met | met in every mode and corner (run 28, layout with 8 open TopMetal1 shorts); run 26: hold -0.815 ns from `scan_in[16]` | 28, 26 |
| Sign-off in every mode and corner | SIGNOFF PASS at both levels | not reached; see `signoff/pending` | 26 |

The partition's whole sign-off run on its first ECO round (run 23, commit
`843d1ab`) passed every check that it ran, DRC (8,256 s) and LVS among
them, but slack (-1.134 ns), electrical and mutants. Run 26 ran every check
but drc, bench, coverage, mutants, faults and record on both levels' second
ECO rounds. On the partition 23 checks pass, gatesim (22 of 22), LVS and IR
among them, and only slack stays open (-0.561 ns on 5 endpoints). The top's
first run found the 244 supply pins of the ECO's hold pads on no net, since
dont_touch kept global_connect off them. The ECO script now joins them, and
grid, routing, lvs, power and ir were run again on a copy whose pads were
joined by the same odb step. The top then passes 19 checks, among them
structure, crossings, equivalence, rtl, clocks, power, grid and routing.
Electrical failed only on a pending row under which nothing failed any
more, now removed. The top stays open on slack, ir, gatesim, lvs, levels
and goals.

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
which is no measure of its time alone. A clean clone of `fdbebf9`, whose
later commits change only the README, ended `7 passed, 0 failed` in about
20 minutes with no other run on the machine.
Other targets:

| Target | Result |
|---|---|
| `make place` | Both levels through global placement |
| `make views` | Partition views for the top, from the partition's clock-tree stage |
| `make eco-carrier`, `make eco-top` | The two ECO rounds on each routed level (flow variants `eco1` and `eco`, `flow/eco.tcl`) |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS |
| `make signoff` | Every level to GDS, both sign-off runs and the project's own checks (`flow/signoff.sh`; not yet run to the end in one piece) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
