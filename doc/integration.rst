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
reverse-link carriers of one sector at a core clock of 117.9648 MHz. A modem
carries three of them, one per sector. Each carrier is handled by one copy of
the hardened partition ``eq_carrier`` (``u_carrier0`` to ``u_carrier3``), and
the top level ``otemanu_eq`` holds the MMSE solver, the AXI4-Lite register
file and the memory BIST controller. The block contains 18 SRAMs, four in
each partition and two in the solver.

The block is a strip that lies between the antenna front end on its north
edge and the decoder on its south edge, and it abuts both. Its ports,
registers and reset rules are given in the Otemanu-EQ Interface. This
document covers what the chip needs around the block.

2. Outline and pins
===================

2.1 Outline
-----------

The die is 9,349.92 by 1,285.20 um (7.28:1), and its core is the whole die.
Each partition is 1,985.28 by 1,254.96 um and is placed 15.12 um (four rows)
above the south edge, so it spans the core's height except for an edge strip
of 15.12 um at the north and south edges. The edge strips hold the buffers of
the sample and symbol ports next to their pins.

The floorplan sizes the middle region at 1,188.48 um, which holds the top's
own cells at 52% utilization beside the solver's two SRAMs. Each partition is
then moved by the least shift that keeps the top's TopMetal1 power straps
clear of its supply pins (run 28). This narrows the middle region to
1,159.04 um and widens the two channels and the east end region. The regions
of run 32's floorplan are listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Region
     - Orientation
     - West edge x (um)
     - Width (um)
   * - West region
     - -
     - 0.00
     - 100.00
   * - ``u_carrier0``
     - R0
     - 100.00
     - 1,985.28
   * - Channel
     - -
     - 2,085.28
     - 49.92
   * - ``u_carrier1``
     - R0
     - 2,135.20
     - 1,985.28
   * - Middle region
     - -
     - 4,120.48
     - 1,159.04
   * - ``u_carrier2``
     - MY
     - 5,279.52
     - 1,985.28
   * - Channel
     - -
     - 7,264.80
     - 54.72
   * - ``u_carrier3``
     - MY
     - 7,319.52
     - 1,985.28
   * - East end region
     - -
     - 9,304.80
     - 45.12

The west region holds the AXI4-Lite slave, the clock divider and the register
bridge. The middle region holds the solver with its two SRAMs, the register
file, the link hub and the memory BIST controller. The partitions are
mirrored in the east half, so that each partition's inner edge faces the
middle region. The derivation of the outline is given in the Otemanu-EQ
Specification, section 6.

2.2 Pins
--------

The ports are placed by edge as listed below. The block has 430 signal pins,
and its supply pins are its TopMetal2 straps (Section 6).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Layer
     - Ports
   * - North
     - Metal2, ``clk`` on Metal4
     - ``smp<c>_data``, ``smp<c>_valid`` and ``smp<c>_sync`` above
       ``u_carrier<c>``, ``clk`` at x = 4,704.96 um and ``rst_n`` at
       x = 4,724.64 um
   * - South
     - Metal2
     - ``sym<c>_data``, ``sym<c>_valid`` and ``sym<c>_ready`` below
       ``u_carrier<c>``
   * - West
     - Metal3
     - ``axi_aclk``, ``axi_aresetn``, every other ``axi_*`` port,
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, in the order
       of their names from y = 325.50 to 959.70 um
   * - East
     - -
     - None

Each sample and symbol port lies straight above or below the partition pin
that it feeds. The block routes its signals on Metal2 to TopMetal2 and its
grid reaches TopMetal2, so the chip routes no signal across it. The sample and
symbol ports face the abutting front end and decoder directly, and their
budgets assume that they are wired by abutment.

3. Port budgets
===============

The budgets below are those of the block's constraints in each mode. An input
delay is the time taken outside the block before the port, and an output
delay the time taken outside after it. A delay on the core clock is counted
from the clock edge at the block's own registers, at the register whose
arrival lies nearest the mean of that clock's registers, and not from the
clock port. These budgets therefore assume that the external registers of
these paths are clocked in step with the block's registers, and the block's
insertion delay is found in its timing views (Section 9). A delay on the
AXI4-Lite port is counted from the edge of ``clk_axi_port`` at the
``axi_aclk`` port, which clocks the master. That port is driven from a leaf
of the divided clock's tree, so its edge comes with the AXI registers'.

Both modes take a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold,
derates of 0.95 (early) and 1.05 (late) and a fanout limit of 8. Every input,
``clk`` included, is driven by an ``sg13g2_buf_4``.

3.1 Functional mode
-------------------

