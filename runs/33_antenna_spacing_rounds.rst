.. ----------------------------------------------------------------------------
.. 33_antenna_spacing_rounds.rst
.. Top spacing round fix, antenna round tries and top sign-off
.. ----------------------------------------------------------------------------

=====================================================================
Run 33: the top's spacing round, three antenna rounds, top sign-off
=====================================================================

1. What changed
===============

Run 33 continues run 32 in the same clone and build folder. Only the top's
last ECO rounds ran again; every earlier stage of both levels, and the
partition's layout and sign-off, kept run 32's results (their stamps in
``flow/stage.py`` were unchanged). It answers run 32's two remaining
layout misses at the top, the routing check's TopMetal2 spacing and the
kit's antenna deck.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Change
     - Reading
     - Commit
   * - The spacing round creates its TopMetal2 bands before the
       incremental global route, gives each net to fix a new global route,
       and lets the router run its iterations to their default end
     - Sign-off's routing check failed on ``net12416`` beside a VDD strap
       on TopMetal2; the router also left ``net15550`` shorted across two
       TopMetal1 supply pins of ``u_carrier0``
     - ``5394326``, kept
   * - A top round, ``eco5``, that buffers long nets ahead of small gates,
       between the hold round and the spacing round
     - The kit's antenna deck found 30 markers of Ant.e on TopMetal2
     - ``94f23c8`` to ``1fb3b68``, taken out again in ``8d6d3f9``
   * - The spacing round checks the whole layout once its bands are gone
       and routes each marked net again
     - Run 33's own top sign-off: routing and drc on one TopMetal2 spacing
       of ``net12416``
     - ``f45b7d3``, taken out again in ``76df120``

The layout that sign-off read is the spacing round of ``5394326`` on the
hold round's layout of run 32. ``make spef-top`` built it at 19:07 UTC.
Its variant folder and its three stamps were saved then, and were put back
after the third antenna round had been stopped, since that round's
layouts had overwritten them. ``make spef-top`` at ``8d6d3f9`` then found
every stage's inputs unchanged against those stamps and ran only the
extraction (21:34 UTC).

2. Spacing round
================

The global router takes its grid and capacities from the layout when an
incremental session starts, and routes again only the nets whose pins
change; a net whose wire is destroyed keeps its old guides. Run 32's round
created its TopMetal2 bands after that start and destroyed the wires of
the nets to fix, so those nets were routed along their old guides through
the bands, and the detailed router, held to five iterations, left three
marks. Routing the marked nets again along the same guides made eight and
then nine. The round now creates the bands first, disconnects each net to
fix from one pin and connects it again inside the session, and runs the
detailed router to its default end. Its count of guide boxes over a band
read 6 before and 6 after the global route, since a box is a whole
global-route cell wide, so it does not show whether the guides changed.

The router's marks by iteration, from the round's log:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Round
     - Marks after iterations 0, 1, 2 and on
   * - Run 32, five iterations
     - 1,029, 191, 151, 24, 29, 3 (then 8 and 9 after two reroutes)
   * - Run 33, commit ``5394326``
     - 1,029, 191, 151, 24, 29, 3, 3, 1 (iterations 7 to 18), 0 at
       iteration 19

The round took 10 minutes and left no signal wire within 5.0 um of a wide
strap over more than 50 um. With the antenna rounds' layouts as its input
it ended with 0 marks at the fifth iteration both times.

3. Antenna round
================

The kit's antenna deck on run 32's merged top marked 30 gate polygons on
TopMetal2 under Ant.e, the rule for nets with a diode or a driver, whose
ratio between all the net's metal and its gate area is 20,000. The
technology LEF that the flow's own check reads allows about 40,000 for the
diffusion behind a partition pin, so neither the flow nor sign-off flagged
them. The marked gates sat beside ``u_carrier0``'s and ``u_carrier3``'s
inner edges, on the pins ``scan_in``, ``scan_en`` and ``rst_n``, and in
five buffers placed by repair in the channels. Each ends a net that
crosses a whole partition on TopMetal2 and has one small gate as its load.

The round (``flow/eco_antenna.tcl`` at ``1fb3b68``) estimates each net's
ratio from its wire rectangles and the LEF gate areas of its loads, with
the partition's pins at their abstract's gate areas. On run 32's eco4
layout the estimate put every net behind a marker at 20,436 or more and
every other net at 19,645 or less. The round put the smallest buffer that
brings a net under 12,000 beside its load, outside the partition's edge
for a pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Nets over 12,000
     - Buffer
     - Worst ratio before
   * - ``scan_in[0]`` to ``scan_in[2]`` and ``scan_in[4]`` of ``u_carrier3``
     - ``sg13g2_buf_16``
     - 138,751 (15,152 um2 on 0.109 um2)
   * - Seven more partition pins (``scan_in``, ``scan_en``, ``rst_n``)
       and six buffers placed by repair
     - twelve ``sg13g2_buf_8``, one ``sg13g2_buf_4``
     - 68,972
   * - Two nets under the deck's limit but over 12,000, to a buffer and
       to a logic gate's input
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 16,890

