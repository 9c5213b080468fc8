.. ----------------------------------------------------------------------------
.. 30_partition_buffer_eco.rst
.. Third ECO round on the partition: buffers after slow drivers
.. ----------------------------------------------------------------------------

================================================================
Run 30: third ECO round on ``eq_carrier``, buffers after slow drivers
================================================================

1. Cause
========

The partition missed setup by 0.561 ns at the slow corner after its
second, sizing-only ECO round (runs 23, 26 and 28). The worst path runs
from ``u_pn_gen.rep_long[31]`` to ``u_pn_gen.rep_b[1]`` through drivers
that have no larger size in the kit and drive long wires. From run 28's
sign-off report:

.. code-block:: text

   Cap (fF)  Slew (ns)  Delay (ns)  Driver
    295.18     0.944      0.970     u_pn_gen.rep_long[31]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    142.02     1.820      1.429     _134034_/X (sg13g2_xor2_1)
     89.62     1.164      0.993     _134107_/Y (sg13g2_xnor2_1)
     54.96     0.890      1.123     _134190_/Y (sg13g2_xnor2_1)
     42.54     0.686      0.879     _134192_/Y (sg13g2_xnor2_1)

The next paths (-0.261, -0.225 and -0.157 ns, from ``u_pn_gen.live_first``
and ``rep_long[31]``) run through the same kind of xnor2 stage on wires of
31 to 143 fF.

2. Fix
======

A third ECO round (``flow/eco_buffer.tcl``, part of ``make eco-carrier``)
starts from the second round's layout, which is now the flow variant
``eco2``, and writes ``eco``, which the top and sign-off read. It reads the
second round's extracted parasitics and takes every endpoint within
``ECO_BUFFER_SLACK`` (0.15 ns) of a setup miss. On those paths, a driver
whose output slew passes ``ECO_BUFFER_SLEW`` (0.5 ns) gets an
``sg13g2_buf_8`` at its own location, which then drives the wire; a buffer
over the slew is sized up instead. Hold is then repaired with the second
round's margin (0.06 ns), and only the changed nets are routed again.

After the edits every net is estimated from placement with the fitted RC,
because a net that keeps its name would keep its whole extracted wire on
the driver's side (run 19). The round's log:

.. code-block:: text

   extracted setup   -0.561 ns (TNS    -1.246)  hold    0.048 ns (TNS    0.000)
   eco_buffer: 24 endpoints under 0.15 ns of setup slack
   eco_buffer: 34 drivers to buffer, 13 buffers to size
   estimate  setup   -0.532 ns (TNS    -2.002)  hold   -0.030 ns (TNS   -0.083)
   eco_buffer: 34 buffers inserted
   eco_buffer: 13 buffers sized up
   buffered  setup   -0.223 ns (TNS    -1.464)  hold   -0.030 ns (TNS   -0.083)
   [INFO RSZ-0032] Inserted 105 hold buffers.
   repaired  setup   -0.223 ns (TNS    -1.464)  hold    0.060 ns (TNS    0.000)
   eco_buffer: 297 nets to route again

The estimate's worst path after the edits (-0.223 ns into
``u_pn_gen.rep_short_i[2]``) is a chain of ``sg13g2_buf_1`` fanout buffers
from ``u_fir.replay_bank``, which run 28's sign-off read at +0.434 ns with
extracted parasitics: the placement estimate is 0.66 ns pessimistic on that
chain (read in a trial session of the same script that stopped after the
edits and printed the paths). The round's 105 hold buffers answer the estimate's own hold misses (-0.030 ns, where
extraction read +0.048 ns).

Detailed routing ended with 0 violations, and one antenna repair round
removed the 4 antenna violations that the first route left. The round took
34 minutes on 8 threads (21:29 to 22:03 UTC), and the final report and GDS
another 8.

