.. ----------------------------------------------------------------------------
.. 31_signoff_both_levels.rst
.. Stuck-cell BIST run, the partition's pass, the top's spacing ECO and its
.. first whole run
.. ----------------------------------------------------------------------------

================================================================
Run 31: partition signed off, top's TopMetal2 spacing ECO, top whole run
================================================================

1. Mutant 10 and the run ``mbist_fault``
========================================

The partition's whole run of run 30 was open on its mutant bar alone (25
of 30 against 26). Of the five survivors, mutant 10 inverts the BIST write
enable of ``u_smpbuf0`` at the macro: every BIST read becomes a write
with the read enable high, which the macro returns as write-through, so
the engine's compare always sees the expected word. The specification asks
the engine to flag a memory whose read returns another value (Otemanu-EQ
Specification, partition, MBIST engine), which no run tested with a faulty
memory.

The testbench now carries its own models of the kit's three SRAM kinds
(``tb/sram_models.sv``), named as the macros' models in both sign-off
files, which can hold one cell of a named memory at 1 (``+sram_stuck``).
The twelfth run, ``mbist_fault``, faults carrier c's memory c, runs every
carrier's engine and the chip's test, and expects each MBIST_RESULT to
name its faulted memory and MBIST_STATUS the lowest index. Built as the
partition's mutant check builds it (``build/signoff/eq_carrier/mutants``
of run 30, mutant chosen by ``+signoff_mutant``), the run fails with
mutant 10 and passes with no mutant and with mutants 1, 16, 24 and 25; all
twelve runs pass on the RTL. A first form that bound the fault into the
kit's models from the testbench failed sign-off's design check
(``bench/inside``) and was dropped.

2. Partition sign-off
=====================

The partition's whole run (every check, ``--record``, cores 0 to 7,
configuration of commit ``3362f3e`` with the pending row of its mutants
removed, on run 30's layout, which did not change) ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 372 s
   PASS  slack        42 of 42 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 856 s
   PASS  lvs          11 of 11 items passed, 2464 s
   PASS  gatesim      24 of 24 items passed, 4105 s
   PASS  mutants      2 of 2 items passed, 4987 s
   PASS  drc          3 of 3 items passed, 6813 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eq_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutants: 26 of 30 over all modules (bar 26) and 18 of 20 in control logic
(bar 14); the survivors are 1, 16, 24 and 25, and 98 and 103. The twelve
bench runs took 243 s together on the loaded machine. The recorded
figures equal run 30's (setup +0.141 ns, hold +0.060 ns), so
``runs/signoff.csv`` did not change.

3. The top's drc and the fourth ECO round
=========================================

The top's drc had never been run. It now runs the kit's main rules
without the extra rules, which a release run also leaves out above
10,000 cells (``[decks]`` in ``signoff/otemanu_eq.toml``). On run 30's
layout (``--only drc``, cores 8 to 14, 41 minutes) it found one marker:

.. code-block:: text

   fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
   line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
   at (6273.74, 598.80) in otemanu_eq

The marker lies between the VDD strap at y = 584.6 to 596.6 um, 12 um
wide, and a 2 um signal wire at y = 601 to 603 um from x = 5,276 to
7,271 um: ``net18131``, the ``test_mode`` branch from ``wire18133`` to
``u_carrier3``. The kit's deck takes as wide the TopMetal2 that survives
an opening of 2.5 um on each side, so only shapes of 5 um or more; the
top's 3 um edge rails are not wide, and the signal wires 4.7 um from them
are not markers. The router reads the technology LEF, whose TopMetal2 has
a plain 2 um spacing.

