.. ----------------------------------------------------------------------------
.. integration.rst
.. Chip integration of the equalizer block
.. ----------------------------------------------------------------------------

===============================
Otemanu-EQ Integration Notes
===============================

1. Block
========

Otemanu-EQ is a hard block in IHP SG13G2 that equalizes four EV-DO Rev. B
reverse-link carriers of one sector. A modem carries three of them, one per
sector. The block is a strip that lies between the antenna front end on its
north edge and the decoder on its south edge, and it abuts both. Its ports,
registers and reset rules are given in the Otemanu-EQ Interface. This
document covers what the chip needs around the block.

2. Outline and pins
===================

The figures below are the planned ones of the Otemanu-EQ Specification,
Section 6. The partition size is an estimate for 17,000 to 19,000 cells at 52%
utilization. The outline measured by the flow is given in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Planned
     - Note
   * - Block outline
     - 7,240 x 1,000 um
     - Strip of about 7.2:1
   * - West region
     - 100 um wide
     - AXI4-Lite, clock divider, test ports
   * - Partition ``u_carrier<c>``
     - 1,570 x 945 um
     - Full core height, four placed
   * - Channel between ``u_carrier0`` and ``u_carrier1``, and between
       ``u_carrier2`` and ``u_carrier3``
     - 40 um
     -
   * - Middle region
     - 750 um wide
     - Solver, its SRAMs, register file, BIST controller
   * - East end region
     - 40 um wide
     - Tie cells and grid

From west to east the block holds the west region, ``u_carrier0``,
``u_carrier1``, the middle region, ``u_carrier2``, ``u_carrier3`` and the east
end region. The ports are placed by edge as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - North
     - ``smp<c>_data``, ``smp<c>_valid``, ``smp<c>_sync`` above
       ``u_carrier<c>``, and ``clk`` and ``rst_n`` in the middle
   * - South
     - ``sym<c>_data``, ``sym<c>_valid``, ``sym<c>_ready`` below
       ``u_carrier<c>``
   * - West
     - ``axi_aclk``, ``axi_aresetn``, every other ``axi_*`` port,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - East
     - None

The block uses every routing layer from Metal1 to TopMetal2, so the chip
routes no signal across it. The sample and symbol ports face the abutting
front end and decoder directly, and their budgets (Otemanu-EQ Interface,
Section 2) assume that they are wired by abutment.

3. Clocks
=========

The chip drives ``clk`` at 117.9648 MHz, 96 times the chip rate, at the
middle of the north edge. The block divides it by 2 for its AXI4-Lite slave
and sends the divided clock out on ``axi_aclk`` at the west edge. The AXI4-Lite
master must be clocked by ``axi_aclk``, and the port budgets of 8.5 ns are
taken at that pin. ``axi_aclk`` is held low while both resets are asserted,
so the master must not rely on it during that time.

In scan test ``clk`` is the shift clock, at up to 25 MHz. The divider is then
bypassed and ``axi_aclk`` follows ``clk``.

4. Resets
=========

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both are
active low, may be asserted at any time and are synchronized inside the
block. Each must be held low for at least 16 cycles of ``clk`` with ``clk``
running. After power-up both must be asserted together once, overlapping by
at least 16 cycles, because only that initializes the clock divider. The
effect of each reset alone is given in the Otemanu-EQ Interface, Section 10.

5. Test
=======

``test_mode`` is tied low in functional operation and held high through a
whole scan test. ``scan_en`` is low in functional operation. In
``test_mode`` the reset inputs drive the block's reset nets directly, so
``rst_n`` and ``axi_aresetn`` must be held high while the chains shift.

Each partition instance has its own five chains on the block's scan ports,
and the top's own registers have three more. The assignment is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scan ports
     - Chain
   * - ``scan_in[5c+k]``, ``scan_out[5c+k]``, c = 0 to 3, k = 0 to 4
     - Chain k of ``u_carrier<c>``
   * - ``scan_in[20]`` to ``scan_in[22]``, ``scan_out[20]`` to
       ``scan_out[22]``
     - The top's own chains

The chains are balanced within 10% of their mean length. The lengths are
given in the run records. The 18 SRAMs are tested by the block's memory BIST,
which software starts over AXI4-Lite (Otemanu-EQ Specification, Top-level
infrastructure, Memory BIST controller).

