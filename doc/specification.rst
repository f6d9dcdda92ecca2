Ratsnake-XPIC specification
===========================

Ratsnake-XPIC cancels cross-polar interference for the two co-channel
carriers of a dual-carrier microwave backhaul modem. Each carrier arrives on
both polarizations (H and V), so the block carries four symbol streams of
35 Msym/s each. Every stream is served by one polarization partition,
``xpic_polarization``, which is hardened once and placed four times. The top
level, ``ratsnake_xpic``, holds the frame and mode trackers, the pair control,
the two partner exchanges, the configuration port and the register bank.

The design runs on IHP SG13G2 at 140 MHz (``core_clk``, slow corner 1.08 V,
125 C). The demodulators deliver symbols on ``rx_clk`` (112 MHz), which is
asynchronous to ``core_clk``.

Streams and pairs
-----------------

Stream numbering is fixed everywhere.

.. list-table::
   :header-rows: 1

   * - Stream
     - Carrier
     - Polarization
     - Partner
     - Instance
   * - 0
     - 0
     - H
     - 1
     - ``u_polarization0``
   * - 1
     - 0
     - V
     - 0
     - ``u_polarization1``
   * - 2
     - 1
     - H
     - 3
     - ``u_polarization2``
   * - 3
     - 1
     - V
     - 2
     - ``u_polarization3``

The transmitter starts the frames of a carrier's two polarizations on the
same symbol with the same sequence number. Each polarization picks its own
modulation mode for every frame, so the two switch independently on their
frame boundaries.

Symbol word and modes
---------------------

The demodulator word is 32 bits and is stored in the input buffer exactly as
it arrives.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``sof``
     - first symbol of a frame
   * - 30:28
     - ``seq``
     - frame sequence number, counts modulo 8
   * - 27:24
     - ``mode``
     - modulation mode of the frame
   * - 23:12
     - ``i``
     - in-phase sample, two's complement
   * - 11:0
     - ``q``
     - quadrature sample, two's complement

``seq`` and ``mode`` are read only from words with ``sof`` set. In other
words the two fields are carried to the output unchanged and otherwise
ignored. The FEC output word has the same layout, with the cancelled I and Q
in bits 23:0 and bits 31:24 copied from the input word.

Modes 0 to 9 are QPSK, 16, 32, 64, 128, 256, 512, 1024, 2048 and 4096-QAM.
Codes 10 to 15 are tag errors. A frame whose ``sof`` word carries a code of
10 or more keeps the mode in use, and the tracker counts a tag error.

A frame is at least 64 symbols long. A shorter frame sets the stream's
short-frame status bit. Cancellation across a frame shorter than 64 symbols
is not specified, but no symbol is lost or duplicated. The minimum follows
from pairing on a 3-bit ``seq``: 200 symbols of skew, plus the few symbols
that the lagging buffer holds, must stay under four frames.

Constellations and level spacing
--------------------------------

Points lie on a grid of odd multiples of the half spacing ``h``, so adjacent
levels are ``2h`` apart. A square mode has ``K`` levels per axis. A cross
mode is a square of ``K`` levels per axis with a ``c`` by ``c`` block of
points removed at each corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Points
     - ``K``
     - ``c``
     - ``E``
     - ``f``
     - ``h``
     - Peak level
   * - 0
     - 4
     - 2
     - 0
     - 5
     - 1
     - 768
     - 768
   * - 1
     - 16
     - 4
     - 0
     - 4
     - 1
     - 384
     - 1152
   * - 2
     - 32
     - 6
     - 1
     - 4
     - 0
     - 256
     - 1280
   * - 3
     - 64
     - 8
     - 0
     - 3
     - 1
     - 192
     - 1344
   * - 4
     - 128
     - 12
     - 2
     - 3
     - 0
     - 128
     - 1408
   * - 5
     - 256
     - 16
     - 0
     - 2
     - 1
     - 96
     - 1440
   * - 6
     - 512
     - 24
     - 4
     - 2
     - 0
     - 64
     - 1472
   * - 7
     - 1024
     - 32
     - 0
     - 1
     - 1
     - 48
     - 1488
   * - 8
     - 2048
     - 48
     - 8
     - 1
     - 0
     - 32
     - 1504
   * - 9
     - 4096
     - 64
     - 0
     - 0
     - 1
     - 24
     - 1512

The half spacing is held as an exponent ``E`` (3 bits) and a fraction bit
``f`` in the per-mode scale table, with

    ``h = (f ? 24 : 16) << E``

The reset values above give nearly equal average power in every mode, within
1.3 dB, and keep every point within 1512 of zero, so a 12-bit sample has
headroom for noise and interference. ``K`` and ``c`` are fixed by the mode.
Software may rewrite the scale table, for example to follow another AGC
target, and then owns the headroom.

