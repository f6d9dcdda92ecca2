Reference model
===============

The reference model is a bit-exact Python model of ``ratsnake_xpic`` at the
symbol level. It was written from the specification and the interface note
alone, before the RTL, and it produces the expected outputs of every
testbench case. It needs Python 3.11 and its standard library, and its unit
tests need pytest.

It is split into four files under ``model/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xpic_arith.py``
     - mode table, saturation, shift-and-add rescale, slicer, error
       quantizer, filter and tap update, CRC-32 in the parallel form with one
       matrix per last-word length
   * - ``xpic_model.py``
     - the canceller of one partition (delay line, taps, pending updates,
       snapshots and valid bits), the partner exchange, the pair controller,
       the slot-level buffer timing and the top ``XpicTop`` with its trackers
       and register bank
   * - ``xpic_registers.py``
     - register addresses, the packet decoder and response encoder, packet
       builders for tests and cases
   * - ``make_cases.py``
     - the synthetic channel, the case definitions and the writer of
       ``tests/cases/``

Operation
---------

A run follows the order of a testbench run. The phase-0 packets are sent to
``XpicTop.send_packet``, which returns the response words. The rx traffic is
then given to ``XpicTop.run_traffic`` as four lists of (idle cycles, word),
with an optional list of rx resets, each given as the time and the length in
ns of ``rx_rst_n`` low. This happens in two steps:

- ``plan_reads`` simulates the four input buffers and the two pair
  controllers slot by slot under a ``Timing`` (clock periods, the latency
  from an rx word to a readable fill, the slot phase, the latencies of the
  flush). It looks only at the tags and returns, per carrier, the ordered
  actions of its pair controller: reads (paired or not), pair formation,
  breaks, absence declarations and buffer flushes.
- ``execute`` replays those actions through the trackers, the cancellers and
  the exchanges. Every read gives one FEC word and one error word.

The phase-1 packets are then sent against the state at the end of the
traffic. A snapshot readback of a mode that was never written returns zeros,
as the specification reads it. The symbol outputs are in ``fec[N]`` and
``errors[N]``. ``trace[N]`` records for each symbol its word index, whether
it was read paired and the partner's word index, and ``reference_counts[N]``
the number of nonzero references its filter used.

Within a paired slot both symbols are filtered with the references already
in their delay lines, then each partner's combiner output is rescaled to the
receiver's mode of its next symbol and shifted in. A symbol read unpaired
shifts in a zero reference. The update from symbol ``m`` is applied right
after the filter of symbol ``m+D``.

Update step
-----------

The step follows the partner's constellation as well as the own one. With
each reference ``r(j)`` the exchange sends the correction
``c(j) = max{g(mode_p(i)) : i = j-NTAPS+1 .. j} - g(mode(j+1))``, the largest
``g`` over the partner's last ``NTAPS`` outputs less the receiver's, where
``g`` is log2 of the mean ``|u|^2`` of a mode's points, rounded:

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

The update of symbol ``m`` shifts by
``s = clamp(STEP[mode(m)] + c(m-1), 0, 31)``, with ``c(m-1)`` the correction
that came with ``r(m-1)``, or 0 when ``r(m-1)`` did not arrive. ``STEP`` keeps its reset values, which set the
rate for equal modes, and the correction keeps the loop gain
``h * E|u_p|^2 / 2^s`` about the same for every pair of modes. The canceller
holds the newest correction beside its delay line (``push_reference`` takes
it as a second argument, 0 by default). ``ModeWindow`` keeps the ``g`` of a
stream's last ``NTAPS`` outputs read paired, the only ones that reach the
exchange, since the last formation of its pair. Every formation empties both
windows of the pair, as it clears the delay lines whose references they
describe. Taking the largest ``g`` keeps the update stable in the first
symbols after a partner switches to a sparser mode, while older references of
the denser mode are still in the filter. Since frames are at least 64 symbols
long, a window holds at most two modes, which is what the RTL's exchange
keeps.

Pairing and rx resets
---------------------

The pair controller applies these rules:

- Each stream has a position, the ``seq`` of the last frame start read from
  it. A flush of the stream and its declaration as absent make the position
  unknown.
- An unpaired stream at a frame start holds only while its partner is known
  to be behind. When both heads are readable frame starts, an equal ``seq``
  forms the pair, a difference of 1 to 3 holds the stream that is ahead, and
  a difference of 4 lets both read on. Against a partner that is not at a
  readable frame start, the stream holds when ``(seq - position) mod 8`` is
  1 to 4. With the partner's position unknown it holds only while nothing
  has been read from the partner since the position was lost and the
  partner is not declared absent. Otherwise it reads on.
- A formed pair skips a slot in which one stream is readable and the
  other not, and waits for the other stream. It counts the skipped slots in
  a row. A holding stream counts the slots in which it holds with its
  partner unreadable, from 0 again whenever the partner is readable.