6. Supply
=========

The chip grid connects to the block only on TopMetal2, at five points per
rail. A VDD strap and a VSS strap run side by side along the block's
centerline, and the points lie on them at the positions below, where W and H
are the block's width and height.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Point
     - x
     - x at the planned width (W = 7,240 um)
   * - k = 0
     - W/4
     - 1,810 um
   * - k = 1
     - W/4 + W/8
     - 2,715 um
   * - k = 2
     - W/4 + 2W/8
     - 3,620 um
   * - k = 3
     - W/4 + 3W/8
     - 4,525 um
   * - k = 4
     - W/4 + 4W/8
     - 5,430 um

Each rail's points are at y = H/2 plus or minus half the strap pitch, on that
rail's own strap. The block's static drop is held to 1.6% of the supply at the
peak workload's power, measured from these points (1.0% in the top's grid and
0.6% in a partition). The chip's own drop up to the points is not part of that
figure. A point near W/4 carries about 50 mA at 1.25 times the peak power, so
each connection needs at least 4.5 um of TopMetal2 and 9 TopVia2 cuts. These
figures are planned ones until the power-grid run records give measured ones.

7. Hand-off views
=================

``make gds`` builds the layout of both levels and ``make views`` the views for
chip integration. The views of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of ``otemanu_eq`` with the four partitions and the 18 SRAMs
   * - LEF
     - Abstract with pins, obstructions and the supply connection points
   * - Liberty
     - One timing model per corner, slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C)
   * - Netlist
     - Gate-level Verilog of both levels with the scan chains stitched
   * - SPEF
     - Parasitics of both levels, for flat timing at the chip
   * - SDC
     - Constraints of the functional and shift modes

The SRAM views come from the PDK and are not part of the hand-off.

8. Software start-up
====================

After the resets, software reads ID (0x000) to check the build's
``NUM_USERS`` and then programs the block in the order below. The registers
of carrier c are at 0x400 + 0x200 c plus the byte offset given, and the fields
of user u at a further 0x20 + 0x20 u. Carrier writes are posted, but one
carrier's writes take effect in the order they were made.

#. For every carrier, LC_INIT_LO (0x08) and LC_INIT_HI (0x0C) with the
   long-code state at the chip that will carry the first ``smp<c>_sync``
   after the enable below.
#. For every carrier and every user u, MASK_I_LO, MASK_I_HI, MASK_Q_LO and
   MASK_Q_HI (+0x00 to +0x0C), COVER (+0x10) and DELAY (+0x14).
#. For every carrier, USER_EN (0x10) with a bit for each user to be
   equalized.
#. For every carrier, COMMIT (0x14) with a bit for every user written above.
#. DIAG_LOAD (0x004) and PIVOT_FLOOR (0x008), which hold for all carriers.
#. For every carrier, CTRL (0x00) with ENABLE set and SYM_SHIFT in [12:8].

The carrier starts window 0 at the first sync chip after ENABLE has taken
effect, which is at most 64 cycles after the write response. The sync
repeats every 32,768 chips (26.67 ms), so ENABLE is written within the short-PN
period before the chip whose long-code state was loaded. STATUS (0x04) shows
running in bit 0 once window 0 has started. If it is still 0 after the
intended sync chip, the enable missed that chip. Software then writes LC_INIT
with the state advanced by 32,768 chips, which is loaded at the next sync.

A user is changed during operation by writing its staged fields and then its
COMMIT bit. The change takes effect at the next window start, and COMMIT
reads 0 for that user afterwards. An overrun is seen in STATUS bit 1 and in
the overrun flag of the next header, and is cleared by writing 1 to STATUS
bit 1. DIAG_LOAD and PIVOT_FLOOR are changed only while every carrier is
disabled.

The memory BIST is run with every carrier disabled and no window in the
solver, at least 16,384 cycles after the last ENABLE was cleared. It is
started by writing 1 to MBIST_CTRL (0x020), and MBIST_STATUS (0x024) is
polled until done is set. The carriers are then programmed again from the
start of this sequence.

9. Status
=========

Sign-off status is given in the README.