Shift-and-add rescale
---------------------

A value ``x`` in the scale of mode ``a`` is brought to the scale of mode
``b`` by the ratio ``h_b / h_a``. With ``k = E_b - E_a`` the ratio is a power
of two times 1, 3/2 or 2/3, and is applied as at most three signed powers of
two:

.. list-table::
   :header-rows: 1

   * - ``f_a``
     - ``f_b``
     - Ratio
     - Shift-and-add form
     - Error of the form
   * - equal
     - equal
     - ``2^k``
     - ``t(k)``
     - 0
   * - 0
     - 1
     - ``1.5 * 2^k``
     - ``t(k) + t(k-1)``
     - 0
   * - 1
     - 0
     - ``0.6667 * 2^k``
     - ``t(k-1) + t(k-3) + t(k-5)``
     - -1.5625%

Each term is ``t(p) = x << p`` for ``p >= 0`` and ``t(p) = x >>> -p``
(arithmetic shift, rounding toward minus infinity) for ``p < 0``. The sum is
saturated to 16 bits signed. The truncation of each right shift adds up to
one least significant bit per term on top of the error of the form. We use
the same function, written ``rescale(x, a, b)`` below, in the partner
exchange and in the own-switch rescale of the delay line.

In the exchange the function spans the two transport cycles. The exchange
register holds the shifted sum (20 bits) and the count of carries lost at
the cut (0 to 2) for each axis. The count is taken off and the result is
saturated after the register, on the way to the partner's ``partner_in_``
register. The lookup and the shift-and-add follow the partition's output
register, whose path starts late at the end of its clock tree, while the
path out of the exchange register is otherwise a spine crossing.

The step correction ``c`` of each reference (see Update) is looked up from
the same two registered modes, beside the shift-and-add. Frames are longer
than ``NTAPS`` and the window starts again at every formation, so it holds
at most the partner's current and previous mode: the exchange keeps the
previous mode's ``g`` and a count of partner symbols since the change. Its register is on the ungated clock and
loads in the same cycle as the exchange register. It drives
``partner_in_step`` with no logic after it.

Canceller
---------

Let ``y(n)`` be stream s's symbol n and ``z_p(j)`` the partner's combiner
output for its symbol j. All values are complex with integer I and Q.

Reference
   ``r(j) = rescale(z_p(j), mode_p(j), mode(j+1))`` when partner symbol j was
   read paired, and 0 otherwise. ``mode_p(j)`` is the partner's mode of its
   symbol j and ``mode(j+1)`` the receiver's mode of its own symbol j+1, the
   first of its symbols to use ``r(j)``.

Step correction
   ``c(j) = max(g(mode_p(i))) - g(mode(j+1))``, sent by the exchange with
   ``r(j)``, where ``i`` runs over the last ``NTAPS`` partner symbols read
   paired up to ``j`` since the pair formed, the symbols whose references
   symbol ``j+1``'s filter uses, and ``g`` is from the table below the step
   table. It lies between -10 and +10.

Filter
   ``NTAPS`` complex taps ``w_k`` (16-bit I and Q, value ``W / 2^15``). Tap
   ``k`` multiplies ``r(n-1-k)``::

      acc_i = sum_k (w_k.i * r(n-1-k).i - w_k.q * r(n-1-k).q)
      acc_q = sum_k (w_k.i * r(n-1-k).q + w_k.q * r(n-1-k).i)
      f.i   = (acc_i + 2^14) >>> 15
      f.q   = (acc_q + 2^14) >>> 15

Combiner
   ``z(n) = sat12(y(n) - f)`` on each axis, saturated to 12 bits signed.
   A symbol that is not read paired, or whose stream has cancellation
   disabled, has all references at zero, so ``z(n) = y(n)``.

Slicer
   Per axis, with ``h`` of the symbol's mode::

      j = floor(x / (2h)), clamped to [-K/2, K/2 - 1]
      u = 2j + 1

   For a cross mode, when ``|u_i| > K-1-2c`` and ``|u_q| > K-1-2c`` the point
   lies in a removed corner. If ``|z.i| >= |z.q|`` then ``u_q`` becomes
   ``sign(u_q) * (K-1-2c)``, otherwise ``u_i`` does. The decision is
   ``d = (u_i * h, u_q * h)``. The division is exact, so ``floor`` is the
   true floor of the rational value, for negative ``x`` too.

Error quantizer
   ``e = d - z`` on each axis, then::

      f = 0:  e_q = sat8((e * 4) >>> E)
      f = 1:  e_q = sat8((e * 683) >>> (8 + E))

   which is ``64 * e / h`` (683/256 stands for 8/3, 0.05% high). ``sat8``
   saturates to [-128, 127].

