Ratsnake-XPIC verification
==========================

The top level is verified by one self-checking testbench,
``ratsnake_xpic_tb``, written from the specification and the interface note
and driven by the cases that the reference model generates in
``tests/cases/``. The bench sees the design only at its ports. It builds
with Verilator (``--binary --timing --assert``), so the assertions of the
RTL are evaluated too, and runs once per case, from the
project root, with ``+test=NAME`` and ``+period_ns`` for ``core_clk``. A run
passes when its last line is ``BENCH PASS``. Every check that fails prints
``BENCH FAIL`` with the stream, the index and both values, raises ``$error``
and ends the run.

A short four-state simulation in Icarus Verilog covers what a two-state
simulator cannot see, unknown control outputs after reset.

Testbench
---------

The bench is made of three modules in ``tb/``:

- ``ratsnake_xpic_tb`` holds the clocks, the resets, the design (``dut``),
  the configuration packets, the port rules, the figures and the sequence of
  each run.
- ``rx_stream_driver``, one per stream, plays ``rxN.hex`` into
  ``s_axis_rxN``. It counts every word offered, taken and lost.
- ``fec_stream_checker``, one per stream, watches the same input port and
  the stream's FEC and error outputs.

``core_clk`` runs at ``+period_ns`` and ``rx_clk`` at 8.928 ns. The first
rising edge of ``rx_clk`` comes 7.564 ns after time zero, so its edges fall
between those of ``core_clk``. The two periods are within 0.03% of a 5:4 ratio, so
the phase drifts by only about 2 ps every 36 ns. Both resets are active low.
The bench changes its inputs 1 ns after a clock edge and samples the
outputs at the edge.

Order of a run
~~~~~~~~~~~~~~

1. Both resets are asserted together and released, ``rx_rst_n`` first.
2. The phase-0 words of ``cfg_in.hex`` are sent with their idle gaps. The
   phase ends once the configuration port has been idle for 200 cycles
   (``m_axis_cfg_tvalid`` low, ``s_axis_cfg_tready`` high).
3. All four drivers start at the same ``rx_clk`` edge. A case with a
   reset schedule (``resets.hex``) then plays it, as described under Reset
   schedules below.
4. The traffic has drained when every driver has offered its last word,
   every stream has output all words it took except the last 16, and every
   compared stream has output all its expected words. The bench then waits
   2,000 more ``core_clk`` cycles.
5. The bench reads ``FRAME_COUNT`` and ``LOST_COUNT`` of every stream.
6. The phase-1 words are sent and the port is again left idle for 200
   cycles. The number of response words must equal that of
   ``cfg_out.hex``.

A run given ``+then=NAME`` then runs the case ``NAME`` in the same
simulation, and ``+then=A,B`` runs ``A`` and then ``B``. Before each of
them the drivers stop, ``core_rst_n`` is asserted for 24 cycles with no
traffic, and steps 2 to 6 follow for the new case from the reset state.
The last 16 words of the case before, still held in each buffer, are
flushed by the reset and must never appear. ``LOST_COUNT`` and
``FRAME_COUNT`` are counted again from the release, and each carrier must
be seen paired after the last reset of its schedule. Only a compared case
can follow, one that is neither the workload nor ``reset_rx``,
``reset_core`` or ``overflow``.

``m_axis_cfg_tready`` follows entry 0 of ``control.hex``. When it is not
zero it is bit 0 of the 16-bit Fibonacci LFSR for x^16 + x^14 + x^13 + x^11
+ 1, seeded with the entry and stepped every ``core_clk`` cycle. The
watchdog is entry 2 of ``control.hex`` in thousands of ``core_clk`` cycles,
counted from time zero. ``reset_core`` adds the watchdog of its follow-on
case.

Packets of the bench's own
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some checks need registers that the case does not read. The bench then sends
its own packets (read, write, tap readback) with their CRC-32, only while
no case packet is in flight, and takes their responses out of the stream
before the case's responses are compared. For each one it checks the
header (opcode with bit 7 set, tag, status, word count), ``tlast`` on the
CRC word alone and the CRC residue 0xDEBB20E3 over the whole response.
These packets only read registers, except in the two reset runs, which
write ``CONTROL``, ``SCALE`` and ``STEP`` as described below.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - How it is made
   * - Expected outputs
     - Each FEC word and error word is compared, in order, with ``fecN.hex``
       and ``errN.hex``. At the end the counts must be equal. Which streams
       are compared in each run is given in the table of runs.
   * - Order against the input
     - A word is taken when ``tvalid`` and ``tready`` are high at an
       ``rx_clk`` edge. Bits 31:24 (``sof``, ``seq``, ``mode``) of every FEC
       word must equal those of the next word taken on the same stream. When
       either reset is asserted, symbols already read may still leave for
       40 ``core_clk`` cycles. After that the next word due is the first one
       taken after the assertion, so a stale word cannot match. At the end
       every stream must have output exactly the words it took since the
       last reset less 16, so a duplicated, dropped or stale symbol changes
       the count. The cases carry zeros in bits 30:24 of words without
       ``sof``, so the tags place the outputs at every frame start and the
       count does the rest.
   * - Configuration responses
     - Every response word of the case is compared with ``cfg_out.hex``
       (``tlast`` and ``tdata``). ``tkeep`` must be F. A word held back by
       ``m_axis_cfg_tready`` must stay on the port unchanged.
   * - Output pacing
     - ``m_axis_fecN_tvalid`` and ``error_returnN_valid`` must be high in the
       same cycles. Two outputs of one stream must be at least four cycles
       apart.
   * - Output data between transfers
     - In every ``core_clk`` cycle without a transfer, ``m_axis_fecN_tdata``
       and ``error_returnN_data`` must hold the words of the last transfer.
       From the assertion of ``core_rst_n`` until the next transfer they
       must read 0, during the reset too. The first two ``core_clk`` edges
       of a run are not judged: an output register whose synchronized reset
       starts low in simulation has no falling reset edge and clears only at
       a clock edge, where silicon holds it at 0.
   * - Ports during reset
     - Every ``s_axis_rxN_tready`` must be low at each ``rx_clk`` edge while
       either reset is asserted and at the first two edges after both are
       released. ``s_axis_cfg_tready``, ``m_axis_cfg_tvalid`` and the FEC and
       error valids must be low while ``core_rst_n`` is low and at the first
       two ``core_clk`` edges after its release.
   * - Unknown values
     - From the first release on, ``$isunknown`` is checked on every output
       at every ``core_clk`` edge, on ``tready`` at every ``rx_clk`` edge and
       on the data of every valid output.
   * - Counters
     - ``FRAME_COUNT[N]`` must equal the number of FEC words with ``sof``
       set since the last core reset. ``LOST_COUNT[N]`` must equal, modulo
       256, the words offered while ``tready`` was low since that reset.
       A read made while words are being lost may trail the bench's count
       by the synchronizer, three words at most, and may never exceed the
       count at the response. The lower bound is the bench's count when the
       read packet starts, which lies before any edge at which the bank can
       sample the register, so the check holds for reads one word ahead.
   * - Symbols after a flush
     - After every assertion of either reset, the FEC word of every word
       taken since then must equal that input word, up to and including
       the first one with ``sof``. A flush breaks every pair, and the next
       formation clears every reference, so none of these symbols is
       cancelled.
   * - Refused words
     - In a compared case, the first word offered while ``tready`` is low
       fails the run, with its stream and index. A reset of the schedule
       ends this check, unless the case's expected outputs include its
       resets.
   * - Response latency
     - The header of every read and clear-status response with status 0
       must be offered exactly 4 cycles after the edge that takes the last
       word of its packet, counted to the first edge at which
       ``m_axis_cfg_tvalid`` is high. Tap readbacks and writes are not
       timed, because their latency depends on the tap SRAM and on the
       number of words written. A run that times no response fails.
   * - Watchdog
     - The run fails when it is still going after the case's watchdog, or
       when no stream has output anything for 10,000 cycles after the input
       ended while some stream still has words due.

