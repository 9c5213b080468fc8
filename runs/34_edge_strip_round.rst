.. ----------------------------------------------------------------------------
.. 34_edge_strip_round.rst
.. Edge-strip routing fix in the top's spacing round, top sign-off, clean
.. rebuild started
.. ----------------------------------------------------------------------------

==============================================================================
Run 34: edge strips in the top's spacing round, top sign-off, clean rebuild
==============================================================================

1. What changed
===============

Run 34 continues runs 32 and 33 in the same clone and build folder. Only
the top's last ECO round, the spacing round, ran again; every other stage
of both levels kept its stamp (``flow/stage.py`` reported each unchanged).
It answers run 33's one layout miss at the top, a TopMetal2 spacing of
``net12416`` beside the north edge's VDD strap, which sign-off's routing
and drc checks found and the router had not marked.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Change
     - Reading
     - Commit
   * - The spacing round checks both edge strips with the router's check
       once its bands are gone, and routes each marked signal net again with
       TopMetal1 and TopMetal2 obstructed over the strips
     - Run 33's top sign-off: routing and drc on ``net12416`` at
       (2947.22, 1275.35) um
     - ``6ebc3af``; stopped on a TopMetal1 short, see section 2
   * - The marked nets get a global route of their own (``global_route``
       on the routed layout, which routes only nets without a wire), and
       the obstructions reach two GCell rows into the partitions
     - The first form's trials: the incremental session left the net's
       guides unchanged
     - ``845c9ca``, kept

The build ran from branch commits of the clone that hold the first four
top rounds and the partition's rounds in their standalone form of
``8d6d3f9`` (``fc2c520``, ``d707909``, ``e99c41a``), so that only the
spacing round's stamp changed; the spacing round's script is main's
``845c9ca`` byte for byte. ``d707909`` removes the top's routing and drc
rows from the pending list before the sign-off run. Main holds the same
rounds on the shared procs of ``flow/eco_common.tcl``; the clean rebuild of
section 7 runs them in that form.

2. Edge strips
==============

The north edge strip lies between the partitions' top edge (y = 1,270.08
um) and the die's (1,285.2 um). It holds rows of top cells and, on top of
them, the edge's 3 um VDD strap on TopMetal2 (y = 1,275.7 to 1,278.7 um),
its VSS strap, and short TopMetal1 straps between them. ``net12416`` runs
from its driver ``wire12418``, a ``sg13g2_buf_8`` in the strip at (900.0,
1,273.86) um behind the port ``scan_in[5]``, to ``u_carrier1/scan_in[0]``
on Metal3 at the partition's east edge (4,120.5, 629.4) um. Run 33's route
climbed to TopMetal2 in the strip at x = 2,947 um, with its TopVia2 pad
0.7 um below the VDD strap.

First form (``6ebc3af``). ``drt::check_drc`` over the two strips marked
``net12416`` alone on run 33's layout (a trial of 18 s, loading included). The round destroyed the
net's wire, obstructed TopMetal1 and TopMetal2 over both strips less the
other nets' shapes and their spacing (2,955 pieces), disconnected and
reconnected one of its pins inside an incremental global-route session,
and routed. The detailed router ended its 60 iterations with one
violation, a TopMetal1 short between ``net12416`` and the VSS pin of
``u_carrier1`` at (2,947.0, 1,269.18) to (2,948.04, 1,270.08) um, and the
round stopped (00:06 UTC). Three trials on run 33's database, with holes
around signal shapes only, with supply shapes cut without their spacing,
and with the obstructions reaching 14.4 um into the partitions, ended with
the same short at the same place.

Cause. The net's guides did not change. A trial that printed them found
the same 201 guides before and after the incremental session, 13 of them
on TopMetal1 and TopMetal2 in the strip, also with
``grt::add_net_to_route`` inside the session; the detailed router, held to
those guides, had no legal way through the obstructions. ``global_route``
on the routed layout, outside an incremental session, routed only the net
without a wire: 5 s, nine guides on Metal1 to Metal3 along the strip and
down the channel east of ``u_carrier1``, and the layout's guide count went
from 423,004 to 422,812 (201 out, 9 in), every other net's guides kept.