Update
   A delayed LMS with delay ``D = 3`` symbols. The update from symbol ``m``
   uses its quantized error ``e_q(m)`` and the references that its filter
   used::

      p_k.i = e_q(m).i * r(m-1-k).i + e_q(m).q * r(m-1-k).q
      p_k.q = e_q(m).q * r(m-1-k).i - e_q(m).i * r(m-1-k).q
      w_k   = sat16(w_k - ((p_k + bias) >>> s))

   on each axis, with ``bias = 2^(s-1)`` (0 when ``s = 0``) and the step
   shift::

      s = clamp(STEP[mode(m)] + c(m-1), 0, 31)

   ``STEP[mode(m)]`` is the step table's entry for the own mode of symbol
   ``m``. ``c(m-1)`` is the correction that came with ``r(m-1)``, the newest
   reference of symbol ``m``'s filter, and is 0 when partner symbol ``m-1``
   was not read paired. Since a ``STEP`` entry is at most 15, ``s`` is at
   most 25.

   The update is applied after the filter of symbol ``m+D`` and before the
   filter of symbol ``m+D+1``, so symbol ``n`` uses taps that hold every
   update from symbols up to ``n-1-D``.

   An update is made only when symbol ``m`` was read paired, cancellation is
   enabled and adaptation is not frozen for the stream, and no own mode
   switch falls on symbols ``m+1`` to ``m+D`` (see below).

The updates of the last D symbols read before a stream stops may or may not
have reached the taps while the stream waits. A readback of active taps is
exact once D more symbols have been read, or while adaptation is frozen.

The delay line holds ``NTAPS + D`` references, since the update of symbol
``m`` still needs ``r(m-NTAPS)`` when symbol ``m+D`` is filtered.

``NTAPS`` is a parameter of ``xpic_polarization`` (range 6 to 10). It is set
to 8 from the first synthesis; the run record of the trial netlist gives the
cell counts behind that choice.

Step table reset values
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``STEP``
     - 10
     - 10
     - 11
     - 11
     - 12
     - 12
     - 13
     - 13
     - 14
     - 14

The table sets the step for a partner in the same mode. A denser mode has a
smaller ``h``, so the same physical residual gives a larger ``e_q``. The
larger shift keeps the adaptation rate about equal.

