.. ----------------------------------------------------------------------------
.. 37_window_fix_rebuild.rst
.. Both levels rebuilt with the window fixes and the AXI constraints
.. ----------------------------------------------------------------------------

==========================================================================
Run 37: both levels rebuilt with the window fixes and the AXI constraints
==========================================================================

1. What changed
===============

Release 1.0 lost equalized data on two legal inputs, and two of the top's
functional-mode constraints timed paths against less than their real
requirement. Run 37 builds both levels again from an empty build folder with
the changes below, in a clone of main whose ``build/`` links to an empty
folder, at the fixed thread counts (partition 8, top 7).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Change
     - Reason
   * - ``fir`` keeps a TAPS_DONE that arrives after a window's event and
       before the window closes, and starts the window when it closes
     - With a chip gap longer than one solve (Interface 4.1 allows it) the
       TAPS_DONE was ignored, and the window was dropped with an overrun
   * - ``sample_buffer`` clears ``chips_stored`` only at the sync chip that
       begins a run
     - ENABLE falling cleared it, so a window being equalized stopped even
       when every chip it reads had arrived, and no overrun was reported
   * - AXI4-Lite budgets from ``clk_axi_port`` at the ``axi_aclk`` port;
       the port buffer on the ``clk_axi`` leaf nearest to it
     - The budgets counted from the AXI registers' mean arrival, while the
       port buffer hung on the divided clock's root, so the master's edge led
       that reference by the tree's insertion delay
   * - Multicycle from ``axi_retime_n`` limited to ``clk_axi`` and
       ``clk_axi_port`` endpoints, named through the register's output net
     - Without ``-to`` it gave two periods to about 86 single-cycle
       ``clk_core`` endpoints in ``reg_bridge``
   * - ``repair.sdc``: no hold repair from ``axi_retime_n`` to ``clk_axi`` in
       the flow
     - The two-corner repair after the tree padded ``axi_retime_n`` with
       eight delay cells (5.3 ns slow) for removal misses that one corner
       alone does not show (+4.2 ns with the padding, fast corner), and the
       now single-cycle paths into the bridge missed by 0.047 ns
   * - Top global route: Metal3 derated by 0.30 in place of 0.50 (route hook
       and ECO rounds)
     - The global route overflowed by 2 in the north strip (section 2)
   * - Partition outline frozen at 1,985.28 x 1,254.96 um
     - The repaired RTL's netlist gave an outline three sites wider, which
       failed the die-area goal (section 3)

The chip testbench gained the run ``chip_gap``, which fails on the RTL of
release 1.0 and passes on the repaired RTL at five and six users (Otemanu-EQ
Chip Testbench, section 3).

2. Top global route
===================

The first global route of the top ended with an overflow of 2 on Metal4
after 30 congestion iterations:

.. code-block:: text

   Metal4          303032         69120           22.81%             0 /  1 /  2
   Total          1426664        334548           23.45%             0 /  1 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names ``scan_in[7]``, ``scan_in[14]``,
``u_carrier0/scan_out[3]`` and its repeater, at x = 620 to 1,577 um and
y = 1,252.8 to 1,267.2 um, inside ``u_carrier0``'s top rows. A global
route of the same database with ``-allow_congestion`` put 105 nets in the
north strip over ``u_carrier0``: the 34 sample inputs of carrier 0, 24 scan
nets with their repeaters and the west clock trunk. With the strip's
horizontal tracks full, the scan nets dropped into the partition's blocked
rows to use TopMetal2 there. Sixty iterations gave the same overflow of 2;
Metal3 derated by 0.40 or 0.30 instead of 0.50 routed the same database with
none. The top's route hook now sets 0.30, which the ECO rounds keep.

3. First build (run 37a)
========================

The first build ran both levels to GDS and the partition's whole sign-off
run. The partition's ECO rounds reached +0.082 ns of estimated setup; its
sign-off passed 27 checks with setup +0.025 ns and hold +0.058 ns, and
failed one:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 2.4933e+06 (at most 2.4915e+06)

``flow/outline.py`` derives the partition's outline from the synthesized
netlist, and the netlist of the repaired RTL made it 1,986.72 um wide,
three sites more than the 1,985.28 um that the specification fixes at RTL
freeze. The top, whose outline follows the partition's, would have missed
its own die-area goal as well. The top's spacing round stopped at its
start (``invalid command name "Metal3"``), because ``flow/eco_layers.tcl``,
which it now sources, used the round's own variable ``layer`` as its loop
variable. Both were fixed in ``83a462b``, and both levels were built again
from the partition's floorplan and the top's synthesis (run 37b).

4. Rebuild (run 37b)
====================

The rebuild ran ``make -j2 signoff-carrier spef-top`` in the same clone at
commit ``83a462b`` from 18:34 UTC. The partition's synthesis kept its stamp,
and its stages from the floorplan ran again with the frozen outline; the
top ran again from its synthesis, since the partition's views changed.
The clone then moved to later commits that change only records and
documents. Wall times from the flow's logs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Stage
     - ``eq_carrier``
     - ``otemanu_eq``
   * - Detailed route
     - 21.4 min
     - 36.8 min
   * - Floorplan to final GDS
     - about 18:34 to 19:08
     - about 18:50 to 20:02
   * - ECO rounds
     - 19:08 to 19:56
     - 20:02 to about 21:05
   * - Whole sign-off run
     - 20:02 to 20:57 (3,284 s)
     - 21:04 to 21:30

