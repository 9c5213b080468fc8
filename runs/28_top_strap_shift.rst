.. ----------------------------------------------------------------------------
.. 28_top_strap_shift.rst
.. Top rebuilt with shifted partitions, partition whole run
.. ----------------------------------------------------------------------------

=====================================================================
Run 28: ``otemanu_eq`` with shifted partitions, ``eq_carrier`` whole run
=====================================================================

1. Top layout
=============

The top was built again from its floorplan with the flow of commit
``a40244d`` on 8 threads, over the unchanged partition of run 26. The
partitions now move by the least shift that clears the top's TopMetal1
power straps while every channel stays at 40 um or more, and the TopMetal2
pairs are 12 um wide, as in run 27's trial. ``scan_in[16]`` gets three hold
pads in the first ECO round.

.. list-table:: Partition shifts of run 28
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Shift (um)
     - Neighbour gap on the east (um)
   * - ``u_carrier0``
     - 0
     - 49.92 (channel)
   * - ``u_carrier1``
     - +9.92
     - 1,159.04 (middle region)
   * - ``u_carrier2``
     - -19.52
     - 54.72 (channel)
   * - ``u_carrier3``
     - -4.8
     - 45.12 (east end region)

.. list-table:: Flow figures, run 26 against run 28
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 28
   * - Setup after the clock tree's repair (flow estimate)
     - -0.146 ns
     - -0.368 ns
   * - Global route overflow
     - 0
     - 0
   * - Detailed route, base
     - 0 violations
     - 1 violation after 64 iterations (TopMetal2 spacing to VDD at (2185, 1275) um, north edge strip)
   * - First ECO round, detailed route
     - 0 violations
     - 0 violations (125 pads, 3 of them on ``scan_in[16]``)
   * - Second ECO round, detailed route
     - 0 violations
     - 6 violations

The base route left one TopMetal2 spacing violation at the north edge pair,
which the first ECO round removed. The second, sizing-only round ended with
6 route violations, which were not repaired.

Sign-off was run on the second round's layout after the flow's commits
had landed, with every check but drc, bench, coverage, mutants, faults and
record (``--only``, 8 cores). The lines below are from its log, taken
before rtl and lvs had finished.

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 540 s
           fail pending/*: nothing fails under the pending row otemanu_eq:slack: remove the row
   FAIL  ir           2 of 3 items passed, 1479 s
           fail pending/*: nothing fails under the pending row otemanu_eq:ir: remove the row
   FAIL  routing      4 of 6 items passed, 1495 s
           fail rules/Short/TopMetal1: 8 in .../routing/violations.txt: VSS and net18132 at 3029.300 622.000 um, ...
           fail shorts: 1 shorts: VSS to net18132 on TopVia2 at 3029.300 622.000 um
   FAIL  clocks       11 of 13 items passed, 836 s
           fail slew/func/typ_1p20V_25C: 217.72 ps (at most 150), g_carrier_reset[0].u_stage.rst_out_n$_DFF_P_/CLK; 1 of 5252 pins over
   OPEN  gatesim      0 of 22 items passed, 829 s

Slack and ir now pass at the top, so their pending rows are removed: the
hold from ``scan_in[16]`` (-0.815 ns in run 26) is met with three pads, and
the VDD drop (1.81% in run 26) is within 1%. design, size, placement,
structure, antenna, crossings, equiv, parasitics, electrical, corners,
grid, macros, constrained, exceptions, sdc and power pass. Routing fails on
the second ECO round's shorts between VSS and net18132 over ``u_carrier1``,
and clocks on one register's clock slew. Neither was analysed.

2. Partition whole run
======================

``signoff run signoff/eq_carrier.toml`` was run whole on run 26's partition
layout (second ECO round), pinned to 7 cores next to the top's flow. It
ended SIGNOFF OPEN with 26 checks passed, drc among them (7,852 s), and
open on slack, mutants and record.

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 868 s
           fail setup/func/slow_1p08V_125C: -0.56119 ns (at least 0), u_pn_gen.rep_long[31]$_DFFE_PN0P_/Q to u_pn_gen.rep_b[1]$_DFFE_PN0P_/D; 5 of 18469 endpoints miss
   PASS  drc          3 of 3 items passed, 7852 s
   OPEN  mutants      1 of 2 items passed, 5635 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN eq_carrier (not signed off): 26 passed; open: mutants, slack, record

It was not run with ``--record``, since slack and mutants stay open.

3. Assertion guard
==================

The assertions of ``fir``, ``sym_out`` and ``stat_accum`` were guarded by a
flag set at the first reset and placed under ``ifndef SYNTHESIS``, so that
synthesis would not see the flag. Synthesized on its own, that RTL gave the
same count of every cell type as run 26, but different internal net names,
so the partition's netlist is not the same file and every later stage would
run again. The change is not committed, and the top's gatesim stays open.

4. What was not run
===================

The second ECO round's shorts and the clock slew were not analysed or
repaired. drc, bench, coverage and mutants were not run on run 28's top,
nor the project's own checks of ``flow/signoff.sh``.