The reference is in the receiver's scale, so its power is about
``E|u_p|^2 * h^2``, with ``E|u_p|^2`` the mean of ``|u|^2`` over the
partner's points (``u`` the odd level indices), while ``e_q`` is about
``64 * e / h``. The loop gain per tap is then about
``h * E|u_p|^2 / 2^(s+9)``, and the partner's mode alone would change it by
a factor of 1365 between QPSK and 4096-QAM. Under the delayed update such a
spread leaves some pairs of modes unstable and others too slow to cancel.
The correction ``c`` divides the gain by about ``E|u_p|^2`` and multiplies
it by the own ``E|u|^2``, so every pair of modes adapts with about the loop
gain of equal modes, which the step table sets. The largest ``g`` in the
window is taken because, just after the partner switches to a sparser mode,
the filter still holds references of the denser one, whose power is up to
1365 times larger. With coupling more than about 15 dB under the noise, a
dense own mode beside a QPSK or 16-QAM partner can add a little gradient
noise (up to 3.7 times the coupling's power at 6 LSB rms of noise), which is
the usual LMS misadjustment at the rate of equal modes.

``g(m)`` is ``log2(E|u|^2)`` of mode ``m``, rounded to the nearest integer.

.. list-table::
   :header-rows: 1

   * - Mode
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``E|u|^2``
     - 2
     - 10
     - 20
     - 42
     - 82
     - 170
     - 330
     - 682
     - 1322
     - 2730
   * - ``g``
     - 1
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11

Mode switches
-------------

Own switch
~~~~~~~~~~

A switch is a ``sof`` word with a valid mode code that differs from the mode
in use. Let symbol ``n`` be that word, with old mode ``a`` and new mode
``b``. At the boundary between symbols ``n-1`` and ``n``:

1. The update that falls due there (from symbol ``n-1-D``) is applied to the
   taps as usual.
2. The taps are written back as the snapshot of mode ``a``, and the valid bit
   of mode ``a`` is set.
3. The taps become the snapshot of mode ``b`` if its valid bit is set.
   Otherwise the taps are kept as they are, since they are the best estimate
   of the cross coupling, which does not depend on the mode.
4. The updates from symbols ``n-D`` to ``n-1`` are applied to neither bank.
   Their errors were measured in mode ``a`` units and would otherwise reach
   the taps of mode ``b``.
5. Every reference in the delay line that was made for mode ``a`` (all of
   ``r(n-2)`` and older) becomes ``rescale(r, a, b)``. ``r(n-1)`` and
   ``c(n-1)`` were made for mode ``b`` by the exchange, since symbol ``n``
   is their first user.

So the snapshot written back is exactly the taps in use at the swap, and the
first symbol of the new frame uses only new-scale references.

The hardware reads the look-ahead word L = 16 symbols ahead, so it sees the
switch at least 16 slots early. It prefetches the snapshot of mode ``b`` into
a shadow bank, swaps the banks at the boundary, and writes the old bank back
afterwards. The pipeline never stalls for a switch.

Partner switch
~~~~~~~~~~~~~~

The partner's side of the exchange ratio and of the step correction follows
the mode carried with each partner symbol, so it changes on the first symbol
of the partner's new frame. The receiver needs no action.

Snapshot memory
~~~~~~~~~~~~~~~

The tap SRAM (64 words of 64 bits) holds one snapshot per mode, two taps per
word, ``ceil(NTAPS/2)`` words per mode starting at address
``mode * ceil(NTAPS/2)``.

.. list-table::
   :header-rows: 1

   * - Bits
     - 63:48
     - 47:32
     - 31:16
     - 15:0
   * - Word ``w``
     - tap ``2w+1`` Q
     - tap ``2w+1`` I
     - tap ``2w`` Q
     - tap ``2w`` I

Ten valid bits, one per mode, are kept in flip-flops and cleared by a
``core_clk`` reset, so power-up contents of the SRAM are never restored. A
reset of ``rx_clk`` alone keeps them.

Input buffer and look-ahead
---------------------------

Each partition's input buffer is a two-port 256x32 SRAM, written on port A
in the ``rx_clk`` domain and read on port B in the ``core_clk`` domain. The
write side holds the input register, the binary and Gray write pointers and
the full flag. The read side holds the synchronized write pointer, the read
pointer and the fill level. Only the words (through the SRAM) and the Gray
pointers (through two-flop synchronizers) cross between the clocks. A word's
tags become visible to the core side only through the write pointer that
covers it.

The write side refuses words (``rx_ready`` low) while its own count of words
in the buffer is 248 or more, so that up to eight words already in flight
through the edge registers still find room. At least 200 symbols of feeder
skew, the lagging stream's readable fill of 17, a pair's backlog of at most
15 (see Pairing) and short-term rate jitter fit in the rest.

A symbol is readable when the buffer holds more than L = 16 symbols, so that
the look-ahead word 16 places ahead is written. The last 16 symbols of a
stream that stops stay in the buffer until the stream resumes or the buffer
is flushed by a reset. They are delivered first when it resumes. A stream
that stops has lost its link, so these symbols are stale by then, but none
is dropped.

The demodulator's long-term symbol rate must not exceed ``core_clk / 4``
(35 Msym/s). A source above that fills the buffer. Words offered while
``tready`` is low are counted as lost, and the pair is formed again on the
next common frame.

Slot timing
-----------

Each partition processes at most one symbol per four ``core_clk`` cycles.
The top runs one free-running slot counter for all four streams and issues
at most one read per stream per slot, in the same cycle for both streams of
a pair, so a pair stays in step. The partition's status outputs (ready,
head tags) reflect a read three cycles after the read request reaches the
partition, and the top issues the next read four cycles after the last at
the earliest.

Partner loop
~~~~~~~~~~~~

A partition's combiner register loads symbol n four cycles after its
partner's loads symbol n-1, which tap 0 needs. The loop from one combiner
register to the partner's combiner register is four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - combiner register of stream s (drives ``partner_out_``)
   * - 1
     - exchange register in the top (shifted sum and lost carries), and the
       step correction register beside it
   * - 2
     - ``partner_in_`` register of the partner (input of the tap-0 multiplier), after the top's lost-carry correction and saturation
   * - 3
     - tap-0 complex product in carry-save form
   * - 4
     - combiner register of the partner

Every other tap is multiplied and accumulated earlier in the slot. The
testbench measures ``partner_loop_cycles`` (combiner to combiner) and
``partner_transport_cycles`` (combiner to ``partner_in_`` register).

Pairing
-------

Each carrier has a pair controller in the top. It reads the two streams of
the pair in step, symbol for symbol, from the first frame start with the same
sequence number in both buffers, and adapts only while the pair holds. It
decides once per slot. A flush of either stream that is seen in any cycle
since the last decision counts at the next one, so an rx reset of the
minimum length always breaks the pair.

