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
then given to ``XpicTop.run_traffic`` as four lists of (idle cycles, word).
This happens in two steps:

- ``plan_reads`` simulates the four input buffers and the two pair
  controllers slot by slot under a ``Timing`` (clock periods, the latency
  from an rx word to a readable fill, the slot phase). It looks only at the
  tags and returns, per carrier, the ordered actions of its pair controller:
  reads (paired or not), pair formation, breaks and absence declarations.
- ``execute`` replays those actions through the trackers, the cancellers and
  the exchanges. Every read gives one FEC word and one error word.

The phase-1 packets are then sent against the state at the end of the
traffic. The symbol outputs are in ``fec[N]`` and ``errors[N]``, and
``trace[N]`` records for each symbol its word index, whether it was read
paired and the partner's word index.

Within a paired slot both symbols are filtered with the references already
in their delay lines, then each partner's combiner output is rescaled to the
receiver's mode of its next symbol and shifted in. A symbol read unpaired
shifts in a zero reference. The update from symbol ``m`` is applied right
after the filter of symbol ``m+D``.

Choices where the specification is open
---------------------------------------

- The mode in use after a reset is 0, as ``PAIR_STATE`` reads. A first frame
  in another mode is therefore a switch, and it writes the taps back as the
  snapshot of mode 0. Every case starts in mode 0, so none depends on this.
- The model counts the updates that a formation leaves with nothing to
  change, and the generator refuses a case that has one.
- In the paired state the skip count grows only in slots where exactly one
  stream is readable. A slot where neither is readable leaves it unchanged,
  and a paired read clears it.
- ``STATUS`` bits 19:18 are set by either kind of absence declaration.
- A pair break disarms the sequence check of both streams of the carrier
  before the symbols of that slot are read. The check applies to every frame
  start, including one with an invalid mode code.
- The short-frame check counts symbols from one frame start read to the
  next, from the first frame start after a reset, whether paired or not.
- A read packet whose range holds an undefined address, and a write packet
  whose range holds an address that is not writable, are answered with
  status 3 and nothing is read or written. The address field of the tap
  readback and clear-status packets is ignored.
- The checks on a packet run in this order: length below 8 bytes or a bad
  CRC, then the opcode, then the length and ranges, then the addresses.
- The specification reads a snapshot of a mode that was never written as
  zero. The model raises ``ModelError`` for such a readback instead, and no
  case asks for one.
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
- Resets in mid-traffic. A core reset is a new ``XpicTop``. An rx reset is
  not modelled, so the reset runs of the testbench compare only what it
  chooses to.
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
