.. ----------------------------------------------------------------------------
.. top.rst
.. Top ports, registers, resets, link hub and BIST
.. ----------------------------------------------------------------------------

2.6 Top-level infrastructure
----------------------------

The top level ``otemanu_eq`` places the four partitions ``u_carrier0`` to
``u_carrier3`` and holds the shared units around them. The west region
contains the AXI4-Lite slave ``axi_slave``, the clock divider ``clk_div``, the
AXI reset synchronizer and the bridge ``reg_bridge``, which turns each AXI
transaction into one request on the core-clock register bus. The middle
region contains the core reset synchronizer, the register file ``reg_file``,
the link hub ``link_hub``, the solver, the memory BIST controller
``mbist_ctrl`` and the two 256x48 SRAMs ``u_factor`` and ``u_rhs``.

The register bus runs from the west region through the feedthroughs of
``u_carrier0`` and ``u_carrier1`` to ``reg_file``. The link of ``u_carrier0``
passes through ``u_carrier1`` and the link of ``u_carrier3`` through
``u_carrier2``. The feedthrough inputs that no neighbour drives are tied
inactive at the top.

2.6.1 Ports
~~~~~~~~~~~

The top's ports are listed below. Carrier c uses ``smp<c>_*``, ``sym<c>_*``
and scan chains 5c to 5c+4. Chains 20 to 22 belong to the top's own
registers and are stitched by the flow, so ``scan_out[22:20]`` is tied low in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 14 47

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 117.9648 MHz, and scan shift clock in ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp<c>_data``
     - in
     - 32
     - ``clk``
     - Sample word {ant1 Q, ant1 I, ant0 Q, ant0 I} of carrier c
   * - ``smp<c>_valid``, ``smp<c>_sync``
     - in
     - 1
     - ``clk``
     - Chip strobe and short-code period strobe of carrier c
   * - ``sym<c>_data``
     - out
     - 32
     - ``clk``
     - Symbol or header word of carrier c
   * - ``sym<c>_valid``, ``sym<c>_ready``
     - out, in
     - 1
     - ``clk``
     - Symbol handshake of carrier c
   * - ``axi_aclk``
     - out
     - 1
     - 
     - Forwarded AXI clock, ``clk`` divided by 2 (``clk`` in ``test_mode``)
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_aclk``
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_aclk``
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_aclk``
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_aclk``
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_aclk``
     - Read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode. Bypasses the divider and every reset synchronizer and
       retiming flop
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - ``clk``
     - Scan chains

2.6.2 Clocks
~~~~~~~~~~~~

``clk_axi`` is taken from the flop ``divided_q`` in ``clk_div``, which toggles
on every rising edge of ``clk``. It is therefore synchronous to ``clk`` and
each of its rising edges coincides with a rising edge of ``clk``. The kit mux
``u_bypass`` selects ``clk`` instead while ``test_mode`` is high, and
``axi_aclk`` is a buffered copy of its output.

The divider is initialized only while both synchronized resets are asserted.
It then holds ``axi_aclk`` low, and it starts again on the third rising edge
of ``clk`` after the first of the two reset inputs is released. During a reset
of either domain alone it keeps toggling with an unchanged phase. At power-up
both resets must be asserted together for at least the minimum length of
Section 2.6.3 while ``clk`` runs, because this is the only time that the
divider's phase is defined. An AXI master that needs clock edges during its
own reset must therefore release ``rst_n`` first.

2.6.3 Resets
~~~~~~~~~~~~

Each reset input is sampled by a two-stage synchronizer on ``clk``, so both
its assertion and its release take effect on a clock edge. An asynchronous
clear is avoided because each domain samples registers of the other, and a
clear in mid-cycle could hand it a half-cleared request.

The synchronized core reset passes through one retiming flop per branch in
the top, one for each partition, one for the middle region and one for the
west region. A partition adds its own second flop, and each top region adds
a second flop in the top, so all core logic leaves reset on the same edge,
four ``clk`` edges after ``rst_n`` is seen high. The synchronized AXI reset
passes through one flop that loads only in the ``clk`` cycle ending on a
rising edge of ``clk_axi``, so the AXI domain enters and leaves reset just
after an ``axi_aclk`` edge.

In ``test_mode`` the reset input drives the reset pins directly. The bypass
mux sits after the last retiming flop of every branch, including the one
inside each partition, so a 0 shifted through a synchronizer or retiming flop
never resets a chain.