The position of a stream is the ``seq`` of the last frame start read from
it, paired or not. It is known from that read until the stream is flushed or
declared absent.

Paired
   In every slot where both streams are readable, both head symbols are read
   with cancellation. If the two heads disagree (one has ``sof`` and the
   other not, or both have ``sof`` with different ``seq``), the pair breaks
   and both symbols of that slot are read without cancellation. If one
   stream is readable and the other not, the slot is skipped for both: the
   pair waits for the other stream. The wait ends at the latest in the
   sixteenth such slot in a row, and earlier once the backlog (below),
   counting the waits before that slot, reaches 15. In the slot that ends it the other stream is declared
   absent, the pair breaks, the readable stream's head is read without
   cancellation, and the other stream gets ``tracker_cancel`` alone. The
   readable stream then goes on without cancellation.

Unpaired
   A stream whose head is not a frame start is read whenever it is readable.
   A stream whose head is a frame start holds there only while its partner
   is known to be behind, and otherwise reads on. So only the leading stream
   ever waits, and the lagging one builds no backlog that the skew would
   have to fit beside. With ``k`` the ``seq`` of the stream's head:

   - the partner's head is a readable frame start with ``seq`` j: with
     ``d = (k - j) mod 8``, 0 forms the pair and both are read with
     cancellation, 1 to 3 hold the stream while the partner reads on, 5 to 7
     let the stream read on, and 4 lets both read on;
   - otherwise the stream holds when the partner's position is known and
     ``(k - position) mod 8`` is 1 to 4, or when nothing has been read from
     the partner since its position was lost and it is not declared absent.
     It reads on when the partner is ahead, or is being read before its
     first frame start.

   A stream that holds with its partner unreadable waits in the same way.
   The wait ends at the latest in the sixteenth slot in which the stream
   would hold with the partner unreadable, counted since the partner was
   last readable, and earlier, while the partner's position is known, once
   the backlog reaches 15. In the slot that ends it the partner is declared
   absent and the stream reads on, and the partner's position is forgotten.
   The partner is present again as soon as it is readable. The hold of that slot still
   takes it as declared absent. An rx reset keeps the count and the
   declaration. The words that a stream holds when it is declared absent
   are read as if inside a frame: they never hold, pair or set its position,
   since a frame start among them is older than anything its partner reads
   afterwards and its ``seq`` could alias. A frame start whose ``seq`` is not
   one more than the stream's position is read as inside a frame too, and
   the position is lost, so a single wrong ``seq`` cannot make a stream
   hold for a whole frame.

Backlog
   The streams are read at most once a slot, which is the source rate, so
   a word that a stream gains while it waits for an unreadable partner
   never drains. A wait ended by a declaration of absence was for words
   that never come, and the formation after the partner returns puts the
   same gain into the lagging stream's fill as well. The pair controller
   therefore bounds what waits add. The backlog is the smaller of the two
   fills at the pair's last measuring read, less 17 (the fill at which a
   stream is just readable), plus the waits since that read: the slots the
   pair skipped, and the slots in which an unpaired stream held with the
   partner's position known and the partner unreadable. A measuring read
   is a read at which neither fill is lower than at the decision before,
   and which is either a paired read (a formation included) or an unpaired
   read of a stream whose partner holds for it at a frame start. The
   second kind matters for a source slower than ``core_clk / 4``: its
   stream is unreadable in some slots of its partner's hold, and those
   slots add to the holding stream only words of the skew, which the
   formation measures. Without it they would add up over the hold and over
   every later hold, since no paired read comes to clear them, and the pair
   would never form. A stream whose source has stopped is still
   read paired while it drains to 17 words, against words that its partner
   keeps, and its falling fill would hide the backlog. A hold for a
   partner whose position is unknown is no wait of the backlog, since that
   partner has not been read since its position was lost, and is bounded
   by its 16 slots. A flush of either stream sets the backlog to 0.

   A first dropout adds at most 15 words. Once the backlog stands at 15,
   any number of further dropouts of either stream adds nothing: each
   declares the partner absent in the slot in which it becomes unreadable.
   With 200 symbols of skew the leading buffer then holds the skew, the 17
   words of the lagging stream's readable fill, the 15 of the backlog and
   the few in flight, under the 248 at which the write side refuses. A
   backlog of 15 also ends every later short gap of a partner with a break,
   and the pair forms again on the next common frame. A source slower than
   ``core_clk / 4`` drains the backlog once the pair has formed, and the
   full wait returns.

When a pair forms, the references of both delay lines are cleared, including
those that updates still pending need, so those updates change nothing. The
partner's earlier symbols were not read in step. This holds for every
formation after every break, whether or not the stream was read unpaired in
between. Taps, snapshots and modes are kept. Symbols read without
cancellation use references of zero and make no update.

