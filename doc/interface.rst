.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and their rules
.. ----------------------------------------------------------------------------

======================
Otemanu-EQ Interface
======================

1. Design
=========

Otemanu-EQ takes chip-spaced antenna samples of four carriers on the north
edge and sends each carrier's equalized and despread symbols south. Software
programs it over an AXI4-Lite port on the west edge. Carrier c is handled by
partition ``u_carrier<c>``, and its ports carry the index c in their names
(``smp0_data`` to ``smp3_data``). The top level holds the solver, the register
file and the memory BIST controller. This document gives everything that can
be seen at the ports and registers. The arithmetic behind the symbols and the
statistics is defined in the Otemanu-EQ Specification, Section 2.

All logic except the AXI4-Lite slave runs on the core clock ``clk``
(117.9648 MHz, 96 cycles per chip). The AXI4-Lite port runs on ``clk`` divided
by 2, which leaves the block on ``axi_aclk``. Every second rising edge of
``clk`` is also a rising edge of ``axi_aclk``, so the two clocks are
synchronous. Cycle counts in this document are core cycles unless they say
otherwise.

2. Ports
========

The ports are listed below by edge. An input budget is the external delay
before the port and an output budget the external delay after it, both at the
maximum. The AXI4-Lite budgets are measured from the edge of ``clk_axi_port``
at the ``axi_aclk`` port, which clocks the master. The budgets of the core
clock are measured from the edge of ``clk_core`` at the block's registers
(Otemanu-EQ Integration Notes, section 3). The minimum external delay is 0
throughout. The budgets assume a driver of ``sg13g2_buf_4`` and a load of
10 fF, or 20 fF on the AXI4-Lite port.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 12 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget, function
   * - ``clk``
     - in
     - 1
     - north
     - ``clk_core``
     - Core clock, and the shift clock in scan test
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - Core reset, active low, synchronized inside
   * - ``smp<c>_data``
     - in
     - 32
     - north
     - ``clk_core``
     - 3.4 ns. Sample word of carrier c
   * - ``smp<c>_valid``
     - in
     - 1
     - north
     - ``clk_core``
     - 3.4 ns. One chip
   * - ``smp<c>_sync``
     - in
     - 1
     - north
     - ``clk_core``
     - 3.4 ns. Chip 0 of the short-PN period
   * - ``sym<c>_data``
     - out
     - 32
     - south
     - ``clk_core``
     - 3.8 ns. Symbol or header word of carrier c
   * - ``sym<c>_valid``
     - out
     - 1
     - south
     - ``clk_core``
     - 3.8 ns
   * - ``sym<c>_ready``
     - in
     - 1
     - south
     - ``clk_core``
     - 3.8 ns
   * - ``axi_aclk``
     - out
     - 1
     - west
     - ``clk_axi_port``
     - Forwarded AXI4-Lite clock
   * - ``axi_aresetn``
     - in
     - 1
     - west
     - none
     - AXI reset, active low, synchronized inside
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_awready``
     - out
     - 1
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_wready``
     - out
     - 1
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_bready``
     - in
     - 1
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_arready``
     - out
     - 1
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``axi_rready``
     - in
     - 1
     - west
     - ``clk_axi_port``
     - 8.5 ns
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - Scan test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk_shift``
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23, 23
     - west
     - ``clk_shift``
     - Scan chains (Section 11)

The sample ports of carrier c lie on the north edge above ``u_carrier<c>``,
and its symbol ports on the south edge below it. The scan ports are timed in
the shift mode only.

3. Clocks
=========

The clocks seen at the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk_core``
     - 8.477 ns
     - functional
     - Port ``clk``
   * - ``clk_axi_port``
     - 16.954 ns
     - functional
     - Port ``axi_aclk``, the core clock divided by 2 inside the block
   * - ``clk_shift``
     - 40.0 ns
     - shift
     - Port ``clk`` with ``test_mode`` and ``scan_en`` high

The AXI4-Lite master must be clocked by ``axi_aclk``. The divider keeps
running through a reset of either domain alone. It is initialized only while
both resets are asserted, and ``axi_aclk`` is then held low (Section 10). The
divider is described in the Otemanu-EQ Specification (Top-level
infrastructure, Clocks).

4. Port protocols
=================

4.1 Sample port
---------------