The budgets of the functional mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 19 19 10

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Load (fF)
   * - ``smp<c>_data``, ``smp<c>_valid``, ``smp<c>_sync``
     - ``clk_core``
     - 3.4 / 0.0
     - -
     - -
   * - ``sym<c>_ready``
     - ``clk_core``
     - 3.8 / 0.0
     - -
     - -
   * - ``sym<c>_data``, ``sym<c>_valid``
     - ``clk_core``
     - -
     - 3.8 / 0.0
     - 10
   * - ``axi_*`` inputs except ``axi_aresetn``
     - ``clk_axi_port``
     - 8.5 / 0.0
     - -
     - -
   * - ``axi_*`` outputs except ``axi_aclk``
     - ``clk_axi_port``
     - -
     - 8.5 / 0.0
     - 20
   * - ``axi_aclk``
     - ``clk_axi_port``
     - -
     - -
     - 20
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 3.8 / 0.0
     - 3.8 / 0.0
     - 10
   * - ``rst_n``, ``axi_aresetn``
     - none
     - Maximum delay 4.0 to the synchronizer
     - -
     - -
   * - ``test_mode``, ``scan_en``
     - -
     - held at 0
     - -
     - -

The AXI4-Lite budgets are taken at the registers of ``clk_axi``, the divided
clock inside the block, of which ``axi_aclk`` is the forwarded copy. Each
reset input is bounded by a maximum delay of 4.0 ns to the first stage of its
synchronizer, with the clock latency ignored, and has no hold check. The scan
ports carry no data in this mode and take the symbol port's budget, so that
no endpoint is left unconstrained. The paths between them and the partitions'
scan pins are false paths. Bits 25 and 26 of every ``sym<c>_data`` are
constant 0 by the word format and are held at 0.

3.2 Shift mode
--------------

In the shift mode ``test_mode`` and ``scan_en`` are held at 1. Every other
input takes 60% of the shift period (24.0 ns) outside the block, and so does
every output, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 19 19 10

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Load (fF)
   * - ``rst_n``, ``axi_aresetn``, ``smp<c>_*``, ``sym<c>_ready``, ``axi_*``
       inputs, ``scan_in``
     - ``clk_shift``
     - 24.0 / 0.0
     - -
     - -
   * - ``sym<c>_data``, ``sym<c>_valid``, ``scan_out``
     - ``clk_shift``
     - -
     - 24.0 / 0.0
     - 10
   * - ``axi_*`` outputs, ``axi_aclk`` included
     - ``clk_shift``
     - -
     - 24.0 / 0.0
     - 20
   * - ``test_mode``, ``scan_en``
     - -
     - held at 1
     - -
     - -

In this mode the reset inputs drive the registers' reset pins directly, so
they are timed like the other inputs. ``axi_aclk`` carries ``clk_shift``
through the divider's bypass. It is defined as the clock ``clk_shift_port``
and is also timed as data.

4. Clocks
=========

The chip drives ``clk`` at 117.9648 MHz, 96 times the chip rate, on the north
edge. The block divides it by 2 for its AXI4-Lite slave and sends the divided
clock out on ``axi_aclk`` at the west edge. Every rising edge of ``axi_aclk``
follows a rising edge of ``clk``, so the two clocks are synchronous. The
AXI4-Lite master must be clocked by ``axi_aclk``. The clocks of both modes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 10 42

   * - Clock
     - Port
     - Period
     - Mode
     - Source
   * - ``clk_core``
     - ``clk``
     - 8.477 ns
     - func
     - The chip
   * - ``clk_axi``
     - none
     - 16.954 ns
     - func
     - ``clk`` divided by 2 in the west region
   * - ``clk_axi_port``
     - ``axi_aclk``
     - 16.954 ns
     - func
     - Forwarded copy of ``clk_axi``
   * - ``clk_shift``
     - ``clk``
     - 40.0 ns
     - shift
     - The chip, with ``test_mode`` and ``scan_en`` high
   * - ``clk_shift_port``
     - ``axi_aclk``
     - 40.0 ns
     - shift
     - ``clk`` through the divider's bypass

The divider is initialized only while both resets are asserted, and
``axi_aclk`` is then held low, so the master must not rely on it during that
time. The divider starts again on the third rising edge of ``clk`` after the
first of the two resets is released. During a reset of either domain alone it
keeps running with its phase unchanged.

In scan test ``clk`` is the shift clock, at up to 25 MHz. The divider is then
bypassed and ``axi_aclk`` follows ``clk``.