The interface gives the response latency as 4 cycles. The bank's read
registers did not change it, since each register is read one word ahead and
the header hides the added stage. The check was first written for 5 cycles,
from an expectation that the read registers would add one, and every run
then failed on the RTL with the read registers (commit 147e0fc) and on the
RTL before them (commit c4ae0cf), with the header after 4 cycles. That is
the check seen to fail.

Runs
----

The twelve runs are named after their first case folders. The sign-off
command takes at most twelve runs, so thirteen more cases ride in five of them
as follow-on cases (``+then``, see above):

- ``mode_switch +then=partner_step,step_window_formation``
- ``skew +then=skew_short_frames,skew_long_frames,wrong_seq,slow_sources_skew``
- ``partner_stop +then=dropout_skew,dropout_return,dropout_repeated``
- ``reset_rx +then=rx_reset_minimum,formation_clear``
- ``saturation +then=combiner_limits,hold_wait_backlog``

The findings are those of the design review table. The six follow-on cases
other than ``dropout_skew`` cover faults of the pairing and of the update
step that the rules of the specification now exclude, and each fails on the
RTL of commit f8cb6f9, before those rules (see Checks seen to fail).
``wrong_seq`` and ``step_window_formation`` cover findings P1 and P2 and
fail on the RTL of commit 14ae445, before the frame start out of sequence
and the step window's restart. ``dropout_repeated`` covers finding P3 and
fails on the RTL of commit b8016af, before the pair's backlog.
``slow_sources_skew`` covers sources slower than ``core_clk / 4`` under
skew, and fails on the RTL of commit 2e39ac4, before the unpaired reads that
measure the backlog. ``hold_wait_backlog`` covers the holds that count in
the backlog, and fails on a copy of the RTL that leaves them out (top mutant
102).

.. list-table::
   :header-rows: 1

   * - Run
     - Compared with the expected files
     - Checked beyond the common checks
     - Findings
   * - ``workload``
     - every stream, whole run
     - ``FIGURE cycles_per_symbol``. The run also gives the activity for
       power.
     - R1, R2, R5
   * - ``mode_switch``
     - every stream, whole run
     - Own and partner switches of every class, tap readback of the active
       taps and the snapshots in the case's responses.
     - R1, R2, R3, R4
   * - ``partner_step``, after ``mode_switch``
     - every stream, whole run
     - QPSK against 256-QAM and 4096-QAM partners with no coupling and 6
       LSB of noise. The generator checks that every 512 paired outputs
       stay within 1.2 times the noise of their transmitted points.
     - none
   * - ``step_window_formation``, after ``partner_step``
     - every stream, whole run
     - A stream stops a few symbols after its mode switch, is declared
       absent and returns in another mode, on both carriers. The step
       window must hold only modes read since the formation.
     - P2
   * - ``skew``
     - every stream, whole run
     - Skew of 200 symbols both ways with short frames and bursty input at
       the rate bound.
     - R4, R5
   * - ``skew_short_frames``, after ``skew``
     - every stream, whole run
     - Skew of 200 symbols both ways with each stream starting on a frame
       start, 64-symbol frames, one of 48 that must set the short-frame bit,
       then frames of 100 to 256. No word may be refused, and every paired
       read takes both copies of one symbol.
     - R4
   * - ``skew_long_frames``, after ``skew_short_frames``
     - every stream, whole run
     - Skew of 200 and -150 symbols with 128- and 256-symbol frames and
       each stream starting on a frame start, so that the pairs form while
       the leading buffers fill. No word may be refused.
     - R4, R5
   * - ``wrong_seq``, after ``skew_long_frames``
     - every stream, whole run
     - Skew of 200 symbols both ways with 100-symbol frames. The leading
       stream of each carrier sends a wrong ``seq`` on one frame start
       before the pair forms. No word may be refused, and every paired read
       takes both copies of one symbol.
     - P1
   * - ``slow_sources_skew``, after ``wrong_seq``
     - every stream, whole run
     - Every source at 28 Msym/s (one word every fourth ``rx_clk`` cycle)
       with 100-symbol frames and modes picked at random, stream 1 200
       symbols ahead of stream 0 and stream 2 200 symbols ahead of stream
       3. All four start together, so each leading stream holds at frame 0
       while its partner, unreadable in about one slot in five, reads the
       two frames before it. The generator checks that each pair forms on
       frame 0 and never breaks, and ``PAIR_STATE`` is read at the end. On
       the RTL of 2e39ac4 those unreadable slots add up as waits of the
       backlog and end every hold early, and stream 2 differs from FEC word
       5 on. The model with that rule never pairs either carrier.
     - R5, P3
   * - ``partner_stop``
     - every stream, whole run
     - A stream stopped for more than 2,000 ``rx_clk`` cycles and resumed,
       the partner timeout and the pair formed again.
     - R7
   * - ``dropout_skew``, after ``partner_stop`` in the same run
     - every stream, whole run
     - Skew of 200 symbols on both carriers (carrier 0 +200, carrier 1
       -200). Stream 0, the leading stream of carrier 0, and stream 2, the
       lagging stream of carrier 1, each stop for more than 2,800
       ``rx_clk`` cycles and resume on a later frame. Each partner is
       declared absent in the sixteenth slot of the wait, and the waiting
       stream runs on uncancelled from that slot. Each pair forms again on
       the next common frame with no word lost. The reference model peaks
       at 232 words in a buffer.
     - R7, Q3
   * - ``dropout_return``, after ``dropout_skew``
     - every stream, whole run
     - Skew of 200 symbols with 100-symbol frames, each stream starting on
       a frame start. The leading stream of carrier 0 loses 700 symbols and
       the lagging stream of carrier 1 loses 1,250, and each returns with
       the same skew. No word may be refused, and the generator checks that
       every paired read takes both copies of one symbol.
     - Q3
   * - ``dropout_repeated``
     - every stream, whole run
     - Skew of 200 symbols both ways with modes picked at random. Each
       carrier loses one stream, the other and the first again, for 625
       symbols each. In the reference model the later dropouts end the
       wait at once, and no buffer holds more than 233 words. No word may
       be refused, and each pair must form again after each return. On the
       RTL of b8016af, whose pair controller has no backlog, stream 0
       refuses its word 9346.
     - Q3, P3
   * - ``hold_wait_backlog``, after ``combiner_limits``
     - every stream, whole run
     - The test for the hold-waits in the pair's backlog. On each carrier
       the lagging stream is 200 symbols behind and reads the two frames
       before frame 0 while its partner holds there. It runs at 28 Msym/s
       for 54 words and then catches up with 36 words 2 ``rx_clk`` cycles
       apart, so its unpaired reads measure a backlog of 14, and it then
       stops for 700 symbols. Its draining reads measure nothing, so one
       unreadable slot brings the backlog to 15 and the next declares it
       absent. The leading stream is then more than a frame ahead when its
       partner returns, and the pair forms on frame 8, which the generator
       checks. With the hold-waits left out of ``wait_total``
       (``pair_control.sv``) the wait lasts 16 slots, the pair forms on
       frame 7 and stream 0 differs from FEC word 705 on.
     - P3
   * - ``config``
     - every stream, whole run
     - Every packet length and error case of the decoder, through the
       responses.
     - none
   * - ``tag_errors``
     - every stream, whole run
     - Invalid mode codes, a sequence gap, a short frame and a missing
       word that breaks the pair.
     - R4
   * - ``lookahead_drain``
     - every stream, whole run
     - Every buffer close to 16 words while modes switch.
     - R4, R5
   * - ``overflow``
     - both streams of a carrier until either of them first loses a word
     - Every stream above the rate bound in its own stretch. Each must lose
       at least 8 words, so that the Gray-coded ``LOST_COUNT`` passes bit
       3, and each must have its lost bit in ``STATUS``. ``LOST_COUNT`` of
       every stream is read every 60 cycles while the input runs, and
       every Gray bit up to bit 3 of every stream must be seen high in
       those reads. Order of every output against the words taken, and
       each carrier seen paired in ``PAIR_STATE`` after its last loss.
     - R7
   * - ``reset_rx``
     - every stream, until the bench freezes adaptation
     - See below.
     - R6
   * - ``rx_reset_minimum``, after ``reset_rx``
     - every stream, until the first reset
     - Sixteen ``rx_rst_n`` pulses of the shortest allowed length, see
       Reset schedules below.
     - R6
   * - ``formation_clear``, after ``rx_reset_minimum``
     - every stream, whole run, the reset included
     - A stream declared absent returns with the frame start it kept, which
       must neither pair nor be cancelled. Then both pairs form on the first
       read after an ``rx_rst_n`` reset, and those symbols must leave equal
       to their input.
     - R6, R7
   * - ``reset_core``
     - every stream, until the bench writes the registers. The follow-on
       case ``reset_core_after``, whole run
     - See below.
     - R6
   * - ``tables``
     - every stream, whole run
     - Every ``SCALE`` and ``STEP`` entry rewritten before the traffic, with
       bit 1 set in every ``STEP`` entry. ``SCALE`` is written one entry at
       a time and ends with mode 8, whose value no other entry shares, so a
       write that also lands in another entry leaves it wrong. Every
       stream adapts in all ten
       modes and the case transmitting in the new scale. Stream 0 has
       coupling out to tap 7 and makes seven own switches with the
       three-term rescale (fraction bit 1 to 0). Tap readback and both
       tables read back at the end.
     - none
   * - ``saturation``
     - every stream, whole run
     - QPSK streams whose partner is in 4096-QAM or 2048-QAM, so the
       exchange saturates the references at 16 bits and the updates use the
       largest products, and own switches from those modes to QPSK with
       large references in the delay line. ``STEP`` of QPSK is written to 6
       before the traffic. The combiner totals pass the 12-bit limits on
       both axes of every stream, by up to about 1.4 times.
     - none
   * - ``combiner_limits``, after ``saturation``
     - every stream, whole run
     - ``STEP`` of QPSK is written to 0. Each stream is in QPSK for half the
       case while its partner sends only the corner points of 4096-QAM, so
       the references saturate and the taps run over their whole range.
       The generator checks that the combiner totals fall between
       -2^31 - 2^26 and -2^31 and between 2^31 and 2^31 + 2^26 at least
       three times on each axis of every stream, where the range test of
       ``round_saturate`` reads bit 31 alone.
     - none