A carrier takes one chip in every cycle in which ``smp<c>_valid`` is high. The
sample word is laid out as follows. Each part is an 8-bit two's complement
number, I is the real part and Q the imaginary part.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - Bits
     - Field
   * - [7:0]
     - Antenna 0, I
   * - [15:8]
     - Antenna 0, Q
   * - [23:16]
     - Antenna 1, I
   * - [31:24]
     - Antenna 1, Q

Chips arrive nominally every 96 cycles and never faster than one per 96
cycles, because the statistics sweep of a group of four chips takes up to 381
of the 384 cycles that the group lasts. A longer gap between chips is allowed.
The port has no backpressure, and the four carriers' ports are independent.

``smp<c>_sync`` is looked at only in a cycle with ``smp<c>_valid`` high. It
marks the chip as chip 0 of the 32,768-chip short-PN period. The first such
chip after ENABLE rises becomes chip 0 of window 0, and every later window
starts 1,024 chips after the one before, counted from ``smp<c>_valid`` alone.
Strobes after the first are not checked. Chips that arrive after ENABLE rises
and before the sync chip enter the statistics delay line but belong to no
window. While ENABLE is low, or while the carrier is in reset, the port is
ignored.

4.2 Symbol port
---------------

A word is transferred at a rising edge of ``clk`` at which ``sym<c>_valid``
and ``sym<c>_ready`` are both high. Once ``sym<c>_valid`` is high it stays
high, with ``sym<c>_data`` unchanged, until the word is taken. ``sym<c>_valid``
does not wait for ``sym<c>_ready``. The port can carry one word per cycle.
The decoder may hold ``sym<c>_ready`` low for any time. The equalizer then
stalls, and if the stall lasts past the overrun point of Section 4.2.3 the
window loses its remaining symbols.

4.2.1 Words
~~~~~~~~~~~

Every word is either a symbol word or a header word. Bits [31:29] equal to
3'b111 mark a header. The symbol word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - Bits
     - Field
   * - [31:29]
     - User u, 0 to ``NUM_USERS`` - 1
   * - [28:27]
     - Channel: 0 traffic, 1 DRC, 2 ACK
   * - [26:24]
     - Zero
   * - [23:12]
     - I, 12-bit two's complement soft value
   * - [11:0]
     - Q, 12-bit two's complement soft value

The header word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - Bits
     - Field
   * - [31:29]
     - 3'b111
   * - [28:25]
     - Zero
   * - [24]
     - Overrun flag
   * - [23:16]
     - Zero
   * - [15:0]
     - Window number k modulo 65,536

Each enabled user of a window gives 256 traffic, 64 DRC and 128 ACK symbols.
A user that is disabled in the window's configuration gives none.

4.2.2 Order
~~~~~~~~~~~

The order of words on one carrier's port follows the rules below.

* Every window whose equalization starts gets exactly one header, even if no
  user is enabled. The header comes before every symbol of its window and
  after every symbol of the window before it.
* Within one stream, a (user, channel) pair of one window, the symbols come in
  order.
* The interleaving of different streams within a window is free.
* A header is never dropped, by backpressure or by an overrun.

A decoder therefore restarts its symbol counts at every header and places each
symbol by its stream and its position in that stream.

4.2.3 Overrun
~~~~~~~~~~~~~

Window k must be equalized before window k+2 starts, because window k+2's
chips overwrite window k's sample bank. If window k has closed and its last
symbol has not been produced when window k+2 starts, window k is overrun. A
window being equalized then stops, and its remaining symbols are never
produced. A closed window that has not started is dropped and gets no header.
Every symbol that is sent is correct, so each stream of an overrun window is a
prefix of its full stream, of unspecified length. An overrun sets
STATUS.overrun of the carrier (Section 7) and sets bit [24] of the next header
that the carrier sends. Bit [24] therefore means that at least one window
since the previous header was overrun. Words already waiting in the symbol
FIFO leave normally.

The same happens earlier to a user whose chip delay is below 3, when a pass
needs one of the last chips of window k-1 after window k+1 has overwritten
them.

5. AXI4-Lite port
=================

The slave's handshake, its responses and its behaviour in each reset are
defined in the Otemanu-EQ Specification (Top-level infrastructure, AXI4-Lite
slave). It handles one transaction at a time, accepts a write only with
AWVALID and WVALID both high, and ignores address bits [1:0]. Every response
is OKAY except the cases below, which end with SLVERR and read data 0.

* A write to a carrier register whose WSTRB is not 4'hF. It is not
  forwarded.
* A transaction that was accepted and had not finished when the core reset
  arrived (Section 9.5).

The response latency is not fixed, because carrier and debug-window accesses
share the carrier's link with the solver (Section 9.2).