The second round's layout was copied from run 26's ``eco`` folder into
``eco2``, and only the third round was run. A clean build runs all three,
and the flow's stage check records them as one stage. The top's layout
stages read the views of the partition's clock-tree stage, which did not
change; only the merge of the top's final GDS reads the partition's final
GDS, and it is now a stage of its own (``make merge-top``), so no top
layout stage was run again.

3. Timing of the routed round
=============================

Extracted again (``make spef-carrier``) and timed in a session with both
corners, as the ECO reads them:

.. code-block:: text

   quick setup    0.115 ns (TNS     0.000)  hold    0.048 ns

In that session the worst setup path is the input ``sym_ready`` into
``u_sym_out.fifo_count[4]`` (``sym_ready_port`` in ``signoff/pending``),
and no driver is over its slew, capacitance or fanout limit. Sign-off reads
+0.141 ns, on an internal path (section 4); why the two differ on the
``sym_ready`` path was not looked into.

4. Sign-off
===========

The partition's whole run (every check, ``--record``, 7 cores, 109
minutes, configuration of commit ``5e036af`` with the pending rows of its
slack and record removed before the run) ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 637 s
   PASS  lvs          11 of 11 items passed, 1964 s
   PASS  gatesim      22 of 22 items passed, 4500 s
   OPEN  mutants      1 of 2 items passed, 5299 s
   PASS  drc          3 of 3 items passed, 6520 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eq_carrier (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Partition sign-off, run 28 against run 30
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 28 (second round)
     - Run 30 (third round)
   * - Setup, slow corner
     - -0.561 ns, 5 endpoints
     - +0.141 ns (``u_pn_gen.rep_bank`` to ``rep_b[2]``)
   * - Hold, fast corner
     - met
     - +0.060 ns
   * - Static drop (sign-off)
     - pass
     - 0.065% (0.779 mV)
   * - Clock slew, skew
     - pass
     - 107.6 ps, 0.403 ns
   * - Mutants
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20 (the same survivors)
   * - Verdict
     - OPEN on slack, mutants, record
     - OPEN on mutants

The run wrote its figures to ``runs/signoff.csv`` (sign-off's own record
file, written by ``signoff run --record``), which is committed with this
record.

The top was run on its run 29 layout with the new partition GDS merged in
(``make merge-top``) and the partition's new final views, with every check
but drc and record (``--only``, 8 cores, 43 minutes, configuration of
commit ``5e036af``). Lines from its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 443 s
   PASS  bench        14 of 14 items passed, 554 s
   PASS  clocks       13 of 13 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 857 s
   PASS  routing      6 of 6 items passed, 1597 s
   PASS  gatesim      22 of 22 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1902 s
   OPEN  lvs          11 of 12 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2556 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL otemanu_eq (not signed off): 27 passed; open: lvs, levels; not applicable: frozen, rebuilt, faults; not run: drc, record

Its figures: setup +0.225 ns and hold +0.014 ns (shift mode, fast corner),
the same as run 29; drop 0.076% (0.913 mV); clock_slew 65.7 ps; coverage
99.2% of lines and 98.5% of branches; mutants 27 of 30 and 17 of 20;
solve 11,495 cycles and window 61,287 cycles against goals of 16,384 and
98,304. lvs and levels stay open on the partition item alone, since the
partition's own run is not a pass; the partition's run was still going
when the top's levels check ran, and that check read that no run of the
partition's own had judged its GDS.

5. Own checks
=============

The project's own checks were run on run 30's final netlists and layouts
(``build/own_r30``): the partition's final SPEFs come from ``make
spef-carrier`` after the round, and the top's are run 29's, whose layout did
not change. ir_em read the partition's whole run and the top's run above.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - scan_shift
     - fail
     - every chain shifts; partition chains 2,240 to 2,241; the top's own four chains of 1,313 against a mean of 2,055
   * - four_state
     - fail
     - 8 ``scan_out`` bits unknown after reset
   * - mbist_netlist
     - pass
     - 18 of 18 memories
   * - ir_em
     - pass
     - VDD 1.327 mV (the partition 0.974 mV and the top at its pins 0.354 mV), VSS 1.141 mV for the two levels together at 1.25 times the peak power; current density at most 49.5% of the LEF's limit (top VSS), partition at most 34.1%
   * - clock_metrics
     - fail
     - partition utilization 64.69% against 62% (64.55% before the round); top core skew 1.520 ns slow and 0.764 ns fast, as in run 29; partition skew 0.403 / 0.173 ns, insertion 2.539 / 1.090 ns
   * - flat_timing
     - fail
     - setup +0.141 ns (-0.561 ns in run 29); hold +0.004 ns in functional mode; -0.061 ns in shift mode at the fast corner from ``rst_n`` to ``u_core_sync.stage1_n``; 237 drivers without parasitics (bound 100); hold at ``smp*`` and ``sym*_ready`` +0.226 ns; recovery and removal met. Run again with the antenna diodes made (below): setup +0.141 ns, functional hold +0.005 ns, shift hold -0.060 ns, 4 drivers without parasitics (the address inputs ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``)

The 237 drivers without parasitics (216 inside the partitions, 21 at the
top) drive the nets that carry the flow's antenna diodes. The diodes
(``sg13g2_antennanp``, 364 in the partition's DEF and 211 in the top's)
are physical cells: the flow's ``6_final.v`` leaves them out, while the
extracted SPEF names them among the net's pins, and the timer leaves
those nets unannotated, so flat timing reads them without their wires. This was
read from one such net (``net18117``, from ``fanout18119`` to the reset
NAND ``_69657_`` and seven diodes) and the cell counts. The script now makes
each diode in its sessions from the level's DEF, on the net of another pin
that the DEF names on it, before it reads the SPEF files; a DEF diode whose
reference pin is not in the netlists stops the session, which its
self-test sees (four bad inputs, each seen to fail). Run again
(``build/own_r30b``), flat timing linked 1,667 more cells (211 diodes in
the top and 364 in each partition) and found 4 drivers without parasitics.
Setup in functional mode and every hold figure moved by at most 3 ps, and
shift mode's setup and recovery figure fell from 5.456 to 5.079 ns at the
slow corner, since the reset nets, which carry diodes, now have their
wires. clock_metrics, which shares the sessions, gave the same figures.

The partition's own VDD drop rose from 0.735 mV (run 29) to 0.974 mV, so
the two levels' VDD figure rose from 1.127 to 1.327 mV; the cause, whether
the round's 139 new cells or the partition's new power figure from its
whole run, was not looked into.

The shift-mode hold miss was read from the report
(``build/closure/flat_timing/shift_fast.hold``): ``rst_n`` reaches the
synchronizer's first stage through its input buffer in 0.16 ns, after a
minimum input delay of 0 referred to the clock's mean arrival at the
registers (2.232 ns), while the stage's own clock arrives at 2.501 ns, so
hold reads -0.061 ns at the fast corner. The shift
mode's constraints time both resets like every other input, because in test
mode they drive the registers' reset pins directly. Sign-off's slack check
does not report this path in shift mode, and its crossings check lists
``rst_n`` into ``u_core_sync.stage1_n`` as the core reset's synchronizer
input. Through a scan shift the port is held at its inactive level, so no
edge reaches the stage there; this is an argument from the test procedure,
not a proof or an assertion, so the miss stays listed.

6. What was not run
===================

drc and record were not run on the top, so no whole run of the top exists.
The partition's second-round layout was not built again: its ``eco2``
folder is a copy of run 26's ``eco``.

``flow/eco_buffer.tcl`` repeats about 40 lines of ``flow/eco.tcl`` and
``flow/eco_fix.tcl`` (the net snapshot, the held placement and the
rerouting of changed nets), and its held placement twice. Moving them into
a shared file would change the content of the scripts that the stage check
hashes, which reruns both levels' ECO stages, so it is left for the next
rebuild.
