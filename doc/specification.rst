.. ----------------------------------------------------------------------------
.. specification.rst
.. Otemanu-EQ implementation specification
.. ----------------------------------------------------------------------------

===========================
Otemanu-EQ Specification
===========================

1. Design
=========

Otemanu-EQ is the reverse-link chip equalizer of one sector of a cdma2000
EV-DO Rev. B base-station modem. It equalizes four 1.2288 Mcps carriers
received on two antennas, in IHP SG13G2, at a core clock of 117.9648 MHz
(96 cycles per chip, period 8.477 ns). Each carrier is handled by one
partition, ``eq_carrier``, which is hardened once and placed four times as
``u_carrier0`` to ``u_carrier3``. The top level, ``otemanu_eq``, holds the
shared MMSE solver with its two SRAMs, the AXI4-Lite register file and the
memory BIST controller.

A carrier works on windows of 1,024 chips (98,304 cycles). While window k
arrives, its samples are written to one bank of the sample buffer and its
statistics are accumulated in one bank of the statistics memory. At window
close the partition sends an event to the solver, which factors the window's
covariance and solves one 16-tap vector per user. The partition then
equalizes the buffered window with those taps, despreads each user's DRC, ACK
and traffic channels and sends the symbols south. Window k is solved and
equalized before window k+2 overwrites its banks.

The size parameter ``NUM_USERS`` is the number of users equalized per
carrier. It is 5 in this build (Section 9 gives the reason). Other users stay
on the rake receiver outside the block.

2. Data flow and units
======================

The partition's units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 18 60

   * - Unit
     - Function
   * - ``smp_capture``
     - Registers the sample word, finds chip 0 of the short-PN period
       (``smp_sync``) after the carrier is enabled, and counts chips and
       windows
   * - ``pn_gen``
     - Live short-PN and long-code generators for the pilot reference, a
       two-entry store of window-start states, and the replay generator for
       the despreaders
   * - ``sample_buffer``
     - Two 512x64 single-port SRAMs, one window each, two chips per word
   * - ``stat_accum``
     - 16x16 Hermitian covariance and per-user pilot correlations, summed
       over 4 chips and written once per 4 chips
   * - ``stat_mem``
     - Two 512x32 two-port SRAMs (real and imaginary parts), bank = window
       parity, and the arbitration of their ports
   * - ``fir``
     - Two lanes of one complex multiply-accumulate per cycle, one pass per
       user pair
   * - ``despread``
     - Descrambling with the replayed code and Walsh despreading
   * - ``sym_out``
     - Symbol and header words, FIFO, valid/ready port
   * - ``link_node``, ``carrier_regs``
     - Partition end of the solver link, configuration and status registers
   * - ``feedthrough``
     - Registered pass-through of the outer neighbour's link and of the
       register bus
   * - ``mbist_engine``
     - March C- on the partition's four SRAMs

The top's units are ``axi_slave``, ``clk_div`` and ``reg_bridge`` in the west
region, and ``reg_file``, ``link_hub``, ``solver``, ``mbist_ctrl``, ``u_factor``
and ``u_rhs`` in the middle region.

The arithmetic of each unit is defined in the sections included below. The
reference model implements exactly these definitions.

.. include:: spec/pn.rst
.. include:: spec/statistics.rst
.. include:: spec/solver.rst
.. include:: spec/equalizer.rst
.. include:: spec/partition.rst
.. include:: spec/top.rst

3. Throughput
=============

The cycle budgets below follow from the clock and the window length.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Cycles per chip
     - 96
     - 117.9648 MHz / 1.2288 Mcps
   * - Cycles per window
     - 98,304
     - 1,024 chips x 96
   * - Statistics entries per sweep
     - 216
     - 136 covariance + 16 x 5 correlation words
   * - Statistics port use
     - 56%
     - 216 read-add-writes in 384 cycles (4 chips)
   * - FIR passes per window
     - 3
     - ceil(5 / 2) user pairs
   * - FIR cycles per window
     - 49,152
     - 3 passes x 1,024 chips x 16 taps
   * - Solve latency limit
     - 16,384
     - the specification's bound for all four carriers
   * - Window completion
     - 65,536 of 98,304
     - solve bound + FIR cycles, so the next window's close leaves 32,768
       cycles of margin

