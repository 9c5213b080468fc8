.. ----------------------------------------------------------------------------
.. 39_antenna_diodes.rst
.. Both levels rebuilt with diodes at the hardened blocks' pins and the top's
.. TopMetal2 pairs 6 um apart
.. ----------------------------------------------------------------------------

===========================================================================
Run 39: diodes at the hardened blocks' pins, TopMetal2 pairs 6 um apart
===========================================================================

1. What changed
===============

A run of commit ``612bb68`` from a clean checkout, read with a strict form
of the kit's antenna deck and with the kit's extra DRC rules, found faults
that the project's sign-off runs did not show:

* ``eq_carrier:antenna``: on the partition's final GDS, one SRAM input over
  the limit, ``u_smpbuf1.u_macro/A_BIST_ADDR[4]`` (net ``net12288``), 225
  on Metal4 against 200;
* ``otemanu_eq:antenna``: on the top's final GDS, 24 nets over the limit,
  each into the input of a port buffer that a partition output drives, up to
  258 on Metal4 (``output5491/A``, net ``net5489``);
* ``otemanu_eq:drc:rule/TM2.bR``: 21 markers of the kit's rule for the
  spacing beside a TopMetal2 line wider than 5 um, at x = 4,674.96 um and
  y = 42.6 + 60k um, the 4 um gaps between the two 12 um straps of each of
  the top's 21 supply pairs.

The strict form counts a diode, or a driver's diffusion, only from the layer
on which it joins the gate's net. The SRAMs' LEFs and the partition's
abstract hold none of the blocks' inner wiring, so the flow's antenna
repair and sign-off's antenna check could not see either antenna fault, and
the top's sign-off drc left the kit's extra rules out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change (commit)
     - Reason
   * - The two straps of each TopMetal2 pair 6 um apart, drop points moved to
       their new center lines (``d7fc302``)
     - TM2.bR asks for 5 um beside a line wider than 5 um over more than
       50 um
   * - ``flow/block_diodes.tcl``: a diode beside each input pin of each
       SRAM and partition and beside each gate that a partition output
       drives, before global routing, in both levels' route hooks
       (``09828e3``)
     - The antenna faults at the blocks' edges, which a new route moves to
       other nets
   * - ``scripts/antenna_deck.py --strict``, run on both levels' final GDS
       by ``flow/signoff.sh`` (``9fbc80b``, ``1aaecc2``)
     - An own check of the faults that the kit's deck and sign-off pass
   * - The top's sign-off drc with the kit's extra rules, patience 3
       (``3f08d9a``)
     - So that sign-off itself judges TM2.bR on the top
   * - A fifth ECO round on the top, ``eco5`` (``flow/eco_setup.tcl``),
       between the hold round and the spacing round: setup repair by sizing
       alone with the slow corner alone (``72bc15b``, ``5b4d837``)
     - The top's first whole run on this build failed ``slack`` (section 4)
   * - ``antenna_deck.py`` resolves its output folder (``ee4b562``)
     - KLayout took the strict step's relative report path from the
       layout's folder, and the check stopped (CANNOT RUN)

2. Build
========

The build started at 13:59 UTC in an empty build folder on a new machine,
at commit ``612bb68`` with the grid change in the working tree, which
reached the top's floorplan; the top's route stage ran with the files of
``09828e3``. The partition's route stage ran with ``flow/edge_antennas.tcl``
and ``flow/block_diodes.tcl`` as they stood before ``09828e3`` moved their
common legalization into ``block_diodes_place``, which runs the same
commands in the same order. The partition at 8 threads and the top at 7
ran side by side. ``make -j2 signoff`` started at 15:50 at commit
``1aaecc2`` and ran the partition's whole run and the top's ECO rounds. The
top's first whole run (16:52, configuration of ``3f08d9a``) failed
``slack``, and the make was ended; the setup round (section 4) then ran
with ``make -o eco-carrier -o views-carrier spef-top``, first with pin swaps
(``72bc15b``), then with sizing alone (``5b4d837``, 17:33 to 17:47), and
the top's final whole run (``flow/signoff.sh top 7``) started at 17:48.
The own checks ran by hand beside it, each with the command line of
``flow/signoff.sh``'s own part (section 5).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Stage
     - ``eq_carrier``
     - ``otemanu_eq``
   * - Synthesis to the tree
     - 13:59 to 14:05
     - 14:06 to 14:19
   * - Global route
     - 5.2 min, no overflow
     - 6.5 min, no overflow
   * - Detailed route
     - 25.7 min, 0 violations
     - 22.6 min, 0 violations
   * - ECO rounds
     - 14:46 to 15:46
     - 15:53 to 16:41, setup round and spacing round again to 17:47
   * - Whole sign-off run
     - 15:50 to 16:46 (3,364 s)
     - 17:48 to 18:52 (3,856 s), see section 4

