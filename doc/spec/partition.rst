.. ----------------------------------------------------------------------------
.. partition.rst
.. Partition ports, link node, registers, reset and BIST
.. ----------------------------------------------------------------------------

2.5 Partition infrastructure
----------------------------

The partition ``eq_carrier`` is hardened once and placed four times. Around its
datapath it contains the link node that connects it to ``link_hub``, the
carrier registers, two feedthrough stages that carry the outer neighbour's link
and the register bus across it, the last stage of the core reset, and a March
C- engine for its four SRAMs. The module has no parameters, so that the
hardened view is the one that every instance uses.

2.5.1 Ports
~~~~~~~~~~~

The ports are named in the partition's R0 orientation. The inner edge faces
the middle region. Every input port goes straight into a flop next to the
port, and every output port is driven straight from a flop, so no
combinational path crosses the partition boundary. The flop at the port
belongs to the unit named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 58

   * - Port
     - Dir
     - Width
     - Edge
     - Function and port flop
   * - ``clk``
     - in
     - 1
     - inner
     - Core clock, 117.9648 MHz, and scan shift clock in test
   * - ``rst_n``
     - in
     - 1
     - inner
     - Retimed core reset from the top, active low (``reset_retime``)
   * - ``test_mode``
     - in
     - 1
     - inner
     - Static test mode, selects the reset bypass
   * - ``scan_en``
     - in
     - 1
     - inner
     - Scan shift enable, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - inner
     - Scan chains 0 to 4, stitched by the flow (``scan_out`` is 0 in RTL)
   * - ``smp_data``
     - in
     - 32
     - north
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8-bit two's complement each,
       ant0 I in [7:0] (``smp_capture``)
   * - ``smp_valid``
     - in
     - 1
     - north
     - One chip, at most one per 96 cycles (``smp_capture``)
   * - ``smp_sync``
     - in
     - 1
     - north
     - Qualified by ``smp_valid``, marks chip 0 of the short-PN period
       (``smp_capture``)
   * - ``sym_data``, ``sym_valid``
     - out
     - 32, 1
     - south
     - Symbol and header words (``sym_out``)
   * - ``sym_ready``
     - in
     - 1
     - south
     - Symbol port ready (``sym_out``)
   * - ``lnk_req_valid``, ``lnk_req_op``, ``lnk_req_addr``, ``lnk_req_data``
     - in
     - 1, 2, 10, 32
     - inner
     - Own link requests from ``link_hub`` (``link_node``)
   * - ``lnk_rsp_valid``, ``lnk_rsp_data``
     - out
     - 1, 32
     - inner
     - Read responses in request order (``link_node``)
   * - ``lnk_credit``
     - out
     - 1
     - inner
     - One pulse returns one request credit (``link_node``)
   * - ``lnk_evt_valid``, ``lnk_evt_code``
     - out
     - 1, 2
     - inner
     - Event pulse and code (``link_node``)
   * - ``fti_req_*``
     - in
     - 1, 2, 10, 32
     - inner
     - Outer neighbour's link requests from the hub (``u_ft_inner``)
   * - ``fti_rsp_*``, ``fti_credit``, ``fti_evt_*``
     - out
     - 1, 32, 1, 1, 2
     - inner
     - Outer neighbour's link returns to the hub (``u_ft_inner``)
   * - ``fto_req_*``
     - out
     - 1, 2, 10, 32
     - outer
     - To the outer neighbour's ``lnk_req_*`` (``u_ft_outer``)
   * - ``fto_rsp_*``, ``fto_credit``, ``fto_evt_*``
     - in
     - 1, 32, 1, 1, 2
     - outer
     - From the outer neighbour's ``lnk_*`` returns (``u_ft_outer``)
   * - ``fto_rb_req_valid``, ``_write``, ``_addr``, ``_wdata``, ``_wstrb``
     - in
     - 1, 1, 10, 32, 4
     - outer
     - Register bus requests from the west (``u_ft_outer``)
   * - ``fti_rb_req_*``
     - out
     - 1, 1, 10, 32, 4
     - inner
     - Register bus requests towards ``reg_file`` (``u_ft_inner``)
   * - ``fti_rb_rsp_valid``, ``_err``, ``_data``, ``fti_rb_credit``
     - in
     - 1, 1, 32, 1
     - inner
     - Register bus returns from ``reg_file`` (``u_ft_inner``)
   * - ``fto_rb_rsp_*``, ``fto_rb_credit``
     - out
     - 1, 1, 32, 1
     - outer
     - Register bus returns towards the west (``u_ft_outer``)

The link operations are 0 statistics read, 1 statistics write, 2 register read
and 3 register write. A statistics address is {im, bank, word[7:0]}, and a
register address uses bits [6:0] as the word offset of Section 2.5.5. The event
codes are 2'b00 and 2'b01 for window statistics complete in bank 0 and bank 1,
and 2'b10 for MBIST done. Code 2'b11 is never sent.