A stream whose cancellation is disabled in the control register still pairs,
and its partner's reference still flows, but its own symbols leave with
references of zero and no update.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are active low. Each asserts asynchronously
and is released through a two-flop synchronizer in every level that uses it.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - Everything is cleared: buffers, pair state, delay lines, taps,
       snapshot valid bits, registers, counters, the configuration port.
       Every ``tready`` of the block is low.
   * - ``rx_rst_n`` low alone
     - The four input buffers are flushed and every pair breaks. Taps,
       snapshots and their valid bits, the mode in use, registers and
       counters are kept. The demodulator ``tready`` outputs are low. The
       configuration port keeps working.
   * - Release of either
     - Each pair forms again by the rules of pairing: on the first common
       frame start when both demodulators restart on it, otherwise on the
       first one that the leading stream reaches after the lagging stream
       has passed a frame start.

The write side of every input buffer is reset by either reset: it takes the
AND of the two raw resets through its own ``rx_clk`` synchronizer, so the
write pointer clears at once. On the read side the ``rx_rst_n`` assertion
also passes through a two-flop ``core_clk`` synchronizer. The read side then
stops reading at a slot boundary, ignores the incoming write pointer, and
clears its read pointer, synchronized write pointer and head registers
synchronously. So no ``core_clk`` register that survives the reset is ever
clocked while its inputs change asynchronously, and the taps cannot be left
half updated. Words written after the write side is released and before the
read side is released stay in the buffer and are read afterwards.

``tready`` of a demodulator input is low while either domain behind it is in
reset and while its buffer is full. ``s_axis_cfg_tready`` and
``m_axis_cfg_tvalid`` are low while ``core_clk`` is in reset.

Configuration packets
---------------------

Packets arrive in band on ``s_axis_cfg``. A packet is a byte string sent
least significant byte first on the 32-bit word path, ended by ``tlast``.
Its last word holds 1 to 4 valid bytes (``tkeep`` is 1, 3, 7 or F). Every
other word has all four. The last four bytes are a CRC-32 of the rest.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode
   * - 1
     - tag, echoed in the response
   * - 2, 3
     - register address, low byte first
   * - 4 ...
     - payload (depends on the opcode)
   * - last 4
     - CRC-32, low byte first

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Length in bytes
     - Response data words
   * - 0x01
     - write
     - 1 to 8 words, written to ``address`` and up
     - 8 + 4N
     - none
   * - 0x02
     - read
     - one byte, the count N (1 to 16)
     - 9
     - N registers from ``address`` up
   * - 0x03
     - tap readback
     - one byte stream (0 to 3), one byte bank (0 active taps, 1 to 10
       snapshot of mode bank-1)
     - 10
     - NTAPS words, tap k in word k, I in bits 15:0 and Q in 31:16
   * - 0x04
     - clear status
     - three bytes, a mask of status bits to clear, low byte first
     - 11
     - one word, the status before clearing

CRC-32 is the IEEE 802.3 one: reflected polynomial 0xEDB88320, initial value
all ones, final inversion. The decoder runs the CRC register over every byte
of the packet, its CRC included, and accepts the packet when the register
then holds the residue 0xDEBB20E3. The CRC is computed a word at a time in
parallel form, as in "Parallel cyclic redundancy check algorithm", section
2.1, with one matrix for each of 1, 2, 3 and 4 valid bytes. Section 3.3 of
that article handles the partial last word by padding with zeros and going
back. We use the four matrices instead, since at 32 bits they are small
and need no extra pipeline stage.

A packet is handled only after its CRC has been checked. Write data is held
in an eight-word buffer until then.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - bad CRC, or fewer than 8 bytes
     - dropped, no response, bad-CRC counter incremented
   * - good CRC, unknown opcode
     - response with status 1, malformed counter incremented
   * - good CRC, wrong length for the opcode, N out of range, stream or
       bank out of range
     - response with status 2, malformed counter incremented
   * - good CRC, an address not defined or not writable
     - response with status 3, nothing written, malformed counter
       incremented
   * - good CRC, correct
     - executed, response with status 0

A response is whole words: a header word, the data words and a CRC-32 word
over the header and data bytes, with ``tkeep`` all ones and ``tlast`` on
the CRC word. The header holds ``opcode | 0x80`` in byte 0, the tag in byte
1, the status in byte 2 and the number of data words in byte 3. While a
response is being sent, and while ``m_axis_cfg_tready`` holds it back, the
decoder takes no new packet (``s_axis_cfg_tready`` low).