A user with chip delay d reads d + 4 chips of the next window. Those chips
arrive within 35 x 96 = 3,360 cycles of window close, well before the first
carrier's taps are ready, so the delay costs no throughput.

4. Clocks
=========

The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk_core``
     - 8.477 ns
     - ``func``
     - Port ``clk``
   * - ``clk_axi``
     - 16.954 ns
     - ``func``
     - ``clk_div`` output, core clock divided by 2, synchronous to it
   * - ``clk_axi_port``
     - 16.954 ns
     - ``func``
     - Forwarded copy of ``clk_axi`` on output port ``axi_aclk``
   * - ``clk_shift``
     - 40.0 ns
     - ``shift``
     - Port ``clk`` with ``test_mode`` and ``scan_en`` high

``clk_div`` sits in the west region, so ``clk_axi`` exists only there. In
``test_mode`` the divider is bypassed and every register shifts on
``clk_shift``. The clock enters at the middle of the north edge, and the top's
tree balances the partitions' registers, through the insertion delay that
their timing views give, to the top's own registers.

SRAM read data is captured in a register at the macro's pins with no logic in
between, because the 512-word macros' clock-to-output reaches 6.9 ns at the
slow corner, which leaves about 0.6 ns of the period after uncertainty and
setup. The macros' input hold time at the slow corner is about 0.9 ns, so
their inputs need hold buffering.

The clock figures of each level are defined as follows, measured on the
propagated tree with extracted parasitics. The insertion delay is the mean
arrival of the core clock at the clock pins of the level's flip-flops,
taken midway between each pin's early and late arrival, at the slow corner.
Clock gates, the divider and the SRAMs are not counted as sinks. The skew
is the spread from the earliest to the latest of the same arrivals, for each
clock at each corner. At the top both are measured flat, so the partitions'
registers count through their netlists. Utilization is the standard-cell
area, fill, decap and tap cells aside, over the core area less the macros
and their halos.

The skew that the top's tree must hold is set at the partition's ports. The
partition's data ports (all but ``clk``, ``test_mode`` and ``scan_en``) carry
minimum input and output delays of -0.3 ns, counted from the mean clock
arrival at its registers, and the partition repairs hold against them in its
own run. Its inputs therefore hold for a launching top register clocked up to
0.3 ns before that mean, and its outputs for a capturing top register clocked
up to 0.3 ns after it. A path between two partitions crosses an output budget
and an input budget, so it is allowed the sum. Skew of the other sign costs
setup slack only, which the partition's maximum port delays cover with 60% of
the period outside it.

The port skew of a path is the clock arrival of its capturing register less
that of its launching register, with a partition register taken at the mean
arrival of its partition's registers, as the port delays are. It is measured
flat at the top, at both corners, on every path that joins two flip-flops
through a partition's data pin. The bounds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Port path
     - Partition pins
     - Largest port skew
   * - Top register to or from a partition register
     - 1
     - 0.3 ns
   * - Partition register to a register of another partition
     - 2
     - 0.6 ns

The spread of the core clock over all registers of the chip is reported with
the other clock figures and has no bound of its own. Registers that share no
port path can be clocked as far apart as the flat setup and hold analysis
allows.

5. Resets
=========

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
sampled by its own two-stage synchronizer on its domain's clock, which both
asserts and releases the domain's internal reset on a clock edge. An
asynchronous clear is avoided because the other domain samples registers of
this one, and a clear in mid-cycle could hand it a half-cleared request. The
synchronized core reset then passes through one retiming register in the top
and one inside each partition or region, so all core logic leaves reset on
the same edge.

In ``test_mode`` the reset input drives the registers' reset pins directly.
The bypass sits after the last retiming register of every branch, inside the
partitions too, so that no shifted 0 can reset a chain.

The behaviour of each reset alone and the minimum reset lengths are given in
the interface description (Otemanu-EQ Interface, Resets).

6. Floorplan
============

The die is a strip between the front end on the north edge and the decoder
on the south. From west to east it holds the west region (100 um),
``u_carrier0``, a 40 um channel, ``u_carrier1``, the middle region,
``u_carrier2``, a 40 um channel, ``u_carrier3`` and an east end region of
40 um. The middle region takes nearly all of the top's own cells, so it is
sized to hold them at 52% utilization beside its two SRAMs, which makes it
about 1,190 um wide. The partitions are placed R0, R0, MY and MY, so that
each partition's inner edge faces the middle region, and four rows
(15.12 um) in from the north and south die edges. These edge strips hold
the buffers of the sample and symbol ports next to their pins, and each has
a TopMetal2 supply pair of its own. The die is then about 9,350 by 1,285 um
(7.3:1).

