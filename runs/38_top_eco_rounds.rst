.. ----------------------------------------------------------------------------
.. 38_top_eco_rounds.rst
.. The top's ECO rounds again, on run 37b's routed top
.. ----------------------------------------------------------------------------

=====================================================
Run 38: the top's ECO rounds again on run 37b's top
=====================================================

1. What changed
===============

Run 37b's top failed its whole sign-off run on ``slack`` (setup -0.029 ns on
the solver's result path, removal -0.081 ns from ``axi_retime_n``),
``routing`` and ``drc`` (one TopMetal1 spacing marker on ``scan_in[11]``).
Run 38 takes the top's ECO stage again with the changes below. It ran in a
clone of main whose ``build/flow`` is a copy of run 37b's (both levels'
layout stages at commit ``83a462b``), at the fixed thread counts (partition
8, top 7).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change (commit)
     - Reason
   * - ``repair.sdc``: the hold cut from ``axi_retime_n`` to ``clk_axi`` only
       in the two-corner sessions (``160579f``)
     - The cut also held in the hold round that loads the fast corner alone,
       so no round repaired the removal that sign-off read 0.081 ns short
   * - ``ECO_SETUP_SKIP = scan_in*:clk_axi``: setup from the scan inputs to
       ``clk_axi`` registers left out of the two-corner rounds (``7fb9272``)
     - These rounds, with both corners loaded, read chain 20's first
       register at -1.2 ns, where sign-off read +2.330 ns in functional
       mode and at least +9.4 ns in shift mode, and ``repair_timing`` spent
       its passes on it while the solver's path stayed 0.029 ns short
   * - ``ECO_HOLD_SKIP_CLOCKS`` names ``clk_axi_port`` too, and the hold
       round repairs ``clk_axi`` and ``clk_axi_port`` (``7fb9272``)
     - The two-corner rounds read the AXI outputs' hold at -4.5 ns and put
       14 hold buffers on them, where sign-off read +0.065 ns
   * - The spacing round checks the nets that it routes, in an OpenROAD
       session of its own, and joins a slot of one net by a wire
       (``7fb9272``, ``5a82374``)
     - The router's iterations ended with no mark while its check, as
       sign-off's, found a 0.06 um TopMetal1 slot between two pieces of
       ``scan_in[11]``

The changes reach only the top's tree stage (``repair.sdc``) and its ECO
rounds. The tree stage ran again and wrote the same database (the route and
finish stages kept their stamps, which compare their inputs' content), so
the top's ECO rounds ran again from run 37b's routed top. The partition was
not rebuilt. A first start of the ECO stage at 21:56 UTC, with the files of
``160579f``, was stopped during its first round's repair, and the stage
started again at 22:08 with ``7fb9272``; its fifth round stopped (section 2)
and the stage's last round ran again at 23:21 with ``5a82374``, the four
rounds before it keeping their stamps.

2. The spacing round's check
============================

The first form of the check (``7fb9272``) found the slot on ``scan_in[11]``
at (771.22, 837.18) to (771.28, 850.95) um, routed the net again with
TopMetal1 obstructed over it, found the same mark at the same place, did so
once more, and stopped the round:

.. code-block:: text

   eco_spacing: mark on scan_in[11], TopMetal1 (771.2200 837.1800) (771.2800 850.9500)
   eco_spacing: 1 marked nets to route again with 1 obstructions: scan_in[11]
   eco_spacing: mark on scan_in[11], TopMetal1 (771.2200 837.1800) (771.2800 850.9500)
   Error: eco_spacing.tcl, 601 eco_spacing: 1 marks left on nets routed again

On run 37b's final layout, a check, a wire of the net over the slot and a
second check in the same OpenROAD session found the mark twice; the same
wire followed by a check in a new session found none. ``drt::check_drc``
keeps the layout that it first read for the rest of a session, so whether
the two new routes had mended the slot is not known. Commit ``5a82374``
checks in a new session on the layout as written (``flow/eco_marks.tcl``)
and joins the slot with a wire of the net along the stretch where its two
pieces face each other. The round then read:

.. code-block:: text

   eco_marks: 1 marks over 4 nets
   eco_spacing: mark on scan_in[11], TopMetal1 (771.2200 837.1800) (771.2800 850.9500)
   eco_marks: scan_in[11] joined over its slot on TopMetal1 from (771.250 838.000) to (771.250 850.000) um
   eco_marks: 0 marks over 4 nets
   eco_spacing: no mark on the 4 nets routed again (1 slots joined)

3. ECO rounds
=============

Figures from the rounds' logs (two-corner sessions, new nets estimated
from placement until routed):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Round
     - Run 37b
     - Run 38
   * - ``eco1``
     - setup -1.185 ns after repair (chain 20), hold -4.476 ns (AXI
       outputs); 69 hold buffers
     - setup +0.057 ns, hold +0.060 ns after repair; 72 buffers in 19 nets,
       69 hold buffers
   * - ``eco2``
     - setup -1.216 ns, hold -4.457 ns
     - setup +0.105 ns, hold +0.062 ns; 5 cells sized up, 6 hold buffers
   * - ``eco3``
     - no routing violation left
     - no routing violation left (``net17177`` routed again)
   * - ``eco4`` (fast corner alone)
     - hold -0.067 to +0.085 ns of ``clk_axi``; 17 hold buffers
     - hold -0.074 ns (removal at ``u_axi_slave.txn_valid``) to +0.082 ns
       of ``clk_axi`` and ``clk_axi_port``; 32 hold buffers
   * - ``eco`` (spacing)
     - four nets routed again; the slot on ``scan_in[11]`` left
     - four nets routed again; the slot joined (section 2)

The setup figures of run 38's two-corner rounds leave out the scan inputs'
setup into ``clk_axi`` registers, which run 37b's include.