The register bank sits at the die centre, far from the encoder in the stem,
so it registers the words of a read before they leave it. It has two read
registers, which take the data words in turn, and the decoder reads each
register ahead of its response word:

- data word 0 is read at the clock edge that loads the header into the
  output register,
- data word 1 is read at the next edge,
- data word k, from 2 on, is read at the edge after the one that loads word
  k-2 into the output register.

Without back-pressure every register is therefore read exactly one cycle
before its own word is loaded into the output register. While
``m_axis_cfg_tready`` holds the port, the reads run at most two words ahead
of the word in the output register. A counter read by a multi-word read is
sampled word by word at these edges. A clear-status packet reads
``STATUS`` and clears it at the same edge, the one that loads its header.
Reading ahead hides the register's cycle, so a data word is always ready
when the encoder can take it.

A tap readback does not pass through the read registers. The decoder
requests tap k only once the answer to tap k-1 has arrived, and collects all
NTAPS words in its buffer before the header is sent, so back-pressure on the
response does not move the sampling. Active taps are sampled one at a time
while the canceller runs, so a readback is coherent only while adaptation of
that stream is frozen or the stream is idle. A snapshot readback reads the
tap SRAM in cycles that the mode-switch control leaves free. A snapshot
whose valid bit is clear reads as zeros, so power-up contents of the SRAM
never leave the block. When a switch needs the SRAM, the switch goes first
and the readback waits.

Registers
---------

Registers are 32 bits wide with 16-bit word addresses. Undefined bits read
as 0. The table in the interface document gives reset values and access.

Floorplan
---------

The die is a landscape rectangle of about 1.3:1. A spine runs west to east
across the middle, with the four partitions in a 2x2 grid above and below
it: stream 0 northwest, stream 1 southwest, stream 2 northeast, stream 3
southeast. The north row is placed R0 and the south row MX, so every
partition's pins face the spine and a pair's exchange pins line up in x. The
spine is a T: its stem runs from the die centre down to the south edge
between the south partitions and holds the configuration decoder, the
response encoder and their edge registers.

First sizes, before the first synthesis:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Partition cells
     - 16,000 cells at 17.5 um2 with scan flops
     - 280,000 um2
   * - Partition SRAMs
     - 702.83 x 136.97 + 784.48 x 64.36
     - 146,760 um2
   * - Partition outline
     - (280,000 + 146,760) / 0.52
     - about 820,000 um2, 1040 x 790 um
   * - Spine and stem
     - 11,000 cells at 52% plus the edge register rows
     - about 170 um high over the full width, stem 100 um wide
   * - Clock strip
     - trunk and buffers west of the west partitions
     - 40 um wide
   * - Die
     - 40 + 2 x 1040 + 30 + 2 x 50 margins by 2 x 790 + 170
     - about 2250 x 1730 um (3.9 mm2)

Inside a partition the SRAMs form a strip along the outer edge, away from the
spine. The input buffer SRAM is outermost, with its pins on its lower edge on
Metal2 facing a pin channel. The tap SRAM follows, pins facing the logic.
The channel holds the input buffer's pin registers (read-data capture flops
under their pins with no logic between, and the write and address
registers). About 90 nets leave it at its two ends. At the 0.42 um Metal3
pitch with half the tracks usable, 90 nets need about 76 um of track
height on one layer, or 38 um on Metal3 and Metal5 together. With the
capture flop rows and margin we size the channel at 55 um. The logic fills
the rest toward the spine edge.

The plain channel between the two north partitions is at most 30 um. The
rx input registers and error-return output registers sit at the west end of
the spine, the FEC output registers and scan pins at the east end, each
exchange between its pair, and the trackers and register bank around the die
centre. Both levels route signals on Metal1 to Metal5. The partition's
straps are Metal5 (horizontal, crossing the SRAMs' Metal4 supply pins) and
TopMetal1 (vertical), with its supply pins on TopMetal1. The top adds
TopMetal2 straps and joins the partitions from them.

Static IR drop is shared as 2.0% for the partition and 1.0% for the top, 3%
per rail together, since the drops of the two levels add.

The outline was recomputed from the first synthesis. The partition came to
about 44,000 logic cells and 516,000 um2 of logic (three times the first
estimate, mostly the four complex multiplier lanes), so at 52% with its scan
flops and SRAMs it needs 1.36 mm2 of core. We kept the die at 1.3:1 rather
than the partition width near 1040 um, which would have made the die
portrait.

.. list-table::
   :header-rows: 1

   * - Item
     - Size, fixed at RTL freeze (commit cd92233)
   * - Partition outline
     - 1352.16 x 1020.60 um (1,380,014 um2), pin channel 56.6 um
   * - Spine
     - 200.34 um high across the die, sized from the nets that cross it
   * - Stem
     - 128.64 um wide, from the spine to the south edge
   * - Clock strip
     - 40.32 um wide, west of the southwest partition
   * - North channel
     - 29.76 um, between the two north partitions
   * - Die
     - 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2

The north row is 98.88 um shorter than the south row, because the stem is
wider than the north channel, and that length is left empty at the north
row's two outer ends (49.44 um beyond the clock strip's column in the west,
and 53.28 um to the die edge in the east, which holds the 3.84 um edge
margin).