Inside a partition the four SRAMs form two strips. The north strip holds
``u_smpbuf0`` on the outer side and ``u_stat_re`` on the inner side (R0), and
the south strip holds ``u_smpbuf1`` and ``u_stat_im`` (MX), with 40 um gaps.
Their pins face the logic band between the strips. The sample pins reach the
band through the north strip's gap and the symbol pins through the south
strip's gap. The link and feedthrough buses cross the band horizontally, so
no signal bus crosses an SRAM strip, where Metal5 and TopMetal1 are kept for
the grid.

The partition outline is computed from the first synthesis at a utilization
of 52%, defined as standard-cell area over the core area less macros and
their halos. The figures of each run are in the run records.

The flow adds cells after synthesis, and the final utilization of the
partition may not exceed 62%. The allowance below is counted by kind of
cell in points of the fixed outline's free core area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Kind of cell
     - Points
   * - Synthesized logic with scan registers, ties and clock gates
     - 52.4
   * - Clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with its dummy
       loads and delay buffers
     - 3.7
   * - Design-rule buffers (fanout limit of 8, wire length, slew)
     - 2.9
   * - Hold cells, with scan chains grouped by clock net
     - 1.3
   * - Antenna diodes, port buffers, setup and ECO buffers
     - 0.5
   * - Margin
     - 1.2
   * - Ceiling
     - 62.0

The synthesized logic reads 52.4 points rather than 52, mostly because the
flow places about 650 tie cells more than the outline predicts. The
figures are those of run 32's partition (60.8% in all).

7. Power grid
=============

The chip grid drops onto the top's TopMetal2 at five points per rail, on the
pair of straps that straddles the die's centerline. TopMetal2 straps run along
the strip in pairs and carry the current east and west. The partitions' own
TopMetal1 straps are their supply pins, and a via array joins each of them to
every TopMetal2 strap of its net that crosses it. Inside a partition, Metal1
rails take the supply from TopMetal1 through via stacks in the logic band, and
Metal5 straps over the SRAM strips reach the SRAMs' Metal4 supply pins. Both
levels have one domain with the nets VDD and VSS, to which the SRAMs' pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are tied.

7.1 Grids
---------

The partition's grid is set by ``flow/carrier_pdn.tcl`` as listed below. Sizes
are in um, and the spacing is the gap between the two straps of a pair.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 10 10 32

   * - Grid
     - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Extent
   * - core
     - Metal1
     - 0.44
     - -
     - row
     - -
     - Standard-cell rails, along x
   * - core
     - TopMetal1
     - 6.0
     - 4.0
     - 40.0
     - 10.0
     - Along y, to the partition's edges, as its supply pins
   * - sram
     - Metal5
     - 3.0
     - 2.0
     - 16.0
     - 4.0
     - Along x, over each of the four SRAMs

In run 31's layout the partition has 50 VSS pins at x = 11.8 + 40k um and 49
VDD pins at x = 21.8 + 40k um, each running the partition's full height. The
last VDD pin ends at x = 1,947.8 um, 32.7 um short of the core's east edge.

The top's grid is set by ``flow/top_pdn.tcl`` as listed below, where H is the
die's height.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 10 10 26

   * - Grid
     - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Extent
   * - core
     - Metal1
     - 0.44
     - -
     - row
     - -
     - Standard-cell rails, along x
   * - core
     - TopMetal1
     - 6.0
     - 4.0
     - 40.0
     - 10.0
     - Along y, over the regions, channels and edge strips
   * - core
     - TopMetal2
     - 12.0
     - 6.0
     - 60.0
     - 33.6
     - Along x, the die's full length
   * - core
     - TopMetal2, south edge pair
     - 3.0
     - 2.0
     - H
     - 2.2
     - Along x, VSS nearer the edge
   * - core
     - TopMetal2, north edge pair
     - 3.0
     - 2.0
     - H
     - H - 8.0
     - Along x, VSS nearer the edge
   * - carrier
     - None
     - -
     - -
     - -
     - -
     - Vias from the partitions' pins to TopMetal2
   * - sram
     - Metal5
     - 3.0
     - 2.0
     - 16.0
     - 4.0
     - Along x, over the solver's two SRAMs