The diodes that ``flow/block_diodes.tcl`` placed, from the route logs:

.. code-block:: text

   eq_carrier:  block_diodes: 1180 diodes: 1180 at block inputs, 0 beside gates that blocks drive; 12 clock pins and 256 SRAM outputs left out
                block_diodes: farthest diode 54.3 um from its pin (net5853)
   otemanu_eq:  block_diodes: 1821 diodes: 1444 at block inputs, 377 beside gates that blocks drive; 8 clock pins and 96 SRAM outputs left out
                block_diodes: farthest diode 55.7 um from its pin (net15398)

The 12 clock pins are the SRAMs' A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK,
which OpenDB on the final database shows without a diode. With the other
diodes, the final layouts hold 1,712 diodes in the partition (1,180 at the
SRAMs, 254 at its input pins, 278 from the flow's antenna repair and the ECO
rounds) and 1,875 in the top (1,821 at the blocks, 54 from the repair),
counted with OpenDB on the final databases. The partition's legalization
moved cells by at most 81.2 um, the top's by at most 39.8 um.

3. Antennas, strict form
========================

``scripts/antenna_deck.py --strict`` on the final GDS of each level. The
first two rows are probes of this build before its ECO rounds: the
partition's ``6_final.gds`` of the base variant, and a top streamed from its
base ``6_final.odb`` with that partition in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Layout
     - Result
     - Markers
   * - partition before its ECO rounds (926 s, 2 threads)
     - PASS
     - 8 markers of ``Ant.b`` standing: one ``sg13g2_o21ai_1``
       (``_123852_``, two gates) at a ratio of 200.29 on Metal4 and above
   * - top before its ECO rounds (2,312 s, 7 threads)
     - PASS
     - 16 standing: the same partition cell, and a top cell at
       (4169.505, 474.5) um at 200.12
   * - partition, final
     - PASS
     - 8 standing, the same cell at 200.29 (878 s, 2 threads, on a copy of
       the final GDS, byte-identical)
   * - top, final
     - PASS
     - 16 standing, the same two cells (2,073 s, 3 threads)

No marker of the strict form lies over 200.29, and none over the 220 that
the check lets stand; no SRAM input and no port buffer is among them.

4. Sign-off
===========