The floorplan keeps the stem and the spine at these sizes and fails when a
need exceeds them. The configuration logic has grown since the freeze (the
one-hot readback select), so the stem's cells stand at 52.8% of its area
rather than 52%. We allow up to 57% there, the same 5 points that the
partition's utilization is allowed.

The outer ends lie between a partition and the die's edge, so they are not
plain channels, and the 30 um limit holds the north channel alone. The stem
keeps its width for these reasons:

- It holds the configuration decoder, the response encoder and their edge
  registers, and those cells already fill 52.8% of it. At the 57% allowed,
  the stem could narrow by about 9 um only.
- Both rows span the same die, so a narrower stem alone moves the same length
  to the south row's outer ends. Only a narrower die gains the area, and at
  9 um that is about 0.02 mm2, for a new outline after the freeze.

The top's own utilization is reported rather than held to 52%. Its spine is
sized from the nets that cross it and its stem from the configuration logic,
so its cells fill under a third of the core less the partitions (28.7% at
placement in the builds of 1dc90c7 and 6537f81).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 7.142 ns (140 MHz)
     - south edge at the southwest corner
     - everything but the write sides
   * - ``rx_clk``
     - 8.928 ns (112 MHz)
     - west edge
     - the top's rx input registers and lost counters, the four write sides

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in every mode. In
the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
40 ns. Test mode bypasses the reset synchronizers of both levels, so a reset
port reaches the flops' reset pins directly (``core_rst_n`` every flop that
it clears, both ports the write sides). The tester changes the reset ports
only at a falling edge of the shift clocks, half a period before the next
rising edge, and the shift constraints time a release that way. Every scan
chain stays inside one clock domain.

The ``core_clk`` trunk runs north in the clock strip west of the southwest
partition, east along the spine centre to the die centre, and splits into an
H to the four partitions' clock pins at the middle of their spine edges. It
is about 2.6 mm long and is routed on Metal4 and Metal5 at double width and
spacing above the last buffer level. The insertion cap of 4.6 ns is split as
at most 2.2 ns for the top trunk and 2.0 ns inside a partition, leaving
0.4 ns. Skew of at most 0.7 ns is measured flat over every register and SRAM
clock pin of all five instances.

Timing budgets
--------------

The period of 7.142 ns less 0.21 ns of uncertainty leaves 6.93 ns. The slow
corner's late cell derate is 1.0815 (5% OCV times 3% aging) and the early
derate 0.95, with 5% on nets both ways. That leaves about 6.4 ns of
slow-corner delay per stage, clock to output and setup included.

An SRAM read takes 5.39 ns clock to output at the slow corner, 5.83 ns
derated. With 0.26 ns of capture setup, 0.84 ns remains for the wire, local
skew and clock-path OCV, so no logic is allowed on a read path, and each
SRAM's clock pin must arrive no later than its capture flops (within
0.1 ns). Each SRAM read port has its own clock branch in the partition.
After routing, the partition's ECO gives the SRAM pin its own small leaf and
buffer, which places it 0.03 to 0.08 ns ahead of its capture flops at the
slow corner.

The canceller's multiplier and adder trees are pipelined in stages of at most
5 ns at the slow corner.

The Gray pointers cross between the clocks through two-flop synchronizers.
The path from the source register to the first synchronizer stage is bounded
by ``set_max_delay`` of one period of the faster clock (7.142 ns) with clock
latency ignored, and hold is not checked on it. The bound keeps the skew
between pointer bits under one ``core_clk`` period, so a sampled pointer is
never off by more than one Gray step.

Throughput
----------

Each stream delivers one symbol every four ``core_clk`` cycles while its
buffer holds data, 35 Msym/s. The workload run of the testbench prints
``FIGURE cycles_per_symbol``, the ``core_clk`` cycles per output symbol of
the slowest stream while every input buffer holds data. The goal is 4.0 at
most.

Reference model
---------------

``model/xpic_model.py`` is a bit-exact model of the top at the symbol level:
four streams, pair control, exchanges, canceller, slicer, error quantizer,
mode switches with snapshots, configuration packets and CRC-32. It generates
the testbench's stimulus and expected outputs in ``tests/cases/``.