``flow/eco_spacing.tcl`` is a fourth ECO round on the top (``make
eco-top``; the third round's result is now the flow variant ``eco3``, and
the fourth writes ``eco``). It finds each signal wire on TopMetal2 closer
than 5.0 um to a strap of 5 um or wider over more than 50 um, obstructs
TopMetal2 beside every such strap from 2 um (the layer's spacing) out to
5 um, with a hole around each kept wire, routes the found wires' nets
again, removes the obstructions and looks again. Its log:

.. code-block:: text

   eco_spacing: 42 straps of 5.0 um or wider, 1 signal wires closer than 5.0 um over more than 50.0 um
   eco_spacing: net18131 at (5276.38 601.00) (7271.10 603.00), run 1994.72 um, gap 4.40 um
   eco_spacing: 73 TopMetal2 obstructions beside the straps, 300 kept TopMetal2 shapes, about 31 holes
   eco_spacing: 1 nets to route again: net18131
   [INFO DRT-0199]   Number of violations = 0.
   eco_spacing: no signal wire closer than 5.0 um to a wide strap over more than 50.0 um

Three earlier tries did not converge and were stopped: whole bands from
the strap's edge (84 bands), the same bands ended short of the paired
strap, and bands from 2 um to 5 um off the strap (42 bands). Each started
with 84 router marks and kept 65 through three or four iterations: 27
Metal1 spacings (below) and 38 on TopMetal2, where the bands met kept
wires that the rule allows (runs under 50 um, such as ``net18113`` at
4.4 um). The holes around kept wires removed the 38. A commit message of
this run put the first try's 84 marks down to bands that touched their
straps; the third try, whose bands touch nothing, gave the same counts, so
that was wrong, and the script's comment was corrected (comments only, the
stage's record taken again). A trial stopped after the first iteration of the final form
showed clean TopMetal2 routes and 27 Metal1 spacing marks of clock nets
against the supply rails, read against the clock nets' non-default
spacing; the round stops the router after five iterations to bound its
time. In the round the 27 fell to 4 at the third iteration and to 0 at the
fifth, so it ended with 0 violations and 0 antenna violations. It took
about 15 minutes on 8 threads, with another 10 for the final report and
the GDS.

The third round's folders were copied to ``eco3`` by hand and only the
fourth round was run; the stage check records the four rounds as one
stage, and a clean build runs all four.

4. Top sign-off
===============

The top's whole run (every check, ``--record``, cores 0 to 14,
configuration of commit ``f15e093`` with the pending rows of its drc, lvs,
levels and record removed, on the fourth round's layout with the signed-off
partition merged in) took about 41 minutes and ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 167 s
   PASS  slack        42 of 42 items passed, 171 s
   PASS  clocks       13 of 13 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1625 s
   PASS  lvs          11 of 11 items passed, 2070 s
   PASS  drc          3 of 3 items passed, 2420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS otemanu_eq: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top sign-off figures, run 31
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.225 ns (functional, slow), +0.014 ns (shift, fast), as in runs
       29 and 30
   * - drc
     - 0 markers, the kit's main rules (the partitions as black boxes,
       passed in their own run)
   * - lvs
     - 331,213 instances, 53,588 nets and 426 ports compared, no fault
   * - Static drop (sign-off)
     - 0.265% (3.175 mV); run 30's top run read 0.076% (0.913 mV), and
       the cause of the change was not looked into
   * - Clock slew, skew (sign-off)
     - 65.7 ps; clock_skew figure 1.520 ns, port skew 0.819 ns
   * - Coverage
     - 99.2% of lines, 98.5% of branches
   * - Mutants
     - 27 of 30 (one set aside) and 17 of 20 (two proved equivalent, one
       set aside)
   * - Goals
     - solve 11,495 and window 61,287 cycles against 16,384 and 98,304
   * - Power (sign-off's workload)
     - 270.8 mW, of which 227.1 mW in the macros

The run wrote the top's 18 figures to ``runs/signoff.csv``, which is
committed with this record. Both levels now pass their whole sign-off run.

5. Own checks
=============

The project's own checks that read the layout were run again on the
fourth round's layout (``build/own_r31``), after the top's slow and fast
SPEFs were extracted again (the recipe of ``make spef-top``): flat_timing,
clock_metrics, and ir_em, which reads both levels' whole runs above. The
netlists did not change, so scan_shift, four_state and mbist_netlist were
not run again; their run 30 results stand (``signoff/pending``,
own_checks_routed).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - flat_timing
     - fail
     - setup +0.141 ns; functional hold +0.005 ns; shift hold -0.060 ns at
       the fast corner from ``rst_n`` to ``u_core_sync.stage1_n``, as in
       run 30; shift setup and recovery 5.072 ns; 4 drivers without
       parasitics
   * - clock_metrics
     - fail
     - partition utilization 64.69% against 62%; top core skew 1.520 ns
       slow and 0.763 ns fast against 0.3 ns, the same pins as run 30
   * - ir_em
     - pass
     - static drop 4.50 mV (VDD) and 4.26 mV (VSS) for both levels
       together at 1.25 times the peak power, within 2% (24 mV); current
       density at most 42.04% (top VDD) of the LEF's DC limit against 70%,
       the partition at most 34.14%

The first ir_em run of run 31 (``build/own_r31/ir_em``) failed: the top's
current density read 96.64% (VDD) and 98.16% (VSS), on TopMetal2 beside
the drop points, with each segment judged at the LEF's minimum width of
2 um. The script names the file of supply shapes that it dumps from a
database after the database's folder and file (``eco_6_final.wires``),
which is the same for both levels, and reuses a dump newer than its
database, so the top was judged with the partition's shapes, which have no
TopMetal2. Every top segment on a layer that the partition lacks fell back
to the minimum width. The file is now named after the level too, and a
level whose current file has segments on a layer where the dump has no
shape of that net stops the check; the self-test gains that case (the
partition's shapes given for the top), seen to fail. Run again
(``build/own_r31/ir_em2``), the check passes with the figures above.

The top's EM figures of earlier runs (run 30's 49.5% among them) came
through the same collision and do not stand; their drop figures come from
the voltage files and do. Run 30's drop was lower (1.33 mV) because the
top's sign-off power then held no partition power (43.7 mW): sign-off
counted only what Liberty states for a partition without a passing run.
With the partition signed off, it counts each partition at the 56.76 mW of
its own run (270.8 mW in all), and the drop at the partitions' pins rose
from 0.354 to 3.524 mV.

6. What was not run or is open
==============================

- Antennas across the partitions' edge (``hardened_antennas`` in
  ``signoff/pending``). A stricter copy of the kit's antenna deck, which
  does not count a diode that only a higher metal joins (made with ``sed``
  from the kit's ``antenna.drc`` into a temporary folder, not kept in the
  repository), was run with KLayout on the top's final GDS of this run
  (93 minutes, one thread). It gives 378 markers, a gate counting once
  for each layer after which its cumulative ratio breaks the limit: 306
  over 220, up to 9,676 (a gate at (7332.2, 736.1) um, after Metal5 and
  both top metals), and 72 between 200 and 220. By layer: TopMetal2 96
  (82 over 220), TopMetal1 96 (82), Metal5 86 (72), Metal4 80 (66),
  Metal3 14 (4) and Metal2 6 (0). Sign-off's antenna check passes the
  layout; the kit's own antenna deck was not run on it. The cure that the flow's notes give, an ``sg13g2_antennanp``
  beside each partition input and each gate that a partition drives before
  global routing, was not made, and the gates were not traced to their
  nets.

- The top's drc runs the kit's main rules only; the partition's runs keep
  the extra rules.
- ``flow/eco_spacing.tcl`` walks wire shapes in two procedures that share
  about ten lines, and its routing and fill tail repeats about eight lines
  of ``flow/eco_fix.tcl``, ``flow/eco.tcl`` and ``flow/eco_buffer.tcl``.
- The SRAM models of the testbench stand in for the kit's in every
  simulation that sign-off makes, so a difference between them and the
  kit's models would not show there; they were written to the same
  behaviour and pass every run, and no run compared the two models cycle
  by cycle.