The same holds for the band section of the round: run 33's log and this
run's give 6 TopMetal2 guide boxes over a band before and after its
incremental session. Run 33's record and design review row L11 said that
the session gives those nets new global routes; it does not, and the
detailed router routed them around the bands on its own. The band section
is unchanged, and its comment now says so.

Second form (``845c9ca``, the run). The round (00:48 to 01:16 UTC, 7
threads, beside the clean rebuild of section 7 at a lower priority):

.. code-block:: text

   eco_spacing: 5 nets to route again: net17225 scan_out[14] net15550 scan_in[6] scan_in[13]
   eco_spacing: 1 marks in {0 1270080 9349920 1285200}
   eco_spacing: 1 signal nets marked in the edge strips: net12416
   eco_spacing: TopMetal1 obstructed over the edge strips and 14.4 um into the partitions, less 109 shapes of other signal nets
   eco_spacing: TopMetal2 obstructed over the edge strips and 14.4 um into the partitions, less 75 shapes of other signal nets
   eco_spacing: 244 obstructions over the edge strips
   eco_spacing: net12416 guided on Metal1 Metal2 Metal3
   eco_spacing: no signal net marked in the edge strips
   eco_spacing: no signal wire closer than 5.0 um to a wide strap over more than 50.0 um

The band section's detailed route went from 1,029 violations to 0 in 17
iterations. The strip section's went from 120 to 0 in two.
``net12416`` is now routed on Metal2 to Metal4 only (19, 19 and 8 shapes,
vias included). Whether the two GCell rows of reach into the partitions are
needed was not tried: the trials without them kept the old guides.

3. Top sign-off
===============

The top's whole run with ``--record`` (``flow/signoff.sh top 14``, clone
commit ``e99c41a``, signoff 1.6d, 01:16 to 02:00 UTC, 2,605 s, beside the
own checks, the kit's deck and the clean rebuild) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 356 s
   PASS  slack        42 of 42 items passed, 362 s
   PASS  gatesim      24 of 24 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 1387 s
   PASS  power        3 of 3 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  mutants      2 of 2 items passed, 2222 s
   PASS  lvs          11 of 11 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 2587 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS otemanu_eq: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed, 30 in all; the lines above are an excerpt. Setup slack
was +0.285 ns (as in run 33) and hold +0.047 ns (shift mode, fast corner;
+0.036 ns in run 33), func hold +0.062 ns at the fast corner. The drc check
found no violation and the die stays 9,349.92 x 1,285.20 um, within the
goal of 12,016,600 um2. ``runs/signoff.csv`` takes the run's figures:
hold 0.047162 ns, power 228.921 mW and wire length 2,424,550 um changed.

The partition is run 32's layout and keeps run 32's SIGNOFF PASS; it was
not signed off again in this build folder. Both levels have now passed
their whole sign-off runs on the layouts of one build folder, the top's
last round rebuilt by this run; the clean rebuild of section 7 is the run
from one commit that the closure asks for.

Partition input slews, read with OpenSTA on this run's slow-corner SPEF
outside the project's checks as in run 33: the same three of 1,024 exceed
2.507 ns (``u_carrier2/scan_in[3]`` 2.960 ns, ``scan_in[2]`` 2.742 ns,
``scan_in[1]`` 2.704 ns); ``u_carrier1/scan_in[0]``, the input behind
``net12416``, is not among the seven slowest (below 1.79 ns) on its new
route of Metal2 to Metal4.

4. Own checks
=============

