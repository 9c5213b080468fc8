.. ----------------------------------------------------------------------------
.. equalizer.rst
.. Equalization, despreading and symbol output
.. ----------------------------------------------------------------------------

2.4 Equalizer
-------------

The equalizer path of a partition contains ``fir``, ``despread`` and
``sym_out``. When the solver has written the taps of window k, ``fir``
filters the buffered chips of that window with each enabled user's taps,
``despread`` removes the user's code and the Walsh covers and rounds the
symbols, and ``sym_out`` sends a header word and the symbol words south.
All arithmetic up to the rounding is exact.

2.4.1 Window schedule
~~~~~~~~~~~~~~~~~~~~~

Window k closes when window k+1 starts. A write of TAPS_DONE with bank b
starts the equalization of the most recent closed window in bank b, provided
that its equalization has not started yet and its bank has not been
overwritten. A TAPS_DONE with bank b that comes after the window event of
the window in bank b (Section 2.2.3) but before that window closes is kept,
and the window's equalization starts when it closes. Any other TAPS_DONE
write is ignored, among them one for a bank whose window has not yet sent its
window event.

Each bank holds at most one window that waits for the equalizer. A window
whose taps arrive while the other bank's window is still being equalized is
queued and starts as soon as that window has ended. When both banks wait,
the older window starts first.

The equalization of a window begins with its header word. The users are then
taken in passes of two, each pass with two lanes in lockstep:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22

   * - Pass
     - Lane 0
     - Lane 1
   * - 0
     - user 0
     - user 1
   * - 1
     - user 2
     - user 3
   * - 2
     - user 4
     - user 5 (``NUM_USERS`` = 6 only)

A lane whose user is disabled in the window's saved configuration stays idle
and produces no symbols. A pass in which both users are disabled is skipped.
The chip delay d_u, the Walsh covers and the user enables are those saved
with the window (Section 2.1.6). SYM_SHIFT is sampled when the
window's header is written and holds for the whole window.

2.4.2 FIR
~~~~~~~~~

For user u of window k the lane steps over the user-chip index m = 0 to
1023. Its output chip m is taken at regressor time n::

   n = 1024 k + m + 4 + d_u

   z_u[m] = sum over i = 0..15 of conj(w_u[i]) y_i[n]

with y_j[n] = r_0[n-j] and y_8+j[n] = r_1[n-j] for j = 0 to 7, as in the
statistics. z_u[m] is exact and fits 29 bits signed. It is carried as a 30-bit
two's complement value.

Chip n of window k is stored in sample bank (n div 1024) mod 2, at word
(n mod 1024) div 2, in the upper half of the word when n is odd. For m near
1023 the lane reads up to 4 + d_u chips of window k+1 from the other bank. A
lane never reads a chip before it has been written, and both lanes wait
until their chips are stored. The first user-chips of a user with d_u below 3
need the last chips of window k-1, which are still in the other bank. In the
first window after ENABLE rises there is no window k-1, and those samples
are taken as zero. This differs from the statistics, whose delay line holds
the chips received before the first sync.

The taps of user u are read from the window's statistics bank at words
136 + 16u + i (i = 0 to 15). Bits [15:0] of the real and imaginary words form
w_u[i] as 16-bit two's complement numbers. The upper bits are not used.

Each lane computes one complex product conj(w) y per cycle, so a user-chip
takes 16 cycles and a pass takes 16,384 cycles without stalls. Loading the
replayed configuration, the 32 taps and the first eight chips of each lane,
and draining the pipeline, adds about 80 cycles per pass when the statistics
accumulation leaves every second port cycle free. The table below gives the
cycles of one window at five users.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Quantity
     - Cycles
   * - Passes (3 x 16,384)
     - 49,152
   * - Pass set-up and drain (3 x about 80)
     - about 240
   * - Solve bound
     - 16,384
   * - Close to last symbol, without backpressure
     - about 65,800
   * - Margin to the start of window k+2
     - about 32,500

2.4.3 Descrambling and despreading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replayed code of user u, c_u[1024k + m] = a + jb with a and b in
{+1, -1}, removes the scrambling::

   e_u[m] = z_u[m] conj(c_u[1024k + m])

   Re e = a Re z + b Im z,   Im e = a Im z - b Re z