5. Resets
=========

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both are
active low and may be asserted at any time. Each is sampled by a two-stage
synchronizer on ``clk``, which asserts and releases its domain's internal
reset on a clock edge. The minimum lengths are listed below, counted at the
input pins with ``clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Minimum length
     - Domain
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The partitions, register file, link hub, solver, BIST controller and
       the core side of the register bridge
   * - ``axi_aresetn``
     - 16 ``clk`` cycles (8 ``axi_aclk`` cycles)
     - The AXI4-Lite slave and the AXI side of the register bridge
   * - Both
     - 16 ``clk`` cycles of overlap
     - Both domains, and the clock divider is initialized

After power-up both resets must be asserted together once, because only that
initializes the divider. A reset of one domain alone is defined only after
that, and the two may be released in either order. All core logic leaves
reset on the same edge, four ``clk`` edges after ``rst_n`` is seen high. An
AXI4-Lite master that needs clock edges during its own reset must release
``rst_n`` first, because ``axi_aclk`` is held low while both resets are
asserted. The effect of each reset alone and the state of the ports during a
reset are given in the Otemanu-EQ Interface, section 10.

6. Supply
=========

The block has one supply domain with the nets VDD and VSS, to which the SRAMs'
pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are tied inside. Its supply pins are
its TopMetal2 straps, which run the length of the strip in 21 pairs of 12 um
straps at a pitch of 60 um, with a pair of 3 um straps along each of the
north and south edges. The grid of both levels is given in the Otemanu-EQ
Specification, section 7.

The chip grid connects to the block only on TopMetal2, at five drop points per
rail on the pair of straps that straddles the die's centerline. The points lie
at x = 2,337.48 + k x 1,168.74 um (k = 0 to 4), at y = 651.60 um on VDD and
y = 633.60 um on VSS, which are the center lines of the two 12 um straps (VDD
from 645.6 to 657.6 um, VSS from 627.6 to 639.6 um, 6 um apart). The points
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - k
     - x (um)
     - VDD y (um)
     - VSS y (um)
   * - 0
     - 2,337.48
     - 651.60
     - 633.60
   * - 1
     - 3,506.22
     - 651.60
     - 633.60
   * - 2
     - 4,674.96
     - 651.60
     - 633.60
   * - 3
     - 5,843.70
     - 651.60
     - 633.60
   * - 4
     - 7,012.44
     - 651.60
     - 633.60

Sign-off holds each rail at its ideal voltage at these points. The block's
static drop from the points to any cell pin, both levels together, is held to
2% (24 mV) per rail at 1.25 times the peak workload's power, which is 1.6% at
that power itself (Otemanu-EQ Specification, section 7.4). The chip's own
drop up to the points is not part of that budget. In run 35, the layouts
of release 1.0, the peak workload's power was 228.9 mW at the typical
corner, or 238.5 mA at 1.25 times, and the drop of both levels at 1.25
times was 3.785 mV on VDD and 3.540 mV on VSS (Otemanu-EQ Specification,
section 7.6).

7. Test
=======

``test_mode`` is tied low in functional operation and held high through a
whole scan test. In ``test_mode`` the clock divider and every reset
synchronizer and retiming register are bypassed, so ``clk`` clocks every
register and the reset inputs drive the block's reset nets directly. Every
register is on a scan chain, and every clock gate is open while ``scan_en``
is high. The 18 SRAMs are tested by the memory BIST (Section 8). The test
ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``test_mode``
     - in
     - 1
     - Scan test mode, static, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - Shift enable and test enable of every clock gate, low in functional
       operation
   * - ``scan_in``
     - in
     - 23
     - Chain inputs
   * - ``scan_out``
     - out
     - 23
     - Chain outputs

Each partition instance has its own five chains on the block's scan ports,
and the top's own registers have three more. The assignment and the chain
lengths are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Scan ports
     - Chain
     - Length (registers)
   * - ``scan_in[5c+k]``, ``scan_out[5c+k]``, c = 0 to 3, k = 0 to 4
     - Chain k of ``u_carrier<c>``
     - 1,792 to 1,793 (run 35)
   * - ``scan_in[20]`` to ``scan_in[22]``, ``scan_out[20]`` to
       ``scan_out[22]``
     - The top's own chains
     - 1,751, 1,751 and 1,750 (run 35)

The partition's five chains hold its 8,961 registers, and the top's three
chains its 5,252 own registers. The lengths were measured by
``scripts/scan_shift.py`` on the final netlists of run 35, the layouts of
release 1.0, which shifted every chain. Every chain
ends on a register with a reset, so each ``scan_out`` is known after reset.

The chains are shifted as follows.

#. ``test_mode`` is set high and held high for the whole test.
#. ``rst_n`` and ``axi_aresetn`` are held high while the chains shift,
   because in ``test_mode`` a low reset input clears the registers directly.