The own checks ran from the clone at ``e99c41a`` on run 34's layouts (the
partition of run 32, the top of section 2), one after another beside the
top's sign-off run, with ``ir_em`` after it and the kit's deck beside them
on one thread. The mutant run of ``mbist_netlist`` holds a stuck-at-1 read
bit in ``u_carrier2.u_stat_im`` and must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 23 chains shifted, 1,750 to 1,793 registers (01:16 to 01:23 UTC)
   * - ``four_state``
     - PASS
     - no unknown control output after reset
   * - ``mbist_netlist``
     - PASS
     - 18 of 18 memories
   * - ``mbist_netlist``, stuck bit in ``u_stat_im``
     - FAIL, as required
     - 15 of 18 memories pass; memory 11, ``u_carrier2.u_stat_im``, is
       flagged by its carrier's MBIST_RESULT; the top's two SRAMs (16 and
       17) read as unknown, since MBIST_STATUS names only the lowest
       failing memory
   * - ``solve_cycles_6``
     - PASS
     - 12,743 cycles at six users
   * - ``flat_timing``
     - PASS
     - setup +0.008 ns (func, slow); hold +0.061 ns (func, fast) and
       +0.047 ns (shift, fast), against +0.050 and +0.036 ns on run 33
   * - ``clock_metrics``
     - FAIL
     - port skew 0.537 ns at the slow corner against 0.3 ns (from
       ``u_carrier2/u_ft_inner.link_evt_valid_q`` to
       ``u_link_hub.evt_valid[3]``), 0.287 ns fast; between partitions
       0.148 ns slow and 0.070 ns fast; core clock spread 1.052 ns slow
       and 0.485 ns fast; utilization 60.79% (partition) and 42.69% (top); as run 33
   * - ``ir_em``
     - PASS
     - VDD 3.785 mV, VSS 3.540 mV (both levels together); current density
       at most 38.76% of the DC limit (top VDD); as run 33
   * - ``antenna_deck``
     - FAIL
     - 30 markers of Ant.e on TopMetal2 and none of any other rule, first
       at (7327.955, 647.180) um, against 32 on run 33's GDS; the deck ran
       4,619 s on one thread (01:16 to 02:34 UTC)

``make handoff`` (02:03 to 02:08 UTC, one thread a level) wrote both
levels' views from these layouts, and ``scripts/liberty_compare.py`` (to
02:14) passed: the views' arcs are within 0.3 ps of the extracted timing at
both levels and both corners (1,484 arcs of the partition and 866 of the
top at each corner).

5. Top power figure
===================

Run 33 recorded the top's power as 228.9 mW against run 32's 43.5 mW. Run
33's sign-off report splits it: 185.4 mW of macro power (the four
partitions and the two SRAMs) and 43.5 mW of the top's own cells (internal
35.1, switching 8.4, leakage 0.01). The top cells' per-instance table of
that run sums to 43.547 mW, against run 32's recorded 43.546 mW. Run 32's
report was not kept, so that its macro figure cannot be read; the sums
agree with run 32's figure leaving the macros out and run 33's counting
them, and no change of the design or of the workload explains a factor of
five. Run 34 recorded 228.921 mW, with the same split (macros 185.4 mW, top
cells 43.5 mW).

6. Port skew reading
====================

No change was made for ``clock_metrics``; the reading below, with OpenSTA
on run 34's top (sign-off's slow-corner SPEF, propagated clocks, rising
edges, outside the project's checks), is where its cause lies.

* The core clock runs from the port ``clk`` through 22 ``sg13g2_buf_16``
  of the top's main trunk (``clktrunk_main_pad_78`` to ``_99``), which
  reach 2.558 ns. From there one branch feeds the four partitions, whose
  clock pins arrive at 2.850 to 2.961 ns.
* The middle region's register tree hangs from the same point behind 26
  delay buffers that the tree builder added (``delaybuf_68_clk_core`` to
  ``delaybuf_93_clk_core``, 0.102 ns each on average, to 5.222 ns), then
  ``clkbuf_regs_0_clk_core`` and seven tree levels: the register at the
  skew's end, ``u_link_hub.evt_valid[3]``, is clocked at 6.369 ns.
* The two SRAMs are clocked at 6.367 and 6.478 ns through chains of their
  own (34 delay buffers from ``clkbuf_1_1_0_clk`` for ``u_factor``).
* The partition's clock-tree view, with which the top's tree was built,
  gives its registers a clock tree path of 2.454 to 2.998 ns (mean 2.726
  ns); the routed partition's view gives 2.314 to 2.984 ns (mean 2.649
  ns). The two views differ by 0.08 ns in the mean, far less than the miss.

The figures fit a tree builder that set the middle region's registers and
SRAMs at or beyond the partitions' latest registers (clock pin plus the
view's longest path, about 5.96 ns) rather than at their mean, which is
where the specification takes the port skew; how the tree builder reads the
partition's insertion delay was not looked up. Four or five delay buffers fewer ahead of the
register tree and, equally, ahead of each SRAM, would move the middle
region about 0.4 to 0.5 ns earlier at the slow corner; the paths between
the middle region and the west and east regions, and the SRAM reads, have
to be timed again with it.

