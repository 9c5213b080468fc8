.. ----------------------------------------------------------------------------
.. 32_clean_rebuild.rst
.. Both levels rebuilt from an empty build folder with the review's fixes
.. ----------------------------------------------------------------------------

==================================================================
Run 32: both levels from an empty build folder, with the review's fixes
==================================================================

1. What changed
===============

Run 32 is the first build of the RTL of commit ``d2d5b20`` (five scan
chains per partition, three top chains) and of the fixes that a reading of
runs 26 to 31 called for (Otemanu-EQ Design Review, section 4). It runs in
a clean clone with an empty build folder, with ``make`` targets only; the
flow's commits were pulled into the clone as they landed, and a stage ran
again only where its hashed inputs changed (``flow/stage.py``). The table
lists the fixes and the readings of run 31 that led to them.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fix
     - Reading of run 31
     - Commit
   * - Five partition chains, three top chains
     - No top chain count within 10% of the mean beside sixteen chains of
       2,240 (``scripts/scan_shift.py``, run 30)
     - ``d2d5b20``
   * - Partition chains end on a register with a reset
     - 8 ``scan_out`` bits unknown after reset (``scripts/four_state.py``)
     - ``d2d5b20``
   * - First gate within 80 um of each partition input, with a diode
       beside it; antenna areas in the abstract
     - 306 markers over a ratio of 220 on the top's GDS (stricter copy of
       the kit's antenna deck)
     - ``c70804f``, ``572c4d3``
   * - Clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8``; scan chains
       grouped by clock net
     - 2,360 clock buffers, all ``sg13g2_buf_16``, 5.91 points; 1,489 of
       1,495 hold-repaired scan links between two clock trees
       (``flow/area_breakdown.tcl``)
     - ``1b924d6``
   * - Fast-corner SPEF at 0.88 of nominal
     - 0.786 of nominal (``rst_n``: 0.168 pF nominal, 0.132 pF fast)
     - ``1b924d6``
   * - One hold pad on ``rst_n``
     - Hold +0.014 ns in shift mode at the fast corner, the top's worst
       (sign-off)
     - ``0acc9ae``
   * - Branch from the nearest trunk for core-clock sinks outside the
       middle region
     - A channel register on a 1,611 um single-sink clock wire, buffered
       after the tree by the third ECO round, the latest clock pin
     - ``ffca656``
   * - clk_axi's registers left out of the balance loop's means
     - West core registers 0.8 ns early, port skew 0.608 ns into
       ``u_carrier0`` (``scripts/clock_metrics.py``)
     - ``f541066``

Flat timing (``scripts/flat_timing.py``) now references the top's port
delays to the top's own registers, as sign-off does, and clock metrics
judges port skew instead of the whole-chip spread (commits ``1badf03`` and
``ace8708``). On run 31's layouts flat timing then passes in every session
(shift-mode hold from ``rst_n`` -0.060 to +0.006 ns), and clock metrics
reads a port skew of 0.608 ns at the slow corner against 0.3 ns.

2. Readings of run 31 without a change
======================================

The step of the top's first chain from its last ``clk_axi`` register to its
first core register, which ``shift_hold_axi_chain`` listed as unmeasured, is
in sign-off's per-endpoint table of run 31 (``timing/sta.tsv`` of the top's
run; the summary reports list five paths a group). From
``u_axi_slave.txn_addr[0]`` to ``u_reg_bridge.response_data[11]/SCD``, in
shift mode:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Hold (ns)
     - Setup (ns)
   * - fast
     - +1.409
     - +38.081
   * - typical
     - +2.185
     - +37.191
   * - slow
     - +3.617
     - +35.554

Sign-off times every endpoint of every mode, so the row is closed. In run 31
the partition's worst setup path ran from ``u_pn_gen.rep_bank`` through a
fanout tree (a ``sg13g2_buf_16`` on 283 fF) and an ``sg13g2_xnor2_1`` on
103 fF (1.106 ns); a copy of the register for each user, tried in the RTL,
was merged again by synthesis, and was not kept.

3. Build
========