2.5.2 Reset and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rst_n`` port carries the core reset after the synchronizer and the first
retiming flop in the top. ``reset_retime`` samples it in one more flop without
a reset of its own, so the partition's reset is asserted and released on a
clock edge, on the same edge as the top's own logic. Its output is the reset of
every flop in the partition::

   rst_local_n = test_mode ? rst_n : rst_retimed_q

The bypass mux sits after the last retiming flop. In test mode the port drives
the reset pins directly, so shift data that passes through the retiming flop
can never reset the chains. ``scan_en`` is the test enable of every clock gate,
so every gate is open while shifting.

While ``rst_local_n`` is low, every control flop holds its reset value and no
port accepts a transfer. The table below gives the state of each port during
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - State while the partition is in reset
   * - ``lnk_credit``
     - 0, and the request buffer is empty
   * - ``lnk_rsp_valid``, ``lnk_evt_valid``
     - 0
   * - ``sym_valid``
     - 0
   * - ``smp_valid``
     - Ignored, the port flop is held at 0
   * - Feedthrough valid and credit outputs
     - 0, so a transfer or credit that enters during reset is lost

Data flops of the feedthroughs, the request buffer and the datapath have no
reset. Each of them is written before it is read, and the feedthrough data
flops load on every cycle. The carrier registers return to the reset values of
Section 2.5.5, and the SRAM contents are kept but are not used again until they
are rewritten.

The partition is cleared one cycle after ``rst_n`` falls and leaves reset one
cycle after it rises. Every reset pin is asynchronous, so one cycle of
``rst_local_n`` low clears the partition. The chip's minimum core reset of 16
cycles therefore covers it with margin. The top and every partition release
their resets on the same edge, so the credit counters of ``link_hub`` and
``reg_file`` start together with the nodes that grant them.

2.5.3 Feedthroughs
~~~~~~~~~~~~~~~~~~

``u_carrier1`` carries ``u_carrier0``'s link, and ``u_carrier2`` carries
``u_carrier3``'s. ``u_carrier0`` and ``u_carrier1`` carry the register bus from
``reg_bridge`` to ``reg_file``. Each partition holds two instances of
``feedthrough``, one register stage of every passing signal in both
directions. ``u_ft_inner`` is placed at the inner edge and ``u_ft_outer`` at
the outer edge. Valid and credit flops are reset to 0. Data flops have no
reset and load on every cycle.

The stages add a fixed latency and never stall. The table below gives the
latency of one partition crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Latency
     - Ports
   * - Link requests, inner to outer
     - 2 cycles
     - ``fti_req_*`` to ``fto_req_*``
   * - Link returns, outer to inner
     - 2 cycles
     - ``fto_rsp_*``, ``fto_credit``, ``fto_evt_*`` to ``fti_*``
   * - Register bus requests, outer to inner
     - 2 cycles
     - ``fto_rb_req_*`` to ``fti_rb_req_*``
   * - Register bus returns, inner to outer
     - 2 cycles
     - ``fti_rb_rsp_*``, ``fti_rb_credit`` to ``fto_rb_*``

Unused feedthrough inputs are tied inactive in the top.

2.5.4 Link node
~~~~~~~~~~~~~~~

``link_node`` is the partition's end of its own link. Requests enter a port
flop and then a buffer of four entries. After the node's reset ends it sends
four credit pulses on the four following cycles, the first one cycle after
``rst_local_n`` rises. After that it sends one credit for every entry that
leaves the buffer, in the cycle after the entry leaves. The hub sends a request
only with a credit, so the buffer never overflows.

Requests are executed one at a time in arrival order. A statistics request
waits at the head of the buffer until ``stat_mem`` grants it, and leaves the
buffer with the grant. A register request leaves in one cycle. A write returns
nothing. Every read returns one response on ``lnk_rsp_valid``, three cycles
after it leaves the buffer. A register read is delayed by the same amount as a
statistics read, so responses leave in request order with no reorder buffer. A
register write takes effect on the cycle it leaves the buffer, and a read
behind it returns the new value.

The time from a request at the node's port to its credit back at the port is
four cycles when ``stat_mem`` grants at once, so four credits sustain one
request per cycle on a link attached directly to the hub. The outer
partitions' links pass through two more feedthrough stages each way, so their
round trip is eight cycles and their sustained rate is one request per two
cycles.

Events come from ``stat_mem`` (``stats_done`` with ``stats_bank``) and from
the MBIST engine (``done``). Each source has a pending flag, and one event is
sent per cycle, the statistics event first when both are pending. An event
leaves the port two cycles after its source pulse, or three when it waits for
the other one. The two sources fire at most once per
window or per MBIST run, so no event is lost.

2.5.5 Carrier registers
~~~~~~~~~~~~~~~~~~~~~~~

