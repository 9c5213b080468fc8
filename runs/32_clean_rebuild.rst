.. ----------------------------------------------------------------------------
.. 32_clean_rebuild.rst
.. Both levels rebuilt from an empty build folder with the review's fixes
.. ----------------------------------------------------------------------------

=======================================================================
Run 32: both levels from an empty build folder, with the review's fixes
=======================================================================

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
   * - partition third ECO round again
     - 34 min
     - ``6e9c2cd``: four SRAM outputs buffered at their pins; the first two
       rounds kept by their stamps
   * - partition views and SPEF again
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
   * - top ECO, four rounds
     - 84 min
     - 33, 16, 19 and 16 minutes, from the first round, since the session
       that stopped the run ended it inside that round
   * - top merge and SPEF
     - 7 min
     - with the partition's new GDS
   * - top hold round (``eco4``)
     - 19 min
     - ``b815914``, after the top's first sign-off run; see section 7
   * - top spacing round again
     - 15 min
     - after the hold round
   * - top spacing round again
     - 30 min
     - ``95ec58d``: nets left with violations routed again, twice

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

The partition's first whole sign-off run (``make signoff-carrier``, 8
cores, 12:05 UTC, configuration of commit ``848af61``) failed one item of
electrical, the load of one SRAM output at the slow corner in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 362 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_smpbuf1.u_macro/A_DOUT[30] 64.48 fF (at most 64)

OpenSTA's own check in the ECO rounds counted no violation at 64.48 fF,
and none of the rounds buffers a macro output. Read in an OpenROAD session
on the second round's extraction, five outputs of ``u_smpbuf1`` carried
60.6 to 64.5 fF (``A_DOUT[30]`` 64.48, ``[59]`` 64.42, ``[54]`` 63.62,
``[60]`` 61.16, ``[47]`` 60.56 fF). The third round (``flow/eco_buffer.tcl``,
commit ``6e9c2cd``) now compares each macro output's extracted load with
95% of its view's limit and buffers the net at the pin, which took four
buffers here. The first two rounds were kept by their own stamps
(``flow/stage.py round``, same commit), so only the third ran again (34
minutes). That run was stopped by the session's end before its drc had
finished; a second was stopped when its electrical check passed and asked
for the pending row to be removed (commit ``3f27e44``).