The clone started at commit ``f6bf521`` on 07:21 UTC with an empty build
folder, the partition at 8 threads on cores 0 to 7 and the top at 7 on
cores 8 to 14. Stages that ran again after a commit are noted; every
other stage ran once. The wall times of the stages that completed are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Wall time
     - Notes
   * - partition synthesis to placement
     - 6 min
     - placed again after ``1b924d6`` (scan chains grouped by clock net)
   * - partition clock tree
     - 1.5 min
     - root and sink buffers ``sg13g2_buf_8``
   * - partition global route
     - 7 min
     - fourth attempt; see below
   * - partition detailed route
     - 64 min
     - 0 violations, 0 antenna violations
   * - partition final report and GDS
     - 6.5 min
     -
   * - partition ECO, three rounds
     - 129 min
     - 59, 28 and 41 minutes; started again after two stops, see below
   * - partition views and SPEF
     - 4 min
     -
   * - top synthesis to placement
     - 8 min
     - after the partition's clock tree views
   * - top clock tree
     - 14 min
     - built three times, after ``ffca656`` and ``f541066``
   * - top global route
     - 10 min
     - no overflow
   * - top detailed route
     - 77 min
     - 2 shorts on TopMetal1 left (``net12416`` to VSS at
       (2947.0, 1269.2) um), for the ECO rounds

The partition's global route stopped three times before it passed, each
time in the 16 um wide placeable gap between the north SRAMs, where the
34 sample inputs enter on Metal2:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Edge diodes and first gates
     - Global route
     - Change that followed
   * - within 25 um, diodes unpadded
     - 2 overflows on Metal3 (GRT-0116)
     - diodes padded by 3 sites
   * - within 25 um, diodes padded
     - 4 overflows on Metal2 and Metal3
     - padding dropped; Metal2 and Metal3 derated 0.60 and 0.45 in the
       route stage
   * - within 25 um, derated
     - passed, then GRT-0232 in the incremental route after repair
     - first gates within 80 um
   * - within 80 um, derated
     - passed, 0 overflows
     -

A first try of the derating in ``flow/fastroute.tcl`` was reverted
(``579816f``), since that script is read from the floorplan on and every
stage would have run again. The partition's ECO stopped twice in its first
round: ``eco.tcl`` sourced the level's route hook, now
``flow/edge_antennas.tcl``, which placed diodes again (fixed in
``9b88e07``), and its setup repair stopped with GRT-0703 after removing
buffers, which merges two routed nets (``159d6fe`` keeps every buffer in
that round).

4. Partition figures
====================

The partition's figures at each stage are compared below with run 31's
layout (run 26's route with run 30's third ECO round). Utilization is
counted as ``scripts/clock_metrics.py`` counts it, by kind in
``flow/area_breakdown.tcl``. Setup and hold before and between the ECO
rounds are the ECO's own readings at the slow and fast corners on the
extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 31
     - Run 32
   * - Placed cell area
     - 1,002,895 um2 (run 26)
     - 1,004,187 um2 (58,590 cells)
   * - Setup at placement (ideal clocks)
     - -0.006 ns (run 12)
     - +0.020 ns
   * - Utilization after the clock tree
     - 63.61%
     - 60.17%
   * - Clock tree buffers, dummy loads and delay buffers
     - 6.72 points (2,360 ``sg13g2_buf_16``)
     - 3.66 points (2,371 ``sg13g2_buf_8`` and smaller)
   * - Hold cells after the clock tree
     - 1.51 points
     - 1.07 points
   * - Routed and extracted, before the ECO
     - setup -1.561 ns (TNS -57.0), hold -0.091 ns
     - setup -1.363 ns (TNS -70.4), hold -0.020 ns
   * - After the second ECO round, extracted
     - setup -0.561 ns on 5 endpoints (sign-off, run 28)
     - setup -0.264 ns (TNS -0.31), hold +0.051 ns
   * - Final utilization
     - 64.69%
     - 60.78% (ceiling 62%)
   * - Final hold cells, antenna diodes
     - 2.29 and 0.06 points
     - 1.31 and 0.16 points (549 diodes, 254 of them at the edge)
   * - Clock insertion and skew, slow / fast
     - 2.539 / 1.090 ns, 0.403 / 0.173 ns
     - 2.886 / 1.197 ns, 0.670 / 0.276 ns
   * - Scan chains
     - 4 of 2,240 to 2,241
     - 5 of 1,792 to 1,793

The smaller clock buffers took 3.06 points off the tree, and grouping the
scan chains by clock net took about 0.2 points off the hold cells at the
clock tree stage; the final hold cells are 0.98 points fewer than in run
31. The tree's skew rose from 0.403 to 0.670 ns at the slow corner, which
sign-off's timing of every path judges; the specification bounds only the
port skew at the top.

5. Partition sign-off
=====================

