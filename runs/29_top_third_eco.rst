.. ----------------------------------------------------------------------------
.. 29_top_third_eco.rst
.. Third ECO round on the top, assertion guard
.. ----------------------------------------------------------------------------

=======================================================
Run 29: third ECO round on ``otemanu_eq``, assertion guard
=======================================================

1. Cause
========

Run 28's top failed sign-off's routing on 8 TopMetal1 shorts between VSS and
net18132, and clocks on the slew at one register's clock pin. Both came
from the second, sizing-only ECO round or from the routes that it kept.

net18132 is a 2 mm wire between two repeaters of the first round
(``wire18134`` and ``wire18133``) across ``u_carrier1`` at y = 637 um. The
second round resized its driver, so the net was routed again on its stored
guide. That guide runs on TopMetal2 in the global-routing row from 640.8 to
648.0 um, which is the 4 um gap inside a TopMetal2 power pair (straps at
628.6 to 640.6 and 644.6 to 656.6 um). Global routing counts capacity
there, the detailed router has no legal track, and it moved the net to
the rows at 622 and 662 um with TopMetal1 jogs, two of which lie on the
partition's VSS straps (x = 3029.3 and 3948.1 um). A second try with
TopMetal1 and the TopMetal2 straps closed to global routing gave the same
guide, and with the TopMetal1 closure alone the router still had 10
violations when the trial was stopped. Global routing keeps the stored
guide of a net whose pins are unchanged.

The register ``g_carrier_reset[0].u_stage.rst_out_n`` sits in the channel
beside ``u_carrier0`` at (2105, 633) um. Its clock comes from the repeater
``wire16729`` at (3095, 9) um over one 0.25 pF wire, which gave 217.72 ps
at the typical corner against sign-off's 150 ps, and 0.274 ns at the slow
corner in the ECO's session.

2. Fix
======

A third ECO round (``flow/eco_fix.tcl``, part of ``make eco-top``) starts
from the second round's layout. It reads the router report of that round,
widens the stored guides of every net that the report names by three
global-routing cells (21.6 um) on every side, and routes them again. A
register or clock-gate pin whose slow-corner clock slew passes
``ECO_CLOCK_SLEW`` (0.15 ns) gets a buffer of its driver's size, which
drives only that pin. The second round's folder is now the flow variant
``eco2``, and the third writes ``eco``, which sign-off reads.