The minimum lengths below are measured at the input pins with ``clk``
running. The core reset needs four ``clk`` edges to reach every flop, and the
AXI side samples the core's state on every second edge. The AXI reset needs
up to four edges to reach the AXI flops. The minimum of 16 cycles covers
these paths with a margin and is the length that the testbench uses. Shorter
pulses are not supported.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every partition, ``reg_file``, ``link_hub``, the solver,
       ``mbist_ctrl`` and the core side of ``reg_bridge`` return to their
       reset state. Every link and register bus credit counter restarts at
       zero. ``axi_aclk`` keeps toggling and the AXI side stays out of reset.
       See Section 2.6.4 for the AXI ports
   * - ``axi_aresetn``
     - 16 ``clk`` cycles (8 ``axi_aclk`` cycles)
     - ``axi_slave`` and the AXI side of ``reg_bridge`` return to their reset
       state, with every ready and valid output low. The core is not
       affected. A request that has reached the core completes there (a write
       takes effect) and its response is discarded
   * - Both
     - 16 ``clk`` cycles of overlap
     - Both of the above. ``axi_aclk`` is held low during the overlap, and
       the divider's phase is set

2.6.4 AXI4-Lite slave
~~~~~~~~~~~~~~~~~~~~~

The slave handles one transaction at a time. Its ready outputs come from
flops and rise one ``axi_aclk`` cycle after the slave has seen the request,
because a path from an input valid to an output ready would not fit the port
budgets. A write is accepted only with ``axi_awvalid`` and ``axi_wvalid`` both
high, and ``axi_awready`` and ``axi_wready`` are raised together. When a write
and a read are both waiting, the one of the other kind than the last accepted
transaction goes first, and after reset the write goes first. The byte
address bits [1:0] are ignored.

Every transaction produces one request on the register bus. The response is
OKAY (2'b00) unless the table of Section 2.6.6 gives SLVERR (2'b10), and read
data is 0 with SLVERR. Responses follow the order of acceptance, since only
one transaction is in flight.

The AXI ports behave as follows during a reset of one domain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Behaviour at the AXI ports
   * - Core reset, no transaction in flight
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low from the
       first ``axi_aclk`` edge after the core synchronizer asserts until the
       first ``axi_aclk`` edge after the core logic has left reset. A request
       that the master holds meanwhile is accepted afterwards and completes
       normally
   * - Core reset, transaction accepted and not yet answered
     - The transaction ends with SLVERR (and read data 0). A transaction
       whose handshake falls on the ``clk`` edge at which the core logic
       enters reset is treated the same way. A write may or may not have
       taken effect, but the core reset clears the register anyway
   * - Core reset, response already presented on B or R
     - The response stays as presented until the master takes it
   * - AXI reset
     - All ready and valid outputs are low while the AXI domain is in reset.
       The master must also be in reset, since it shares ``axi_aresetn``. A
       transaction in flight is dropped on the AXI side
   * - First transaction after the AXI reset
     - Accepted normally. If a discarded request is still in the core, the
       new request waits on the bus credit until that request's response has
       returned, so it never receives the old response

2.6.5 Register bus
~~~~~~~~~~~~~~~~~~

``reg_bridge`` exchanges each request with the AXI side through a toggle flop
and held fields, and each response through a second toggle and held data.
Because ``clk_axi`` is divided from ``clk`` by a flop, every path between the
two sides is a one-cycle ``clk`` path and no synchronizer is used. While the
core is in reset the AXI side holds its toggles at their reset value, and
while the AXI side is in reset the core side follows it, so both sides agree
when the reset ends.

The bus carries ``rb_req_valid``, ``rb_req_write``, ``rb_req_addr[9:0]`` (byte
address bits [11:2]), ``rb_req_wdata`` and ``rb_req_wstrb`` towards
``reg_file``, and ``rb_rsp_valid``, ``rb_rsp_err`` and ``rb_rsp_data`` back.
Every request gets exactly one response, writes too. The bridge holds one
credit. Its counter starts at zero, ``reg_file`` grants the credit with a
single ``rb_credit`` pulse once its own reset has ended, and each response
returns it. The bridge sends a request only while it holds the credit.

2.6.6 Register map
~~~~~~~~~~~~~~~~~~

The 4 KB AXI address space is divided as shown below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Byte address
     - Target
   * - 0x000 to 0x1FF
     - Top registers, in ``reg_file``
   * - 0x200 to 0x3FF
     - Unmapped. Reads return 0, writes are ignored, response OKAY
   * - 0x400 + 0x200 c to 0x5FF + 0x200 c
     - Registers of carrier c (word offset = (address - 0x400 - 0x200 c) / 4),
       forwarded over the link as a register read or write. Writes must have
       all four strobes set, otherwise they are not forwarded and end with
       SLVERR
   * - 0xC00 to 0xFFF
     - Statistics window. A read of word w returns the statistics word w of
       the carrier, bank and part selected by ``STAT_SEL``, forwarded as a
       statistics read. Writes are ignored, response OKAY