The script computes the TopMetal2 offset from the die, so that one pair
straddles y = H/2. The offset is (H/2 - 12 - 3 + 6) modulo 60 from the core's
lower edge, which is 33.6 um for H = 1,285.2 um. The two straps of a pair
stand 6 um apart, since the kit's rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um. In run 39's
floorplan this gives 21 pairs, VSS from y = 27.6 + 60k to 39.6 + 60k um and
VDD from y = 45.6 + 60k to 57.6 + 60k um (k = 0 to 20). The edge pairs lie at y = 0.7 (VSS) and 5.7 um
(VDD) in the south, and at 1,275.7 (VDD) and 1,280.7 um (VSS) in the north.

Each crossing of two connected layers of one net carries a via array. The
stacks are listed below with their cut counts in run 31's layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Level
     - Layers joined
     - Cut layers
     - Cuts per array (run 31)
   * - Both
     - Metal1 rail to TopMetal1
     - Via1 to Via4, TopVia1
     - 14 on each of Via1 to Via4, 6 TopVia1
   * - Both
     - SRAM Metal4 pin to Metal5
     - Via4
     - 36 on a 2.81 um pin, 54 on a 4.42 um pin
   * - Both
     - Metal5 to TopMetal1
     - TopVia1
     - 18
   * - Top
     - TopMetal1 to TopMetal2
     - TopVia2
     - 18 on a 6 by 12 um crossing, 3 on the edge pairs

7.2 Joining the levels
----------------------

Each partition is a macro grid of its own in the top (``carrier``), which adds
no strap and connects TopMetal1 to TopMetal2 over the partition's boundary.
Every TopMetal2 strap of the 21 pairs crosses every pin of its net, so each
partition takes VDD through 49 x 21 = 1,029 TopVia2 arrays and VSS through 50
x 21 = 1,050. The grid's halo of 2 um in x and 1 um in y keeps the top's
TopMetal1 stubs in the edge strips off the partitions' pins, which run to the
partitions' edges. The top's own TopMetal1 straps also run over the partitions
between their pins, and the partitions are shifted by the least amount that
keeps the top's power straps clear of their pins (run 28).

The solver's two SRAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``) sit in the middle
region under a macro grid with a 12 um halo. Its Metal5 straps cross the
SRAMs' upright Metal4 supply pins and rise to the top's TopMetal1 straps,
which join TopMetal2 as in the rest of the core grid. The partition's four
SRAMs are joined the same way to the partition's TopMetal1 pins.

7.3 Drop points
---------------

The drop points lie at x = W/4 + kW/8 (k = 0 to 4) on the centerline pair.
``flow/drop_points.py`` writes them into the top's sign-off file from the
floorplan's database, and sign-off holds each rail at its ideal voltage there.
The points of the die of 9,349.92 by 1,285.20 um are listed below.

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

Each point lies on the center line of its rail's 12 um strap (VDD 645.6 to
657.6 um, VSS 627.6 to 639.6 um). Up to run 31 the points stood 3 um off
those center lines, at the places of the earlier 6 um pairs, and sign-off
held the 12 um square of strap under each. The ends of the strip beyond the
outer points, 2,337.48 um at each end, are fed from one side.

7.4 Drop budget
---------------

The static drop limit is 2% (24 mV) per rail at 1.25 times the peak workload's
power, from the drop points to any cell pin, both levels together. Drop is
linear in current, so at the peak workload's own power the levels share 1.6%.
Sign-off judges each level at that power against its share, with the partition
solved on ideal supplies at its pins. The shares are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - At the peak power
     - At 1.25 times the peak power
   * - ``otemanu_eq``
     - 1.0% (12 mV)
     - 1.25% (15 mV)
   * - ``eq_carrier``
     - 0.6% (7.2 mV)
     - 0.75% (9 mV)
   * - Both
     - 1.6% (19.2 mV)
     - 2.0% (24 mV)

