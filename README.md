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

*The top of run 39, die 9,350 x 1,285 um: the four `eq_carrier` partitions
(light blue, R0, R0, MY, MY), the middle region with the solver's logic and
its two SRAMs, the west and east end regions, and the port buffers in the
edge strips. The partition is in `doc/images/eq_carrier_route.png`. Both are
drawn by `flow/picture.py` from the final databases of run 39.*

## Status

The figures below come from run 39 (`runs/39_antenna_diodes.rst`): both
levels built in an empty build folder with the flow files of commit
`5b4d837` (the partition's route stage ran with its hooks as they stood
before `09828e3` moved their shared legalization into one procedure, which
runs the same commands in the same order), the partition's whole sign-off
run with `--record` at `1aaecc2` and the top's at `5b4d837`, and the
project's own checks on those layouts. Later commits change records, pending rows and
this file. Release 1.0 (commit `2e174f1`, tag `v1.0`, `doc/release.rst`)
predates the equalizer repairs and loses symbols in two legal cases that
the chip testbench's run `chip_gap` checks.

The design is not signed off as the closure defines it. Both levels pass
their whole sign-off runs, but two of the project's own checks miss their
targets:

* `eq_carrier`: **SIGNOFF PASS**, 29 checks, with `--record`: setup
  +0.086 ns (slow) and hold +0.061 ns (fast); its drc runs the kit's extra
  rules; its bench holds `chip_gap`.
* `otemanu_eq`: **SIGNOFF PASS**, 30 checks, with `--record`: setup
  +0.138 ns (slow), hold +0.058 ns (functional, fast) and +0.054 ns at the
  removal of `u_axi_slave.txn_valid` in shift mode (fast). Its drc now runs
  the kit's extra rules too (`extra_rules = true` in
  `signoff/otemanu_eq.toml`); the drc took 3,846 s of the run's 3,856 s.
* The AXI4-Lite output budgets, counted from `clk_axi_port` at the port,
  are met at the slow and fast corners: +7.069 ns of setup (`axi_rdata[21]`, slow) and
  +0.079 ns of hold (`axi_rdata[14]`, fast), from sign-off's reports. The
  inputs' budgets were not read on run 39 (run 38: at least +4.23 ns of
  setup and +0.68 ns of hold, read with OpenSTA outside the project's
  checks).
* Own checks on run 39: `scan_shift`, `four_state`, `mbist_netlist`,
  `solve_cycles_6`, `flat_timing`, `ir_em` and the deck's strict form on both
  levels (`antenna_strict_carrier`, `antenna_strict_top`) pass, as does
  `scripts/liberty_compare.py` on `make handoff`'s views; `clock_metrics`
  misses the port skew (0.413 ns against 0.3 ns), and the kit's antenna
  deck as shipped on the merged top GDS finds 30 markers of Ant.e on
  TopMetal2 near the partitions' edges (`antenna_deck`).
* Sign-off's antenna check reads each partition as its LEF abstract and
  cannot count the metal inside a partition that a net across its edge
  joins; that item is a `tool:` row (`hardened_antennas`), for which the
  kit's deck on the merged GDS and its strict form on both levels stand in.
  It passed again on run 39's top.
* No ECO script or metal patch became unneeded with this layout: every
  round in `flow/` runs in `make eco-carrier` and `make eco-top`.

Every open item is in `signoff/pending` with its figure and cause.

## Known issues

Faults that the machine's sign-off command does not show, found on the
GDS of commit `612bb68` with a strict form of the kit's antenna deck and
with the kit's extra DRC rules, and where they stand on run 39:

* `eq_carrier:antenna` (`u_smpbuf1.u_macro/A_BIST_ADDR[4]`, 225 on Metal4
  against 200): every SRAM input but the clock now has a diode beside it
  (`flow/block_diodes.tcl`). On run 39's partition the strict form of the
  deck (`antenna_strict_carrier`) finds no ratio over 200.29; the 8
  markers of one `sg13g2_o21ai_1` at 200.29 stand, within the 220 that the
  check lets stand for this form. Not a miss on run 39.
* `otemanu_eq:antenna` (24 nets into port buffers that partition outputs
  drive, up to 258 on Metal4): every input of a partition or SRAM but the
  clocks, and every gate that a partition drives, now has a diode beside it. On run 39's
  merged top GDS the strict form (`antenna_strict_top`) finds no ratio over
  200.29 (16 markers stand, of that partition cell and one top cell at
  200.12). Not a miss on run 39.