The factor ``|c|^2 = 2`` is kept. Each user carries three Walsh channels, listed
below with their COVER fields and reset indices.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 12 16

   * - Channel
     - Code
     - Length L
     - COVER field
     - Reset index
     - Symbols per window
   * - Traffic (0)
     - W4
     - 4
     - [1:0]
     - 2
     - 256
   * - DRC (1)
     - W16
     - 16
     - [7:4]
     - 8
     - 64
   * - ACK (2)
     - W8
     - 8
     - [10:8]
     - 4
     - 128

Walsh chip t of index idx is W[t] = (-1)^popcount(idx AND t). Symbol j of a
channel of length L is the exact complex sum::

   s_j = sum over m = jL .. jL+L-1 of W[m mod L] e_u[m]

which fits 34 bits signed. Both parts are rounded and saturated separately::

   v = sat12((s + 2^(S-1)) >> S)   for S = SYM_SHIFT > 0
   v = sat12(s)                     for S = 0

where >> is an arithmetic shift (rounding half up) and sat12 clamps to
[-2048, 2047].

2.4.4 Symbol words
~~~~~~~~~~~~~~~~~~

Every word on ``sym_data`` is either a symbol or a header. The symbol word is
laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 50

   * - Bits
     - Field
   * - [31:29]
     - User u (0 to 5)
   * - [28:27]
     - Channel (0 traffic, 1 DRC, 2 ACK)
   * - [26:24]
     - Zero
   * - [23:12]
     - I, real part of v
   * - [11:0]
     - Q, imaginary part of v

The header word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 50

   * - Bits
     - Field
   * - [31:29]
     - 3'b111
   * - [28:25]
     - Zero
   * - [24]
     - Overrun flag (Section 2.4.6)
   * - [23:16]
     - Zero
   * - [15:0]
     - Window number k mod 65536

A window's header comes before all its symbols, and every window whose
equalization starts gets exactly one header, even when it has no enabled
user. Within one (user, channel) stream the symbols come in order of j. The
interleaving of different streams is not specified. A decoder restarts its
symbol counts at every header.

2.4.5 Symbol port and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_valid`` and ``sym_data`` come from registers at the port. A word is
transferred at a rising edge of ``clk`` at which ``sym_valid`` and
``sym_ready`` are both high. Once ``sym_valid`` is high it stays high, with
``sym_data`` unchanged, until the word is taken. The output register loads
the next word whenever it is empty or its word is being taken, so
``sym_ready`` drives the register's load enable directly and the port
carries one word per cycle.

Words wait in a 16-word FIFO. Before the FIR starts a user-chip it reserves
FIFO space for every symbol that this user-chip completes (up to three per
lane), and a header reserves one word. A user-chip that cannot reserve its
space waits, so the FIR stalls while the FIFO is full and no word is lost
through backpressure. A header always waits for space and is never dropped.

2.4.6 Overrun
~~~~~~~~~~~~~

Window k must be equalized before window k+2 starts, because window k+2's
chips overwrite bank k mod 2. If window k has closed and its equalization has
not ended when window k+2 starts, window k is overrun. A window whose last
pass has issued all its user-chips counts as ended. An overrun has these
effects:

* a window being equalized stops at once, and its remaining symbols are not
  produced;
* a closed window that has not started is dropped and gets no header;
* STATUS.overrun is set (sticky, cleared by writing 1);
* bit [24] of the next header word is set. A window overrun while its own
  header still waits for FIFO space sends that header without the flag, and
  the flag goes into the header after it.

The same applies, earlier, when a pass needs one of the last chips of window
k-1 (a user with d_u below 3) after window k+1 has already overwritten it.
User-chips that had started before the overrun still complete, and their
symbols are sent. Every symbol that is sent is correct, so each stream of an
overrun window is a prefix of the full stream, and its length is not
specified. Words already in the FIFO leave normally.

2.4.7 Enable
~~~~~~~~~~~~

When ENABLE falls, a window being equalized goes on with the chips already
stored. No chips arrive while ENABLE is low, so a pass that waits for a chip
of the next window that has not arrived stays stopped until ENABLE rises
again. When ENABLE rises, a window being equalized stops without an overrun,
the equalizer's queue is cleared, including closed windows that still wait
for their taps, whose TAPS_DONE is then ignored, and chip counting starts
again at the next sync. Words already in the symbol FIFO leave normally.
