.. ----------------------------------------------------------------------------
.. statistics.rst
.. Window statistics, sample buffer and memory ports
.. ----------------------------------------------------------------------------

2.2 Statistics
--------------

Each carrier accumulates, over every window of 1,024 chips, the 16x16
Hermitian covariance of its regressor and one pilot correlation vector per
user. The sums are exact integers. They are kept in the two statistics SRAMs
(``u_stat_re`` and ``u_stat_im``), one bank per window parity, where the
solver reads them and writes the taps back.

2.2.1 Definitions
~~~~~~~~~~~~~~~~~

The samples r_a[n] of antenna a are complex 8-bit two's complement values,
I real and Q imaginary, taken from the sample word (antenna 0 in bits 15:0,
antenna 1 in bits 31:16, I in the low byte of each). The regressor has 16
entries, y_j[n] = r_0[n-j] and y_{8+j}[n] = r_1[n-j] for j = 0 to 7. Its
delay line is cleared when ``ENABLE`` rises and shifts on every chip while the
carrier is enabled, before the first ``smp_sync`` too, so the first chips of
window 0 see the chips received ahead of the sync, or zeros.

For window k the statistics are

.. math::

   R_{ij} = \sum_{n=1024k}^{1024k+1023} y_i[n] \, y_j^*[n], \qquad
   P_u[i] = \sum_{n=1024k}^{1024k+1023} y_i[n] \, c_u^*[n - 4 - d_u]

with the reference code of Section 2.1.5. A user disabled in window k has
P_u = 0.

2.2.2 Memory layout
~~~~~~~~~~~~~~~~~~~

The real part of every word is held in ``u_stat_re`` and the imaginary part in
``u_stat_im``, at the same address. Address bit 8 is the bank, k mod 2. The
words of one bank are laid out as shown below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Word
     - Content
     - Index
   * - 0 to 135
     - R_ij, i <= j
     - j(j+1)/2 + i
   * - 136 to 135 + 16 ``NUM_USERS``
     - P_u[i]
     - 136 + 16u + i
   * - 136 + 16 ``NUM_USERS`` to 255
     - Unused
     -

Every word is a 32-bit two's complement integer. The largest term is
128 x 128 x 2 = 2^15 per chip, so a window sum stays within 2^25 and never
wraps. The solver writes the taps of window k over P_u, as 16-bit values
sign-extended to 32 bits.

2.2.3 Accumulation
~~~~~~~~~~~~~~~~~~

The chips of a window are taken in groups of four (chips 4g to 4g + 3 of the
window). After the last chip of a group, and once its reference code is in,
``stat_accum`` starts a sweep, which visits every word of the bank once. For
each word the datapath forms the products of the four chips and their sum,
reads the word, adds the sum and writes the word back. The first group of a
window writes its sums without reading, so a bank is never cleared. After
the last write of the window's last group, ``stat_mem`` asserts
``stats_done`` with the bank, and the link sends the window event.

The sample delay line holds 14 chips per antenna. The regressors of one
group span 11 of them, and up to three chips of the next group arrive while
the sweep runs. The sweep reads the line at an offset that counts those
chips, so the samples are not copied.

A covariance word passes the datapath in two cycles, chips 0 and 1 and then
chips 2 and 3, on eight real 8x8 multipliers. A correlation word needs one
cycle and no multiplier, because the parts of a code chip are +1, -1 or 0.
The sweep issues two covariance words and then one correlation word, in
five cycles, until one of the two lists is exhausted, and then the rest of
the other list. Covariance words are taken in address order, and so are
correlation words. The sweep pipeline is given below, where cycle k is the
cycle in which the word's stage-k registers hold it.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Cycle
     - Stage
   * - 0
     - Word issued from the sequence counters
   * - 1
     - Operands of two chips (covariance) or four chips (correlation)
   * - 2
     - Eight real products, or the signed code terms of a correlation word
   * - 3
     - Per-chip complex products. Port A read, on the second cycle of a
       covariance word
   * - 4
     - Sum of the two chips of this cycle
   * - 5
     - Sum of the four chips. Read data in the capture register
   * - 6
     - 32-bit addition in the result register. Port B write

