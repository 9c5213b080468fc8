.. ----------------------------------------------------------------------------
.. 19_partition_metal5_eco.rst
.. ECO on the partition routed below TopMetal1
.. ----------------------------------------------------------------------------

=================================================================
Run 19: ECO on ``eq_carrier`` routed with Metal5 as its top layer
=================================================================

1. Layout
=========

The layout is run 18's trial route, finished (``make do-finish do-gds`` in
its variant). Its detailed route ended with 0 violations and, after two
antenna repair rounds, 0 antenna violations. No signal uses TopMetal1:

.. code-block:: text

   Total wire length on LAYER TopMetal1 = 0 um.
   write_views: TopMetal1 obstruction dropped (2 lines), no signal shape on TopMetal1

Commit ``868d9ad`` sets the same signal layers through the global route's
hook (``flow/signal_layers.tcl``). The trial set them by a scratch hook
and also gave ``MAX_ROUTING_LAYER = Metal5`` to the route stages, which no
script of those stages reads. A repeat of the route with the committed
settings, to compare the databases, was started and stopped after an hour
in favour of the partition rebuilt from the new RTL (run 21), so their
equality was not shown.

2. ECO
======

``flow/eco.tcl`` of commit ``868d9ad`` ran on it. Before the ECO, the
extracted layout gave setup -1.466 ns at the slow corner. The new step
bypassed three delay buffers of ``u_smpbuf1``'s clock (the BIST capture
paths of run 16), and the ECO's own estimate then read:

.. code-block:: text

   eco: u_smpbuf1.u_macro read -0.107 inputs 2.089 hold 0.074, bypass delaybuf_84_clk_core
   eco: u_smpbuf1.u_macro read slack 0.207 ns
   repaired setup    0.103 ns (TNS     0.000)  hold    0.058 ns (TNS    0.000)
   eco: 1449 nets to route again

The reroute ended with 0 routing and 0 antenna violations.

3. Sign-off checks
==================

From a checkout of ``868d9ad``, ``signoff run signoff/eq_carrier.toml
--only slack,electrical,parasitics,clocks,corners,routing,antenna,lvs``
gave:

.. list-table:: Sign-off checks of run 19 against run 16
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Run 16
     - Run 19
   * - slack
     - setup -0.297 ns, 17 BIST capture endpoints
     - setup -0.835 ns, 30 endpoints, worst ``u_pn_gen.rep_refresh`` to ``rep_b[2]``
   * - electrical
     - ``A_DOUT[53]`` 64.57 fF (limit 64)
     - three ECO buffers over 300 fF (``fanout16441/X`` 330.2 fF)
   * - lvs, routing, antenna, parasitics, corners, clocks
     - pass
     - pass (LVS 1,374 s)

Hold is met (+0.050 ns). The SRAM outputs no longer fail, but the ECO's
design-rule repair inserted 91 buffers, and some of them drive far more
load once routed and extracted than the ECO estimated: ``fanout16421``
(``sg13g2_buf_1``) drives 187.7 fF with a slew of 1.18 ns on the worst
path. The ECO's figures come from its own estimate of every changed net,
which one ECO round cannot check.

4. Second round
===============

The same ``flow/eco.tcl`` was run again on the first round's layout
(scratch variant ``eco2``). Its extraction reproduced the sign-off figure
exactly, and it showed that the first round's estimate of the SRAM clock
was optimistic by 0.28 ns:

.. code-block:: text

   before   setup   -0.835 ns (TNS    -8.058)  hold    0.040 ns (TNS    0.000)
   eco: u_smpbuf1.u_macro read -0.076 inputs 1.934 hold 0.140, bypass delaybuf_81_clk_core
   eco: 4 SRAM clock delay buffers bypassed
   repaired setup    0.103 ns (TNS     0.000)  hold    0.055 ns (TNS    0.000)
   eco: 182 nets to route again

Its reroute ended with 0 routing and 0 antenna violations, but sign-off
(``--only slack,electrical,parasitics,routing,antenna``) read it worse:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.94015 ns, u_pn_gen.rep_refresh$_DFFE_PN0P_/Q to u_pn_gen.rep_b[2]$_DFFE_PN0P_/D; 38 of 18469 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout16884/X 324.2 fF (at most 300), u_smpbuf1.u_macro/A_DOUT[58] 68.45 fF (at most 64)

A second round therefore does not converge either. Each round estimates
the nets that it changes and misses on them once they are routed, most on
the fanout tree of ``u_pn_gen.rep_refresh``. The next step is to find why
that estimate is low (the new buffers' places after legalization, or the
wire model of the repair), not to add rounds.