- A wait ends in its sixteenth slot at the latest, and earlier once the
  backlog, counting the waits before that slot, reaches 15. The early end
  applies to a holding stream only while the partner's position is known.
  In the slot that ends a wait the partner is declared absent and the
  waiting stream is read without cancellation. A formed pair breaks there.
  The partner is present again in the first slot in which it is readable,
  and the hold of that slot still takes it as declared absent.
- The backlog is the smaller of the two fills as the read side sees them,
  less 17, at the last read that measured it, plus the waits since that
  read. The waits are the slots that the pair skipped and the slots in
  which a stream held with the partner's position known and the partner
  unreadable. A paired read measures, and so does an unpaired read of a
  stream whose partner holds for it at a frame start, each only when
  neither fill is below its value at the decision before. The backlog
  starts at 0, and a flush of either stream sets it to 0.
- The words a stream holds when it is declared absent (its fill at that
  decision) are read as if inside a frame. They never hold, pair or set the
  position. A flush clears their count.
- While the position is known, a frame start whose ``seq`` is not the
  position plus 1 (mod 8) is also read as if inside a frame, and reading it
  makes the position unknown. A formed pair still compares the ``sof`` and
  ``seq`` of both heads as they arrive.
- A flush seen in any cycle since the last decision counts at the next
  decision. A flushed stream is not readable, and a pair breaks there.
- Every formation clears both delay lines, including the references that
  pending updates need, so those updates change nothing.
- A frame shorter than 64 symbols sets the short-frame bit.

An rx reset refuses the words that arrive from its assertion until two rx
cycles after its release, and counts them as lost. The buffers are emptied at
the first slot boundary after the read side's flush begins, which is
``reset_latency + flush_wait`` core cycles after the assertion, and the flush
ends ``reset_latency`` cycles after the release. Words written after the
write side's release are kept.

Choices where the specification is open
---------------------------------------

- The mode in use after a reset is 0, as ``PAIR_STATE`` reads. A first frame
  in another mode is therefore a switch, and it writes the taps back as the
  snapshot of mode 0. Every case starts in mode 0, so none depends on this.
- The model counts the updates that a formation leaves with nothing to
  change (``lost_updates``). The generator does not check the count.
- In the paired state the skip count grows only in slots where exactly one
  stream is readable. A slot where neither is readable leaves it unchanged,
  and a paired read clears it.
- In the unpaired state a stream counts absence slots only while it holds at
  a frame start with its partner unreadable. ``STATUS`` bits 19:18 are set
  by either kind of absence declaration, and a break by a flush sets no
  status bit.
- A pair break disarms the sequence check of both streams of the carrier
  before the symbols of that slot are read. The check applies to every frame
  start, including one with an invalid mode code.
- The short-frame check counts symbols from one frame start read to the
  next, from the first frame start after a reset or a flush, whether paired
  or not.
- A read packet whose range holds an undefined address, and a write packet
  whose range holds an address that is not writable, are answered with
  status 3 and nothing is read or written. The address field of the tap
  readback and clear-status packets is ignored.
- The checks on a packet run in this order: length below 8 bytes or a bad
  CRC, then the opcode, then the length and ranges, then the addresses.
- The specification places the update from symbol ``m`` between the filters
  of ``m+D`` and ``m+D+1``, so it leaves open whether the last updates land
  once a stream stops. The model applies an update with the filter of
  ``m+D``. A case reads back active taps only of a stream whose last
  ``D+1`` symbols made no update, so either reading gives the same taps. The
  ``mode_switch`` and ``config`` cases drop the V word before the last frame
  start for this reason, which breaks each pair so that both streams end
  unpaired.

The quantizer's factor 683/256 is 2049/2048 of 8/3, which is 0.05% high
rather than the 0.01% that the specification states. The unit tests allow
for 0.05%.

Case generation
---------------

``python3 model/make_cases.py`` writes every case folder and the folder's
README in about 10 seconds, with fixed seeds, so the files do not change from
run to run. A list of case names regenerates only those folders.

The synthetic channel draws random points of each frame's mode and adds the
partner's three previous symbols through fixed complex couplings of about
-16 dB, in level units (the partner's level index times the receiver's
half spacing). That is the frame in which the specification's taps do not
depend on the mode, so the snapshots and the kept taps are good estimates
after a switch. Gaussian noise of 2 LSB rms per axis is added and every
sample is saturated to 12 bits. In the workload case the residual
interference and noise of each stream falls from about -20 dB of the signal
power over its first 400 paired symbols to between -41 and -52 dB over its
last 400.

The generator refuses a compared case that breaks the traffic rules under
which symbol-level expectations are exact:

- a pause of 13 to 2,000 rx cycles, between four slots and the long pauses
  that certainly fire the absence timeout,
- a lost word, or a buffer holding more than 240 words,
- a pair formed while an update of one of its streams is pending,
- a frame start among the last 16 words of a stream, which stay in its
  buffer and could be prefetched,