``carrier_regs`` holds the registers that the link reaches with operations 2
and 3. A carrier register is at AXI byte address 0x400 + 0x200 c + 4 x offset
for carrier c. Every access is a full 32-bit word. The registers are listed
below. Bits not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x0000_1000
     - [0] ENABLE, [12:8] SYM_SHIFT
   * - 0x01
     - STATUS
     - RO, W1C
     - 0
     - [0] running, 1 from the sync chip that starts window 0 until ENABLE
       falls, [1] overrun (sticky, write 1 to clear), [31:16] windows
       started since ENABLE last went from 0 to 1, modulo 65,536
   * - 0x02
     - LC_INIT_LO
     - RW
     - 0
     - Long-code state [31:0] loaded at the sync chip
   * - 0x03
     - LC_INIT_HI
     - RW
     - 0
     - [9:0] long-code state [41:32]
   * - 0x04
     - USER_EN
     - RW
     - 0
     - [NUM_USERS-1:0] staged user enables
   * - 0x05
     - COMMIT
     - W1S
     - 0
     - [NUM_USERS-1:0] commit request per user, reads the pending bits
   * - 0x08 + 8u
     - MASK_I_LO
     - RW
     - 0
     - User u staged long-code I mask [31:0]
   * - 0x09 + 8u
     - MASK_I_HI
     - RW
     - 0
     - [9:0] staged I mask [41:32]
   * - 0x0A + 8u
     - MASK_Q_LO
     - RW
     - 0
     - Staged Q mask [31:0]
   * - 0x0B + 8u
     - MASK_Q_HI
     - RW
     - 0
     - [9:0] staged Q mask [41:32]
   * - 0x0C + 8u
     - COVER
     - RW
     - 0x0000_0482
     - [1:0] traffic Walsh index, [7:4] DRC index, [10:8] ACK index
   * - 0x0D + 8u
     - DELAY
     - RW
     - 0
     - [4:0] user chip delay d_u
   * - 0x40
     - MBIST_START
     - WO
     - none
     - Write 1 to [0] to start the MBIST engine
   * - 0x41
     - MBIST_RESULT
     - RO
     - 0
     - [0] done, [1] fail, [5:2] failing memory (smpbuf0, smpbuf1, stat_re,
       stat_im from bit 2)
   * - 0x7F
     - TAPS_DONE
     - WO
     - none
     - Write: [0] is the bank whose taps are complete, starts that window's
       equalization

Offsets 0x0E and 0x0F + 8u, the blocks of users u >= ``NUM_USERS`` and every
other unmapped offset read 0 and ignore writes. Write-only registers read 0.
CTRL, STATUS, LC_INIT and the commands act at once. SYM_SHIFT is taken when a
window's header is written and holds for the whole window.

The per-user fields (the masks, COVER, DELAY and the user's USER_EN bit) are
staged. The datapath uses only the active set, which is copied from the staged
fields at a window start. At every window start, for every user u whose COMMIT
bit is set, all of that user's staged fields are copied into the active set on
the same edge and the COMMIT bit is cleared. Users without a COMMIT bit keep
their active set. The window that starts on that edge already uses the new set.
Software changes a user by writing its staged fields in any order and then
setting its COMMIT bit, so a window uses either the whole old set or the whole
new set. The active set resets to user disabled, masks 0, COVER 0x482 and delay
0.

The outcome is fixed wherever a register write and a datapath event fall on
the same cycle:

* A COMMIT write in the cycle of a window start does not take part in that
  copy. The new bits stay pending for the next window start, and a bit that
  was already pending is copied and cleared as usual.
* A staged field written in the cycle of a window start is copied with its old
  value, and the new value waits for the next commit.
* An overrun in the same cycle as a write of 1 to STATUS[1] leaves the flag
  set.

While ENABLE is 0 no window starts, so pending commits wait. Software sets up a
carrier by writing its staged fields, COMMIT and LC_INIT, and then ENABLE. The
first window, at the next ``smp_sync`` chip, then uses the committed set.

2.5.6 MBIST engine
~~~~~~~~~~~~~~~~~~

``mbist_engine`` runs March C- over the four SRAMs through their BIST ports, all
four in parallel with the same address and operation on each cycle. The
two-port macros are written and read through port A, and their port B is held
idle. The elements are listed below, with solid data backgrounds of all zeros
and all ones.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Element
     - Order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 512
   * - M1
     - up
     - r0, w1
     - 1,024
   * - M2
     - up
     - r1, w0
     - 1,024
   * - M3
     - down
     - r0, w1
     - 1,024
   * - M4
     - down
     - r1, w0
     - 1,024
   * - M5
     - up
     - r0
     - 512

A run takes 5,120 operations and four cycles to drain the read pipeline.
MBIST_RESULT.done is set 5,124 cycles after the engine's start pulse, which
follows the MBIST_START write by one cycle, and the MBIST event follows. Read data is captured straight from
the macro outputs, one cycle after the read, and compared in the next cycle. A
memory whose read returns any other value than expected sets its bit in
MBIST_RESULT. A start clears the result. A start during a run is ignored.

``BIST_EN`` is held high for the whole run, so the macros ignore their
functional ports. The engine runs whatever the state of ENABLE. Software must
clear ENABLE before the start, because the test overwrites both windows'
samples and statistics. After the run the carrier is enabled again as after
reset.
