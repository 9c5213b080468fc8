.. ----------------------------------------------------------------------------
.. README.rst
.. Run table of both levels
.. ----------------------------------------------------------------------------

=================
Otemanu-EQ Runs
=================

1. Run table
============

Every run that decided something is listed below, failed ones too. Setup
figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns
uncertainty, hold at the fast corner with 50 ps, with ideal clocks before
the clock tree. Area is the placed standard-cell area. For the top, WNS and
TNS are those of its own paths, and hold is at the partition pins, which is
not judged before the top's tree. Run 08's WNS was read from one path group
only (run 10). A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 9 9 9 8 6 12

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - 02a
     - ``eq_carrier``
     - global placement
     - -0.865
     - -4.46
     - -
     - -
     - -
     - -
   * - 02b
     - ``eq_carrier``
     - global placement
     - -6.629
     - -537
     - -
     - -
     - -
     - -
   * - 02c
     - ``eq_carrier``
     - global placement
     - -0.290
     - -4.18
     - -0.267
     - -
     - -
     - -
   * - 03
     - chip RTL
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
   * - 04
     - ``eq_carrier``
     - global placement
     - 0.000
     - 0.00
     - -0.270
     - -
     - -
     - -
   * - 05
     - ``otemanu_eq``
     - global placement
     - -6.80
     - -5,340
     - -9.40
     - 0.25
     - -
     - 719,818
   * - 07
     - ``otemanu_eq``
     - global placement
     - -7.17
     - -2,581
     - -9.40
     - 0.205
     - -
     - 705,372
   * - 08
     - ``otemanu_eq``
     - global placement
     - -0.88
     - -
     - -9.40
     - 0.208
     - -
     - 700,471
   * - 09
     - ``eq_carrier``
     - global route (antenna repair stopped)
     - +0.001
     - 0.00
     - +0.050
     - 0
     - -
     - -
   * - 10
     - ``otemanu_eq``
     - global placement
     - -5.455
     - -1,557
     - -3.13
     - -
     - -
     - 698,099
   * - 11
     - ``otemanu_eq``
     - global placement
     - 0.000
     - 0.00
     - -3.13
     - -
     - -
     - 720,789
   * - 12
     - ``eq_carrier``
     - detailed route
     - +0.005
     - 0.00
     - +0.050
     - 0
     - 0
     - -
   * - 13
     - ``otemanu_eq``
     - global route (stopped, overflow)
     - -0.714
     - -74.7
     - -5.52
     - 34,443
     - -
     - -
   * - 14
     - ``otemanu_eq``
     - clock tree
     - -1.305
     - -82.3
     - -5.71
     - -
     - -
     - 723,893
   * - 15
     - ``eq_carrier``
     - GDS, first sign-off checks
     - -1.263
     - -86.8
     - -0.024
     - 0
     - 0
     - -
   * - 16
     - ``eq_carrier``
     - ECO on the routed layout, whole sign-off run
     - -0.297
     - -1.91
     - met
     - 0
     - 0 (sign-off drc)
     - -
   * - 17
     - ``otemanu_eq``
     - global route (stopped, overflow)
     - -0.785
     - -72.4
     - -4.47
     - 19,579
     - -
     - 720,863
   * - 19
     - ``eq_carrier``
     - ECO on the Metal5 route, sign-off checks
     - -0.835
     - -7.94
     - +0.050
     - 0
     - 0 (routing check)
     - -
   * - 20
     - ``otemanu_eq``
     - global route (overflow)
     - -0.533
     - -
     - -3.41
     - 406
     - -
     - 722,460
   * - 21
     - ``eq_carrier``
     - detailed route, ECO running
     - -0.112
     - -0.1
     - +0.050
     - 0
     - 0
     - 1,002,895
   * - 22
     - ``otemanu_eq``
     - detailed route, 0 violations (finished after its record)
     - -0.146
     - -
     - -2.92
     - 0
     - 0
     - 722,460
   * - 23
     - ``eq_carrier``
     - two ECO rounds and sign-off
     - -0.561
     - -1.22
     - met
     - -
     - 0
     - -
   * - 24
     - ``eq_carrier``
     - global route (overflow)
     - -
     - -
     - -
     - 3
     - -
     - 1,003,116
   * - 25
     - ``otemanu_eq``
     - two ECO rounds and sign-off
     - met
     - -
     - -0.828
     - -
     - 0
     - -
   * - 26
     - ``eq_carrier``
     - rebuilt, two ECO rounds and sign-off
     - -0.561
     - -1.22
     - met
     - 0
     - 0
     - 1,002,895
   * - 26
     - ``otemanu_eq``
     - rebuilt, two ECO rounds and sign-off
     - met
     - -
     - -0.815
     - 0
     - 0
     - 722,460
   * - 27
     - ``otemanu_eq``
     - detailed route, 16 violations (not converged)
     - -0.067
     - -
     - -2.94
     - 0
     - 16
     - 722,438
   * - 28
     - ``otemanu_eq``
     - two ECO rounds, 6 route violations, no sign-off
     - -0.368
     - -
     - -
     - 0
     - 6
     - -
   * - 29
     - ``otemanu_eq``
     - third ECO round on run 28 and sign-off
     - +0.225
     - -
     - +0.014
     - 0
     - 0
     - -
   * - 30
     - ``eq_carrier``
     - third ECO round (buffers) on run 26 and whole sign-off
     - +0.141
     - 0.000
     - +0.060
     - 0
     - 0
     - -
   * - 31
     - both
     - partition's whole sign-off with ``mbist_fault`` (PASS); top's fourth
       ECO round (TopMetal2 spacing) and whole sign-off (PASS)
     - +0.225
     - 0.000
     - +0.014
     - 0
     - 0
     - -
   * - 32
     - ``eq_carrier``
     - rebuilt from an empty build folder, three ECO rounds (the third
       again with SRAM output buffers), whole sign-off: every check but
       record passed; again with ``--record``: SIGNOFF PASS (29 checks)
     - +0.008
     - 0.000
     - +0.035
     - 0
     - 0
     - 1,004,187
   * - 32
     - ``otemanu_eq``
     - rebuilt from an empty build folder, five ECO rounds with the
       one-corner hold round, whole sign-off with ``--record``:
       SIGNOFF FAIL, 26 checks passed, routing failed on one TopMetal2 spacing, drc and lvs could not judge
     - +0.285
     - 0.000
     - +0.036
     - 0
     - 1
     - 721,580
   * - 33
     - ``otemanu_eq``
     - three forms of an antenna round (eco5): sign-off's electrical
       check failed twice (slews up to 6.76 and 9.62 ns), the third was
       stopped in its routing; none kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - 33
     - ``otemanu_eq``
     - run 32's layout with the spacing round routed again (its nets kept
       their old guides, run 34), whole sign-off with ``--record``: SIGNOFF FAIL, 26 checks
       passed; routing and drc on one TopMetal2 spacing of ``net12416``,
       lvs and levels only on stale pending rows
     - +0.285
     - 0.000
     - +0.036
     - 0
     - 1
     - 721,580
   * - 34
     - ``otemanu_eq``
     - spacing round with the edge-strip check, first form: the marked net
       kept its old guides and a TopMetal1 short to a partition's VSS pin,
       round stopped
     - -
     - -
     - -
     - -
     - 1
     - -
   * - 34
     - ``otemanu_eq``
     - spacing round with the edge-strip check, marked net on a global
       route of its own; whole sign-off with ``--record``: SIGNOFF PASS
       (30 checks)
     - +0.285
     - 0.000
     - +0.047
     - 0
     - 0
     - 721,580
   * - 35
     - both
     - ``make -j2 signoff`` from one commit (``7f8b4e4``'s files) in an
       empty build folder, resumed by its stamps after a session's end;
       both levels byte-identical to runs 32 and 34; partition SIGNOFF PASS
       (28 checks), top SIGNOFF PASS (29 checks, goals included); own
       checks: ``clock_metrics`` and the kit's antenna deck miss (figures:
       the top's)
     - +0.285
     - 0.000
     - +0.047
     - 0
     - 0
     - 721,580
   * - 36
     - ``otemanu_eq``
     - trial: the tree stage takes 9 delay buffers out to the partition's
       mean register latency; global route overflow 2 on one scan net,
       stopped
     - -
     - -
     - -
     - 2
     - -
     - -
   * - 37a
     - both
     - rebuild with the window fixes and the AXI constraints: top global
       route overflow 2 in the north strip (Metal3 then derated by 0.30);
       partition sign-off 27 checks passed, the die-area goal failed on an
       outline three sites wider; top's spacing round stopped
     - +0.025
     - 0.000
     - +0.058
     - 2, then 0
     - 0
     - -
   * - 37b
     - ``eq_carrier``
     - rebuild with the frozen outline: whole sign-off with ``--record``,
       SIGNOFF PASS (28 checks)
     - +0.080
     - 0.000
     - +0.041
     - 0
     - 0
     - -
   * - 37b
     - ``otemanu_eq``
     - rebuild from synthesis on the new partition: global route without
       overflow (Metal3 at 0.30); whole run with ``--record`` fails
       ``slack`` (setup on the solver's result path, removal from
       ``axi_retime_n``), ``routing`` and ``drc`` (one TopMetal1 marker)
     - -0.029
     - -0.080
     - -0.081
     - 0
     - 1
     - -
   * - 38
     - ``eq_carrier``
     - run 37b's layout kept; whole sign-off with ``--record`` again,
       SIGNOFF PASS (28 checks)
     - +0.080
     - 0.000
     - +0.041
     - 0
     - 0
     - -
   * - 38
     - ``otemanu_eq``
     - ECO rounds again on run 37b's routed top (scan-input setup and
       ``clk_axi_port`` hold out of the two-corner rounds, removal repaired
       in the hold round, the spacing round's slot joined); whole run with
       ``--record``: SIGNOFF PASS
     - +0.105
     - 0.000
     - +0.061
     - 0
     - 0
     - -
   * - 39
     - ``eq_carrier``
     - rebuild in an empty build folder with a diode at each SRAM input;
       whole sign-off with ``--record``, SIGNOFF PASS (29 checks); the
       strict antenna form passes
     - +0.086
     - 0.000
     - +0.061
     - 0
     - 0
     - -
   * - 39
     - ``otemanu_eq``
     - rebuild with the TopMetal2 pairs 6 um apart and diodes at the
       blocks' pins; first whole run failed ``slack`` (-0.033 ns), then a
       setup round with the slow corner alone; final whole run with
       ``--record`` and the kit's extra rules: SIGNOFF PASS (30 checks)
     - +0.138
     - 0.000
     - +0.054
     - 0
     - 0
     - -

2. Records
==========

The records are in this folder, one file per run: first synthesis and the
user count (01), first placements of the partition (02), the chip testbench
on the RTL (03), the partition at the 7:1 outline (04), the top level
through global placement (05), the solver's pipeline (06), the top
placed with it (07) and with separate reset stages (08), the partition's
clock tree and global route (09), the top with views of the built partition
(10) the top placed timing-driven on a wider middle region (11), the partition
routed (12), the top's clock tree and global route attempt (13) and the top
with the corrected ideal latency (14), the first sign-off checks of the
routed partition (15), the ECO on the routed partition with its whole
sign-off run (16), and the top with rows in its edge strips, its clock
fixes and the cause of its global-route overflow (17), a trial route
of the partition with Metal5 as its top layer (18), the ECO and sign-off
checks on that route (19), the top with a free TopMetal1 and the west
region's clock trunk (20), the partition rebuilt from the RTL of commit
``6880dfd`` (21), the top with clock trunks to the outer partitions,
globally routed without overflow (22), the two ECO rounds on run 21 and
their sign-off (23), the partition built with wire RC fitted to its
extraction (24), the top routed to GDS with its ECO rounds and sign-off
(25), both levels rebuilt from an empty build folder with the top's input
hold pads (26), and a trial of the top's grid with interleaved partition
straps (27), and the top with channel-preserving shifts and the partition's
whole sign-off run on run 26's layout (28), and a third ECO round on the
top that routes the second round's violations again and buffers one clock
pin, with the assertion guard that lets the top's gatesim pass (29), and a
third ECO round on the partition that buffers slow drivers on its failing
paths, with the partition's whole sign-off run and the top's on the merged
GDS (30), and the stuck-cell BIST run that brings the partition's mutants
to the bar, the partition's passing whole run, the top's fourth ECO round
for the kit's TopMetal2 wide-line spacing and the top's passing whole run
(31), and both levels rebuilt from an empty build folder with the new scan
chains and the design review's layout fixes (32), and the top's spacing
round routed again, three tries at an antenna round and the top's whole
sign-off run (33), and the spacing round's edge-strip check with the top's
passing whole run and the start of the run from one commit in an empty
build folder (34), that run from one commit, the layouts of release 1.0
(35), and a trial of the top's tree balanced to the partition's mean
register latency (36), and both levels rebuilt with the equalizer's window
fixes, the AXI4-Lite constraints and the frozen partition outline (37),
and the top's ECO rounds again on that layout with both levels' whole
sign-off runs (38), and both levels rebuilt in an empty build folder with
diodes at the hardened blocks' pins, the top's TopMetal2 pairs 6 um apart,
a setup round with the slow corner alone and the top's drc with the kit's
extra rules (39). ``runs/signoff.csv`` holds the main figures of the
latest whole runs with ``--record``, both from run 39. Runs 23, 25, 26, 29, 30 and 31 give sign-off's slack (setup at the slow corner, hold
at the worst corner). From run
12 on, WNS, TNS and hold of a run that reached the clock tree are those after
the tree's repair, and the overflow is the global route's total.

