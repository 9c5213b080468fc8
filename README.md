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

![Placed otemanu_eq](doc/images/otemanu_eq_place.png)

*The chip after its global route (run 22), die 9,350 x 1,285 um: the four
`eq_carrier` partitions (light blue, R0, R0, MY, MY) four rows in from the
north and south edges, the middle region with the solver's logic and its two
SRAMs, the west and east end regions, and the port buffers in the edge
strips. The routed partition after its ECO is in
`doc/images/eq_carrier_route.png` (run 16). Both are drawn by
`flow/picture.py`.*

## Status

The design is **not signed off**. The RTL, the testbench and both levels
exist at full size. The partition's signals now end on Metal5, so that its
abstract leaves TopMetal1 free and the top can route over it. The partition
was rebuilt from the RTL of `6880dfd` and routed with no violation (run 21);
its ECO had not finished when these figures were taken, and it has no
sign-off run. The earlier partition layouts (runs 16 and 19, RTL of
`8443b10`) went through `signoff`, whole in run 16 and in part in run 19.
The top has clock trunks through rows to its far sinks and reaches global
route with no overflow (run 22). Its detailed route reached 0 violations
while antenna repair was still running; it has no GDS and no sign-off run. The RTL is not frozen. Figures below come from the
flow of commits `05de4d6` to `0f38b3e` (runs 16 to 22) unless a row names
another run, and each names the run record in `runs/` that made it.

The table compares the specification's targets with the measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (slow corner, OCV, uncertainty) | WNS no worse than -0.42 ns | partition -0.006 ns; top 0.000 ns on its own paths and at the partition pins, apart from `scan_en` into the partitions (-6.0 ns against the flow's bound only; sign-off holds it at 0) | 12, 17 |
| Core clock after the clock tree | met | partition -0.112 / +0.050 ns; top setup -0.146 ns, hold -2.92 ns on `clk_axi` registers, read with both corners in one session (met with the fast corner alone in run 20) | 21, 22 |
| Partition sign-off timing, extracted (slow setup, fast hold) | met | run 19: setup -0.835 ns on 30 paths behind buffers that the ECO added, hold +0.050 ns; the SRAM reads of run 16 (-0.297 ns) pass after the ECO advanced the SRAM clock | 16, 19 |
| Partition sign-off, whole run | SIGNOFF PASS | not reached; see the paragraph below the table | 16 |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) | bench on `8443b10`, `scripts/solve_cycles_6.py` |
| Window solved and equalized | 98,304 cycles | 61,287 cycles | bench on `8443b10` |
| Partition utilization | 52% | 52.4% at floorplan, 64.46% after the ECO | 04, 16 (`scripts/clock_metrics.py`) |
| Partition clock | | insertion 2.773 ns slow, 1.187 ns fast; skew 0.564 / 0.271 ns | 16 (`scripts/clock_metrics.py`) |
| Testbench on RTL, coverage, mutants | every run passes; 90% lines and branches; bars 26 of 30 and 14 of 20 | 11 of 11 runs pass; coverage 99.2% / 98.5% (top), 98.5% / 97.6% (partition); top mutants 27 of 30 and 16 of 20; partition 25 of 30 (missed) and 18 of 20 | 16, `tb/README.rst` |
| Die outline | strip of about 7:1 | 9,349.92 x 1,285.20 um (7.28:1) | 22 |
| Partition size | about 18,000 cells (limit 54,000) | 51,314 cells | 01 |
| Top's own size | about 14,000 cells (limit 42,000) | 40,083 cells | solver pipelining, `8443b10` |
| Partition detailed route and antennas | no violation | 0 routing and 0 antenna violations, no signal on TopMetal1 | 19, 21 |
| Top global route | no overflow | 0 (19,579 in run 17, 406 in run 20) | 22 |
| Scan chains within 10% of their mean | every chain | partition 2,240 to 2,241; the top's own 1,313 against a mean of 2,055 (missed; no chain count meets it) | `scripts/scan_shift.py` |
| Control outputs known after reset | none unknown | 10 `scan_out` bits unknown on the placed netlists (missed); the top's chains now end on registers with a reset, not yet simulated | `scripts/four_state.py` |
| Memory BIST on the netlist | every memory | 18 of 18 pass | `scripts/mbist_netlist.py` on placed netlists |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | partition alone: sign-off ir passes; the two levels together not measured | 16 |
| Supply current density at that current | 70% of the LEF's DC limit | not measured | - |
| Sign-off in every mode and corner | SIGNOFF PASS at both levels | not reached | 16 |

The partition's whole sign-off run (run 16, on the ECO layout of commit
`05de4d6`) passes lock, design, size, structure, bench, coverage, crossings,
equivalence, gatesim, placement, macros, grid, antenna, routing, LVS,
parasitics, corners, clocks, SDC, constraints, exceptions, power and IR.
It fails slack (setup -0.297 ns), electrical (one SRAM output 0.57 fF over
its 64 fF limit), mutants (25 of 30 against 26) and rtl (192 registers of
one unpacked array are not paired by name with the netlist). DRC passes
(7,758 s). The verdict is SIGNOFF FAIL. On the layout routed below
TopMetal1 (run 19) antenna, parasitics, corners, clocks, routing and LVS
pass, and slack and electrical fail on buffers that the ECO added. The RTL
of `6880dfd` names the arrays so that the rtl check pairs every register on
a synthesized netlist, and mutants stay at 25 of 30 with it.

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
commit `5cb3301` with an empty HOME it ended `7 passed, 0 failed` after
about 29 minutes, while three flow runs and a sign-off run shared this
15-core machine (18 minutes on an idle machine at commit `9d4576c`), so its
time on an idle machine at the current commit was not measured.
Other targets:

| Target | Result |
|---|---|
| `make place` | Both levels through global placement |
| `make views` | Partition views for the top, from the partition's clock-tree stage |
| `make eco-carrier` | The ECO on the routed partition (flow variant `eco`, `flow/eco.tcl`) |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS (the top stops in global routing) |
| `make signoff` | Every level to GDS, both sign-off runs and the project's own checks (`flow/signoff.sh`; not yet run to the end) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