The partition's whole run with ``--record`` (``flow/signoff.sh carrier 8``,
signoff 1.6d, commit ``1aaecc2``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 124 s
   PASS  slack        42 of 42 items passed, 287 s
   PASS  lvs          11 of 11 items passed, 675 s
   PASS  gatesim      24 of 24 items passed, 1571 s
   PASS  mutants      2 of 2 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 3358 s
   figures: ... cell_area_um2=1.1042e+06 ... power_mw=45.965 period_ns=8.477 setup_slack_ns=0.085618 hold_slack_ns=0.061291
   SIGNOFF PASS eq_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, 29 in all (the lock's two items among them); the lines
above are an excerpt. Against run 37b's partition, setup rose from +0.080 to
+0.086 ns and hold from +0.041 to +0.061 ns, and the cell area from
1.0983 to 1.1042 mm2. Hold now exceeds run 31's margin of +0.060 ns; setup
stays below its +0.141 ns.

The top's first whole run (16:52, layout of the ECO rounds of ``1aaecc2``)
failed ``slack`` and was stopped during its drc:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 148 s
           fail setup/func/slow_1p08V_125C: -0.032669 ns (at least 0), u_solver.u_result.write_data[4]$_DFFE_PN_/Q to u_solver.taps[0][2]$_DFFE_PP_/D; 4 of 11397 endpoints miss, by 0.08584 ns in all

The path leaves ``write_data[4]`` through two hold cells
(``sg13g2_dlygate4sd3_1``, 1.38 ns together) on the net that also feeds the
solver's SRAM, and holds an ``sg13g2_nand3b_1`` (``_86219_``), the kit's
only size of that cell, on 55 fF (0.71 ns). The two-corner ECO rounds had
read it at +0.147 ns after their repair; an OpenSTA session with the slow
corner alone, the final database, ``func.sdc`` and the slow SPEF read
-0.0328 ns, as sign-off did. The setup round with the slow corner alone
(``eco5``) first swapped three pins to a margin of 0.05 ns and read
+0.074 ns by the swapped nets' old parasitics; the second whole run, stopped
in its drc, read -0.002691 ns on the same path after their routes. Allowed
buffers, the round stopped with RSZ-0074 (a net whose incremental global
route the repair could not read). With sizing alone to 0.15 ns it sized three
cells up and read +0.155 ns; the slow-corner session on the new final layout
read +0.1375 ns on the path.

The top's final whole run with ``--record`` (``flow/signoff.sh top 7``,
signoff 1.6d, commit ``5b4d837``, the kit's extra rules in its drc):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 91 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  gatesim      24 of 24 items passed, 850 s
   PASS  lvs          11 of 11 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 3846 s
   figures: ... power_mw=227.7 period_ns=8.477 setup_slack_ns=0.13763 hold_slack_ns=0.053967 ...
   SIGNOFF PASS otemanu_eq: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed, 30 in all; the lines above are an excerpt. Setup is
+0.138 ns on the solver's path to ``taps[0][2]`` (func, slow), functional
hold +0.058 ns (fast), and sign-off's hold figure of +0.054 ns is the
removal at ``u_axi_slave.txn_valid`` from ``axi_retime_n`` in shift mode
(fast). The AXI4-Lite outputs keep +7.069 ns of setup (``axi_rdata[21]``,
slow) and +0.079 ns of hold (``axi_rdata[14]``, fast). The drc, now with
the kit's extra rules, took 3,846 s; its back-end deck ran TM2.bR on the
final GDS (``drc/back.log``, 18:16 UTC) and its report holds no marker of
it. Against run 38's top, setup rose from +0.105 to +0.138 ns and hold went
from +0.061 to +0.054 ns; setup stays below run 31's +0.225 ns
(``top_margins``).

5. Own checks
=============

Each ran by hand on run 39's final layouts with the command line of
``flow/signoff.sh``'s own part, beside the top's final whole run;
``ir_em`` after it, since it reads that run's report. The strict step on
the partition first stopped (CANNOT RUN, KLayout could not write its report
under a relative path), and ran again after ``ee4b562``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 23 chains: each partition's five of 1,793 registers, the top's three
       of 1,750 to 1,793 (mean 1,787.5)
   * - ``four_state``
     - PASS
     - no unknown control output after reset
   * - ``mbist_netlist``
     - PASS
     - 18 of 18 memories
   * - ``solve_cycles_6``
     - PASS
     - 12,743 cycles at six users
   * - ``flat_timing``
     - PASS
     - func: setup +0.086 ns (slow), hold +0.057 ns, removal +0.152 ns
       (fast); shift: setup +4.164 ns (slow), hold +0.054 ns (fast)
   * - ``clock_metrics``
     - FAIL
     - port skew 0.413 ns at the slow corner against 0.3 ns (from
       ``u_carrier2/u_ft_inner.link_rsp_data_q[27]`` to
       ``u_link_hub.link_rsp_data[123]``), 0.232 ns fast; partition to
       partition 0.126 ns slow, 0.067 ns fast; utilization 60.95%
       (partition) and 43.10% (top)
   * - ``ir_em``
     - PASS
     - static drop at 1.25 x peak power, partition and top together:
       VDD 3.281 mV, VSS 3.515 mV against 24 mV; current density at most
       31.81% of the technology LEF's limits (the top's VSS)
   * - ``antenna_strict_carrier``
     - PASS
     - 8 markers of ``Ant.b`` standing, one cell at 200.29 (757 s, 2
       threads)
   * - ``antenna_strict_top``
     - PASS
     - 16 markers of ``Ant.b`` standing: the partition cell at 200.29 and a
       top cell at (4169.505, 474.5) um at 200.12 (2,073 s, 3 threads)
   * - ``antenna_deck``
     - FAIL
     - the kit's deck as shipped on the merged top GDS (2,302 s, 3
       threads): 30 markers of Ant.e on TopMetal2, none of any other rule,
       at x = 2,076.8 to 2,123.0, 4,112.0, 5,267.9 to 5,288.0 and
       7,328.0 um, within about 60 um of a partition's east or west edge
       (36 on run 38); their nets were not read

``make handoff`` (18:06 to 18:08 UTC) wrote each level's views into
``build/handoff/``, each Liberty corner in a session of its own, and
``scripts/liberty_compare.py`` passed: every view's arcs are within 0.3 ps
of the extracted timing at both levels and both corners (16 figures; limit
2 ps).

6. Not run, and weaknesses
==========================

* The setup round times setup alone: its sizing can take hold from the
  paths through the three resized cells, which only sign-off's hold, after
  it, judges.
* The strict form lets an ``Ant.b`` ratio up to 220 stand, on the guide's
  word; a ratio between 200 and 220 is over the kit's limit.
* ``flow/block_diodes.tcl`` leaves out clock pins and the gates behind SRAM
  outputs by reasoning (clock buffers drive the one, the SRAM's 0.988 um2 of
  diffusion the other); the strict form found no marker there on run 39.
* A later ECO round that buffers a net into an SRAM input can leave the
  block's diode on the driver's side of the new buffer; on run 39 the
  strict form found no SRAM input over the limit after the rounds.
* The top's ECO rounds with two corners misread the solver's path by 0.18 ns;
  the cause was not found.
