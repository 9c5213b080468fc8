.. ----------------------------------------------------------------------------
.. 21_partition_new_rtl.rst
.. Partition rebuilt from the RTL with register-named arrays
.. ----------------------------------------------------------------------------

==================================================================
Run 21: ``eq_carrier`` rebuilt from the RTL of commit ``6880dfd``
==================================================================

1. Changes
==========

The partition was built from synthesis with the RTL of commit ``6880dfd``
(one register per tap and history entry in ``fir_lane``, the BIST enable
one edge ahead of the memory enable) and the flow of commit ``6880dfd``,
which routes its signals on Metal2 to Metal5. The outline follows the new
netlist and is 0.48 um narrower (1,985.28 x 1,254.96 um).

2. Result
=========

.. list-table:: Stages of run 21
   :header-rows: 1
   :widths: 24 40 16

   * - Stage
     - Result
     - Time
   * - Placement
     - setup +0.017 ns, 58,552 cells, 1,002,895 um2
     - 3 min (global)
   * - Clock tree and repair
     - setup -0.112 ns (one clock gate enable), hold +0.050 ns, 1,677 hold buffers
     - 2 min
   * - Global route and repair
     - no overflow, setup -0.005 ns, hold met, 240 hold buffers, 0 antenna violations
     - 12 min
   * - Detailed route
     - 0 violations, 0 antenna violations, no wire on TopMetal1
     - 92 min
   * - ECO, first round
     - extracted setup -1.561 ns before; estimate -0.879 ns after, 1,605 nets rerouted
     - running at the time of writing

The extracted setup before the ECO (-1.561 ns) is 1.5 ns worse than the
flow's own figure at global route (-0.005 ns), as in runs 16 and 19. The
first ECO round did not reach zero even in its own estimate.

3. What was not run
===================

The ECO was not finished when this record was written, and no sign-off
check has run on this layout. The rtl check's pairing was shown only on
the flow's synthesized netlist of the same RTL.