The third run (14:03 to 15:36 UTC, commit ``3f27e44``) passed every check
but record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 298 s
   PASS  slack        42 of 42 items passed, 315 s
   PASS  routing      6 of 6 items passed, 894 s
   PASS  lvs          11 of 11 items passed, 1534 s
   PASS  gatesim      24 of 24 items passed, 2680 s
   PASS  ir           2 of 2 items passed, 2814 s
   PASS  mutants      2 of 2 items passed, 3473 s
   PASS  drc          3 of 3 items passed, 5602 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 1.1013e+06, recorded as 1.1719e+06 (within 2.34e+04)
           fail power_mw: 46.345, recorded as 56.761 (within 1.14)
           fail wire_length_um: 3.6457e+06, recorded as 3.7285e+06 (within 7.46e+04)
   SIGNOFF FAIL eq_carrier (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compares the run's figures with run 31's in
``runs/signoff.csv``: the smaller clock tree and hold cells took 6% off the
cell area and 18% off the power. ``flow/signoff.sh`` now runs both levels'
whole runs with ``--record`` (commit ``aab6448``), and the partition's run
was started again with it at 15:43 UTC (section 8).

Sign-off's slack of the third run, read from its per-endpoint tables:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Run 31
   * - func, slow
     - +0.008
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

The worst setup path is the read of ``u_smpbuf1`` into
``u_mbist_engine.smpbuf1_q[54]``, +0.022 ns before the output buffers and
+0.008 ns after: the buffer at the pin saves about as much SRAM delay as it
adds, and the SRAM's clock arrives 0.84 ns after the capture register's
through the tree's delay buffers (3.318 against 2.480 ns). The worst hold is
the port path from ``sym_ready`` to ``u_sym_out.sym_credits[0]``.

6. Top ECO and sign-off
=======================

The session that stopped the run ended the top's first ECO round, which had
no stamp yet, so the four rounds ran again from the first (84 minutes).
Their own readings, in two-corner sessions, were:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Round
     - Before
     - After
   * - 1 (``eco.tcl``)
     - setup +0.277 ns, hold -4.422 ns (TNS -176.8)
     - setup -1.107 ns, hold +0.062 ns; 126 hold pads, 378 nets routed
       again
   * - 2 (sizing)
     - setup -1.144 ns, hold -4.401 ns
     - hold +0.066 ns, 10 nets routed again
   * - 3 (``eco_fix.tcl``)
     - 0 routing violations, 0 clock pins over 0.15 ns
     - nothing to do
   * - 4 (``eco_spacing.tcl``)
     - 7 TopMetal2 wires closer than 5.0 um to a wide strap
     - 7 nets routed again

The setup and hold misses of the two-corner sessions are on ``clk_axi``,
whose latency those sessions mix between the corners; the rounds leave its
hold to sign-off. The top's first whole sign-off run (14:36 UTC) failed
slack on hold alone:

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 413 s
           fail hold/func/slow_1p08V_125C: -0.28638 ns (at least 0), u_reg_bridge.response_data[4]$_DFFE_PP_/Q to u_reg_bridge.txn_rdata[4]$_DFFE_PP_/D; 5 of 11392 endpoints miss, by 0.7582 ns in all
           fail hold/func/fast_1p32V_m40C: -0.18918 ns (at least 0), u_reg_bridge.response_data[4]$_DFFE_PP_/Q to u_reg_bridge.txn_rdata[4]$_DFFE_PP_/D; 13 of 11392 endpoints miss, by 0.9381 ns in all
           fail hold/shift/slow_1p08V_125C: -0.13283 ns (at least 0), axi_aresetn to u_axi_sync.stage1_n$_DFF_P_/D; 1 of 11414 endpoints miss, by 0.1328 ns in all

Every functional miss is captured on ``clk_axi`` (``u_reg_bridge.txn_rdata``,
and ``u_axi_slave`` state and ready registers from
``u_west_stage1.rst_out_n``), with over 4.6 ns of setup slack at the slow
corner. A new round, ``flow/eco_hold.tcl`` (``eco4``, commit ``b815914``),
loads the fast corner alone, where ``clk_axi`` has its own latency, repairs
the hold of ``clk_axi`` only with a 0.08 ns margin, and puts a delay cell
after the port buffer of ``axi_aresetn``. Its session read the same worst
hold as sign-off (-0.189 ns, TNS -0.939 against sign-off's 0.938 ns in
all) and inserted 37 hold buffers (+0.087 ns by its estimate). The
spacing round then ran again from it. On that layout sign-off's slack
passed (42 of 42 items; the run was stopped before its routing check):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Run 31
   * - func, slow
     - +0.285
     - +0.127
     - setup +0.225
   * - func, fast
     - +2.849
     - +0.051
     -
   * - shift, slow
     - +6.194
     - +0.129
     -
   * - shift, fast
     - +11.773
     - +0.036
     - hold +0.014

The worst setup path runs from ``u_solver.u_seq.phase[1]`` to
``u_solver.taps[2][40]``; the worst hold is the shift-mode input
``axi_awaddr[11]`` into ``u_axi_slave.txn_addr[9]``.

The spacing round's router, stopped after five iterations, left three
marks on TopMetal1, which sign-off's routing and drc checks would fail:

.. code-block:: text

   violation type: Metal Spacing  srcs: net:net12416 net:VDD  bbox = (2937.2800, 1271.7400) - (2938.9200, 1273.2300) on Layer TopMetal1
   violation type: Short          srcs: net:net15550 net:VSS  bbox = (231.8000, 645.1800) - (237.8000, 646.8200) on Layer TopMetal1
   violation type: Short          srcs: net:net15550 net:VDD  bbox = (241.8000, 645.1800) - (247.8000, 646.8200) on Layer TopMetal1

``net15550`` joins the west region to a pin on ``u_carrier0``'s east edge,
so it crosses the partition on TopMetal2, and the round had moved one of
its TopMetal2 segments away from a strap. The router took it onto
TopMetal1 at y = 645 to 647 um, under the centerline pair's TopMetal2 VDD
strap, across a VSS and a VDD strap of TopMetal1 over the partition. Commit ``95ec58d`` routes the nets
named in the router's report again along their guides, twice at most.
That made it worse: the first pass ended with eight marks and the second
with nine, on the same two nets (``net15550`` now also against
``u_carrier0``'s obstruction on Metal5 beside its pin, and ``net12416`` on
TopMetal2 beside the north edge's VDD strap). The layout of that round is
the one that sign-off read below; it took 30 minutes.

The top's whole run on that layout (``flow/signoff.sh top 7`` with
``--record``, 16:07 to 18:19 UTC, commit ``aab6448``) ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 275 s
   PASS  ir           2 of 2 items passed, 1607 s
   ERROR lvs          11 of 12 items passed, 1786 s
           error inside/eq_carrier: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  routing      5 of 6 items passed, 2028 s
           fail rules/Metal_Spacing/TopMetal2: 1 in .../routing/violations.txt: VDD and net12416 at 3072.620 1275.350 um
   PASS  gatesim      24 of 24 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 3109 s
   ERROR drc          2 of 3 items passed, 7942 s
           error run: klayout exited with -9: ...; see .../drc/front.log
   FAIL  levels       0 of 1 items passed, 0 s
           fail eq_carrier: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL otemanu_eq (not signed off): 26 passed; failed: routing, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Only routing is a finding about the layout. One of drc's KLayout jobs was
killed by the kernel for memory (``Out of memory: Killed process ...
(klayout.bin)``, 10.4 GB) while the partition's drc and the kit's antenna
deck ran beside it. The lvs and levels items look for a finished run of the
partition on its GDS, and the partition's run with ``--record``, started
at 15:43 UTC, had emptied its folder and wrote its report only at 17:36
UTC, after the top's lvs. Neither was run again within the session. Sign-off's
routing check reports one of the router's nine marks, the TopMetal2 spacing
of ``net12416`` beside the north edge's VDD strap; the TopMetal1 shorts of
``net15550`` over ``u_carrier0`` would be judged by lvs on the merged GDS,
which did not get that far.

7. Own checks
=============

The project's own checks ran on the final layouts of both levels (the
partition of ``6e9c2cd``, the top of ``95ec58d``), from the clone at
``aab6448``. ``flow/signoff.sh own`` ran the kit's antenna deck first; the
other checks were started beside it with the same scripts and arguments, so
that they ended within the session, and ``ir_em`` after both sign-off runs.
``flow/signoff.sh own`` itself then ran the same checks after the deck with
the same results, but reached ``ir_em`` before the top's run had ended
(``CANNOT RUN: sign-off report ... is missing``) and found no tally of the
top's part, so its tally read 6 passed and 4 failed.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 23 chains of 1,750 to 1,793 registers, mean 1,786.8, 41,096 scan
       registers all on chains
   * - ``four_state``
     - PASS
     - no control output unknown after reset (Icarus, kit cell models)
   * - ``mbist_netlist``
     - PASS
     - 18 of 18 memories pass, done after 5,240 cycles
   * - ``solve_cycles_6``
     - PASS
     - 12,743 cycles at six users
   * - ``flat_timing``
     - PASS
     - setup +0.008 ns (func, slow), hold +0.052 ns (func, fast) and
       +0.038 ns (shift, fast), 4 drivers without parasitics
   * - ``clock_metrics``
     - FAIL
     - top to partition port skew 0.537 ns at the slow corner against
       0.3 ns (0.287 ns fast), from ``u_carrier2``'s
       ``link_evt_valid_q`` to ``u_link_hub.evt_valid[3]``; partition to
       partition 0.148 ns; the top's own core registers arrive at
       6.005 ns on average against 5.380 to 5.534 ns in the partitions;
       partition utilization 60.79%
   * - ``ir_em``
     - PASS
     - both levels together at 1.25 times the peak power: VDD 1.196 mV, VSS 1.254 mV (partition alone 0.831 and 0.250 mV); current density at most 38.91% of the DC limit (top VDD), partition 22.77%
   * - ``antenna_deck``
     - FAIL
     - 30 markers of Ant.e on TopMetal2, none of any other rule, first at (7327.955, 647.180) um; the kit's deck as shipped, one thread, 85 minutes