The peak power is sign-off's power over the sustained workload run at five
users per carrier, at the typical corner (1.2 V), with each partition counted
at the power of its own run. The figures of run 31, from which the strap
widths of section 7.5 were derived, and those of run 35, the release's
layouts, are listed below with the current per rail that they give at 1.25
times.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``otemanu_eq``
     - ``eq_carrier``
   * - Power, run 31
     - 270.8 mW, of which 227.1 mW in the partitions and SRAMs
     - 56.76 mW, of which 4.29 mW in the SRAMs
   * - Current at 1.25 times, run 31
     - 282.1 mA
     - 59.1 mA
   * - Power, run 35
     - 228.9 mW, of which 185.4 mW in the partitions and SRAMs
     - 46.35 mW
   * - Current at 1.25 times, run 35
     - 238.5 mA
     - 48.3 mA

Current density is held to 70% of the technology LEF's DC limit at 1.25 times
the peak current.

7.5 Strap widths
----------------

West of the point at x = W/4 the TopMetal2 straps carry the whole current of
``u_carrier0``, I = 59.1 mA at 1.25 times the peak power. The current is taken
as drawn evenly over the partition's width l = 1,985.28 um, whose near edge
lies d = 252.2 um from the point. The partitions' pins and the top's TopMetal1
straps tie the 21 straps of a rail together, so they act as one sheet of width
N w. The drop at the partition's far edge is then

.. math::

   \Delta V = \frac{R \, I \, (d + l/2)}{N w}

where R is the sheet resistance of TopMetal2, 0.0145 ohm per square in the
technology LEF. Held to the top's 15 mV, this asks for N w of at least 71.1
um, or 3.4 um a strap with 21 pairs. The straps are 12 um wide (252 um a
rail), for 4.2 mV. They were widened from 6 um in run 27's trial, whose
vectorless estimate gave 182 mW per partition, and at that power the same
equation asks for 10.9 um. At run 35's 48.3 mA the equation gives 3.5
mV with the 12 um straps. The equation is compared below with sign-off's
solution of run 31, at 1.25 times the peak power, at the partition's center (d
+ 3l/8 in place of d + l/2) and at the worst pin of the west end region,
beyond the partition's far edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Equation
     - Sign-off, run 31
   * - ``u_carrier0``, near its center
     - 3.39 mV
     - 3.52 mV
   * - West end region, (92.6, 729.5) um
     - 4.24 mV
     - 3.90 mV

Inside a partition the supply enters at the TopMetal1 pins, which sign-off
holds at the supply. A VDD pin feeds each Metal1 rail that it crosses through
a stack of 6.38 ohm (14 cuts of 20 ohm on each of Via1 to Via4 and 6 TopVia1
cuts of 4 ohm), and the rail, 0.44 um of Metal1 at 0.135 ohm per square,
carries the current on for half the 40 um pitch, or 32.7 um east of the last
VDD pin. The logic draws 54.7 mA at 1.25 times the peak power (56.76 mW less
4.29 mW in the SRAMs) over 238,945 um of VDD rail in run 31's layout, or i =
0.229 uA per um. The drop of this average load is listed below, with p = 40
um, w = 0.44 um and e = 32.7 um east of the last VDD pin.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Part
     - Equation
     - Drop
   * - Via stack, 40 um of rail
     - 6.38 ohm x i p
     - 58 uV
   * - Rail midway between two stacks
     - 0.135 i p^2 / 8w
     - 14 uV
   * - Rail east of the last VDD pin
     - 0.135 i e^2 / 2w
     - 37 uV

Together they stay near 0.1 mV, about 1% of the partition's 9 mV, so the 40 um
pitch is not set by the average drop. Sign-off's worst pins, 0.974 mV for VDD
and 0.295 mV for VSS at 1.25 times in run 31 (0.831 and 0.250 mV in run 35),
come from local currents, which only the
solver sees. The TopMetal1 width does not enter the partition's own drop,
since sign-off holds the pins at the supply, and in the chip a pin carries
current only between TopMetal2 crossings of its net 60 um apart, for a drop of
a few microvolts.

7.6 Drop and current density
----------------------------

The drop of run 35 at 1.25 times the peak power, as ``scripts/ir_em.py`` reads
it from sign-off's solution of each level, is listed below. The drop of both
levels is the partition's own drop added to the top's at the partitions' pins,
or the top's worst where that is larger. Places are in um on each level's
own die.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12

   * - Figure
     - VDD
     - VSS
     - Budget
   * - Top, worst pin
     - 3.325 mV at (34.3, 865.6), west end region
     - 3.302 mV at (72.0, 672.8), west end region
     - 15 mV
   * - Top, at the partitions' pins
     - 2.954 mV
     - 3.290 mV
     - -
   * - Partition, worst pin
     - 0.831 mV at (1,968.9, 188.5), east of the last VDD pin
     - 0.250 mV at (1,307.0, 669.1)
     - 9 mV
   * - Both levels
     - 3.785 mV
     - 3.540 mV
     - 24 mV