The top's global route ended with no overflow (Metal3 at 0.30). The
partition's three ECO rounds ended at +0.093, -0.013 and +0.038 ns of
setup with estimated parasitics for the new nets. The top's two-corner
rounds read setup -1.185 and -1.216 ns and hold -4.476 ns at the AXI
outputs: both come from the two-corner session, in which ``clk_axi`` and
``clk_axi_port`` take the slow latency up to the divider at the fast corner
too (``scan_in[20]``'s first register is a ``clk_axi`` register, and the
AXI outputs are now timed against ``clk_axi_port``). The rounds inserted 14
hold buffers on the AXI outputs for it. The hold round with the fast corner
alone ended at +0.085 ns for ``clk_axi`` and +2.709 ns of setup.

The partition's whole run with ``--record`` (``flow/signoff.sh carrier 8``,
signoff 1.6d):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 188 s
   PASS  bench        15 of 15 items passed, 278 s
   PASS  lvs          11 of 11 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 1623 s
   PASS  mutants      2 of 2 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 3276 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=2.4914e+06 ... power_mw=45.964 period_ns=8.477 setup_slack_ns=0.079718 hold_slack_ns=0.041313
   SIGNOFF PASS eq_carrier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed, 28 in all; the lines above are an excerpt. The bench
of that run holds ``chip_gap``, tested at ``dut.u_carrier0``. Against run
35's partition, setup slack rose from +0.008 to +0.080 ns and hold from
+0.035 to +0.041 ns; both stay below run 31's margins (+0.141 and +0.060 ns),
so ``partition_margins`` stays open with the new figures.

The top's whole run with ``--record`` (``flow/signoff.sh top 7``) started at
21:04 UTC, after the partition's, and fails ``slack``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   PASS  crossings    5 of 5 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 175 s
   FAIL  slack        39 of 42 items passed, 186 s
   PASS  bench        15 of 15 items passed, 442 s
   PASS  clocks       13 of 13 items passed, 499 s
   PASS  exceptions   3 of 3 items passed, 501 s
   PASS  sdc          20 of 20 items passed, 508 s

Worst slack of each path group, from sign-off's reports
(``timing/func/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Group
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst path
   * - ``clk_core``
     - -0.029
     - +0.061
     - setup: ``u_solver.u_result.write_data[4]`` to ``u_solver.taps[2][0]``
   * - asynchronous
     - +3.748
     - -0.081
     - removal: ``axi_retime_n`` to ``u_axi_slave.txn_valid`` (typical
       -0.057, slow +0.013)
   * - ``clk_axi_port``
     - +7.460
     - +0.065
     - hold: ``u_axi_slave.axi_rdata[6]`` to the port ``axi_rdata[6]``
   * - ``clk_axi``
     - +2.330
     - +0.077
     - setup: ``scan_in[20]`` to the first register of chain 20

The AXI4-Lite budgets from ``clk_axi_port`` are met at every corner. The
removal miss comes from ``repair.sdc``: the cut meant for the two-corner
sessions also held in the hold round that loads the fast corner alone, so no
round repaired it. Commit ``160579f`` limits the cut to the two-corner
sessions; it changes the top's tree stage and every ECO round, and has not
been built. The setup miss of 0.029 ns on the solver's result path was not
repaired by the two-corner rounds, whose setup repair stops on the
two-corner reading of the first register of chain 20 (-1.216 ns, section
4 above). The run ended at 21:30 with two more failures:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1016 s
           fail rules/Metal_Spacing/TopMetal1: 1 in .../routing/violations.txt: scan_in[11] at 771.250 844.065 um
   FAIL  drc          3 of 4 items passed, 1274 s
           fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL otemanu_eq (not signed off): 26 passed; failed: routing, drc, slack

The TopMetal1 marker on ``scan_in[11]`` over ``u_carrier0`` was not read
further. The 18 figures of the run are in ``runs/signoff.csv`` (setup
-0.029 ns, hold -0.081 ns, power 227.59 mW).

Own checks on run 37, each started alone once the top's SPEFs existed:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 23 chains: each partition's five of 1,793 registers, the top's three
       of 1,751, 1,751 and 1,750 (mean 1,787.5)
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
     - FAIL
     - func: setup -0.029 ns (slow), hold and removal -0.081 ns (fast), the
       top's two paths; shift: setup +4.351 ns, hold +0.055 ns
   * - ``clock_metrics``
     - FAIL
     - port skew 0.444 ns at the slow corner against 0.3 ns (from
       ``u_carrier0/u_ft_outer.rb_rsp_valid_q`` to ``u_reg_bridge.credit``),
       0.236 ns fast; partition to partition 0.309 ns slow, 0.144 ns fast;
       utilization 60.62% (partition) and 42.63% (top)
   * - ``antenna_deck``, ``ir_em``
     - not run to the end
     - the deck started at 21:04; ``ir_em`` waits for the top's whole run

5. Open items
=============

* The top is not signed off: the two slack misses above are the row
  ``otemanu_eq:slack`` of ``signoff/pending``, and the TopMetal1 marker the
  rows ``otemanu_eq:routing`` and ``otemanu_eq:drc``. The next run builds the top
  from its tree stage with ``160579f``'s cut, then its whole run.
* The top's ECO rounds cannot repair setup while the two-corner reading of
  chain 20's first register stays at -1.2 ns; the setup miss of 0.029 ns
  needs a round that excludes that path or reads one corner.
* The kit's antenna deck on run 37's merged GDS started at 21:04 and had not
  ended; ``ir_em`` needs the top's whole run and did not run.
* ``make handoff`` and ``scripts/liberty_compare.py`` were not run on run 37.