A top register write has taken effect when its response is given. A carrier
register write is posted. Its response is given once the link hub has granted
it, and it takes effect in the partition at most 64 cycles after the response.
A later AXI access to the same carrier always sees the write, because one
requester's requests to one carrier are executed in order.

6. Address map
==============

The address map and the top registers are defined in the Otemanu-EQ
Specification (Top-level infrastructure, Register map), and the memory BIST
sequence and failing-memory index in the same part (Memory BIST controller).
The 12-bit byte address space holds the top registers at 0x000 to 0x1FF, the
registers of carrier c at 0x400 + 0x200 c + 4 x offset, and the statistics
debug window at 0xC00 to 0xFFF. Every other address reads 0, ignores writes
and responds OKAY. Write strobes of the top registers apply per byte, and
SOLVE_CYCLES_MAX is cleared by a write as its row of the register map states.
Every top register is cleared by the core reset.

7. Carrier registers
====================

The carrier registers, their fields, access types and reset values, and the
rule by which staged user fields take effect through COMMIT, are defined in
the Otemanu-EQ Specification (Partition infrastructure, Carrier registers).
Every carrier register is cleared by the core reset. The rules below add what
the AXI4-Lite port shows.

* The blocks of users ``NUM_USERS`` and above, offsets 0x0E and 0x0F + 8u and
  every other unmapped offset read 0 and ignore writes.
* MBIST_START and TAPS_DONE read 0.
* COMMIT is write-one-to-set. Writing 0 to a bit leaves it as it is, and a
  read returns the bits still pending. A bit clears at the window start that
  copies the user's staged fields. While ENABLE is low no window starts, so
  commits wait, and the first window after ENABLE rises uses every commit
  made before it.
* SYM_SHIFT is taken by the despreader when a window's header is written and
  holds for the whole window.
* LC_INIT is loaded into the long-code generator at the sync chip that starts
  window 0. A later write has no effect until ENABLE rises again.
* TAPS_DONE is written by the solver. A write from software is accepted like
  the solver's and starts equalization with whatever taps the bank holds.

8. Statistics debug window
==========================

A read at 0xC00 + 4w returns word w (0 to 255) of the statistics memory of
the carrier, bank and part that STAT_SEL selects. The layout of a bank is given
in the Otemanu-EQ Specification, Section 2.2.2. Words 0 to 135 hold the
covariance and words 136 to 135 + 16 ``NUM_USERS`` the pilot correlations,
which the solver overwrites with the taps. The other words are unused and
return undefined data.

The statistics of window k stand in bank k mod 2 from the window's event
until the start of window k+2, when accumulation begins to overwrite them. The
pilot correlations are replaced by taps within the solve time. Taps are
complete once the window's header has appeared on the symbol port. A read of
the bank being accumulated returns a partial sum (Section 9.1).

9. Collisions and ordering
==========================

9.1 Statistics memory
---------------------

The accumulation, the link and the FIR tap loads share the two ports of each
statistics SRAM, with the accumulation first, then the link, then the tap
loads. The cycle rules are given in the Otemanu-EQ Specification,
Section 2.2.4. Their outcomes at the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Link read or write and accumulation in one cycle
     - The accumulation is served and the link request waits, at most 28
       cycles at the end of a sweep and 2 cycles otherwise
   * - Link read and FIR tap load in one cycle
     - The link read is served and the tap load waits
   * - Link write, then a link read of the same word
     - The read returns the written value
   * - Debug-window read of the bank being accumulated
     - A partial sum. If the accumulation writes that word in the same cycle,
       the value is undefined
   * - Link write to the bank being accumulated
     - Not supported. The solver writes a bank only between its window's
       event and the start of window k+2
   * - Tap load of a word while the link writes it
     - Cannot occur, because tap loads begin after TAPS_DONE, which the solver
       writes after its last tap

9.2 Link of one carrier
-----------------------

Three requesters share each carrier's link: the solver, the register file
(AXI4-Lite carrier registers and debug window) and the BIST controller. Their
arbitration is defined in the Otemanu-EQ Specification (Top-level
infrastructure, Link hub). The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or three requesters for one link in one cycle
     - Round robin, so a waiting requester is granted no later than the third
       grant on that link
   * - Requests of one requester to one carrier
     - Executed in request order, and read responses return in that order
   * - Requests of different requesters to one carrier
     - Executed in grant order. The order between requesters is otherwise
       free
   * - A requester with reads outstanding on one link asks for a read on
       another
     - The new read waits until every outstanding read has returned. Writes
       are not held
   * - Window event and MBIST event of one carrier in one cycle
     - The window event is sent first and the MBIST event one cycle later
   * - Window events of several carriers
     - The solver takes them in order of arrival, carriers in one cycle in
       index order
   * - A second window event of a carrier that is still waiting to be solved
     - The newer window replaces the waiting one, which is not solved