Run 31's layouts, with 270.8 mW, gave 4.497 mV on VDD and 4.264 mV on VSS
for both levels; run 35's power is lower (section 7.4).

The highest current density per layer at 1.25 times the peak power, in
percent of the technology LEF's DC limit (``DCCURRENTDENSITY``), from the same
run, is listed below against the 70% of section 7.4. A wire is judged at
the LEF's minimum width and a via as one cut where the solution does not
give them, which overstates both. The worst of all lies on Metal1 rails: in
the top at (4,730.8, 1,122.7) um on VDD, in the partition at (428.8, 483.8)
um on VDD.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Top, VDD
     - Top, VSS
     - Partition, VDD
     - Partition, VSS
   * - Metal1
     - 38.76
     - 34.86
     - 22.77
     - 15.77
   * - Metal2
     - 0.78
     - 1.08
     - 0.74
     - 0.47
   * - Metal3
     - 0.13
     - 0.18
     - 0.13
     - 0.08
   * - Metal4
     - 0.42
     - 0.67
     - 0.30
     - 0.45
   * - Metal5
     - 0.52
     - 0.51
     - 0.24
     - 0.34
   * - TopMetal1
     - 9.60
     - 12.59
     - 0.00
     - 0.00
   * - TopMetal2
     - 13.46
     - 13.83
     - -
     - -
   * - Via1
     - 4.51
     - 3.56
     - 1.76
     - 1.44
   * - Via2
     - 2.03
     - 2.32
     - 0.99
     - 0.75
   * - Via3
     - 2.03
     - 2.30
     - 0.99
     - 0.75
   * - Via4
     - 2.68
     - 2.69
     - 1.31
     - 0.99
   * - TopVia1
     - 1.55
     - 1.55
     - 0.75
     - 0.57
   * - TopVia2
     - 12.72
     - 9.30
     - -
     - -

Figures 7.1 to 7.4 show the drop over each level's die at 1.25 times the peak
power, drawn by ``scripts/drop_map.py`` from run 35's sign-off. Each pixel
shows the worst pin in it, and gaps of a few um between pins take the mean of
their neighbours. Gray marks areas without a pin of the level's own analysis,
which are the SRAMs and, in the top, the partitions, each of which is one pin
near its center. A ring marks the worst pin and white squares the drop points.
In the top the drop rises from the points towards both ends of the strip. In
the partition the worst VDD pins lie in the 32.7 um east of the last VDD pin,
where the rails are fed from one side.

.. figure:: images/drop_otemanu_eq_VDD.png

   Figure 7.1: ``otemanu_eq``, VDD, run 35

.. figure:: images/drop_otemanu_eq_VSS.png

   Figure 7.2: ``otemanu_eq``, VSS, run 35

.. figure:: images/drop_eq_carrier_VDD.png

   Figure 7.3: ``eq_carrier``, VDD, run 35

.. figure:: images/drop_eq_carrier_VSS.png

   Figure 7.4: ``eq_carrier``, VSS, run 35

8. Test
=======

Every register is on a scan chain, and every clock gate has a scan enable.
Each partition has five chains, and each partition instance has its own five
chains to the top's scan ports (``scan_in[5c+k]`` and ``scan_out[5c+k]`` for
chain k of ``u_carrier<c>``). The top's own registers use chains 20 to 22.
Every chain ends on a register with a reset, so that each ``scan_out`` is
known after reset, and never on a synchronizer's first stage.
``mbist_ctrl`` starts the four partitions' engines over the links, tests
``u_factor`` and ``u_rhs`` itself, and reports pass, fail and the failing
memory through the register file.

9. Size parameter
=================

``NUM_USERS`` is held in one package, so that the partition and the top
always agree, and no module receives a parameter override. The value 4 is not
used, because the peak workload that sets the power grid is defined at five
users per carrier. The choice between 5 and 6 is made from the cell counts of
the first synthesis, recorded in the run records.