The top registers are listed below. Write strobes apply per byte. Unlisted
addresses in the top range read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F45_5100 + ``NUM_USERS``
     - Identification and users per carrier
   * - 0x004
     - ``DIAG_LOAD``
     - RW
     - 0
     - [23:0] diagonal loading of the solver
   * - 0x008
     - ``PIVOT_FLOOR``
     - RW
     - 0
     - [23:0] pivot floor of the solver
   * - 0x00C
     - ``SOLVE_STATUS``
     - W1C
     - 0
     - [3:0] pivot floor reached, one sticky bit per carrier. A hit in the
       same cycle as a clearing write stays set
   * - 0x010
     - ``SOLVE_CYCLES_LAST``
     - RO
     - 0
     - Cycles of the last solve, from the carrier's window event at the hub
       to the grant of its ``TAPS_DONE`` write
   * - 0x014
     - ``SOLVE_CYCLES_MAX``
     - RO, WC
     - 0
     - Largest solve time since reset or since the last write to it. Any
       write to this register clears it, whatever its strobes, and a solve
       that ends in the same cycle becomes the new maximum
   * - 0x018
     - ``SOLVE_COUNT``
     - RO
     - 0
     - Windows solved, wrapping at 2^32
   * - 0x020
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] write 1 to start the memory BIST, read 1 while it runs. A start
       while it runs is ignored
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] done, [1] fail, [8:4] failing memory index (Section 2.6.8), 0 when
       no memory failed. Cleared by a start
   * - 0x030
     - ``STAT_SEL``
     - RW
     - 0
     - [1:0] carrier, [2] bank, [3] imaginary part, for the statistics window

2.6.7 Link hub
~~~~~~~~~~~~~~

``link_hub`` connects three requesters, the solver, ``reg_file`` and
``mbist_ctrl``, to the four carrier links. A requester presents one request
at a time with its carrier, operation, address and data, and the hub grants it
with ``req_ready`` in the same cycle. Each granted request is sent from a flop
on the next cycle. The link inputs are registered at the hub, and events are
passed on one cycle later to the solver and ``mbist_ctrl`` together, without
backpressure.

A request to link c is eligible only when all of these hold:

* the hub holds a credit for link c. The counter starts at zero after reset,
  gains one per ``lnk_credit`` pulse and loses one per request;
* for a read, fewer than 8 reads are outstanding on link c;
* for a read, the requester has no read outstanding on another link.

The last rule keeps each requester's responses in its own request order,
because a link returns its responses in order. The hub records the requester
of every read on a link in an 8-entry queue and routes each response to the
requester at its head. Responses are never held back.

Each link is arbitrated on its own, round robin in the order solver,
``reg_file``, ``mbist_ctrl``, starting with the requester after the last one
granted on that link. An eligible requester is therefore granted within three
grants on its link, and no requester can starve another. When requesters
collide on one carrier, every request is executed, in the order of the grants.
A software access to a carrier register thus sees the effect of every solver
request granted before it and none granted after it. In particular, the
solver's ``TAPS_DONE`` write and a software write to the same carrier take
effect in grant order, and a statistics read through the window returns the
word as it stands when the partition executes the read.

2.6.8 Memory BIST controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``MBIST_CTRL`` starts the test. ``mbist_ctrl`` first writes 1 to
register 0x40 (``MBIST_START``) of carriers 0 to 3 over the links, then runs
March C- on ``u_factor`` and ``u_rhs`` through their BIST ports, both
memories in parallel with the same addresses and data. The elements are up
w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, with all-zero and
all-one words, which takes 2,560 cycles. Read data is captured at the macro
pins and compared two cycles after the read. The controller then waits for the
MBIST done event of every carrier, reads each carrier's ``MBIST_RESULT``
(0x41) and sets ``done``. A done event that arrives while the controller is
idle is ignored.

The failing memory index numbers the 18 SRAMs as shown below. When several
memories fail, ``MBIST_STATUS`` reports the lowest index. A carrier whose
result reads not done, or fail without naming a memory, is reported as
failing in its first memory (index 4c).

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

The test overwrites every SRAM, so it must run only while every carrier is
disabled and no window is being solved. The controller does not check this.
If a carrier never sends its done event, ``done`` stays low and
``MBIST_CTRL`` reads 1 until the next core reset.