After the first form's routing the highest estimate was 10,144. Three forms of the round
were tried, each followed by the spacing round:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Round
     - Result
   * - ``94f23c8``
     - 19 buffers beside the loads
     - Sign-off's electrical check failed: slews of 4.40 to 6.76 ns
       against 2.507 ns at the four ``sg13g2_buf_16`` before
       ``u_carrier3``, on wires of up to 1.75 pF driven by one
       ``sg13g2_buf_8`` from the west end, and two ``sg13g2_buf_2`` on
       698 and 633 fF against 600 fF. The 38 nets that the round routed
       again came out longer: ``net8967`` had 1.10 pF before and 1.75 pF
       after. Slack passed, 42 of 42.
   * - ``5e81d1d``
     - Also a repeater in each gap between partitions that a net crosses,
       and the six ``sg13g2_buf_2`` drivers sized to ``sg13g2_buf_8``
     - Electrical failed with slews up to 9.621 ns. No repeater had been
       placed: ``insert_buffer`` adds a number to the name that it is
       given, so the pin named for the next repeater did not exist, and
       the call with no load pins did nothing. The diodes that repair had
       put beside each load also stayed on the long net.
   * - ``1fb3b68``
     - Each repeater found as the driver of the pin that it was given,
       and the diodes moved with the load to the short net
     - 9 repeaters placed; in a dry run with parasitics estimated from
       placement the slews at the new cells read 1.14 to 2.27 ns (2.520 ns
       at one). The detailed route took 60 iterations and 37 minutes to
       end with 3 TopMetal1 spacing marks on one repeater net near
       x = 3,997 um, and ``check_antennas`` then found 10 nets to repair,
       each repair followed by another full detailed route. The round was
       stopped at 21:31 UTC.

The two failed sign-off runs were stopped after their electrical check,
with the kit's deck and the own checks that had started beside them. The
round is not in the flow of ``8d6d3f9``, so the 30 markers of run 32 are
expected on this run's layout as well.

4. Top sign-off
===============

