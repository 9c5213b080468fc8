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

The chip grid drops onto TopMetal2 at five points per rail, at
x = W/4 + k W/8 (k = 0 to 4), on a VDD strap and a VSS strap that lie side by
side along the centerline, at y = H/2 plus or minus half their pitch. The
top's grid runs TopMetal2 straps along the strip and joins the partitions'
TopMetal1 supply pins by a macro grid. The partition's grid uses Metal1 rails
and via stacks to TopMetal1 in the logic band, and Metal5 straps over the
SRAM strips to reach the SRAMs' Metal4 supply pins.

The static drop limit is 2% (24 mV) per rail at 1.25 times the peak
workload's power. Drop is linear in current, so at the peak workload's own
power the levels share 1.6%, with 1.0% for the top and 0.6% for the
partition. Current density is held to 70% of the technology LEF's DC limit at
1.25 times the peak current. The peak interval is taken from the sustained
workload run at five users per carrier.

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