The cases of ``overflow``, ``reset_rx``, ``reset_core`` and
``rx_reset_minimum`` carry the outputs of their traffic without the overflow
or the reset. Up to the disturbance those outputs are exact, so the bench
compares them that far, even where the flags of the case do not ask for a
comparison.

Figures
-------

Partner loop
~~~~~~~~~~~~

Every run with traffic prints ``FIGURE partner_loop_cycles N``. The FEC
register of every stream lies exactly three cycles after the combiner register
that computed the symbol, so the distance between two FEC outputs equals the
distance between the two combiner loads. We measure it as follows:

- A pair output is a ``core_clk`` cycle in which both streams of a carrier
  have ``m_axis_fecN_tvalid`` high. Streams read in step output in the same
  cycle.
- Two pair outputs of one carrier are in consecutive slots when neither
  stream output anything between them and they are less than eight cycles
  (two slots) apart. A skipped slot puts them eight or more cycles apart.
- For such two pair outputs, own symbol n of either stream and partner
  symbol n-1 are those of the second and the first pair output. Their
  distance in cycles is one sample of the loop.

``N`` is the longest sample of the run, over both carriers. The run fails
when it has traffic and gives no sample. The bench also prints how many
samples fell on a frame start that switches a stream's mode. The ports do
not show whether a symbol was read paired, so symbols read in step without
cancellation (before a pair forms) are sampled too. They follow the same
slot timing.