The partition's whole sign-off run (``make signoff-carrier``, 8 cores)
started at 12:05 UTC on the final layout, with the configuration of commit
``848af61``. The clone had no ``../shared`` then, so its lock check read
N/A; ``--only lock`` with the lock in place passed (2 of 2). By 12:21 it
had printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  crossings    2 of 2 items passed, 199 s
   PASS  placement    3 of 3 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 291 s
   FAIL  electrical   17 of 19 items passed, 362 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_smpbuf1.u_macro/A_DOUT[30] 64.48 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_smpbuf1.u_macro/A_DOUT[30] 64.48 fF (at most 64)
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  slack        42 of 42 items passed, 386 s
   PASS  corners      12 of 12 items passed, 397 s
   PASS  grid         7 of 7 items passed, 430 s
   PASS  bench        15 of 15 items passed, 459 s
   PASS  exceptions   3 of 3 items passed, 745 s
   PASS  constrained  19 of 19 items passed, 746 s
   PASS  clocks       10 of 10 items passed, 747 s
   PASS  antenna      1 of 1 items passed, 755 s
   PASS  sdc          20 of 20 items passed, 759 s
   PASS  coverage     3 of 3 items passed, 781 s
   PASS  macros       11 of 11 items passed, 871 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  lvs          11 of 11 items passed, 1639 s

The lines to ``macros`` were printed by 12:21 UTC, ``routing`` and ``lvs``
by 12:47. The run cannot end in SIGNOFF PASS: one SRAM data output drives 0.48 fF
over its pin's limit. The ECO rounds repair the capacitance of cells they
can size or buffer, and none of them buffers a macro output. Sign-off's
slack, read from its reports:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Run 31
   * - func, slow
     - +0.022
     - +0.229
     - setup +0.141
   * - func, fast
     - +1.967
     - +0.035
     - hold +0.060
   * - shift, slow
     - +7.958
     - +0.229
     -
   * - shift, fast
     - +12.961
     - +0.035
     -

Both are met, but below run 31's margins. The worst setup path is an SRAM
read, from ``u_smpbuf1.u_macro`` to ``u_mbist_engine.smpbuf1_q[54]`` (the
first ECO round read that SRAM's read slack at -0.133 ns); the worst hold
is the port path from ``sym_ready`` to ``u_sym_out.sym_credits[0]``. The
rest of the run (gatesim, mutants, drc) was still running when this record
was written.

6. Own checks on the partition
==============================

On the final partition of run 32, ``scripts/scan_shift.py --level
eq_carrier`` passes: five chains of 1,792 to 1,793 registers, all 8,961
scan registers on chains. ``scripts/clock_metrics.py --level partition``
passes: utilization 60.78%, 63,863 cells, insertion 2.886 ns slow and
1.197 ns fast, skew 0.670 and 0.276 ns. The checks that need the top
(four_state, mbist_netlist, solve_cycles_6, flat_timing, the top's clock
metrics, ir_em and antenna_deck) wait for the top's final layout.

7. Not run and open
===================

* The top's ECO rounds were running when this record was written (its
  base layout's final report and GDS at 12:12 UTC). The first round read
  setup +0.277 ns and hold -4.422 ns (TNS -176.8) on the extracted layout
  in its two-corner session, and its repair ended at setup -1.107 ns on one
  endpoint, ``u_axi_slave.txn_wdata[30]/SCD`` on ``clk_axi``, whose
  latency that session mixes between the corners, and hold +0.062 ns,
  with ``clk_axi`` hold left to sign-off. It placed 126 hold pads on
  inputs, the one on ``rst_n`` among them. The
  top's sign-off, the own checks at the top and the kit's antenna deck on
  its merged GDS have not run. The run resumes from its stages with ``make -j2 signoff`` at the
  commit that records it.
* The partition's margins fall short of run 31's (setup +0.022 against
  +0.141 ns, hold +0.035 against +0.060 ns), and one SRAM output is over
  its capacitance limit; both need another ECO step on the routed
  partition.
* In the top's two-corner clock tree session, hold from
  ``u_west_stage2.rst_out_n`` to ``u_axi_slave.state[0]`` reads worse
  after the west region's padding; the ECO leaves ``clk_axi`` hold to
  sign-off, which has not yet read it.
* At the fast corner the top's west registers and its channel branch
  arrive 0.13 to 0.16 ns after the core mean, since the balance loop works
  at the slow corner.
* The kit's antenna deck has not finished on any layout: on run 31's top
  GDS with one thread it had passed its twelfth layer ratio after 66
  minutes.
* CI ran on clean clones while this run used the other cores (27 minutes
  on ``a01a55f``, 37 on ``b6bffb3``, both 7 passed and 0 failed), which is
  no measure of its time alone.