9.3 Register writes during a window
-----------------------------------

The outcome of a register write depends on the kind of register, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Outcome
   * - Staged field (mask, COVER, DELAY, USER_EN)
     - No effect on any window until the user's COMMIT bit is taken
   * - COMMIT during window k
     - Taken at the start of window k+1
   * - COMMIT in the cycle of a window start
     - Not taken by that start, pending for the next. Bits already pending
       are taken as usual
   * - Staged field in the cycle of a window start
     - The old value is copied, the new one waits for the next commit
   * - CTRL.ENABLE
     - Acts at once. Falling stops chip counting and discards the window in
       progress. A window being equalized goes on with the chips already
       stored and stops only where it needs a chip that has not arrived. A
       window whose last chip has arrived and whose window event has been
       sent, but which has not closed because the next window's first chip
       came after the fall, is solved and counted in SOLVE_COUNT but never
       equalized. Rising stops any equalization without an overrun, clears
       the delay line, the equalizer's queue, including closed windows that
       still wait for their taps, whose TAPS_DONE is then ignored, and the
       window count of STATUS, and waits for the next sync chip. Words
       already in the symbol FIFO leave normally
   * - CTRL.SYM_SHIFT
     - Taken at the next header
   * - LC_INIT
     - Used only at the first sync chip after ENABLE rises
   * - DIAG_LOAD, PIVOT_FLOOR
     - Used as they stand. A window being solved during the write gets
       undefined taps, so these are written only while every carrier is
       disabled
   * - W1C of STATUS.overrun or SOLVE_STATUS in the cycle that sets it
     - The bit stays set
   * - Write to SOLVE_CYCLES_MAX in the cycle of a solve
     - The maximum restarts with that solve's time

9.4 TAPS_DONE and the equalizer
-------------------------------

A TAPS_DONE write with bank b starts the equalization of the most recent
closed window in bank b, provided that its equalization has not started and
its bank has not been overwritten. A TAPS_DONE with bank b that arrives after
the window event of the window in bank b but before that window closes
(a chip gap longer than one solve) is kept, and the window starts when the
next window's first chip closes it. Any other TAPS_DONE write is ignored,
including one for the bank whose window is being equalized and one for a bank
whose window has not yet sent its window event. A window whose
TAPS_DONE arrives while the other bank's window is being equalized waits and
starts as soon as that window has ended. When both banks wait, the older
window starts first.

9.5 AXI4-Lite during a core reset
---------------------------------

The slave raises no ready output once the core reset has passed its
synchronizer, and every ready output is low from the fifth cycle of the reset,
when the core logic enters reset. A transaction that was accepted and has not
finished, including one whose handshake falls on that edge, ends with SLVERR
and read data 0. A write in that state may or may not have taken effect, but
every register it could have written is cleared by the reset. A response
already presented stays until it is taken. The full table is given in the
Otemanu-EQ Specification (Top-level infrastructure, AXI4-Lite slave).

9.6 Memory BIST while a carrier is enabled
------------------------------------------

The BIST takes the SRAMs through their BIST ports, and the macros ignore their
functional ports while it runs. Nothing stops a start while a carrier is
enabled or a window is being solved. The BIST result is then still correct,
but the samples, statistics, taps and symbols of every window that overlaps
the test are undefined, and so are the taps of a window solved during it.
Software must therefore clear ENABLE of every carrier and wait at least
16,384 cycles, so that no solve is in progress, before it starts the BIST.
After the BIST each carrier is programmed and enabled as after reset.

10. Resets
==========

10.1 Reset of each domain
-------------------------