9.1 Cell counts
---------------

The first estimates were about 18,000 cells for the partition and about
14,000 for the top's own logic. The first syntheses came to nearly three
times as many, and the counts below replace the estimates as the planned
size. Synthesis counts leave out the buffers and delay cells that synthesis
inserts, which the floorplan removes before the flow buffers the netlist
again (42,129 in the partition and 11,038 in the top in run 32). Tie cells
are added at the floorplan, one for each tied pin. The SRAMs and, at the top,
the partitions are not counted. The counts of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - ``eq_carrier``
     - ``otemanu_eq``, own cells
   * - First estimate
     - about 18,000
     - about 14,000
   * - First synthesis
     - 51,314, of which about 7,900 tie cells (run 01)
     - 42,367 without tie cells (run 05)
   * - Solver pipelined
     - -
     - 39,041 (run 07), and 40,083 with the solver's deep paths pipelined
       further (the solver of run 11 on)
   * - Synthesis, run 32, without tie cells
     - 44,117
     - 40,073
   * - Tie cells at the floorplan, run 32
     - 7,787
     - 5,138
   * - Registers, run 32
     - 8,961
     - 5,252
   * - Final netlist, run 35 (the partition's as run 32's)
     - 63,318
     - 52,155

The final counts are the standard cells of each level's final database
other than fillers and antenna diodes (549 in the partition and 343 in the
top), read with OpenDB on run 35's layouts. Run 39's layouts hold 1,712
antenna diodes in the partition and 1,875 in the top, most of them beside
the pins of the SRAMs and partitions (``flow/block_diodes.tcl``), read the
same way.

The partition's logic is larger than estimated. Stand-alone syntheses of its
units with the SRAMs as black boxes gave 35,900 cells and 8,960 registers
(run 01), with ``stat_accum`` at 8,487 cells, each FIR lane at 5,181,
``pn_gen`` at 5,728 and ``despread`` at 3,153. Every flip-flop of the kit has
a reset pin, so each register without a reset takes a tie cell of its own.
The flow's synthesis with the ABC area script gives more cells than the
stand-alone runs, and that difference was not broken down. In the top the
solver alone took 28,146 of the 32,800 cells of the stand-alone syntheses
(run 01), about 13,300 of them in its complex multiply-accumulate lane with
24-bit parts. Forming each complex product with three multipliers instead of
four took the top's count from 42,367 to 39,041 (runs 05 to 07).

The floorplan also replaces every register with its scan twin (8,961 in the
partition and 5,252 in the top in run 32). This adds no cell, but raises a
register's area from 48.99 um2 (``sg13g2_dfrbpq_1``) to 63.50 um2
(``sg13g2_sdfrbpq_1``) in the kit's typical Liberty.

The flow adds cells after the floorplan. The partition's final netlist of run
32, after its third ECO round, is compared below by kind with its netlist
after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Kind of cell
     - After the floorplan
     - Final netlist
   * - Scan registers
     - 8,961
     - 8,961
   * - Clock gates
     - 47
     - 47
   * - Logic gates and inverters
     - 35,109
     - 35,581
   * - Tie cells
     - 7,787
     - 7,787
   * - Buffers on clock nets
     - -
     - 2,652
   * - Other buffers
     - -
     - 6,840
   * - Hold delay cells (``sg13g2_dlygate4sd3_1``)
     - -
     - 1,450
   * - Total
     - 51,904
     - 63,318

Most of the other buffers are design-rule buffers. After global placement
the flow found 666 fanout, 353 slew and 249 capacitance violations against
the fanout limit of 8 and the kit's limits, and inserted 6,163 buffers in
1,115 nets, besides 480 port buffers. The rest are setup and ECO buffers. The
472 more inverters are those that the flow's final report counts as clock
inverters. Fillers and antenna diodes are physical cells, which the final
netlist leaves out. Run 32's partition layout holds 204,042 fillers
(``sg13g2_fill_1`` and ``sg13g2_fill_2``) and 549 antenna diodes
(``sg13g2_antennanp``) besides, and no tap or decap cells.

Sign-off's size check allows 1.5 times the planned size of the locked limits,
36,000 cells for the partition and 28,000 for the top, which is 54,000 and
42,000 cells on the synthesized netlist with buffers and tie cells aside.
Both levels' synthesis counts of run 32 lie within these limits.