The first placement of the buffer, halfway along the wire in the die's
bottom strip, left the buffer's output running 625 um up Metal2 from a
Metal3 stub to the clock pin. That broke the antenna rule (ratio 517 against
200 in sign-off's antenna check), and three diodes from the flow's repair
did not change it. The buffer now goes at the corner of the wire's L-shaped
path, below the register at (2105, 9) um, so that each wire is one straight
run from its driver.

.. list-table:: Third round on run 28's second-round layout
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Halfway buffer (trial)
     - Corner buffer (run 29)
   * - Clock pins over 0.15 ns, slow corner
     - 1 before, 0 after (placement estimate)
     - 1 before, 0 after (placement estimate)
   * - Nets routed again
     - 3
     - 3
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Antenna check after 3 repair rounds
     - 1 net (Metal2, ratio 517)
     - clean

The second round's layout was copied from run 28's ``eco`` folder into
``eco2``, and only the third round was run (8 threads). A clean build runs
all three, and the flow's stage check records them as one stage.

3. Sign-off
===========

The top's sign-off was run on the final layout with every check but drc,
bench, coverage, mutants, faults and record (``--only``, 8 cores, 29
minutes). The pending rows of run 28's routing, clocks and gatesim were
still in place, so those checks were reported as failed on the rows alone,
with every other item passed. The rows were removed after the run. Lines
from its log:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 236 s
   PASS  slack        42 of 42 items passed, 332 s
   FAIL  clocks       13 of 14 items passed, 549 s
           fail pending/*: nothing fails under the pending row otemanu_eq:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 1101 s
           fail pending/*: nothing fails under the pending row otemanu_eq:routing: remove the row
   FAIL  gatesim      22 of 23 items passed, 1147 s
           fail pending/*: nothing fails under the pending row otemanu_eq:gatesim: remove the row
   PASS  ir           2 of 2 items passed, 1342 s
   OPEN  lvs          11 of 12 items passed, 1753 s
   SIGNOFF FAIL otemanu_eq (not signed off): 19 passed; failed: gatesim, routing, clocks; open: lvs; ...

.. list-table:: Top sign-off, run 28 against run 29
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 28
     - Run 29
   * - Routing
     - 8 TopMetal1 shorts, 1 on TopVia2
     - pass, 0 router violations
   * - Worst register clock slew, typical corner
     - 217.72 ps (limit 150)
     - pass (clock_slew figure 65.7 ps)
   * - Gate simulation
     - 0 of 22 runs
     - 22 of 22 runs
   * - Antenna
     - pass
     - pass
   * - Setup / hold slack
     - +0.225 / +0.01 ns
     - +0.225 / +0.014 ns
   * - Static drop (sign-off)
     - pass
     - 0.076% (0.913 mV)

lvs is open only on the partition, which counts as not clean inside the top
until a whole run of its own passes. A first sign-off on the trial layout
(halfway buffer) gave the same results except antenna, which failed on the
buffer's output net (ratio 517.19, at most 200).

4. Assertion guard
==================

The assertions of ``fir``, ``sym_out`` and ``stat_accum`` are checked once
their module has sampled a reset, so that they no longer fire at the first
clock edge from a random or all-ones start. The guard lies under
``ifndef SYNTHESIS`` on lines that synthesis skips, and every synthesizable
line keeps its line number, because Yosys's names follow them. The
partition, synthesized again with the guard by ``make synth-carrier``, gave
the same ``1_2_yosys.v`` and ``1_synth.sdc`` byte for byte (``sha256sum -c``
against the files of run 26), so no later stage runs again. The chip's 11
testbench runs pass on the RTL from three random starts, all ones and all
zeros (Verilator), and the bench check passes at both levels. A copy with
each assertion's condition broken after the reset still fires it.

The RTL is frozen at commit ``7241bb6``, the guard. With it the top's
gatesim passes, and no open item calls for another RTL change. Later RTL
changes need a reason from a report, a review or a failing test.

5. Own checks
=============

The project's own checks were run on run 29's final netlists and layouts.
The netlist is the same file for the trial and the final layout, so
scan_shift, four_state and mbist_netlist were run once, on the trial's
files, and clock_metrics, flat_timing and ir_em on the final layout
(ir_em with the trial's sign-off folder, whose grid is the same).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - scan_shift
     - fail
     - every chain shifts; the top's own four chains of 1,313 against a mean of 2,055
   * - four_state
     - fail
     - 8 ``scan_out`` bits unknown after reset
   * - mbist_netlist
     - pass
     - 18 of 18 memories
   * - ir_em
     - pass
     - VDD 1.127 mV, VSS 1.141 mV at 1.25 times the peak power (27.154 mV on VDD in run 26); current density at most 49.5% of the LEF's limit
   * - clock_metrics
     - fail
     - top core skew 1.520 ns slow and 0.764 ns fast (1.117 and 0.571 in run 26), the latest pin being the register buffered by the third round; partition utilization 64.55% against 62%
   * - flat_timing
     - fail
     - setup -0.561 ns (the partition's path); hold -0.062 ns in shift mode at the fast corner from ``rst_n`` to ``u_core_sync.stage1_n``, not analysed; 237 drivers without parasitics (bound 100); hold at ``smp*`` and ``sym*_ready`` +0.2265 ns

The partition's final SPEFs were extracted again (``make spef-carrier``)
before these runs, because its final netlist had been written again after
them in run 28, which both scripts refuse.

6. What was not run
===================

drc, bench, coverage, mutants, faults and record were not run on the top,
and no whole run of either level was made in this run. The partition's
layout is run 26's, unchanged.

``flow/eco_fix.tcl`` repeats about 20 lines of ``flow/eco.tcl`` (the net
snapshot, the held placement and the rerouting of changed nets). Moving
them into a shared file would change ``eco.tcl``'s content, which reruns
both levels' ECO stages, so it is left for the next rebuild.