#. ``scan_en`` is set high, and the chains shift on ``clk`` at up to 25 MHz
   (40.0 ns in the shift mode). The budgets of Section 3.2 apply.
#. ``scan_en`` is set low for the capture cycles.

Only the shift is timed. A capture in ``test_mode`` with ``scan_en`` low is
not a mode of the block's constraints, so no timing figure covers it.

8. Memory BIST
==============

The block tests its 18 SRAMs with March C- through their BIST ports. Software
starts the test over AXI4-Lite and reads the result from the two top
registers below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Register
     - Access
     - Fields
   * - 0x020
     - ``MBIST_CTRL``
     - RW
     - [0] write 1 to start the test, reads 1 while it runs. A start while it
       runs is ignored
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - [0] done, [1] fail, [8:4] failing memory index, 0 when no memory
       failed. Cleared by a start

The test overwrites every SRAM, and the block does not check that the
carriers are idle. It is run as follows.

#. ENABLE in CTRL (0x00) of every carrier is cleared, and software waits at
   least 16,384 cycles, so that no window is being solved.
#. 1 is written to ``MBIST_CTRL``.
#. ``MBIST_STATUS`` is polled until done is set. Each partition's engine sets
   its result 5,124 cycles after its start, and the top tests ``u_factor``
   and ``u_rhs`` in 2,560 cycles while the partitions run.
#. Fail and the failing memory index are read from ``MBIST_STATUS``.
#. Every carrier is programmed again from the start of Section 10.

The failing memory index numbers the SRAMs as listed below. When several
memories fail, the lowest index is reported. A carrier whose result reads not
done, or fail without naming a memory, is reported as failing in its first
memory (index 4c).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Index
     - Memory
   * - 4c + 0 to 4c + 3
     - ``u_carrier<c>``: ``u_smpbuf0``, ``u_smpbuf1``, ``u_stat_re``,
       ``u_stat_im``
   * - 16
     - ``u_factor``
   * - 17
     - ``u_rhs``

Each carrier's own result is in its MBIST_RESULT register (0x504 + 0x200 c),
with done in [0], fail in [1] and one bit per memory in [5:2]. If a carrier
never reports done, ``MBIST_STATUS`` done stays low and ``MBIST_CTRL`` reads
1 until the next core reset, so software polls with a time limit of its own.
A simulation of run 35's final netlists (``scripts/mbist_netlist.py``)
passed all 18 memories. The
controller is described in the Otemanu-EQ Specification, section 2.6.8.

9. Hand-off views
=================

``make handoff`` writes the views of each level, ``eq_carrier`` and
``otemanu_eq``, into ``build/handoff/<level>/`` from the final layouts as
they stand. It runs no flow stage, so a missing database, GDS or SPEF stops
it. The views are built and not committed. The views of each level are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - View
     - File
     - Corner
     - Content
   * - GDS
     - ``<level>.gds``
     - -
     - Final layout. The top's holds the partitions' and the SRAMs' layouts
   * - LEF
     - ``<level>.lef``
     - -
     - Abstract with pins, obstructions and supply pins. The partition's
       pins carry their antenna gate and diffusion areas
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - slow, typical, fast
     - Timing model under the functional constraints, each written in a
       session with only its corner loaded
   * - Netlist
     - ``<level>.v``
     - -
     - Final Verilog without supply pins, fillers and antenna diodes
   * - Netlist
     - ``<level>_pg.v``
     - -
     - Final Verilog with supply pins and every physical cell
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - slow, fast
     - Parasitics of the final layout
   * - SPEF
     - ``<level>_typ.spef``
     - typical
     - Extraction from which the typical Liberty is made
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - -
     - Constraints of each mode
   * - Manifest
     - ``MANIFEST.json``
     - -
     - Each file's stage, sources, corner, size and sha256, and the sha256 of
       the final database

The corners are those of sign-off, named as the kit's Liberty files end, and
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Corner
     - Sign-off name
     - Supply
     - Temperature
   * - slow
     - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
   * - typical
     - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
   * - fast
     - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C

The kit's SRAM library has its fast corner at 1.32 V and -55 C, and that view
is used with the standard cells' fast corner. The top's views are made with
the partition's views of the same hand-off, and the top's netlists instance
``eq_carrier`` as a cell whose netlists are in the partition's folder. The
SRAMs' views come from the PDK (``sg13g2_sram``) and are not part of the
hand-off.

10. Software start-up
=====================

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

The memory BIST is run as given in Section 8, after which the carriers are
programmed again from the start of this sequence.

11. Status
==========

The sign-off status of both levels is given in the Status section of the
README, and every open item stands in the sign-off pending list
(``signoff/pending``) with its figures and cause.