4. Sign-off
===========

The partition's whole run with ``--record`` (``flow/signoff.sh carrier 8``,
signoff 1.6d) ran at commit ``7fb9272`` from 22:07 UTC on run 37b's
partition layout, which run 38 kept, and gave run 37b's figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 200 s
   PASS  lvs          11 of 11 items passed, 682 s
   PASS  routing      6 of 6 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 3949 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.079718 hold_slack_ns=0.041313 ...
   SIGNOFF PASS eq_carrier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's first whole run on run 38's layout (commit ``5a82374``, from
23:34 UTC) passed every item of ``slack``, ``routing`` and ``drc``, and
failed those three checks only on their rows in ``signoff/pending``
(``nothing fails under the pending row``). Commit ``e3800f2`` removed those
rows and ``flat_timing``'s, and the top's second whole run with
``--record`` (``flow/signoff.sh top 7``, 00:01 to 00:26 UTC) passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 237 s
   PASS  routing      6 of 6 items passed, 562 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=7.99e+05 wire_length_um=2.414e+06 power_mw=227.59 period_ns=8.477 setup_slack_ns=0.10508 hold_slack_ns=0.061442 ...
   SIGNOFF PASS otemanu_eq: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lines above are an excerpt; every one of the 29 checks passed. Worst
slack of each path group, from sign-off's ``timing/func/CORNER/setup.rpt``
and ``hold.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Group
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst paths
   * - ``clk_core``
     - +0.105
     - +0.061
     - setup: ``u_solver.u_seq.phase[1]`` to ``u_solver.taps[1][27]``;
       hold: ``u_solver.u_mac.mantissa_capture[13]`` to
       ``u_solver.u_result.row_mantissa[2][7]``
   * - asynchronous
     - +3.748
     - +0.169
     - removal: ``axi_retime_n`` to ``u_axi_slave.txn_valid`` (run 37b:
       -0.081)
   * - ``clk_axi``
     - +2.336
     - +0.078
     - setup: ``scan_in[20]`` to the first register of chain 20; hold:
       ``u_reg_bridge.response_data[6]`` to ``u_reg_bridge.txn_rdata[6]``
   * - ``clk_axi_port``
     - +7.065
     - +0.082
     - setup: ``axi_rdata[21]``; hold: ``axi_rdata[2]``

The solver's path from ``u_result.write_data[4]`` to ``taps[2][0]``, which
missed by 0.029 ns on run 37b, is no longer the worst. The AXI4-Lite budgets
from ``clk_axi_port`` are met at every corner. The top's setup margin,
+0.105 ns, stays below run 31's +0.225 ns (row ``top_margins``).

5. Own checks and hand-off
==========================

Each own check ran alone on run 38's netlists and SPEFs once the top's ECO
stage had ended (23:33 UTC); ``ir_em`` ran after the top's second whole run.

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
     - PASS
     - func: setup +0.085 ns (slow), hold +0.055 ns, removal +0.169 ns
       (fast); shift: setup +4.351 ns (slow), hold +0.055 ns (fast)
   * - ``clock_metrics``
     - FAIL
     - port skew 0.438 ns at the slow corner against 0.3 ns (from
       ``u_carrier0/u_ft_outer.rb_rsp_valid_q`` to ``u_reg_bridge.credit``),
       0.236 ns fast; partition to partition 0.309 ns slow, 0.144 ns fast;
       utilization 60.62% (partition) and 42.65% (top)
   * - ``ir_em``
     - PASS
     - static drop at 1.25 x peak power, partition and top together:
       VDD 3.271 mV, VSS 3.495 mV against 24 mV; current density at most
       32.89% of the technology LEF's limits (the top's VSS)
   * - ``antenna_deck``
     - FAIL
     - the kit's deck on the merged top GDS (23:33 to 00:49 UTC, 3,410 s
       in the deck): 36 markers of Ant.e on TopMetal2, none of any other
       rule, first at (7327.955, 647.180) um, all within about 60 um of a
       partition's east or west edge; their nets were not read

``make handoff`` (23:36 to 23:43 UTC) wrote each level's views into
``build/handoff/``, each Liberty corner in a session of its own, and
``scripts/liberty_compare.py`` passed: every view's arcs are within 0.3 ps
of the extracted timing at both levels and both corners (16 figures; limit
2 ps).

6. Open items
=============

* ``clock_metrics``: the port skew from the top's registers to the
  partitions' stays 0.438 ns against 0.3 ns; run 38 did not touch the
  top's tree.
* ``top_margins`` and ``partition_margins``: both levels meet sign-off's
  slack with less margin than run 31's.
* ``antenna_deck``: 36 markers of Ant.e on TopMetal2 on the merged top
  GDS, against 30 on run 35's; sign-off's own antenna check, which reads
  each partition as its abstract, passed (row ``hardened_antennas``).
* The rows ``hardened_antennas`` (``tool:``, passed again on run 38's top),
  ``partition_pin_transition``, ``bench_time``,
  ``top_placement_divergence``, ``sym_ready_port`` and ``sram_bist_enable``
  stay open as before.
* The spacing round joins only a slot of one net narrower than the layer's
  width; any other mark on the nets that it routed stops the round. Whether
  the two routes of ``scan_in[11]`` in the first form of the check had
  mended the slot is not known, since that check read the layout of its
  first call.
* The top's two-corner ECO rounds still read the setup and hold of
  ``clk_axi`` paths with both corners' latency mixed; those checks are left
  to the fast-corner round and to sign-off.
* Commit ``8d33368`` changes a comment and a log line of ``flow/eco.tcl``
  after run 38, which gives the top's ECO rounds new stamps: a build from
  that commit runs them again.
