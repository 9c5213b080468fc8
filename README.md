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

*The top of run 38, die 9,350 x 1,285 um: the four `eq_carrier` partitions
(light blue, R0, R0, MY, MY), the middle region with the solver's logic and
its two SRAMs, the west and east end regions, and the port buffers in the
edge strips. The partition is in `doc/images/eq_carrier_route.png`. Both are
drawn by `flow/picture.py` from the final databases of run 38 (the
partition's is run 37b's, which run 38 kept).*

## Status

The figures below come from run 38 (`runs/38_top_eco_rounds.rst`): both
levels' layout stages of run 37b (`runs/37_window_fix_rebuild.rst`, commit
`83a462b`), the top's ECO rounds run again with the flow files of commit
`5a82374`, and both levels' whole sign-off runs with `--record`: the
partition's at commit `7fb9272`, whose partition inputs are those of
`5a82374`, and the top's at `e3800f2`, which differs from `5a82374` in its
pending rows only. Later commits change comments, records, pending rows
and this file; the comment change of `8d33368` in `flow/eco.tcl` gives the
top's ECO rounds new stamps, so a build from it or later runs them again. Release 1.0 (commit
`2e174f1`, tag `v1.0`, `doc/release.rst`) predates the equalizer repairs and
loses symbols in two legal cases that the chip testbench's run `chip_gap`
checks.

The design is not signed off as the closure defines it. Both levels pass
their whole sign-off runs, but two of the project's own checks miss their
targets:

* `eq_carrier`: **SIGNOFF PASS**, 28 checks, with `--record`; its bench
  holds `chip_gap`.
* `otemanu_eq`: **SIGNOFF PASS**, 29 checks, with `--record`: setup
  +0.105 ns (slow) and hold +0.061 ns (fast), the removal from
  `axi_retime_n` +0.169 ns (fast). Its DRC ran the kit's main rules without
  its extra rules (`extra_rules = false` in `signoff/otemanu_eq.toml`),
  which the tool allows at this size; the partition's whole run keeps them,
  so each partition copy inside the top has passed them and the top's own
  cells and wiring have not.
* The AXI4-Lite budgets, counted from `clk_axi_port` at the port, are met
  at every corner: outputs +7.065 ns of setup (slow) and +0.082 ns of hold
  (`axi_rdata[2]`, fast), from sign-off's reports; inputs in functional
  mode at least +4.23 ns of setup (slow) and +0.68 ns of hold (fast), read
  with OpenSTA on sign-off's layout, SPEF and constraints outside the
  project's checks.
* Own checks on run 38: `scan_shift`, `four_state`, `mbist_netlist`,
  `solve_cycles_6`, `flat_timing` and `ir_em` pass, as does
  `scripts/liberty_compare.py` on `make handoff`'s views; `clock_metrics`
  misses the port skew (0.438 ns against 0.3 ns, `clock_metrics`), and
  the kit's antenna deck on the merged top GDS finds 36 markers of Ant.e
  on TopMetal2 near the partitions' edges (`antenna_deck`).
* Sign-off's antenna check reads each partition as its LEF abstract and
  cannot count the metal inside a partition that a net across its edge
  joins; that item is a `tool:` row (`hardened_antennas`), for which the
  kit's deck on the merged GDS stands in. It passed again on run 38's top.
* No ECO script or metal patch became unneeded with this layout: every
  round in `flow/` runs in `make eco-carrier` and `make eco-top`.

Every open item is in `signoff/pending` with its figure and cause.

## Targets

From run 38 (layout stages of `83a462b`, ECO rounds of `5a82374`); earlier
runs are in `runs/`.

| Target | Specification | Run 38 |
|---|---|---|
| Partition sign-off, whole run | SIGNOFF PASS | PASS, 28 checks |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 29 checks (DRC without the kit's extra rules) |
| Partition timing, extracted (slow setup, fast hold) | met; margins at least run 31's +0.141 / +0.060 ns | +0.080 / +0.041 ns (margins missed, `partition_margins`) |
| Top timing, extracted | met; margins at least run 31's +0.225 / +0.014 ns | +0.105 / +0.061 ns (setup margin missed; removal +0.169 ns) |
| Flat timing across both levels, both modes | met | func setup +0.085 ns (slow), hold +0.055 ns, removal +0.169 ns (fast); shift setup +4.351 ns, hold +0.055 ns |
| Solve latency, four carriers | 16,384 cycles | 11,495 cycles (12,743 at six users) |
| Window solved and equalized | 98,304 cycles | 61,287 cycles |
| Port skew, top to partition register | 0.3 ns (Otemanu-EQ Specification, section 4) | 0.438 ns slow, 0.236 ns fast (missed, `clock_metrics`); partition to partition 0.309 ns slow, 0.144 ns fast |
| Scan chains within 10% of their mean | every chain | 23 chains of 1,750 to 1,793 (mean 1,787.5) |
| Control outputs known after reset | none unknown | none |
| Memory BIST on the netlist | every memory | 18 of 18 |
| Static IR drop per rail at 1.25 x peak power | 2% (24 mV) | VDD 3.271 mV, VSS 3.495 mV; current density at most 32.89% of the LEF's limits (`ir_em`) |
| Antennas on the merged top GDS (kit deck) | no marker | 36 markers of Ant.e on TopMetal2, none of any other rule (missed, `antenna_deck`; 30 on run 35) |
| Hand-off views against extracted timing | - | within 0.3 ps at both levels and both corners (`scripts/liberty_compare.py`, limit 2 ps) |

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
| `make eco-carrier`, `make eco-top` | The ECO rounds on each routed level, each a flow variant with a stamp of its own: `eco1` and `eco2` (`flow/eco.tcl`, repair, then sizing only); the partition's third, `eco`, buffers slow drivers on failing paths and macro outputs near their capacitance limit (`flow/eco_buffer.tcl`); the top's third, `eco3`, routes violating nets again and buffers slow clock pins (`flow/eco_fix.tcl`), its fourth, `eco4`, repairs the hold of `clk_axi` and `clk_axi_port` with the fast corner alone (`flow/eco_hold.tcl`), and its last, `eco`, routes again the TopMetal2 wires that run too close to a wide strap and checks the nets that it routed in an OpenROAD session of their own, joining a slot of one net by a wire (`flow/eco_spacing.tcl`, `flow/eco_marks.tcl`); the rounds share their steps in `flow/eco_common.tcl` |
| `make merge-top` | The top's final GDS merged again when the partition's final GDS changes, with no top layout stage run again |
| `make spef-carrier`, `make spef-top` | Slow and fast corner SPEFs of each level's final layout (`flow/extract.tcl`) |
| `make gds` | Both levels to GDS |
| `make handoff` | Each level's views from its final layout into `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, `MANIFEST.json`); it runs no flow stage |
| `make -j2 signoff` | Every level to GDS, both sign-off runs with `--record` and the project's own checks (`flow/signoff.sh`), with a tally on the last line; under `-j2` the partition's sign-off runs beside the top's layout stages. Each level's flow runs at a fixed thread count (`CARRIER_CORES` 8, `TOP_CORES` 7) |

`build/` holds every result and is rebuilt from the committed files. A flow
stage runs again only when the content of its inputs changes
(`flow/stage.py`).
