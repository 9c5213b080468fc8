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

*The top of run 37, die 9,350 x 1,285 um: the four `eq_carrier` partitions
(light blue, R0, R0, MY, MY), the middle region with the solver's logic and
its two SRAMs, the west and east end regions, and the port buffers in the
edge strips. The partition is in `doc/images/eq_carrier_route.png`. Both are
drawn by `flow/picture.py` from run 37's final databases.*

## Status

The figures below come from run 37 (`runs/37_window_fix_rebuild.rst`), both
levels built in an empty build folder from the design, constraint, flow and
sign-off files of commit `83a462b`. Release 1.0 (commit `2e174f1`, tag
`v1.0`, `doc/release.rst`) predates the equalizer repairs of run 37 and
loses symbols in two legal cases that the chip testbench's run `chip_gap`
checks.

The design is **not signed off** as the closure defines it:

* `eq_carrier`: **SIGNOFF PASS**, 28 checks, with `--record`; its bench
  holds `chip_gap`.
* `otemanu_eq`: **not signed off**. Its whole run fails `slack` (3 of 42
  items): setup misses by 0.029 ns on solver paths (`u_solver.u_result` to
  `u_solver.taps`, func, slow) and the removal of the AXI registers' resets
  from `axi_retime_n` by 0.081 ns (func, fast and typical), which the flow's
  `repair.sdc` had cut in its fast-corner hold round too. That cut is
  limited to the two-corner sessions in commit `160579f`, which
  has not been built yet. The run also fails `routing` and `drc` on one
  TopMetal1 spacing marker on `scan_in[11]` at (771.250, 844.065) um; its
  other 26 checks pass, goals and levels included.
* The AXI4-Lite budgets, now counted from `clk_axi_port` at the port, are
  met at every corner of that run: outputs +7.460 ns of setup (slow) and
  +0.065 ns of hold (`axi_rdata[6]`, fast); inputs, in the `clk_axi` group,
  at least +2.330 ns of setup and +0.077 ns of hold.
* Own checks on run 37: `scan_shift`, `four_state`, `mbist_netlist` and
  `solve_cycles_6` pass; `flat_timing` misses by the same two paths as the
  top's run (`flat_timing`), and `clock_metrics` misses the port skew
  (0.444 ns against 0.3 ns); `ir_em` and the kit's antenna deck had not
  ended when this record was written.
* Sign-off's antenna check reads each partition as its LEF abstract and
  cannot count the metal inside a partition that a net across its edge
  joins; that item is a `tool:` row (`hardened_antennas`), for which the
  kit's deck on the merged GDS stands in. It passed again on run 37's top.

Every open item is in `signoff/pending` with its figure and cause. The
top's DRC in its whole run takes the kit's main rules without its extra
rules (`extra_rules = false` in `signoff/otemanu_eq.toml`), which the tool
allows at this size; the partition's whole run keeps them, so each
partition copy inside the top has passed them and the top's own cells and
wiring have not.

## Targets

From run 37 (commit `83a462b`); earlier runs are in `runs/`. A dash
means that the check had not ended when this record was written.

| Target | Specification | Run 37 |
|---|---|---|
| Partition sign-off, whole run | SIGNOFF PASS | PASS, 28 checks |
| Top sign-off, whole run | SIGNOFF PASS | FAIL: `slack` (3 of 42 items), `routing` and `drc` (one TopMetal1 spacing marker); 26 checks pass |
| Partition timing, extracted (slow setup, fast hold) | met; margins at least run 31's +0.141 / +0.060 ns | +0.080 / +0.041 ns (margins missed, `partition_margins`) |
| Top timing, extracted | met; margins at least run 31's +0.225 / +0.014 ns | setup -0.029 ns (slow), removal -0.081 ns (fast), hold of the other checks at least +0.061 ns (missed, `otemanu_eq:slack`) |
| Flat timing across both levels, both modes | met | setup -0.029 ns, hold and removal -0.081 ns (func); shift setup +4.351 ns, hold +0.055 ns (missed, `flat_timing`) |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) |
| Window solved and equalized | 98,304 cycles | 61,287 cycles |
| Port skew, top to partition register | 0.3 ns (Otemanu-EQ Specification, section 4) | 0.444 ns slow, 0.236 ns fast (missed, `clock_metrics`); partition to partition 0.309 ns slow, 0.144 ns fast |
| Scan chains within 10% of their mean | every chain | 23 chains of 1,750 to 1,793 (mean 1,787.5) |
| Control outputs known after reset | none unknown | none |
| Memory BIST on the netlist | every memory | 18 of 18 |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | - (`ir_em` not run on run 37; run 35: VDD 3.785 mV, VSS 3.540 mV) |
| Antennas on the merged top GDS (kit deck) | no marker | - (the deck takes about 90 min; run 35's GDS had 30 markers, `antenna_deck`) |
| Hand-off views against extracted timing | - | not built for run 37 (`make handoff`) |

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
| `make eco-carrier`, `make eco-top` | The ECO rounds on each routed level, each a flow variant with a stamp of its own: `eco1` and `eco2` (`flow/eco.tcl`, repair, then sizing only); the partition's third, `eco`, buffers slow drivers on failing paths and macro outputs near their capacitance limit (`flow/eco_buffer.tcl`); the top's third, `eco3`, routes violating nets again and buffers slow clock pins (`flow/eco_fix.tcl`), its fourth, `eco4`, repairs the hold of `clk_axi` with the fast corner alone (`flow/eco_hold.tcl`), and its last, `eco`, routes again the TopMetal2 wires that run too close to a wide strap (`flow/eco_spacing.tcl`); the rounds share their steps in `flow/eco_common.tcl` |
| `make merge-top` | The top's final GDS merged again when the partition's final GDS changes, with no top layout stage run again |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS |
| `make handoff` | Each level's views from its final layout into `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, `MANIFEST.json`); it runs no flow stage |
| `make -j2 signoff` | Every level to GDS, both sign-off runs with `--record` and the project's own checks (`flow/signoff.sh`), with a tally on the last line; under `-j2` the partition's sign-off runs beside the top's layout stages. Each level's flow runs at a fixed thread count (`CARRIER_CORES` 8, `TOP_CORES` 7) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