``rst_n`` resets the core domain, which is all four partitions and the top's
logic on the core clock. ``axi_aresetn`` resets the AXI domain, which is the
AXI4-Lite slave and the AXI side of the register bridge. Each input is sampled
by its own two-stage synchronizer on ``clk``. The core reset then passes two
retiming registers in every branch, so that every core register enters and
leaves reset on the same edge, 4 cycles after the input. The AXI reset is
retimed onto a rising edge of ``axi_aclk`` and reaches the AXI domain 3 or
4 cycles after the input. The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Cleared
     - Keeps running
   * - ``rst_n`` alone
     - Every register of the core domain. Carriers are disabled, all carrier
       and top registers take their reset values, words in the symbol FIFOs
       are lost, and a solve or BIST in progress is abandoned. SRAM contents
       are kept but not used until they are rewritten
     - AXI domain, clock divider and ``axi_aclk``
   * - ``axi_aresetn`` alone
     - The AXI4-Lite slave and the AXI side of the bridge. The transaction in
       progress gets no response. A write that the core side had already taken
       takes effect, one that it had not taken is lost, and read data that
       returns later is discarded
     - The whole core domain, so symbols keep flowing. The divider and
       ``axi_aclk`` keep running
   * - Both
     - Everything above, and the clock divider is initialized. ``axi_aclk``
       is held low while both are asserted
     - Nothing

After power-up both resets must be asserted together once, overlapping by at
least 16 cycles with ``clk`` running, because only that initializes the
divider. A reset of one domain alone is defined only after that. The two
inputs may be released in either order.

10.2 Minimum lengths
--------------------

Each reset input must be held low for at least 16 cycles of ``clk``, which
is 8 cycles of ``axi_aclk``. The table below gives, for everything that a
reset must clear, how long the input has to stay low for it.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - ``rst_n``
     - ``axi_aresetn``
   * - Synchronizer and retiming registers, which have no reset. A low input
       passes them in 4 cycles whatever their start state
     - 1 cycle
     - 1 cycle
   * - Registers with an asynchronous reset, which clear in the cycle the
       retimed reset falls
     - 1 cycle
     - 1 cycle
   * - AXI retiming register, which loads only in cycles that end on a rising
       edge of ``axi_aclk``
     -
     - 2 cycles
   * - Other domain sees the reset at a rising edge of ``axi_aclk``. The AXI
       side clears its handshake toggles, or the core side drops a response
       still owed
     - 1 cycle
     - 2 cycles
   * - Divider initialized, both synchronized resets low in one cycle
     - 1 cycle of overlap
     - 1 cycle of overlap

The AXI side sees the core reset for 2 cycles longer than the input is low,
because it follows the synchronizer and is released only with the last
retiming register. Control registers of every pipeline (statistics sweeps,
FIR passes, solver, symbol FIFO) have an asynchronous reset, and datapath
registers without one are written before they are read. The credit counters
of the links and of the register bus start at zero, and each receiver grants
its credits only after its own reset, which ends on the same edge everywhere.
Both internal resets are asserted on an edge of ``clk``, so a request that
crosses between the domains is never seen half-cleared. The longest
requirement is therefore 2 cycles, which the minimum of 16 cycles covers
with margin.

10.3 Ports during reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. The state of
each port is listed below. Cycle numbers count from the first edge of ``clk``
that samples the reset input low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - State
   * - ``smp<c>_*``
     - Ignored from the fifth cycle of a core reset until the carrier has left
       reset
   * - ``sym<c>_valid``
     - Low from the fifth cycle of a core reset until the carrier sends its
       next word. A word offered when the reset arrives is withdrawn and lost
   * - AWREADY, WREADY, ARREADY
     - Low from the fifth cycle of either reset. After a core reset they stay
       low until the core has left reset, and after an AXI reset until the
       AXI domain has left it
   * - BVALID, RVALID
     - Low while the AXI domain is in reset. A core reset alone leaves a
       pending response valid and ends an unfinished transaction with SLVERR

An access in the first ``axi_aclk`` cycle after either reset ends is accepted
and completes normally. Its response waits until the register file has
granted the register bus credit, which it does once after its own reset.

10.4 Test mode
--------------

In ``test_mode`` the divider is bypassed, so ``axi_aclk`` is ``clk``, and
every reset net is driven straight from its input port. The bypass sits after
the last retiming register of every branch, inside the partitions too, so
that shift data passing through the synchronizer and retiming registers never
resets a chain. ``rst_n`` and ``axi_aresetn`` must be held high while the
chains shift. ``test_mode`` is static through a whole scan test and low in
functional operation.

11. Scan
========

The 23 scan chains are assigned as shown below. Chains shift on ``clk`` at
up to 25 MHz with ``test_mode`` and ``scan_en`` high. Every clock gate is open
while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Registers
   * - 5c + k, c = 0 to 3, k = 0 to 4
     - Chain k of ``u_carrier<c>``
   * - 20 to 22
     - The top's own registers
