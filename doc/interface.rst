Ratsnake-XPIC interface
=======================

The top level ``ratsnake_xpic`` is seen through four demodulator streams in,
four FEC streams out with their error returns, and one configuration stream
in each direction. The demodulator inputs run on ``rx_clk`` and every other
port on ``core_clk``. Every data port is registered at the die edge, except
``m_axis_cfg_tkeep``, which is tied to F, and ``m_axis_cfg_tready``, which
drives the enable of the response encoder's output register and the
decoder's response control directly. The four
``xpic_polarization`` partitions are seen only inside the top. Their ports
are given in the last part of this note for testbenches of the partition.

The symbol word, the modes, the packet format and the CRC are defined in the
specification. Cycle numbers count ``core_clk`` cycles. A signal is high in
cycle n when it is sampled high at the rising edge that ends cycle n, and a
register that loads in cycle n shows its new value from cycle n+1.

Top-level ports
---------------

``N`` is the stream number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 140 MHz (25 MHz in shift)
   * - ``rx_clk``
     - in
     - 1
     -
     - demodulator clock, 112 MHz (25 MHz in shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of both domains, active low
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - reset of the demodulator side, active low
   * - ``s_axis_rxN_tdata``
     - in
     - 32
     - ``rx_clk``
     - symbol word
   * - ``s_axis_rxN_tvalid``
     - in
     - 1
     - ``rx_clk``
     - word offered
   * - ``s_axis_rxN_tready``
     - out
     - 1
     - ``rx_clk``
     - the stream takes the word
   * - ``m_axis_fecN_tdata``
     - out
     - 32
     - ``core_clk``
     - cancelled symbol word
   * - ``m_axis_fecN_tvalid``
     - out
     - 1
     - ``core_clk``
     - one symbol, taken in every cycle it is high
   * - ``error_returnN_data``
     - out
     - 16
     - ``core_clk``
     - quantized error, I in 15:8 and Q in 7:0
   * - ``error_returnN_valid``
     - out
     - 1
     - ``core_clk``
     - one error word
   * - ``s_axis_cfg_tdata``
     - in
     - 32
     - ``core_clk``
     - packet bytes, first byte in 7:0
   * - ``s_axis_cfg_tkeep``
     - in
     - 4
     - ``core_clk``
     - valid bytes, from bit 0 up
   * - ``s_axis_cfg_tlast``
     - in
     - 1
     - ``core_clk``
     - last word of a packet
   * - ``s_axis_cfg_tvalid``
     - in
     - 1
     - ``core_clk``
     - word offered
   * - ``s_axis_cfg_tready``
     - out
     - 1
     - ``core_clk``
     - the decoder takes the word
   * - ``m_axis_cfg_tdata``
     - out
     - 32
     - ``core_clk``
     - response bytes
   * - ``m_axis_cfg_tkeep``
     - out
     - 4
     - ``core_clk``
     - tied to F
   * - ``m_axis_cfg_tlast``
     - out
     - 1
     - ``core_clk``
     - CRC word of a response
   * - ``m_axis_cfg_tvalid``
     - out
     - 1
     - ``core_clk``
     - response word offered
   * - ``m_axis_cfg_tready``
     - in
     - 1
     - ``core_clk``
     - response word taken
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 10
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - shift
     - chain outputs

Chains ``2N`` (``core_clk``) and ``2N+1`` (``rx_clk``) run through partition
``N``. Chain 8 runs through the top's ``core_clk`` registers and chain 9
through its ``rx_clk`` registers. In the RTL ``scan_out[9:8]`` are tied low
and scan insertion stitches the top's chains. In functional mode
``scan_en`` and ``test_mode`` are held low.

Symbol streams
--------------

- A demodulator word is taken at an ``rx_clk`` edge where ``tvalid`` and
  ``tready`` are both high. ``tready`` is a register. It is low while either
  reset is asserted, at least at the first four ``rx_clk`` edges after the
  later of the two releases, and while the write side of the stream's buffer
  counts 248 words or more. It falls one ``rx_clk`` cycle after the count
  reaches 248, and the words still in flight find room in the other eight.
- A demodulator may stop and start again any number of times. While both
  demodulators of a carrier keep to ``core_clk / 4`` and within 200 symbols
  of skew, ``tready`` stays high through every stop and return. The first
  stop can leave up to 15 words standing in the pair's buffers, and later
  stops add none (the specification's Pairing section).
- Both demodulators of a carrier may run at any rate up to ``core_clk / 4``,
  evenly paced or not. With up to 200 symbols of skew either way, the
  carrier's pair forms on the common frame once the lagging stream reaches
  it, and ``PAIR_STATE`` shows it formed while both keep sending.
- A word taken reaches the buffer's write pointer at the second ``rx_clk``
  edge after the one that takes it. ``FILL[N]`` and the stream's readable
  bit in ``PAIR_STATE`` count the word from the fifth ``core_clk`` edge
  after that write pointer edge at the earliest, and from the sixth at the
  latest, because the pointer's synchronizer may miss a change at the first
  edge.
- ``LOST_COUNT[N]`` counts each ``rx_clk`` edge at which ``tvalid`` is high
  and ``tready`` low. A word held through such edges counts at each and is
  taken when ``tready`` rises. The counter is held at zero during a
  ``core_rst_n`` reset and until its ``rx_clk`` synchronizer releases, two
  or three edges later, so words refused until then are not counted.
- ``m_axis_fecN_tvalid`` and ``error_returnN_valid`` are high in the same
  cycles, once per symbol and at least four cycles apart. There is no
  back-pressure. Between transfers the data ports hold the last word sent.
  From a core reset until the first transfer they read 0.
- Every FEC output register loads three cycles after the combiner register
  that computed its symbol. The two streams of a pair are read in step, so
  their outputs leave in the same cycle, and for partner symbol ``n-1`` and
  own symbol ``n`` read in consecutive slots the outputs are exactly the
  partner loop apart (four cycles).

Configuration stream
--------------------

Packets are byte strings as given in the specification. The decoder checks
their framing and CRC before it acts on them.

- Every word but the last must have ``tkeep`` F, and the last word 1, 3, 7
  or F. A packet with any other ``tkeep``, or shorter than 8 bytes, is
  dropped like one with a bad CRC. It gets no response and counts in
  ``BAD_CRC_COUNT`` and ``STATUS[20]``.
- A write must lie wholly inside ``CONTROL`` (one word only), ``SCALE[0:9]``
  or ``STEP[0:9]``. A read must lie wholly inside 0x0000 to 0x0006, 0x0010
  to 0x0019, 0x0020 to 0x0029 or 0x0030 to 0x003F. Any other span is
  answered with status 3 and nothing is written.
- Once ``s_axis_cfg_tready`` has risen after a packet, it stays high until
  the next packet's last word has been taken, whatever the gaps between its
  words.
- A response keeps ``tdata``, ``tkeep`` and ``tlast`` stable while
  ``tvalid`` is high and ``tready`` is low.

The timing of a packet counts from cycle 0, the cycle in which its last word
is taken. ``j`` is the word index of a write of ``N`` words.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - One more word can be taken. It is held and becomes the first word of
       the next packet.
     - 1
   * - ``s_axis_cfg_tready`` low
     - from 2
   * - Dropped packet: ``s_axis_cfg_tready`` high again
     - 3
   * - Dropped or malformed packet: its counter and ``STATUS`` bit load
     - 3
   * - Write: word ``j`` loads into the top's register
     - 3 + j
   * - Write: the partitions' copies of ``CONTROL``, ``SCALE`` and ``STEP``
       load
     - 5 + j
   * - Header word first offered: read, clear status, status 1 to 3
     - 4
   * - Header word first offered: write of ``N`` words
     - N + 4
   * - Header word first offered: tap readback
     - 2 cycles after the partition answers the last tap. For the active
       taps, or a snapshot never written, that is 4 x NTAPS + 4 (36 at
       NTAPS 8). For a snapshot it is 8 x NTAPS + 4 (68 at NTAPS 8), plus up
       to ceil(NTAPS/2) for each tap read that waits for a switch's prefetch
       or write-back. One switch inside the readback delays at most two
       taps, so at NTAPS 8 the header comes by 76, and by 100 in any case.
   * - Data words and the CRC word
     - one a cycle after the header while ``m_axis_cfg_tready`` is high
   * - ``s_axis_cfg_tready`` high again after a response
     - the second cycle after the CRC word is taken

The register bank registers the words of a read in two read registers,
which take the even and the odd data words in turn, and each register is
read ahead of its response word. Data word 0 is read at the edge that loads
the header into the output register, word 1 at the next edge, and word k
(k of 2 or more) at the edge after the one that loads word k-2. Without
back-pressure each register is therefore sampled exactly one cycle before
its word is loaded into the output register, and under back-pressure the
reads run at most two words ahead. A clear-status packet samples and clears
``STATUS`` at the edge that loads its header. Tap readbacks do not pass
through the read registers. A word held back by ``tready`` stays in the
output register, and the next one is loaded in the cycle in which the held
word is taken.

Registers
---------

Registers are 32 bits wide with word addresses. Bits not listed read 0 and
are ignored by a write. RO registers refuse a write with status 3.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - 31:0
     -
     - RO
     - 0x58504943
     - block identifier
   * - 0x0001
     - ``PARAMETERS``
     - 7:0
     - NTAPS
     - RO
     - 8
     - taps per stream
   * -
     -
     - 15:8
     - D
     - RO
     - 3
     - update delay in symbols
   * -
     -
     - 23:16
     - L
     - RO
     - 16
     - look-ahead in symbols
   * - 0x0002
     - ``CONTROL``
     - 3:0
     - enable
     - RW
     - 0xF
     - cancellation enable of stream N in bit N
   * -
     -
     - 7:4
     - freeze
     - RW
     - 0
     - adaptation freeze of stream N in bit 4+N
   * - 0x0003
     - ``STATUS``
     - 3:0
     - tag error
     - RO, clear
     - 0
     - stream N read a frame start with an invalid mode
   * -
     -
     - 7:4
     - sequence gap
     - RO, clear
     - 0
     - stream N read a frame start whose ``seq`` is not one more than the
       last. Not checked on the first frame start after a reset, a flush or
       a pair break, and a frame start read in the slot that breaks the pair
       counts as the first.
   * -
     -
     - 11:8
     - lost
     - RO, clear
     - 0
     - stream N lost a word at its input
   * -
     -
     - 15:12
     - short frame
     - RO, clear
     - 0
     - stream N read a frame of fewer than 64 symbols (not checked on the
       symbols before the first frame start after a reset or a flush)
   * -
     -
     - 17:16
     - disagree
     - RO, clear
     - 0
     - the pair of carrier C broke on disagreeing heads
   * -
     -
     - 19:18
     - absent
     - RO, clear
     - 0
     - a stream of carrier C declared its partner absent
   * -
     -
     - 20
     - bad CRC
     - RO, clear
     - 0
     - a packet was dropped
   * -
     -
     - 21
     - malformed
     - RO, clear
     - 0
     - a packet was answered with status 1, 2 or 3
   * - 0x0004
     - ``PAIR_STATE``
     - 1:0
     - paired
     - RO
     - 0
     - carrier C is paired
   * -
     -
     - 7:4
     - readable
     - RO
     - 0
     - stream N can be read now: its buffer holds more than 16 words and is
       not flushed, and a head that switches the mode has its snapshot
   * -
     -
     - 31:16
     - mode
     - RO
     - 0
     - mode in use of stream N in bits 16+4N+3:16+4N
   * - 0x0005
     - ``BAD_CRC_COUNT``
     - 15:0
     -
     - RO
     - 0
     - dropped packets, saturates at 0xFFFF
   * - 0x0006
     - ``MALFORMED_COUNT``
     - 15:0
     -
     - RO
     - 0
     - packets answered with status 1, 2 or 3, saturates
   * - 0x0010 + m
     - ``SCALE[m]``
     - 2:0
     - E
     - RW
     - specification
     - exponent of the half spacing of mode m (0 to 9)
   * -
     -
     - 3
     - f
     - RW
     - specification
     - fraction bit of the half spacing
   * - 0x0020 + m
     - ``STEP[m]``
     - 3:0
     -
     - RW
     - specification
     - step shift of mode m with a partner in the same mode
   * - 0x0030 + N
     - ``FRAME_COUNT[N]``
     - 31:0
     -
     - RO
     - 0
     - frame starts read, wraps
   * - 0x0034 + N
     - ``LOST_COUNT[N]``
     - 7:0
     -
     - RO
     - 0
     - ``rx_clk`` edges with a word refused at the input, wraps
   * - 0x0038 + N
     - ``TAG_ERROR_COUNT[N]``
     - 15:0
     -
     - RO
     - 0
     - frame starts with an invalid mode, saturates
   * - 0x003C + N
     - ``FILL[N]``
     - 8:0
     -
     - RO
     - 0
     - words in the input buffer, as seen from ``core_clk``

``STATUS`` bits are sticky. The clear-status packet clears the bits of its
mask and returns the value before the clear. The counters and ``STATUS``
return to zero only on a core reset. The reset values of ``SCALE`` and
``STEP`` are those of the specification's constellation and step tables.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A packet arrives while a response is being sent or is held back by
       ``m_axis_cfg_tready``
     - Packets are executed one at a time in arrival order. The new packet's
       first word may have been taken in cycle 1 of the packet before, and
       is held. Every later
       word waits with ``s_axis_cfg_tready`` low until the response's CRC
       word has been taken. No word is lost, and responses keep the order of
       their packets.
   * - A configuration write and a tap readback of the same stream
     - They follow packet order. A write has reached every partition before
       the CRC word of its response is offered, so a readback sent after it
       sees the new ``CONTROL`` or ``STEP`` from its first tap on. A
       readback sent before a write ends before the write starts.
   * - A write of ``SCALE``, ``STEP`` or ``CONTROL`` and a symbol or a mode
       switch in flight
     - Each symbol uses the values that its partition holds in the cycle
       after its read (T + 1 in the partition rules below), and an own
       switch takes its rescale factors one cycle earlier. The exchange
       uses the top's ``SCALE``, which changes two cycles before the
       partitions' copies. A
       symbol near the write may therefore be made with old and new values
       together. As the specification requires, software rewrites the
       entries of a mode only while that mode is not in use.
   * - A snapshot readback and the write-back of an own switch (tap SRAM)
     - The switch goes first and the readback waits for a free cycle of the
       SRAM port. Each tap is read whole from one SRAM word. A tap read
       before the write-back's first word returns the earlier snapshot, one
       read after its last word the new one. The taps of one readback may
       therefore come from both, unless no own switch away from that mode
       falls inside the readback. A tap requested while the mode's valid bit
       is still clear reads as zero, even while its first write-back is under
       way.
   * - An active-tap readback and a tap update or an own switch
     - The order is free. A tap is sampled in one cycle and holds every
       update written before it. The taps of one readback are sampled four
       cycles apart and may hold updates of different symbols, and a tap
       sampled during a switch's bank exchange may be that of either mode. A
       readback is exact while adaptation of the stream is frozen and no own
       switch falls inside it, or while the stream is idle.
   * - A clear-status packet and a status event
     - The clear applies at the edge at which the returned value is sampled.
       The response carries the bits set before that edge, and only those
       are cleared. An event in the sample cycle sets its bit at the same
       edge and leaves it set, so no event is cleared unreported.
   * - A read of a counter while it counts
     - The counter is returned as it stands in its sample cycle, and a count
       in that cycle shows in the next read. ``FRAME_COUNT`` and
       ``TAG_ERROR_COUNT`` count when the frame start is read, eleven
       cycles before its FEC word leaves. The packet counters do not change
       during a response. ``LOST_COUNT`` is counted on ``rx_clk`` in Gray
       code, read through a two-flop synchronizer and registered once more
       in binary, so a read holds every refusal at least one ``rx_clk``
       period and three ``core_clk`` periods before its sample cycle, and no
       refusal after it.
   * - ``core_rst_n`` and ``rx_rst_n`` together, or one during the other
     - See the reset table below.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers in each level. Every ``tready`` of the block is low while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome at the ports
   * - ``core_rst_n`` low, with ``rx_rst_n`` in either state
     - Everything is cleared: buffers, pairs, delay lines, taps, snapshot
       valid bits, registers and counters. Every ``tready``,
       ``m_axis_cfg_tvalid``, ``m_axis_fecN_tvalid`` and
       ``error_returnN_valid`` is low, and the data outputs read 0.
   * - ``core_rst_n`` released, ``rx_rst_n`` high
     - ``s_axis_cfg_tready`` is low at least at the first three
       ``core_clk`` edges and high from the next. A word offered from the
       first cycle after the release is held and taken at that edge. The
       demodulator ``tready`` outputs
       follow the rule of the symbol streams. Pairs form on the next common
       frame.
   * - ``rx_rst_n`` low alone
     - The demodulator ``tready`` outputs are low, and the words offered are
       counted as lost. Every pair breaks and each input buffer is flushed at
       the next slot boundary, so no word it held ever leaves. Symbols
       already read still leave, the last within 20 cycles of the assertion.
       Taps, snapshots and their valid bits, modes, registers and counters
       are kept. The configuration port keeps working.
   * - ``rx_rst_n`` released alone
     - The buffers fill again and each pair forms on its next common frame.
   * - Both asserted and released together
     - As a core reset. The write sides leave reset with the later release.
   * - ``rx_rst_n`` asserted during a core reset
     - No further effect. After the core release the streams stay flushed
       (``FILL`` 0, no stream readable) until ``rx_rst_n`` is released, while
       the configuration port works.
   * - ``core_rst_n`` asserted during an ``rx_rst_n`` reset
     - Everything is cleared as above, ``LOST_COUNT`` included. The write
       sides stay in reset until both are released.
   * - An ``rx_rst_n`` pulse shorter than the minimum in the integration
       notes
     - Not allowed. The write pointer clears at once, while the read side
       sees the reset only through its synchronizer and flushes some cycles
       later, so a short pulse can leave the read side with a stale fill.

In test mode the reset synchronizers are bypassed, so the reset of each
domain follows its port in assertion and release. Both ports are held high
while the chains shift.

Partition ``xpic_polarization``
-------------------------------

Every output is driven by a flip-flop and every input goes straight into a
flip-flop, so each path between the levels is register to register. The
parameter ``NTAPS`` (default 8) must equal the top's ``TAPS``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``rx_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``rx_rst_n``
     - in
     - 1
     - async
     - raw resets, synchronized inside
   * - ``rx_tdata``
     - in
     - 32
     - ``rx_clk``
     - symbol word to write
   * - ``rx_tvalid``
     - in
     - 1
     - ``rx_clk``
     - write the word (the top has already taken it)
   * - ``rx_ready``
     - out
     - 1
     - ``rx_clk``
     - write side out of reset and fewer than 248 words counted
   * - ``tracker_read``
     - in
     - 1
     - ``core_clk``
     - consume the head symbol
   * - ``tracker_cancel``
     - in
     - 1
     - ``core_clk``
     - with ``tracker_read``, the symbol is read paired. Alone, for one
       cycle, the stream's pair has broken, so the next paired read forms a
       pair and clears the delay line
   * - ``tracker_ready``
     - out
     - 1
     - ``core_clk``
     - a read is allowed: more than 16 words held, the head and the word
       after it fetched, and the snapshot in place when the head switches
       the mode
   * - ``tracker_head_sof``
     - out
     - 1
     - ``core_clk``
     - ``sof`` of the head word
   * - ``tracker_head_seq``
     - out
     - 3
     - ``core_clk``
     - ``seq`` of the head word
   * - ``tracker_head_mode``
     - out
     - 4
     - ``core_clk``
     - ``mode`` field of the head word
   * - ``tracker_fill``
     - out
     - 9
     - ``core_clk``
     - words held, as seen from ``core_clk``
   * - ``tracker_flush``
     - out
     - 1
     - ``core_clk``
     - the read side is being flushed by ``rx_rst_n``. It is also high for
       two cycles after a core reset, from the third to the fifth
       ``core_clk`` edge after ``core_rst_n`` rises, while the read side's
       ``rx_rst_n`` synchronizer leaves reset.
   * - ``fec_tdata``
     - out
     - 32
     - ``core_clk``
     - output word, the input's bits 31:24 with the combiner's I and Q
   * - ``fec_tvalid``
     - out
     - 1
     - ``core_clk``
     - one symbol
   * - ``error_data``
     - out
     - 16
     - ``core_clk``
     - quantized error, I in 15:8 and Q in 7:0
   * - ``error_valid``
     - out
     - 1
     - ``core_clk``
     - one error word, with ``fec_tvalid``
   * - ``partner_out_i``, ``partner_out_q``
     - out
     - 12
     - ``core_clk``
     - the combiner register itself
   * - ``partner_out_mode``
     - out
     - 4
     - ``core_clk``
     - mode of that symbol
   * - ``partner_out_next_mode``
     - out
     - 4
     - ``core_clk``
     - mode of this stream's next symbol
   * - ``partner_out_valid``
     - out
     - 1
     - ``core_clk``
     - the combiner register loaded a symbol read paired
   * - ``partner_in_i``, ``partner_in_q``
     - in
     - 16
     - ``core_clk``
     - rescaled reference from the exchange, saturated by top logic after the exchange register
   * - ``partner_in_step``
     - in
     - 5
     - ``core_clk``
     - step correction ``c`` of that reference, two's complement, -10 to +10, straight from a register of the top
   * - ``partner_in_valid``
     - in
     - 1
     - ``core_clk``
     - a reference and its step correction for the next symbol
   * - ``config_write``
     - in
     - 1
     - ``core_clk``
     - write ``config_data`` to ``config_address``
   * - ``config_address``
     - in
     - 6
     - ``core_clk``
     - partition register, table below
   * - ``config_data``
     - in
     - 16
     - ``core_clk``
     - value in bits 3:0. Bits 15:4 are not read and the top drives them
       low.
   * - ``readback_request``
     - in
     - 1
     - ``core_clk``
     - one-cycle request, one outstanding at a time
   * - ``readback_bank``
     - in
     - 4
     - ``core_clk``
     - bank, table below
   * - ``readback_tap``
     - in
     - 4
     - ``core_clk``
     - tap index
   * - ``readback_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle answer
   * - ``readback_data``
     - out
     - 32
     - ``core_clk``
     - answer, table below
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - shift
     - chain 0 on ``core_clk``, chain 1 on ``rx_clk``

The top writes the same address to all four partitions in one cycle, with
each partition's own data for ``CONTROL``.

.. list-table::
   :header-rows: 1

   * - ``config_address``
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00 + m
     - 3:0
     - WO
     - as ``SCALE[m]``
     - f in bit 3 and E in 2:0 of mode m (0 to 9)
   * - 0x10 + m
     - 3:0
     - WO
     - as ``STEP[m]``
     - ``STEP`` entry of mode m
   * - 0x20
     - 0
     - WO
     - 1
     - cancellation enable
   * -
     - 1
     - WO
     - 0
     - adaptation freeze

Other addresses are ignored.

.. list-table::
   :header-rows: 1

   * - ``readback_bank``
     - ``readback_data``
   * - 0
     - active tap ``readback_tap``, I in 15:0 and Q in 31:16, or zero when
       the tap index is NTAPS or more
   * - 1 to 10
     - the tap of the snapshot of mode bank-1, or zero when that snapshot
       was never written or the tap index is NTAPS or more
   * - 15
     - state word: snapshot valid bits of modes 9 to 0 in 9:0, mode in use
       in 19:16
   * - 11 to 14
     - zero

Partition cycle rules
~~~~~~~~~~~~~~~~~~~~~

``T`` is the cycle in which ``tracker_read`` is high at the partition.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``tracker_read`` may be high only when ``tracker_ready`` was high in
       the cycle before, and at most once in four cycles
     - T
   * - The symbol samples the partition's scale, step, enable and freeze
     - T + 1
   * - ``tracker_ready``, the head tags and ``tracker_fill`` include the
       read
     - from T + 3
   * - The next read at the earliest
     - T + 4
   * - A paired read forms a pair, and clears every reference of the delay
       line, when the stream's last read was unpaired or ``tracker_cancel``
       has been high alone since. ``tracker_cancel`` alone may come in any
       cycle without a read. After ``tracker_cancel`` alone, the next paired
       read comes only once every reference already sent has arrived.
     - T
   * - The partner's reference for this symbol and its step correction
       arrive with ``partner_in_valid`` after the previous symbol's cycle
       T + 5, in steady traffic exactly in its own. A symbol with none uses
       zero for both.
     - by T + 5
   * - The symbol's step shift is formed from the ``STEP`` entry sampled in
       T + 1 and that correction
     - T + 5
   * - The combiner register loads (``partner_out_*``)
     - T + 7
   * - ``fec_tdata``, ``error_data`` and their valids
     - T + 10
   * - A ``config_write`` in cycle W is used by symbols read from
     - T = W + 1
   * - Answer to a request in cycle R for bank 0, 11 to 15, or a snapshot
       never written
     - R + 2
   * - Answer to a snapshot request in cycle R
     - R + 6 to R + 6 + ceil(NTAPS/2)

A snapshot read waits only while a switch prefetches or writes back, each of
which holds the tap SRAM for ceil(NTAPS/2) cycles in a row. A second switch
found by the look-ahead waits until the first is written back. An update that
lands in the cycle of its tap's bank exchange goes with the old taps into
the written-back snapshot, or stays in the tap when no snapshot is restored.

On the ``rx_clk`` side a word written with ``rx_tvalid`` is stored one edge
later unless 256 words are held, in which case it is dropped. The top never
sends it, since it refuses words from 248 on.