The top's whole run with ``--record`` (``flow/signoff.sh top 14``, commit
``8d6d3f9``, 21:34 to 22:11 UTC, with the own checks and the kit's deck
beside it) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        42 of 42 items passed, 262 s
   OPEN  routing      5 of 6 items passed, 976 s
           fail rules/Metal_Spacing/TopMetal2: 1 in .../routing/violations.txt: VDD and net12416 at 2947.220 1275.350 um
   PASS  ir           2 of 2 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1580 s
   FAIL  lvs          11 of 12 items passed, 1831 s
           fail pending/*: nothing fails under the pending row otemanu_eq:lvs: remove the row
   OPEN  drc          3 of 4 items passed, 2145 s
           fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (2947.22, 1275.35) in otemanu_eq
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row otemanu_eq:levels: remove the row
   SIGNOFF FAIL otemanu_eq (not signed off): 26 passed; failed: lvs, levels; open: routing, drc; not applicable: frozen, rebuilt, faults, record

Every other check passed, among them gatesim (24 of 24), power and
coverage. Setup slack was +0.285 ns and hold +0.036 ns. Lvs and levels
passed on the layout and failed only on their rows in the pending list,
which ran 32 had left and which this run's commit still held. Routing and
drc found one and the same spot: ``net12416`` drops from TopMetal2 to
TopMetal1 at x = 2,947 um, 0.7 um below the north edge's 3 um VDD strap at
y = 1,275.7 um, against 2.0 um. The spacing round's router had ended with
no mark, yet ``drt::check_drc`` on the round's result, with the flow's own
GCell grid, finds it, so the round now runs that check on the whole die
once its bands are gone and routes each marked net again (commit
``f45b7d3``).

The run recorded a top power of 228.9 mW against run 32's 43.5 mW. Its
cause was not looked for in the session, and whether the two runs read the
same activity was not checked.

The check that f45b7d3 added to the spacing round then ran in the same
build folder (22:21 to 22:52 UTC). ``drt::check_drc`` on the whole die
marked two signal nets, ``net12416`` as above and ``net13905`` (a Metal2
spacing within the net at (4388.8, 195.0) um, which sign-off's check did
not report). Two new global and detailed routes of both nets, each run to
the router's default end, left ``net12416`` first with a TopMetal1 short
to VSS at (2947.0, 1269.2) um and then with a TopMetal2 spacing to VDD at
(3000.9, 1275.0) um, and ``net13905`` as it was, so the round stopped and
wrote no layout; the build folder kept the layout above. Both routes of
``net12416`` start at its driver ``wire12418``, a repair buffer at
(900, 1274) um in the north edge strip, under the edge's VSS and VDD
straps, so each climb to TopMetal2 meets the strap. The loop was taken
out again (``76df120``); moving that driver out of the strip is the fix
that the cause points to, and it was not tried.

5. Own checks
=============

The own checks ran from the clone at ``8d6d3f9`` on that commit's layouts
(the partition of run 32, the top of section 1), one after another beside
the top's sign-off run, with ``ir_em`` after it. The mutant run of
``mbist_netlist`` holds a stuck-at-1 read bit in ``u_carrier2.u_stat_im``
and must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 23 chains of 1,750 to 1,793 registers, mean 1,786.8; 41,096 scan
       registers, all on chains
   * - ``four_state``
     - PASS
     - no control output unknown after reset (Icarus, kit cell models)
   * - ``mbist_netlist``
     - PASS
     - 18 of 18 memories, done after 5,240 cycles
   * - ``mbist_netlist --fault``
     - FAIL, as it must
     - ``u_carrier2.u_stat_im`` flagged in its carrier's ``MBIST_RESULT``;
       ``u_factor`` and ``u_rhs`` read unknown, since ``MBIST_STATUS``
       names only the lowest failing memory; 15 pass
   * - ``solve_cycles_6``
     - PASS
     - 12,743 cycles at six users
   * - ``flat_timing``
     - PASS
     - setup +0.008 ns (func, slow); hold +0.050 ns (func, fast) and
       +0.036 ns (shift, fast)
   * - ``clock_metrics``
     - FAIL
     - port skew 0.537 ns at the slow corner against 0.3 ns, from
       ``u_carrier2/u_ft_inner.link_evt_valid_q`` to
       ``u_link_hub.evt_valid[3]``; 0.287 ns at the fast corner; 0.148 ns
       between partitions. The middle region's core registers arrive
       6.006 ns after the clock port against 5.380 to 5.534 ns in the
       partitions.
   * - ``ir_em``
     - PASS
     - worst static drop of both levels together 3.785 mV on VDD and
       3.540 mV on VSS against 24 mV; current density at most 38.76% of
       the DC limit (top VDD). Run 32 read 1.196 and 1.254 mV with the
       top's power at 43.5 mW.

``make handoff`` then wrote both levels' views from these layouts (12 files
a level with their manifests, 22:50 to 22:55 UTC at one thread), and
``scripts/liberty_compare.py`` timed each Liberty view against its level's
extracted timing at the slow and fast corners: the worst difference was
0.3 ps (clock to output, ``eq_carrier`` slow, at ``fti_rb_req_wdata[8]``)
over 1,484 arcs of the partition and 866 of the top a corner.

The kit's antenna deck (``scripts/antenna_deck.py``, one thread, 5,001 s)
on the merged top GDS of ``8d6d3f9`` found 32 markers of Ant.e on
TopMetal2 and none of any other rule, against run 32's 30. The same gates
are marked, beside ``u_carrier0``'s and ``u_carrier3``'s inner edges and
in the channel buffers, with one new pair at x = 4,103 um beside
``u_carrier1``'s east edge, whose ``net12416`` the spacing round had
routed again. The deck ran beside the sign-off run; it read the layout
before the check loop of ``f45b7d3`` ran, which wrote no layout.

6. Partition pin slews
======================

The partition's timing views carry no transition limit on their pins, so
no check judges the slew at a partition input. Read with OpenSTA on
sign-off's layout and slow-corner SPEF of this run (a session outside the
project's checks), 3 of the 1,024 partition inputs exceed the library's
default limit of 2.507 ns: ``u_carrier2/scan_in[3]`` at 2.960 ns,
``scan_in[2]`` at 2.742 ns and ``scan_in[1]`` at 2.704 ns. Each is driven
across a partition from a wire buffer on about 1.1 pF.

7. Shared ECO steps
===================

The ECO round scripts call one set of procs for their snapshot, placement,
routing tail, wire walk and fill (``flow/eco_common.tcl``, commit
``afb9860``). The partition's third round, rebuilt from run 32's eco2
database with that commit's scripts at 8 threads in a folder of its own,
gave ``6_1_fill.odb`` and ``6_final.odb`` byte-identical to run 32's
(267,913 instances, 436,491 vias, 3,645,680.815 um of wire, an empty DEF
diff). Since the procs change every round's hashed inputs, a build with
them runs all eight earlier rounds again; run 33 was built with the
standalone scripts (``5e81d1d``, ``1fb3b68``, ``8d6d3f9`` and ``f45b7d3``),
and the procs came back after it (``76df120``).

8. Not run
==========

The partition was not built or signed off again; its figures are run 32's.
The own checks and the kit's deck ran on the layout of ``8d6d3f9`` only,
and the top's sign-off was not run again after ``f45b7d3``, whose round
wrote no layout. The third antenna round was stopped before its antenna
repair, so no sign-off or deck judged it, and the proc form of the antenna
round was never run. The cause of the top's power figure (228.9 mW against
43.5 mW in run 32) was not looked for.
