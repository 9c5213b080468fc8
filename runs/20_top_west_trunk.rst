.. ----------------------------------------------------------------------------
.. 20_top_west_trunk.rst
.. Top with a free TopMetal1 and the west region's clock trunk
.. ----------------------------------------------------------------------------

===================================================================
Run 20: ``otemanu_eq`` with a free TopMetal1 and a west clock trunk
===================================================================

1. Changes
==========

The top was built from commit ``868d9ad`` with the partition views of run
12's clock tree, through global routing.

* The partition abstract has no TopMetal1 obstruction
  (``flow/write_views.tcl``), since the partition's signals now end on
  Metal5 (run 18) and TopMetal1 holds only its supply pins.
* The core clock's 94 sinks in the west region are taken off the clock net
  for tree synthesis and get a trunk of 26 buffers along the north strip
  and a two-level tree of their own. Before, the tree builder rooted the
  whole register tree in the channel between ``u_carrier0`` and
  ``u_carrier1`` (``clkbuf_0_clk_regs`` at x = 2,112 um), the centre of the
  sinks' bounding box, and 233 of its buffers stood in that channel.

2. Result
=========

The register tree is now rooted in the middle region, and the west region's
trunk was padded with 14 buffers to the other registers' mean arrival:

.. code-block:: text

   top_cts_post: west mean arrival 4.687 ns, core 6.071 ns       (no padding)
   top_cts_post: west mean arrival 6.069 ns, core 6.071 ns       (14 buffers)
   final | ... | -0.533 | ... u_reg_bridge.txn_rdata[16]        (setup after repair)
   [INFO RSZ-0032] Inserted 1107 hold buffers.

.. list-table:: Global route of the top, 30 extra iterations
   :header-rows: 1
   :widths: 30 20 20

   * - Layer
     - Run 17
     - Run 20
   * - Metal2 to Metal5
     - 17,767
     - 137
   * - TopMetal1
     - 720 (probe)
     - 205
   * - TopMetal2
     - 386 (probe)
     - 64
   * - Total
     - 19,579
     - 406

All 406 overflows lie in the north strip and the partition edge below it,
at x = 750 to 1,100 um and 8,250 to 8,700 um, where the sample ports of
``u_carrier0`` and ``u_carrier3`` enter. There the flow put three hold
buffers on most sample inputs (76 in 450 um of a four-row strip).

3. Cause of the hold buffers
============================

A report at the fast corner alone shows why the outer partitions need
them and the inner ones do not. The tree builder reached the clock pins of
``u_carrier0`` and ``u_carrier3``, which lie in the channels 2 mm from the
middle region, with long unbuffered wires over the partition between:

.. code-block:: text

   0.797    1.693 ^ wire16458/X (sg13g2_buf_16)
   0.758    2.451 ^ u_carrier3/clk (eq_carrier)
   0.536    3.037   library hold time

The register tree meets the same latency at the slow corner through 39
delay buffers, whose delay shrinks at the fast corner while the wires' does
not, so the outer partitions are clocked late there. The fix, in commit
``e5504f4``, gives their clock pins buffered trunks through rows as well
(run 22).

Hold read with both corners loaded (flow) and with each alone:

.. code-block:: text

   fast alone   hold -0.159 ns  (u_carrier3/sym_ready -0.16, u_carrier0/sym_ready -0.10)
   slow alone   setup -0.531 ns

4. What was not checked
=======================

No detailed route was made. The 1,107 hold buffers were inserted in the
flow's session with both corners loaded, where the divided AXI clock takes
the slow corner's latency; how many a single-corner repair would need was
not measured.