The sweep timing is given below in cycles from the one in which
``smp_valid`` of the group's last chip is asserted at the port.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Event
     - 4 users
     - 5 users
     - 6 users
   * - First word issued
     - 7
     - 7
     - 7
   * - Last word issued
     - 342
     - 358
     - 374
   * - Last write of the sweep
     - 348
     - 364
     - 380
   * - ``stats_done`` (last group of a window)
     - 349
     - 365
     - 381
   * - Next sweep, chips every 96 cycles
     - 391
     - 391
     - 391

A sweep therefore leaves the pipeline within the 384 cycles of a group. The
RTL asserts that every sweep has ended 384 cycles after it started and that
no sweep starts while another is in the pipeline. Chips must not arrive
faster than one per 96 cycles. Over a group each port is busy 216 of 384
cycles at 5 users (56%) and 232 at 6 users (60%).

2.2.4 Port use and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A of both macros only reads and port B only writes. The requesters and
their ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Requester
     - Port
     - Priority
     - Halves
   * - Accumulation read
     - A
     - 1
     - Both
   * - Link statistics read
     - A
     - 2
     - The one its address selects
   * - FIR tap load
     - A
     - 3
     - Both
   * - Accumulation write
     - B
     - 1
     - Both
   * - Link statistics write
     - B
     - 2
     - The one its address selects

Read data arrives two cycles after the grant, from one capture register per
macro placed at the macro's pins. The outcome of every meeting of requests
on the statistics memory is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Accumulation and link read in one cycle
     - The accumulation is served and the link read waits
   * - Accumulation and tap load in one cycle
     - The accumulation is served and the tap load waits
   * - Link read and tap load in one cycle
     - The link read is served and the tap load waits
   * - Accumulation write and link write in one cycle
     - The accumulation write is served and the link write waits
   * - Link write, then a link read of the same word
     - The read returns the written data, because link requests are served
       in order and a write takes effect in the cycle of its grant
   * - Link read of the bank being accumulated
     - Returns a partial sum. If the accumulation writes the same word in
       the same cycle, the data is undefined
   * - Link write to the bank being accumulated
     - Not supported. The word is either added to by later groups or lost,
       depending on the cycle
   * - Tap load of a word while the link writes it
     - The tap data is undefined. The FIR loads taps only after
       ``TAPS_DONE``, which follows the solver's last tap write

While both lists run, a waiting request is served within two cycles. At 5
and 6 users the correlation words left over at the end of a sweep use every
cycle, so a request can wait up to 16 ``NUM_USERS`` - 68 cycles there (12 and
28 cycles). At 4 users covariance words are left over, which leave every
other cycle free. A bank is read and written by the solver only between its
window event and the start of the window after next, when its accumulation
begins again.

2.2.5 Sample buffer
~~~~~~~~~~~~~~~~~~~

``u_smpbuf0`` holds the chips of even windows and ``u_smpbuf1`` those of odd
windows. Word p of a window holds chip 2p in bits 31:0 and chip 2p + 1 in
bits 63:32, and it is written in the cycle after the odd chip is presented.
The FIR read port is refused (``rd_ready`` low) only in the cycle in which the
capture writes the same macro, so a read waits at most one cycle in every 96.
Read data arrives two cycles after the grant.

``chips_stored`` gives n + 1 for the newest chip in memory, where n is the
chip index of Section 2.1.1 taken modulo 2^26. It is 0 from reset, is
cleared at the sync chip that begins a run, and advances by two with every
pair written. It holds its value while the carrier is disabled, so that a
window being equalized can still read every chip already stored. A chip that is the even member of
its pair is therefore counted only after its odd partner has arrived. The FIR
compares its own chip index with ``chips_stored`` modulo 2^26.

2.2.6 Enable and reset
~~~~~~~~~~~~~~~~~~~~~~

When ``ENABLE`` falls, chip counting stops at once and no further sweep
starts. A sweep already in the pipeline completes, so the window's event is
sent only if its last group was already taken. The window in progress is
discarded. When ``ENABLE`` rises again, the delay line is cleared, the next
``smp_sync`` starts window 0 in bank 0, and its first group overwrites that
bank. A core reset clears every control register of these units. The
statistics and sample memories keep their contents but are overwritten before
they are read again.