- an active-tap readback of a stream whose last updates may still be
  pending (see above).

A step window of three partner modes cannot occur now that the window
starts again at every formation, and the generator asserts this for every
case.

It then replays every compared case under five further timings (core clock
0.3% faster and slower, rx clock 0.2% slower, visibility latencies of 4 to
13 cycles, all slot phases). The per-stream sequence of paired and unpaired
reads, breaks and declarations must be the same under all of them, otherwise
the generator stops with the first difference. Each of these checks was seen
to refuse a deliberately bad case. A pause of 55 rx cycles on one stream,
for example, is refused by the pause rule in a compared case, and by the
timing replay in the ``reset_rx`` case, where the pause rule does not
apply.

Not modelled
------------

- Cycle timing. The slot-level timing decides only which buffers are
  readable, and the outputs are symbol sequences.
- A core reset in mid-traffic. A core reset is a new ``XpicTop``.
- The cycle timing of an rx reset. The flush is placed at nominal latencies,
  so a testbench run compares its symbols but not the cycle of the break.
- Exact overflow. Losses depend on the write side's view of the read
  pointer, which the model takes at a nominal latency, so the overflow
  case is not compared.
- Configuration writes during traffic and the order of a readback against a
  switch or an update, which the interface leaves free.
- The partner loop and transport cycle counts, scan and the back-pressure
  pattern of the response port, which change no content.

Unit tests
----------

``python3 -m pytest -q tests/model`` runs the unit tests. They hold the
model to facts outside it: ``zlib.crc32`` for packets of 8 to 72 bytes, a
brute-force nearest-point search over each constellation, the exact rescale
ratio, ``64 * e / h`` for the quantizer, a fall of at least 15 dB in residual
interference on a synthetic channel, the own-switch rules on the references
and on the two tap banks, and the pairing rules under skew, disagreeing
heads, a slipped symbol and a partner that stops and returns. Each test was
seen to fail on a deliberately altered copy of the model.

The tests of the repaired rules run the top with traffic paced at 35 Msym/s:

- rx resets of six core cycles and 0.05 to 1.85 ns at ten phases of the
  slot, and of 30 to 60 cycles with both demodulators restarting on a frame
  start. Every pair breaks, the symbols up to and including the formation
  leave unchanged, and the symbol ``j`` places after the formation uses at
  most ``j`` nonzero references.
- Restarts with V one to three symbols behind H, which form on the common
  frame start, and a partner that never starts, which is declared absent.
- A stream declared absent whose kept words are read unpaired and unchanged
  before the pair forms on a new frame start.
- Skew of 120 to 200 symbols either way at frames of 64, 100, 128 and 256,
  and dropouts of either stream for 470 to 1,250 symbols at 200 symbols of
  skew, including frame starts among the kept words. No word is lost and
  every paired read pairs the same transmitted symbol.
- Two dropouts of 600 symbols of the same stream at 200 symbols of skew,
  under the same two conditions.
- Three dropouts of 625 symbols of alternating streams at 200 symbols of
  skew either way, with frames of 100, 128 and 256. No word is lost, every
  paired read pairs the same transmitted symbol, each dropout breaks the
  pair once and it forms again after each return, and no buffer holds more
  than the skew and 33 words (the readable fill of 17, the backlog of 15,
  and one word of the rx pacing).
- A wrong ``seq`` on one frame start of either stream before the pair
  forms, at 200 symbols of skew either way with 100-symbol frames, under the
  same two conditions.
- Frames of 63 and 64 symbols against the short-frame bit.
- The step correction against ``g`` computed from each constellation, no
  growth of the error without coupling for QPSK beside 256-QAM and 4096-QAM,
  and a coupling of 0.02 in level units cancelled in steady pairs of modes
  and with each polarization switching among all ten modes on its own
  frames. After a break with 4096-QAM still in the window and a formation
  in 16-QAM, the first eight corrections follow 16-QAM alone.

The tests of the backlog use ``rx_clk`` at the ``core_clk`` frequency and one
word every four rx cycles, so that every slot receives exactly one word and
the fills do not jitter. With 200 symbols of skew:

- The first dropout skips 15 slots and reads the waiting stream in the
  sixteenth. A second dropout, of the other stream, ends its wait in the
  first slot in which the partner is unreadable, and the leading buffer
  peaks at 232 words.
- Both streams at one word every five rx cycles for 300 symbols between the
  two dropouts drain the backlog, and the second wait skips 15 slots again.
- A stream that returns from a dropout and holds at a frame start for a
  partner whose position is known reads on in the first slot in which that
  partner is unreadable.

Every test of repeated dropouts and of the backlog fails on the model of
b8016af, before the backlog, and each was seen to fail on at least one of
these altered copies of the model:

- the limit of 15 removed,
- a measure at every paired read,
- a measure that never falls,
- no read in the slot that ends a paired wait,
- a holding stream that still holds in the slot that declares its partner
  absent,
- a holding stream that ignores the backlog.