``make handoff`` wrote every view of both levels from these layouts into
``build/handoff/`` in 8 minutes on one core, 12 files and a manifest per
level, and ``scripts/liberty_compare.py`` found each level's slow and fast
Liberty view within 0.3 ps of its extracted timing at the same corner
(limit 2 ps; worst a clock-to-output of the partition at the slow corner,
``fti_rb_req_wdata[8]``, 4.2827 ns in the view and 4.2824 ns extracted).

The port skew fell from run 31's 0.608 ns but still misses: the balance loop
now leaves ``clk_axi`` out, and the core registers of the middle region
remain about 0.5 ns later than the partitions' at the slow corner.

8. Not run and open
===================

* The top's last ECO round leaves router marks on ``net15550`` and
  ``net12416``; sign-off's routing check fails on one of them (row
  ``otemanu_eq:routing``). Routing those nets again along their old guides
  made it worse. The next step is to give them new global routes with the
  round's TopMetal2 bands in place, or to keep the centerline pair's
  straps clear of the guides, in a round that can be judged before
  sign-off.
* The top-to-partition port skew misses (row ``clock_metrics``), and the
  kit's antenna deck finds 30 markers of Ant.e on TopMetal2 on the merged
  GDS (row ``antenna_deck``), whose nets have not been traced.
* The partition's setup margin fell to +0.008 ns (row
  ``partition_margins``); the SRAM's clock reaches ``u_smpbuf1`` 0.84 ns
  after the capture register, through the tree's delay buffers, which is
  the first place to look.
* This is not one uninterrupted ``make signoff``: the session that started
  the run ended inside the top's first ECO round and the partition's first
  sign-off run, and both resumed from their stamps in the next session
  with the fixes above (commits ``6e9c2cd`` to ``aab6448``), each stage
  running again only where its hashed inputs changed. The own checks other
  than the antenna deck were started beside ``flow/signoff.sh own`` with
  the same commands, to end within the session.
* The ECO scripts still repeat their routing tail; sharing it, with one
  ECO stage rebuilt to the same result, was not done.
* CI was not run on a clean clone of this run's last commits before they
  landed.