* `otemanu_eq:drc:rule/TM2.bR` (21 markers on the 4 um gaps of the
  TopMetal2 supply pairs): the pairs' straps now stand 6 um apart, and the
  top's whole sign-off run includes the kit's extra rules, TM2.bR among
  them. In run 39's top run, sign-off's back-end deck ran TM2.bR on the
  final GDS and wrote no marker. Not a miss on run 39.

## Targets

From run 39; earlier runs are in `runs/`.

| Target | Specification | Run 39 |
|---|---|---|
| Partition sign-off, whole run | SIGNOFF PASS | PASS, 29 checks |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 30 checks (drc with the kit's extra rules) |
| Partition timing, extracted (slow setup, fast hold) | met; margins at least run 31's +0.141 / +0.060 ns | +0.086 / +0.061 ns (setup margin missed, `partition_margins`) |
| Top timing, extracted | met; margins at least run 31's +0.225 / +0.014 ns | +0.138 / +0.054 ns (setup margin missed, `top_margins`; functional hold +0.058 ns) |
| Flat timing across both levels, both modes | met | func setup +0.086 ns (slow), hold +0.057 ns, removal +0.152 ns (fast); shift setup +4.164 ns (slow), hold +0.054 ns (fast) |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) |
| Window solved and equalized | 98,304 cycles | 61,287 cycles |
| Port skew, top to partition register | 0.3 ns (Otemanu-EQ Specification, section 4) | 0.413 ns slow, 0.232 ns fast (missed, `clock_metrics`); partition to partition 0.126 ns slow, 0.067 ns fast |
| Scan chains within 10% of their mean | every chain | 23 chains of 1,750 to 1,793 (mean 1,787.5) |
| Control outputs known after reset | none unknown | none |
| Memory BIST on the netlist | every memory | 18 of 18 |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | VDD 3.281 mV, VSS 3.515 mV; current density at most 31.81% of the LEF's limits (`ir_em`) |
| Antennas, strict form of the kit's deck, both levels' final GDS | no ratio over 200 (220 may stand) | no ratio over 200.29: 8 markers of one partition cell and 16 on the top's GDS (that cell and one top cell at 200.12) stand (`antenna_strict_carrier`, `antenna_strict_top`) |
| Antennas on the merged top GDS (kit deck as shipped) | no marker | 30 markers of Ant.e on TopMetal2, none of any other rule (missed, `antenna_deck`; 36 on run 38) |
| TopMetal2 spacing beside wide lines (TM2.bR), top | no marker | none (sign-off's back-end deck with the kit's extra rules on run 39's final GDS) |
| Hand-off views against extracted timing | - | within 0.3 ps at both levels and both corners (`scripts/liberty_compare.py` on `make handoff`'s views, limit 2 ps) |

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
checks, and runs `signoff run --early` on both levels. It takes 15 to 20
minutes on an idle machine; the runs on clean clones are listed in
`runs/README.rst`.

Other targets:

| Target | Result |
|---|---|
| `make place` | Both levels through global placement |
| `make views` | Partition views for the top, from the partition's clock-tree stage |
| `make eco-carrier`, `make eco-top` | The ECO rounds on each routed level, each a flow variant with a stamp of its own: `eco1` and `eco2` (`flow/eco.tcl`, repair, then sizing only); the partition's third, `eco`, buffers slow drivers on failing paths and macro outputs near their capacitance limit (`flow/eco_buffer.tcl`); the top's third, `eco3`, routes violating nets again and buffers slow clock pins (`flow/eco_fix.tcl`), its fourth, `eco4`, repairs the hold of `clk_axi` and `clk_axi_port` with the fast corner alone (`flow/eco_hold.tcl`), its fifth, `eco5`, repairs setup by sizing alone with the slow corner alone (`flow/eco_setup.tcl`), and its last, `eco`, routes again the TopMetal2 wires that run too close to a wide strap and checks the nets that it routed in an OpenROAD session of their own, joining a slot of one net by a wire (`flow/eco_spacing.tcl`, `flow/eco_marks.tcl`); the rounds share their steps in `flow/eco_common.tcl` |
| `make merge-top` | The top's final GDS merged again when the partition's final GDS changes, with no top layout stage run again |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS |
| `make handoff` | Each level's views from its final layout into `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, `MANIFEST.json`); it runs no flow stage |
| `make -j2 signoff` | Every level to GDS, both sign-off runs with `--record` and the project's own checks (`flow/signoff.sh`), with a tally on the last line; under `-j2` the partition's sign-off runs beside the top's layout stages. Each level's flow runs at a fixed thread count (`CARRIER_CORES` 8, `TOP_CORES` 7) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
