Pairing and update-step faults
==============================

Five faults were found by driving the top's ports with legal input and
comparing the outputs with the specification. Each has a case of the
testbench that fails on f8cb6f9 and passes on the repaired RTL, and each is
mended in the specification, the interface, the model and the RTL.

Causes and mends
----------------

Short rx reset
   The pair controller looked at ``tracker_flush`` only in the slot's
   decision cycle. The read side raises it for two or three cycles after a
   pulse of six or seven ``core_clk`` periods, which could fall between two
   decisions, so both pairs stayed formed and the first symbols after the
   reset were read with references from before it. The controller now holds
   a flush seen in any cycle until the next decision. The frame trackers
   sample the flush in every cycle and needed nothing.

Formation without an unpaired read
   The canceller cleared its delay line on a paired read whose own previous
   read was unpaired, so a stream that made no unpaired read between a
   break and the next formation kept its old references (after an rx reset,
   and when the stream itself was declared absent). A break with no read is
   now sent to both partitions as ``tracker_cancel`` alone, which marks the
   next paired read as a formation. A second register had the same fault:
   the reference that arrives after the last read before a break waits in
   the canceller's holding register and reached the formation symbol's
   tap 0. The formation now clears it too. ``formation_clear`` found it
   after the first mend.

Update step
   The step shift followed the own mode only, while the reference's power
   follows the partner's constellation, so the loop gain varied by a factor
   of 1,365 with the partner's mode. The exchange now sends a step
   correction ``c`` with each reference, from the largest ``g`` (the rounded
   log2 of the mean level power) among the partner modes of the filter's
   window, less the receiver's own ``g``. The window matters: with the
   newest reference's mode alone, the first updates after a partner switch
   to a sparser mode applied a small shift to references of the denser one
   and added interference.

Skew with short frames
   Pairing on a 3-bit ``seq`` cannot tell an offset of +150 symbols from
   one of -106 with 32-symbol frames, so no rule could absorb 200 symbols
   of skew there. Frames are now at least 64 symbols long, and 200 symbols
   plus the lagging buffer's fill stay under four frames.

Backlog with long frames and after a dropout
   A stream held at every frame start while its partner was present, so
   the lagging stream also held while the leading one read on to its next
   frame start. Reads never outpace the sources, so that backlog never
   drained, and the leading stream then had to hold 200 symbols beside it.
   A stream now holds only while its partner is known to be behind, from
   the partner's head or from the ``seq`` of the last frame start read from
   it, or while its partner has produced nothing and is not absent. The
   words that a stream holds when it is declared absent are read as inside
   a frame, since a frame start among them is older than anything its
   partner reads afterwards.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - f8cb6f9
     - Repaired RTL
   * - Short rx reset
     - ``rx_reset_minimum``
     - ``PAIR_STATE`` reads 0x33330003 after reset 2; 7 of 16 pulses left
       both pairs formed
     - pass
   * - Formation without an unpaired read
     - ``formation_clear``
     - stream 1 word 512 leaves as c1486e77 for its input c152bd9a
     - pass (failed before the holding register was cleared: stream 0
       d119cb14 for d11b3b62)
   * - Update step
     - ``partner_step``
     - stream 0 differs from word 5
     - pass, rms error 8.1 to 8.8 against a noise level of 8.49
   * - Skew with short frames
     - ``skew_short_frames``
     - a 48-symbol frame sets no short-frame bit
     - pass
   * - Backlog, long frames
     - ``skew_long_frames``
     - stream 0 refuses its word 505
     - pass
   * - Backlog, dropout
     - ``dropout_return``
     - stream 3 refuses its word 1263
     - pass

The model's unit tests hold the same cases at symbol level, with frames of
64, 100, 128 and 256 symbols, skews of 120 to 200 either way and dropouts
of either stream of 470 to 1250 symbols. The step study ran the model's
arithmetic over all 100 pairs of modes: with the old step the residual
interference reached 86 times the input's, and the reverse pairs cancelled
nothing. With the corrected step it stays between 0.0001 and 0.94 at 2 LSB
rms of noise. At 6 LSB and a coupling 15 to 20 dB under the noise, three
pairs with a dense own mode beside a QPSK or 16-QAM partner read 1.16 to
3.69, the gradient noise of the update at the rate of equal modes.

Still open
----------

- Each break for absence leaves 16 to 20 words in the waiting stream's
  buffer, and reads at the source rate never drain them, so a second
  dropout at 200 symbols of skew overflows. The model keeps it as a listed
  expected failure.
- With item 4's input at 32 or 48 symbols per frame, pairing is not
  specified, since such frames are now short frames.