3. CI runs
==========

The test command ``make ci`` has run on clean clones with an empty HOME on
this 15-core machine as listed below. Every run ended ``7 passed, 0
failed``. A time measured beside layout or sign-off runs is no measure of
CI alone, which took 15 to 20 minutes on an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Commit
     - Time
     - Load beside it
   * - ``843d1ab``
     - 16 min
     - two ECO runs
   * - ``a7e774b``
     - 58 min
     - both levels' routing runs, at a lower priority (load above 30)
   * - ``fdbebf9``
     - 20 min
     - none
   * - ``b4c15d7``
     - 20 min
     - none (run 29's flow, records and RTL freeze)
   * - ``5e036af``
     - 21 min
     - the partition's sign-off run (run 30's flow)
   * - ``530766d``
     - 19 min
     - none (run 30's records)
   * - ``7cb6ee3``
     - 17 min
     - none (flat timing script with the antenna diodes)
   * - ``1f5c81c``
     - 23 min
     - a KLayout job, CI held to 8 cores (run 31's records)
   * - ``7b3907d``
     - 15 min
     - none
   * - ``a01a55f``
     - 27 min
     - both levels of run 32 routing, CI held to 6 cores
   * - ``b6bffb3``
     - 37 min
     - run 32's partition sign-off and top ECO round, CI held to 6 cores
   * - ``74adf75``
     - 16 min
     - none (the landing check)
   * - ``e8467e1``
     - 23 min
     - run 32's top drc and own checks, CI held to 7 cores (run 32's
       results)
   * - ``725991b``
     - 15 min
     - none (run 33's records)
   * - ``7bc301b``
     - 20 min
     - the run from one commit at a lower priority (run 34's records)
   * - ``ed0288d``
     - 16 min
     - none (release 1.0's records; the release commit ``2e174f1`` differs
       from it only in the two lines that name it)
   * - ``39520f1``
     - 29 min
     - run 37a's partition sign-off and top ECO rounds, CI at the lowest
       priority
   * - ``83a462b``
     - 12 min
     - run 37b's partition and top layout stages, CI at the lowest priority
   * - ``8d33368``
     - 11 min
     - run 38's antenna deck (4 threads) and own checks
   * - ``2c650ab``
     - 12 min
     - none
   * - ``5b4d837``
     - 11 min
     - run 39's top sign-off and antenna decks