The bench cannot see the partner exchange at the ports, so it does not print
``partner_transport_cycles``. The transport (combiner register to the
partner's ``partner_in_`` register, two cycles) is checked by an assertion in
the top's RTL.

Throughput
~~~~~~~~~~

The ``workload`` run prints ``FIGURE cycles_per_symbol X.XX``. The bench
keeps, for every stream, the number of words taken at its input and of
words output. The window is the longest run of ``core_clk`` cycles in which
every stream has at least 32 words taken and not yet output. At most a few
of those words are in the rx edge registers or in the pipeline, so every
buffer then holds well over the 16 words that a read needs. In the window
each stream's first 64 outputs are left out, and the figure of a stream is
the cycles from its 65th to its last output divided by the outputs between
them. The printed figure is that of the slowest stream. The run fails when
a stream has fewer than 64 outputs left to measure. The goal is 4.0 at most.

The figure is printed with two decimals, so a slot lost now and then does
not show in it. In the window of ``workload`` the bench therefore also fails
when any output of a stream comes more than four cycles after the one
before. The specification requires that the pipeline never stalls for a
mode switch, and the workload switches modes on every polarization while
the buffers are full.

Reset runs
----------

``reset_rx``
~~~~~~~~~~~~

Once every stream has offered half its words, the bench:

1. reads ``CONTROL``, sets the four adaptation freeze bits and checks in
   ``PAIR_STATE`` that both pairs are formed;
2. waits for a stretch in which none of the next 64 words due at any
   output starts a frame in another mode, since with adaptation frozen only
   an own mode switch changes the active taps;
3. reads the active taps of every stream, with the traffic running;
4. pulls ``rx_rst_n`` low between two ``rx_clk`` edges. The drivers keep
   offering words, which are lost;
5. during the reset reads ``PAIR_STATE`` (no pair and no stream readable)
   and ``CONTROL`` (the frozen value), which shows the configuration port
   working, and checks that no output switched its mode after step 3 and
   that no stream output 64 words or more since then, which would run past
   the stretch of step 2;
6. after 64 more ``rx_clk`` cycles releases ``rx_rst_n`` between two
   ``rx_clk`` edges, with a word on every stream at each of the first two
   edges after the release and the first word of a ``CONTROL`` read on
   ``s_axis_cfg`` from the first ``core_clk`` cycle. The two words must be
   refused (``tready`` low) and counted as lost, and the read must return
   the frozen value;
7. stops the drivers, so that no symbol is read before the next readback,
   reads the active taps of every stream again and compares them with
   those of step 3;
8. writes back the case's ``CONTROL`` value and restarts the drivers.

The bench then asserts ``rx_rst_n`` alone eight more times, 240 cycles
apart, to move the reset across the read slots. Reset ``k`` (0 to 7) is
pulled low at the falling ``rx_clk`` edge that follows the ``k``-th rising
edge after an output of stream 0, and released after 12 ``rx_clk`` cycles,
again between two edges. The traffic keeps its case timing throughout.
Before each of these resets and once after the last, the bench reads
``LOST_COUNT`` of every stream.

From the first release on the bench reads ``PAIR_STATE`` every 1,000
cycles until the drivers finish, and each carrier must be seen paired after
the last release. At every reset the words held are stale and must never
appear, the first output after the grace time must carry the first word
taken after the reset, and ``LOST_COUNT`` must count every word offered
during and right after the reset and no word that was taken.

``reset_core``
~~~~~~~~~~~~~~

Once every stream has offered half its words, the bench:

1. writes ``CONTROL`` to 0xA5 and every ``SCALE`` and ``STEP`` entry to a
   value other than its reset value, sends a packet with a bad CRC and one
   with an unknown opcode (status 1), and checks that ``CONTROL``,
   ``SCALE``, ``BAD_CRC_COUNT``, ``MALFORMED_COUNT`` and ``STATUS`` took
   the new values and that both pairs are formed;
2. pulls ``core_rst_n`` low between two ``rx_clk`` edges with the traffic
   running;
3. stops the drivers during the reset, so nothing is offered after the
   release before the next case starts;
4. releases ``core_rst_n`` with the first word of a read of registers 0 to
   6 on ``s_axis_cfg`` from the first ``core_clk`` cycle after the
   release;
5. checks ``ID``, ``PARAMETERS``, ``CONTROL``, ``STATUS``, ``PAIR_STATE``,
   the two packet counters, every ``SCALE`` and ``STEP`` entry and the
   sixteen counters from 0x30 against their reset values, and the active
   taps of every stream against zero;
6. runs the case ``reset_core_after`` (its phase-0 packets, its traffic,
   its drain and its phase-1 packets) and compares its outputs with its
   expected files.

``PAIR_STATE`` is read every 1,000 cycles during the follow-on traffic, and
each carrier must be seen paired.

Reset schedules
~~~~~~~~~~~~~~~

A case folder may hold ``resets.hex``, a list of ``rx_rst_n`` pulses (its
format is in ``tests/cases/README.rst``). Once the traffic has run the
given number of ``rx_clk`` cycles, the bench plays each pulse:

1. reads ``PAIR_STATE``, in which both carriers must be paired;
2. waits for the next output of the given stream, which keeps a fixed
   distance to that stream's read slot, and then the given number of
   ``core_clk`` edges, or only for the next edge when no stream is given;
3. pulls ``rx_rst_n`` low the given time after that edge, and releases it
   after the given number of ``core_clk`` periods and picoseconds;
4. sends a ``PAIR_STATE`` read whose last word is taken at the twelfth
   ``core_clk`` edge after the release, before any new word can be
   readable. Bits 1:0 must be 0.

The traffic keeps its case timing throughout. ``PAIR_STATE`` is read every
1,000 cycles after the last pulse, and each carrier must be seen paired
after it. The check of symbols after a flush applies at every pulse.

``rx_reset_minimum`` pulls ``rx_rst_n`` low sixteen times, 800 ``rx_clk``
cycles apart, with both pairs formed and the traffic at the rate bound.
Twelve pulses last six ``core_clk`` periods plus 0.05, 0.7, 1.3 or 2 ns
and four last seven periods plus the same. Pulse ``k`` falls ``k mod 4``
edges after an output of stream 0, at 0.5, 2.3 or 4.0 ns into the cycle,
so every slot phase is met. Words offered during a pulse are lost, so the
outputs are compared only up to the first pulse.

``formation_clear`` pauses every stream for about 2,300 ``rx_clk`` cycles
and pulls ``rx_rst_n`` low for 40 cycles in the middle of the pause. No word
is lost, so the model's outputs include the flush and the whole run is
compared. Both streams of each carrier restart on the same frame start, and
the pair forms on their first read.

Four-state simulation
---------------------

``tests/fourstate/run.sh`` builds the RTL with Icarus Verilog
(``iverilog -g2012``) and the kit's SRAM and standard-cell Verilog models,
and runs ``fourstate_tb``. Icarus does not parse concurrent assertions, so
the script simulates a copy of the RTL in ``build/`` from which the
``assert property`` statements are removed. Nothing else is changed.

Every data input (``tdata``, ``tkeep``, ``tlast`` of the inputs,
``scan_in``) is unknown and every input valid is low. The bench asserts ``core_rst_n`` alone from power-up, releases it and
runs 200 cycles, then asserts ``rx_rst_n`` alone, releases it and runs 200
cycles more. From a few cycles into the first reset to the end, every
``tready``, ``tvalid``, ``valid``, ``tlast`` and ``tkeep`` output is checked
at every edge of both clocks. The script passes only on the closing line
``FOURSTATE PASS``.

Combiner proof
--------------

``make logic-proofs`` (in CI) proves the combiner's round and saturate
(``round_saturate``) equal, for every input, to the specification's form
of it: ``(sum + carry) >> 15`` in two's complement, limited to 12 bits
(``tests/logic/round_saturate_ref.sv``). ``tests/logic/check_round_saturate.sh``
builds a miter of the two in Yosys and proves it with ``sat -prove-asserts``
at the canceller's accumulator width (37) and at the narrowest width the
module allows (28). It passes only on Yosys's line ``SAT proof finished -
no model found: SUCCESS``. The same target runs the script on
``tests/cases/round_saturate_wrong_carry.sv``, where the carry into bit 26
picks the wrong range test, and fails unless the proof fails there.

Coverage
--------

Line and branch coverage is measured by the sign-off command's own coverage
check over the twelve runs of the bench, merged, and joins CI through
``make function-polarization`` and ``make function-top`` (``--only
lock,design,bench,mutants,coverage``). The bar is 90% of lines and of
branches at each level. The project writes no coverage check of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
   * - ``xpic_polarization``
     - 98.25% (787 of 801)
     - 96.51% (304 of 315)
   * - ``ratsnake_xpic`` (partitions included)
     - 98.52% (1333 of 1353)
     - 97.08% (532 of 548)

The figures are from ``signoff run ... --only coverage`` on the RTL of
commit cd92233. The check leaves out constant functions by itself. Note
that Verilator 5.046, which the bench runs on, never counts a block whose
statement is a ``return`` (the functions ``lane_tap``, ``half_levels``,
``corner_blocks``, ``saturate8``, ``saturate12`` and ``saturate16``), so
some of what is listed below as not reached is reached. Since the change to
``round_saturate`` (after these figures), the combiner's saturation is an
``always_comb`` block there, which Verilator counts, and ``saturate12`` is
gone.

Not reached
~~~~~~~~~~~

What the runs do not reach, from the coverage check's list and a
line-by-line read of Verilator's merged coverage file:

.. list-table::
   :header-rows: 1

   * - Code
     - Why it is not reached
   * - ``half_levels`` and ``corner_blocks`` case items, and the tap-0
       arm of ``lane_tap`` (``canceller.sv``)
     - Blocks ending in ``return``, not counted by Verilator. Every mode
       runs in ``tables``, and tap 0 is used in every slot.
   * - Saturation arms of ``saturate8`` (``symbol_slicer.sv``),
       ``saturate12`` and ``saturate16`` (``canceller.sv``)
     - Blocks ending in ``return``. The counts around them show that
       1,106, 2,667 and about 102,000 calls took a saturating arm, but not
       which sign.
   * - The clamp of ``level_edge`` at 2048 (``canceller.sv``)
     - Needs a ``SCALE`` entry that puts a slicer edge above 2048. No case
       writes one.
   * - A flush while the mode-switch control prefetches or waits to swap
       (``mode_switch_control.sv``)
     - ``reset_rx`` resets only in stretches without a mode switch, so that
       it can compare the taps.
   * - Bank 15 (state word) and undefined banks of the partition readback,
       and a partition register write outside the three tables
       (``mode_switch_control.sv``, ``xpic_polarization.sv``)
     - The top passes on banks 0 to 10 and defined addresses only, so only
       a bench of the partition alone could reach them.
   * - Two frame starts four sequence numbers apart while unpaired, where
       both streams read on (``pair_control.sv``)
     - No case has this. It is specified in the pairing rules and is the
       next case to write.
   * - A configuration word whose ``tkeep`` is not F (on the last word not
       1, 3, 7 or F), and a packet of more than 15 words
       (``config_decoder.sv``)
     - ``config`` sends neither. The specification does not say what a
       word with such a ``tkeep`` does.
   * - ``TAG_ERROR_COUNT`` held at 0xFFFF (``frame_tracker.sv``)
     - Needs 65,535 tag errors.
   * - The test-mode arm of ``reset_sync`` at both levels
     - ``test_mode`` is tied low in the bench, which runs in functional
       mode only.
   * - Two corners of the read side's fetch order: a shift while the next
       word is still coming back from the SRAM, and the look-ahead scan
       falling behind the read pointer (``input_buffer_read.sv``)
     - Not seen in any case. We have not yet worked out traffic that
       produces them.

Checks seen to fail
-------------------

Every check was made to fail once on a bad input, in scratch copies that
are not kept: the cases with one file broken, the RTL with one line
changed, and a small behavioural stand-in of the top for faults that the
RTL does not have. The first failing line of each run is quoted in short.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failure
   * - One FEC word changed in ``fec0.hex``
     - ``mode_switch``
     - stream 0 output: FEC word 500: expected 21169e8f, got 21169e8e
   * - One error word changed in ``err3.hex``
     - ``skew``
     - stream 3 output: error word 299: expected fe0a, got fe07
   * - Last entry of ``fec1.hex`` removed
     - ``workload``
     - FEC word 3483 (54d81582) is beyond the 3483 expected
   * - One entry added to ``fec2.hex``
     - ``partner_stop``
     - outputs stopped for 10000 cycles before every stream drained
   * - One entry added to ``err0.hex``
     - ``tag_errors``
     - 2284 FEC and 2284 error words seen, 2284 and 2285 expected
   * - One response word changed, or one added, in ``cfg_out.hex``
     - ``config``
     - response word 10: expected 00000007a, got 00000000a; 166 response
       words received, 167 expected
   * - A CRC byte of the first packet changed in ``cfg_in.hex``
     - ``config``
     - response word 0: expected 002000182, got 00a000282
   * - A phase-0 word after a phase-1 word, a wrong count in ``rx1.hex``,
       ``rx3.hex`` or ``err2.hex`` missing, a seed of 0x10000
     - several
     - cfg_in.hex has a phase-0 word after a phase-1 word; announces 2599
       entries and holds 2600; cannot read; no expected files to compare
       with; leaves the LFSR stuck
   * - Watchdog of 3,000 cycles
     - ``lookahead_drain``
     - watchdog: run still going after 3000 core_clk cycles
   * - Throughput flag on a case without a sustained window
     - ``config``
     - workload window of 0 cycles gives stream 0 only 0 outputs
   * - RTL: rx ``tready`` register on the raw reset, loaded with 1
     - ``reset_rx``
     - s_axis_rx0_tready high with rx_rst_n 1, core_rst_n 1, 2 rx_clk
       edges after release
   * - RTL: error valid register tied low
     - ``mode_switch``
     - FEC valid 1 and error valid 0 differ at output 0
   * - RTL: lost-word counter stops at 5
     - ``overflow``
     - LOST_COUNT[3] reads 00000005, expected 00000076
   * - RTL: read pointer not cleared by the ``rx_clk`` flush
     - ``reset_rx``
     - output 889 (61b4b1f6) has no input word left to carry
   * - RTL: slot of five cycles
     - ``config``, ``workload``
     - FIGURE partner_loop_cycles 5; with the comparison off, FIGURE
       cycles_per_symbol 8.11
   * - Streams 0 and 1 of ``overflow`` taken from the former case, in which
       they stayed at the rate bound
     - ``overflow``
     - overflow: stream 0 lost 0 words, the case must make every stream
       lose 8
   * - One FEC word changed in ``fec1.hex``
     - ``saturation``
     - stream 1 output: FEC word 498: expected 12345678, got 307ff7ff
   * - RTL: ``error_return_data`` of stream 0 left out of the core reset
     - ``reset_core``
     - stream 0 output: data between transfers read 00000000 cda9,
       expected 00000000 0000 after output 863 in core reset
   * - Stand-in: one symbol read twice, or one word too many read at the
       end
     - ``overflow``, ``reset_rx``
     - output 258 carries tags 7d, input word 258 has 07; 1358 words
       output since the last flush, 1373 taken, of which 16 must stay held
   * - Stand-in: stale words kept over an ``rx_clk`` reset
     - ``reset_rx``
     - output 1562 has no input word left to carry
   * - Stand-in: slots of three cycles, pair outputs one cycle apart
     - ``mode_switch``, ``workload``
     - outputs 0 and 1 only 3 cycles apart; no paired symbols were output
       in consecutive slots
   * - Stand-in: FEC valid, or ``s_axis_cfg_tready``, high during core
       reset
     - ``reset_core``
     - stream 0 output valid during core reset; configuration handshake
       high during core reset
   * - Stand-in: response with tkeep 7, changed while stalled, with a bad
       CRC, or missing
     - ``config``, ``reset_core``, ``overflow``
     - response word 0 has tkeep 7; response word changed or withdrawn
       while stalled; fails its CRC; no response to packet 02
   * - Stand-in: ``FRAME_COUNT`` one high, ``STATUS`` without the lost bit,
       stream 3 at the rate bound
     - ``skew``, ``overflow``
     - FRAME_COUNT[1] reads 00000019, expected 00000018; STATUS 00000000
       lacks the lost bit of stream 3; stream 3 lost no word
   * - Stand-in: carrier never paired, pair kept through an ``rx_clk``
       reset, carrier 1 never paired again
     - ``reset_rx``, ``overflow``
     - the pairs never formed; PAIR_STATE 00000003 during the rx_clk
       reset; PAIR_STATE never showed carrier 1 paired
   * - Stand-in: a tap cleared by the ``rx_clk`` reset, configuration
       port stalled during it, a mode switch in every frame
     - ``reset_rx``
     - stream 1 tap 3 reads 00000000 after the rx_clk reset; configuration
       word not taken in 5000 cycles; leaves no stretch without a mode
       switch
   * - Stand-in: ``CONTROL`` or the taps kept through a core reset, bad
       CRC not counted
     - ``reset_core``
     - CONTROL after the core_clk reset reads 000000a5; stream 0 tap 0
       after the core_clk reset reads 000005f1; BAD_CRC_COUNT 00000000
   * - Stand-in with unknown FEC data, main bench under Icarus
     - ``config``
     - stream 1 output unknown
   * - Stand-in with an unknown ``tready``
     - four-state run
     - FOURSTATE FAIL: 750 edges with an unknown control output
   * - RTL: partner declared absent after 64 skipped slots instead of 16
       (``pair_control.sv``, a 6-bit skip counter)
     - ``partner_stop``, ``dropout_skew``
     - ``partner_stop`` passes. ``dropout_skew``: stream 3 output: FEC
       word 1532: expected 51febe31, got 6147ef4d
   * - One FEC word changed in ``dropout_skew/fec0.hex``
     - ``partner_stop`` with ``+then=dropout_skew``
     - stream 0 output: FEC word 1000: expected 71e7f483, got 71e7f482
   * - ``reset_core`` given as a follow-on case
     - ``partner_stop`` with ``+then=reset_core``
     - reset_core cannot follow partner_stop
   * - Response latency expected at 5 cycles, on the RTL of commit
       c4ae0cf (before the bank's read registers) and of 147e0fc (with them)
     - every run
     - ``config``: response header 02000182 offered 4 cycles after the last
       packet word, expected 5
   * - The former search of 48 words due before the ``rx_clk`` reset
     - ``reset_rx``
     - stream 0 output 53 words from the tap readback to the rx_clk reset,
       more than the 48 searched for a mode switch
   * - RTL of commit f8cb6f9, whose pair controller sees the flush only in
       a decision cycle
     - ``rx_reset_minimum``
     - PAIR_STATE 33330003 12 cycles after rx_clk reset 2 (43.552 ns low):
       a pair is still formed. With the failure only printed, 7 of the 16
       pulses (6 of 12 of six periods, 1 of 4 of seven) leave both pairs
       formed, and the first symbol after each of them differs from its
       input (output 590 (134b9c0c) of input word 625, 0 words after the
       last flush, differs from the input 1345ab0b)
   * - RTL of commit f8cb6f9, which pairs a kept frame start and whose
       canceller clears its delay line only after an unpaired read
     - ``formation_clear``
     - stream 1 output: FEC word 512: expected c152bd9a, got c1486e77
   * - RTL of commit f8cb6f9, whose update step follows the own mode alone
     - ``partner_step``
     - stream 0 output: FEC word 5: expected 002f82f6, got 002f72f4. The
       model with that step stops the case generator: rms error of 1438.9
       over paired symbols 0 to 511, above 10.2
   * - RTL of commit f8cb6f9, whose shortest frame is 32 symbols
     - ``skew_short_frames``
     - response word 1: expected 0000cf000, got 0000c0000
   * - RTL of commit f8cb6f9, whose lagging stream holds at its frame start
     - ``skew_long_frames``, ``dropout_return``
     - s_axis_rx0 refused word 505 of skew_long_frames (tready low with
       tvalid high); s_axis_rx3 refused word 1263 of dropout_return
   * - RTL of commit 14ae445, which takes a frame start out of sequence
       with the stream's position for pairing
     - ``wrong_seq``
     - s_axis_rx0 refused word 448 of wrong_seq (tready low with tvalid
       high)
   * - RTL of commit 14ae445, whose step window keeps the partner's modes
       across a pair break
     - ``step_window_formation``
     - stream 0 output: FEC word 1349: expected 51e7f180, got 51e7f181
   * - RTL with the partition's mutant 28, ``scan_behind`` set in every
       shift cycle of ``input_buffer_read``
     - ``workload``
     - stream 0 output 8 cycles after the one before, with every buffer
       holding data
   * - RTL with the top's mutant 22, bit 5 read as 1 in the lower range
       test for a carry of 1 into bit 26 of ``round_saturate``, in
       ``u_polarization0.u_canceller.u_round_q`` only
     - ``saturation`` with ``+then=combiner_limits``
     - ``saturation`` passes. ``combiner_limits``: stream 0 output: FEC
       word 190: expected 10800800, got 10800b63
   * - RTL of commit 2e39ac4, where a hold for a readable but slow partner
       counts its unreadable slots as waits of the backlog
     - ``skew`` with ``+then=skew_short_frames,skew_long_frames,wrong_seq,slow_sources_skew``
     - ``skew`` and the three follow-on cases before it pass.
       ``slow_sources_skew``: stream 2 output: FEC word 5: expected
       00d833a9, got 00d833aa
   * - RTL with the hold-waits left out of ``wait_total``
       (``pair_control.sv``, top mutant 102)
     - ``saturation`` with ``+then=combiner_limits,hold_wait_backlog``
     - ``hold_wait_backlog``: stream 0 output: FEC word 705: expected
       70baa7ff, got 70bae7fd. The same run with the case as it stood at
       commit a3e0aab passes
   * - Generator with the model of 2e39ac4, or with the hold-waits left out
       of the model's backlog
     - case generator
     - slow_sources_skew: carrier 0 pairs as []; hold_wait_backlog: carrier
       0 forms on frames [7]
   * - Generator with a step window kept across a formation
     - case generator
     - AssertionError: step_window_formation: three partner modes in one
       step window
   * - Paired reads of ``tag_errors``, where one word is missing, against
       the generator's check of symbols read paired
     - case generator
     - tag_errors: stream 0 reads symbol 1490 paired with symbol 1491 of
       stream 1

What is not checked
-------------------

- In the disturbed parts of ``overflow``, ``reset_rx`` and ``reset_core``,
  the cancelled I and Q and the error words are not checked. Only the
  order, the tags and the count of the outputs are.
- The transport part of the partner loop, which the ports do not show.
- Unknown values in the main bench. Verilator is a two-state simulator, so
  ``$isunknown`` never fires there. The four-state simulation covers the
  control outputs after reset, but not the data outputs or the time after
  traffic starts.
- The four-state run builds and passes in Icarus since the RTL dropped the
  constructs Icarus 13 rejected (commits 7202a0b and 09860a0). It is not
  part of CI.
- A read that reaches the buffer while the read side flushes. The
  ``reset_rx`` resets at eight phases bring it out in the read side of
  ``input_buffer_read`` before commit df6f4db, but only through the RTL
  assertion. With the assertion removed every check of the bench passes,
  so the ports show nothing of it in this case.
- A sweep of the phase between the clocks. The ratio is close to 5:4 and
  the drift small, so every run sees nearly the same pattern of edges.
- Tap readback of an active stream while it adapts, whose result the
  interface leaves free.
- The edge at which a read samples its register. No register changes in a
  cycle that the ports show exactly, so the bench cannot tell a read one
  word ahead from a read at its own word.
- Scan. ``make scan-shift`` (``tests/scan/``) traces every chain of both
  levels in the netlist of a database, holds it to the flow's reports and
  shifts patterns through it in Verilator. It first failed every chain,
  because the reset synchronizers' output flops sat on the chains and
  cleared their domains during shift; since the test-mode reset bypass
  (commit cd92233) it passes on the partition's routed netlist and on the
  top's placed netlist. CI runs it on the placed databases.

Surviving mutants
-----------------

The mutation check passes at both levels. We ran it with::

    signoff run signoff/xpic_polarization.toml --only lock,design,bench,mutants,coverage --out DIR
    signoff run signoff/ratsnake_xpic.toml --only lock,design,bench,mutants,coverage --out DIR

on three commits with the same RTL: 010b719, 7b425f6, which adds
``combiner_limits`` behind ``saturation``, and ea6fbd5, which adds the
pacing check of ``workload``. Every group printed PASS and the verdict was
``SIGNOFF PARTIAL`` (only these groups run). The draw depends only on the
RTL, so the runs of a level draw the same mutants, apart from those that a
proof replaces within its time.

.. list-table:: Partition
   :header-rows: 1

   * - Check
     - 010b719
     - 7b425f6
     - ea6fbd5
   * - ``bench``
     - 16 of 16 items
     - 16 of 16 items
     - 16 of 16 items
   * - ``coverage``, lines
     - 98.561% (822 of 834)
     - 98.561% (822 of 834)
     - 98.561% (822 of 834)
   * - ``coverage``, branches
     - 97.006% (324 of 334)
     - 97.006% (324 of 334)
     - 97.006% (324 of 334)
   * - ``mutants``, all
     - 26 of 30 caught, 3 proved equivalent, 2 set aside (14, 16)
     - 27 of 30 caught, 5 proved equivalent, 2 set aside (14, 16)
     - 28 of 30 caught, 5 proved equivalent, 2 set aside (14, 16)
   * - ``mutants``, control
     - 20 of 20 caught
     - 20 of 20 caught
     - 20 of 20 caught

.. list-table:: Top
   :header-rows: 1

   * - Check
     - 010b719
     - 7b425f6
     - ea6fbd5
   * - ``bench``
     - 16 of 16 items
     - 16 of 16 items
     - 16 of 16 items
   * - ``coverage``, lines
     - 98.929% (1478 of 1494)
     - 98.929% (1478 of 1494)
     - 98.929% (1478 of 1494)
   * - ``coverage``, branches
     - 97.749% (608 of 622)
     - 97.749% (608 of 622)
     - 97.749% (608 of 622)
   * - ``mutants``, all
     - 26 of 30 caught, 1 proved equivalent
     - 27 of 30 caught, 1 proved equivalent
     - 27 of 30 caught, 1 proved equivalent
   * - ``mutants``, control
     - 19 of 20 caught, 1 set aside (104)
     - 19 of 20 caught, 1 set aside (104)
     - 19 of 20 caught, 1 set aside (104)

The pair controller's backlog changed the top's RTL, so its draw changed
too. On that RTL (commit 7a5d07f with ``hold_wait_backlog`` added) the top's
run passed every group: bench 16 of 16 items, lines 98.948% (1505 of 1521),
branches 97.799% (622 of 636), mutants 27 of 30 (1 proved equivalent) and
18 of 20 control (1 set aside, 105). The survivors are 7, 15, 29 and 103 as
before, and 108 below. Mutant 102, which left the unpaired holds out of the
backlog, survived the first run of that RTL and is caught by
``hold_wait_backlog``.

The unpaired reads that measure the backlog changed the pair controller
again (commit a3e0aab). With ``slow_sources_skew`` added and
``hold_wait_backlog`` rewritten, the top's run on that RTL passed every group
with the same figures: bench 16 of 16 items, lines 98.948% (1505 of 1521),
branches 97.799% (622 of 636), mutants 27 of 30 (1 proved equivalent) and 18
of 20 control (1 set aside, 105). The survivors are 7, 15, 29, 103 and 108.
Mutant 102 is caught by ``hold_wait_backlog``. The case as regenerated in
a3e0aab no longer reached it. Every read of the lagging stream during its
partner's hold now measures the backlog, so the slow words of that case
never added up, and a scratch copy of the RTL with the hold-waits left out
passed it.

The frame counters' increment moved into its own module with a prefix carry
tree (``rtl/top/prefix_increment.sv``, commit 127e8c7), which changed the
top's draw again. On that RTL the top's run (``signoff run
signoff/ratsnake_xpic.toml --only lock,design,bench,mutants,coverage``)
passed every group: bench 16 of 16 items, lines 98.948% (1505 of 1521),
branches 97.799% (622 of 636), mutants 26 of 30 (1 proved equivalent, 6) and
18 of 20 control (1 set aside, 105). The survivors are 7, 15, 103 and 108 as
before, 30 (the earlier 29, ``stage2`` never reset, renumbered by the new
module) and 26 below.

Top mutant 26 inverts ``tree[0].all_set[23]`` (count bit 22) where the
second level of a tracker's incrementer reads it. The count then goes wrong
only at a value whose low 22 bits are all ones and bit 22 is clear, the
first of them after 4,194,303 frames, which no simulation run reaches (a
frame is at least tens of symbols at four cycles a symbol). ``make
logic-proofs`` proves the incrementer equal to the value plus one for every
input, and a copy of ``prefix_increment.sv`` with exactly this mutant fails
that proof at width 32, with the counterexample ``value = 0xeebfffff``.

The partition is tested where it stands, as the four instances of the top's
bench, so both levels run the same twelve runs. The survivors of the
010b719 runs are listed below with the reason that no run catches them, or
the check that now does.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Place
     - Change
     - Status
   * - partition
     - 28
     - ``input_buffer_read.sv:211``, ``u_buffer_read``
     - ``scan_before == 9'd0`` stuck at 1 in ``scan_behind``
     - caught by the pacing check of ``workload``
   * - partition
     - 29
     - ``canceller.sv:114``, ``update_lane[0].read_index``
     - bit 0 of the index sum inverted in its compare with ``ENTRIES``
     - equivalent, proved in the later runs
   * - partition
     - 33
     - ``mode_switch_control.sv:109``
     - ``restores`` never reset
     - no input reaches it
   * - partition
     - 34
     - ``input_buffer_read.sv:209``, ``u_buffer_read``
     - ``fill_before >= 9'd3`` stuck at 1 in ``holds_two``
     - no input within the reset rule reaches it
   * - top
     - 7
     - ``exchange_rescale_saturate.sv:43``, Q axis of exchange
       ``g_carrier[0].g_direction[0]``
     - bit 18 of ``rounded`` stuck at 0 in the lower limit test for two
       lost carries
     - no input reaches it, proved
   * - top
     - 15
     - ``reference_rescaler.sv:46``, ``u_polarization3``, lane 1, Q axis
     - bit 7 of ``total`` stuck at 0 in ``total > 18'sd32767``
     - equivalent
   * - top
     - 22
     - ``round_saturate.sv:45``, ``u_polarization0.u_canceller.u_round_q``
     - bit 5 of ``high[1]`` stuck at 1 in the lower range test
     - caught by ``combiner_limits``
   * - top
     - 26
     - ``prefix_increment.sv:28``, ``g_stream[0].u_tracker.u_frame_increment``
     - count bit 22 inverted where the tree's second level reads it
     - no run reaches 4,194,303 frames; caught by ``make logic-proofs``
   * - top
     - 29 (30 since 127e8c7)
     - ``reset_sync.sv:12``, ``u_polarization2.u_core_reset``
     - ``stage2`` never reset
     - no port shows it
   * - top
     - 103 (control)
     - ``reset_sync.sv:12``, ``u_polarization2.u_core_reset``
     - ``stage1`` stuck at 1
     - no port shows it
   * - top
     - 108 (control)
     - ``pair_control.sv:245``, ``g_carrier[1].u_pair_control``
     - bit 0 of the increment of ``skip_count_q`` inverted, so the count
       of skipped slots in a row stays at 0
     - equivalent: the waits since the last measuring read are never fewer
       than the skips in a row and the measured part is never negative, so
       the backlog ends every paired wait no later than that count would

Partition mutant 28
~~~~~~~~~~~~~~~~~~~

The scan of the read side looks for frame starts that switch the mode, up
to L = 16 words ahead of the head, and offers each switch to the mode-switch
control, which prefetches the snapshot. ``scan_behind`` tells that the scan
pointer has fallen behind the head. The RTL sets it in a shift cycle only
when the scan pointer sits on the word that leaves. The mutant sets it in
every shift cycle. No scan read is then decided in that cycle, and when no
scan read is in flight the scan pointer goes back to the new head. With a
read in every slot the scan then stays a few words ahead of the head, and a
switch is offered only shortly before its frame start reaches the head.

The outputs keep their values and their order, because the mode in use,
the swap and the write-back follow the head and not the scan. What changes
is the time of some reads. A head that switches to a mode with a snapshot
waits in ``tracker_ready`` until the four words of the snapshot are read,
and its pair loses those slots.

We probed the read side in a scratch copy of the RTL. In ``workload`` the
RTL offers every switch with the scan 16 words ahead and never holds a
head. With the mutant the switches are offered 0 to 4 words ahead, heads
are held for 19 cycles in all, and each buffer peaks 3 to 4 words higher
(171 words instead of 168 on stream 0). The throughput figure still reads
4.00, and the other checks compare symbol sequences, not cycle times, so
every run passed. A trial case of 3,000 words per stream at the rate bound,
with 64-symbol frames and a switch at every frame start, did not catch it
either, since no buffer went above 24 words on either RTL.

The mutant breaks the rule that the pipeline never stalls for a switch, so
the bench now checks that rule directly. In the throughput window of
``workload`` every output must follow the one before by four cycles (see
Throughput). The copy with the mutant fails with stream 0 output 8 cycles
after the one before, and the RTL passes all twelve runs.

Partition mutants 29, 33 and 34
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the faults that the earlier runs drew as 31, 34 and 35.

- 29 inverts bit 0 of the sum that an update lane's delay-line index
  compares with ``ENTRIES``, which is 10. Because 10 is even, the sums 2n
  and 2n+1 always fall on the same side, so the result never changes. In
  the 010b719 run the check's own proof stopped at its bound of eight
  cycles without a difference, and in the two later runs it proved the
  mutant equivalent.
- 33 drops the reset of the mode-switch control's ``restores``. It is
  written from the offer of every switch before the exchange reads it, so
  a value left over from before a reset is never used.
- 34 sets the read side's ``holds_two`` at every shift, where the RTL asks
  for three words held. The top reads a stream only while
  ``tracker_ready`` shows more than 16 words after the previous shift, and
  the count cannot fall before the read's own shift two cycles later,
  because the read side holds its copy of the write pointer while a flush
  is requested and starts a flush only with no read in flight. The
  tightest case, a read taken at exactly 17 words with nothing written
  before its shift, still finds 17 words (also the lowest that a probe of
  the twelve runs saw at any of 113,274 shifts), so the compare never
  decides. Only an ``rx_rst_n`` pulse shorter than the six ``core_clk``
  cycles that the integration notes require could pull the write pointer
  back under a pending shift.

The fault that the earlier partition runs left as 103, the reference clear
at pairing, is now caught by ``reset_rx`` with its follow-on cases.

Top mutant 7
~~~~~~~~~~~~

The mutant would make the exchange pass ``rounded - lost`` unsaturated
when ``rounded`` is -32768 or -32767 with two lost carries (0x7FFE or
0x7FFF in place of 0x8000). The first stage never gives such a sum, for
any partner output, pair of modes or scale table. It computes ``rounded =
floor(m * x * 2^(k-5))`` with ``m`` = 32, 48 or 21 for the three forms,
``k`` = ``E_b - E_a`` and ``x`` the 12-bit combiner output. A carry is lost
only where at least two terms are shifted right:

- The 3/2 form loses one carry at most, and only for ``k <= 0``, where
  ``|rounded| <= 3072``.
- The 2/3 form loses one carry for ``k <= 2``, where ``|rounded| <= 5376``,
  and two only for ``k <= 0``, where ``|rounded| <= 1344``.

The limits need ``|rounded| >= 32767``, so no limit test in the arms for
one or two lost carries ever decides. A writable ``SCALE`` entry changes
``k`` but not these bounds, so no traffic can reach the mutant on any axis
of any exchange. ``make logic-proofs`` proves this for every input:
``tests/logic/check_exchange_saturate_reach.sh`` shows that the second
stage with those limit tests taken out
(``tests/cases/exchange_rescale_unreached_limit.sv``) gives the same
references behind the real first stage, and it fails on
``tests/cases/exchange_rescale_reached_limit.sv``, which drops the same
bit where no carry is lost. A copy with exactly mutant 7 also proves
equal. The register between the stages only holds the first stage's
outputs (zero after reset), and ``check_exchange_sequence.sh`` covers it.

Top mutant 15
~~~~~~~~~~~~~

``total`` is 18 bits signed, so ``total > 32767`` holds exactly when bit
17 is 0 and bit 16 or 15 is 1. Bits 14 to 0, bit 7 among them, cannot
change the result. The same holds in every rescaler of every partition,
and the draw picks one of them.

Top mutant 22
~~~~~~~~~~~~~

``round_saturate`` adds the high part of the combiner total (bits 26 and up)
for a carry of 0 and of 1 into bit 26, and the real carry then picks one of
the two range tests. The lower test saturates to 0x800 when the sign is set
and bits 35 to 26 are not all ones. The mutant reads bit 31 as 1 in the test
for a carry of 1, so a total from -2^31 - 2^26 up to -2^31 with that carry
leaves as its wrapped low bits instead of 0x800. Such totals need about two
full-scale tap products, which none of the twelve runs of 010b719 gave.
``saturation`` was meant to reach them, but since the step correction of a dense partner
adds 9 or 10 to the shift, its QPSK step of 6 keeps the totals within about
1.4 times the 12-bit range.

``combiner_limits`` reaches them on purpose and follows ``saturation`` in
its run. The QPSK step is written to 0, and each stream spends half the case
in QPSK while its partner sends only the corner points of 4096-QAM, so its
references saturate at 16 bits and its taps swing over their whole range.
The generator checks that the totals of every axis of every stream fall
between -2^31 - 2^26 and -2^31, and between 2^31 and 2^31 + 2^26, at least
three times. A scratch copy of the RTL with exactly this mutant fails at
stream 0, FEC word 190 (Q 0xb63 for 0x800), and the RTL passes. The run
takes about a second more than ``saturation`` alone.

Top mutants 29 and 103
~~~~~~~~~~~~~~~~~~~~~~

Mutant 29 drops the reset of ``stage2``. The synchronizer still releases
partition 2 at the same edge, since ``stage2`` takes the reset value of ``stage1`` at the
first edge of every reset. Only the assertion moves. Partition 2 stays out
of reset from the fall of ``core_rst_n`` to the next ``core_clk`` edge,
takes that edge as a normal cycle and is reset right after it. A pulse of
``core_rst_n`` shorter than a cycle gives the same picture with a
one-cycle partition reset. No port rule can tell this apart from the RTL:

- Every register of both levels has an asynchronous reset. At that edge
  every register that reads partition 2 is already held in reset by a
  synchronizer that asserts at once from ``core_rst_n``: the top's core
  domain, the rx_clk domains of the top and partition 2's own write side.
  Whatever partition 2 computes at that edge is cleared in the same
  cycle.
- Its SRAMs keep what is written at that edge. A tap snapshot written then
  is never read, because the reset clears ``snapshot_valid``, and the core
  port of the input buffer only reads.
- Every output port is driven by a register of the top, and the bench
  samples at the clock edges, so the old values of partition 2 before the
  edge reach no port.

``reset_core`` and the core reset between ``partner_stop`` and
``dropout_skew`` already assert ``core_rst_n`` with ``stage2`` at 1 while
traffic runs, which is the only case where the mutant differs, and both
pass with it.

Mutant 103 holds ``stage1`` at 1 instead. Partition 2 is then released at
the first ``core_clk`` edge after ``core_rst_n`` rises, one edge ahead of
the top's own synchronizer. The assertion is unchanged. In that extra cycle every input
of the partition still holds the top's reset value (no read, no
configuration write, no partner sample), because the stream readers, the
configuration decoder and the exchanges are all in the top. The partition
only starts its own synchronizers one cycle early, and the bench compares
symbol sequences, not cycle times. No rule at the ports tells it apart.

Running
-------

From the project root::

    tests/bench/run_bench.sh                 # every run
    tests/bench/run_bench.sh reset_rx        # some runs
    tests/bench/run_bench.sh dropout_skew    # a follow-on case on its own
    tests/bench/run_bench.sh "skew +then=skew_short_frames,skew_long_frames,wrong_seq,slow_sources_skew"
    tests/fourstate/run.sh

The bench is built in ``build/bench/``, or in the folder given by
``BENCH_BUILD``, with one log per run.