A trial in OpenSTA on run 34's top, with sign-off's libraries, SPEFs and
the functional constraints, set the cell delay of the first three, four or
five delay buffers ahead of the register tree and of each SRAM to zero
(``set_timing_derate`` on those cells), with these results (the base case
equals sign-off's slack):

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Buffers skipped
     - ``u_link_hub.evt_valid[3]`` clock, slow / fast (ns)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - 0
     - 6.369 / -
     - +0.285
     - +0.156
     - +0.062
   * - 3
     - 6.069 / 2.717
     - +0.285
     - -0.116
     - -0.057
   * - 4
     - 5.969 / 2.673
     - +0.285
     - -0.206
     - -0.096
   * - 5
     - 5.869 / 2.630
     - +0.285
     - -0.296
     - -0.136

Setup does not move. Hold fails on scan-data pins: with three skipped, two
paths at the slow corner (``scan_in[20]`` to ``u_axi_slave.txn_wdata[30]``,
-0.116 ns, and one inside ``u_solver``) and 31 at the fast corner (30 ending
in ``u_solver``, launched from ``u_solver``, ``u_mbist_ctrl`` and
``u_link_hub`` registers whose clocks did not move). So the next attempt
takes the delay buffers out ahead of the top's hold repair, in the clock
tree's own stage, and not as a late ECO round; it was not made in run 34,
and its effect on port skew was not measured with ``clock_metrics``.

7. Clean rebuild
================

``make -j2 signoff`` started at 23:45 UTC in a fresh clone of main at
``6ebc3af``, with ``build/`` linked to an empty folder, the partition's
flow at 8 threads and the top's at 7, at a lower priority than run 34's
round and sign-off runs. Its clone was moved forward three times, each
time before any stage that reads a changed file had run: to ``845c9ca`` at
00:48, to ``e4d7d49`` (comments of the spacing round) at 02:07, while the
partition's first ECO round ran, and to ``7f8b4e4`` (the strips reuse the
band section's shape proc, which ``duplicates`` found repeated; a trial on
run 33's layout gave the same 109, 75 and 244 obstructions) at 02:35. Each stage's stamp holds the content
of what it read, so that a session that ends mid-run resumes from the
same content.

Stage stamps (UTC, end of stage):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Stage
     - ``eq_carrier``
     - ``otemanu_eq``
   * - synth
     - 23:46
     - 23:58
   * - floorplan
     - 23:47
     - 23:59
   * - place
     - 23:53
     - 00:03
   * - cts
     - 23:55
     - 00:16
   * - route
     - 01:10
     - 01:40
   * - finish
     - 01:16
     - 03:07
   * - ECO rounds
     - eco1 02:09, eco2 02:28, eco 02:59
     - eco1 03:44, eco2 03:59, eco3 04:18; the hold round running at 04:28

Every database compared so far is byte-identical (``cmp``) to run 32's of
the same stage: for both levels ``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb``, and
the ``6_final.odb`` of each ECO round finished so far, which the shared
procs of ``flow/eco_common.tcl`` made this time: the partition's three
(``eco1``, ``eco2``, ``eco``) and the top's first three (``eco1``,
``eco2``, ``eco3``). The GDS files differ in their bytes from run 32's; their
content was not compared.

The partition's whole sign-off run with ``--record`` started at 03:01 UTC
on that byte-identical layout, beside the top's ECO rounds. At 04:28 every
check that had ended had passed, among them slack, electrical, routing,
lvs, gatesim, power, ir and mutants (3,174 s); drc, which took 5,602 s in
run 32, was still running, and the run's verdict was not known when this
record was written.

At 04:28 UTC the top was in its hold round, with the spacing round, the
merge, the extraction, the top's sign-off run and the own checks still to
come. When the session ends, the run stops with it; the next session
starts ``make -j2 signoff`` again in the same clone and folder, and the
stamps decide what runs again: every stage and round above with a stamp
is kept, and a stage that was cut off runs again from its start.

8. Not run
==========

The partition was not built or signed off again in run 34's build folder;
its figures are run 32's. No attempt at the port skew of ``clock_metrics``
or at the antenna deck's markers was made in this run: both need the top's
clock tree or its routing across the partitions changed, and that was
left until the run from one commit has ended. Release 1.0 was not made,
since its figures are to come from that run. Whether the two GCell rows
that the strip obstructions reach into the partitions are needed was not
tried.
