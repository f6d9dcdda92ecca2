Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case, and the plan was fixed before the RTL was written. A
second round of cases, found by reading the plan, followed. The last column
names the test or run that shows the fix holds. Where a test is still to be
written or run, the row says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partner loop was budgeted to the partner's canceller input. With
       3 or 4 cycles to that point, the tap-0 product and add load the
       partner's combiner register at +6, two cycles after the symbol that
       needs it.
     - serious
     - Loop budgeted combiner register to combiner register, 4 cycles:
       transport 2 (exchange register +1, ``partner_in_`` register +2), tap-0
       product in carry-save form +3, final add +4.
     - Bench figure ``partner_loop_cycles`` in every run with traffic (goal
       4); assertion on the exchange's transport in the top RTL; placed
       timing of the tap-0 path.
   * - R2
     - After an own switch from 1024-QAM to 16-QAM the stored references
       are at the old scale, so the next eight symbols use references wrong
       by a factor near 8.
     - serious
     - The exchange scales each reference to the receiver's mode of its
       first user; at an own switch every stored reference is rescaled by
       the new to old spacing ratio with the same shift-and-add.
     - Model unit test of the own-switch rescale; bench runs ``mode_switch``
       (every switch class), ``tables`` (every mode on every stream) and
       ``saturation`` (rescaled references at the 16-bit limit), bit-exact
       against the model.
   * - R3
     - With delayed updates, updates driven by old-mode errors land on the
       restored taps, and the snapshot written back misses them.
     - serious
     - The D updates whose errors come from old-mode symbols and fall due
       after the swap are applied to neither bank.
     - Model unit test (snapshot equals the taps at the swap); bench run
       ``mode_switch`` with snapshot readback after the traffic.
   * - R4
     - Tags crossing bit by bit can be seen torn (mode 7 to 8 read as 15 or
       0, seq 3 to 4 read as 7), and one next-frame register fails with
       frames shorter than the buffer fill.
     - serious
     - Only Gray pointers cross. Tags are read from the SRAM by the
       look-ahead, 16 symbols ahead of the read pointer.
     - Bench runs ``skew`` (200 symbols both ways, 128-symbol frames, seq 3
       to 4) and ``mode_switch`` (32-symbol frames, mode 7 to 8); crossings
       check at sign-off.
   * - R5
     - The lagging stream has no lead when pairing starts, so the prefetch
       is late and bursty input can run its buffer dry mid-frame.
     - serious
     - A symbol is read only while its buffer holds more than L symbols;
       both streams of a pair skip a slot whenever either cannot read.
     - Bench runs ``skew`` (bursty input at the rate bound) and
       ``workload``.
   * - R6
     - A reset of one domain alone races the Gray pointers, so a torn
       pointer gives a false fill and stale words reach the FEC.
     - serious
     - Each side of every buffer is reset by either reset. The write side
       uses the AND of both through its own synchronizer. The read side
       takes the rx reset through a core_clk synchronizer and clears
       synchronously (see Q4).
     - Bench runs ``reset_rx`` (nine rx resets, eight of them spread over
       every cycle of the read slot) and ``reset_core`` (mid-traffic, access
       in the first cycle after release); Icarus four-state simulation
       after each reset (``tests/fourstate``).
   * - R7
     - A missing partner stalls the healthy stream until its buffer
       overflows, and a source above the rate bound overflows after about
       80 ms.
     - serious
     - Partner declared absent after 16 skipped slots; the healthy stream
       runs on uncancelled and pairs again on the next common frame. The
       source's rate bound is stated, and overflow is counted and
       recovered.
     - Bench runs ``partner_stop`` and ``overflow``.
   * - R8
     - 78 configuration pins and the scan pins do not fit a 30 um south
       channel.
     - serious
     - The spine is a T whose stem reaches the south edge; scan pins are on
       the east edge within the spine.
     - Top floorplan check in CI; top global route without overflow (first
       route, ``runs/top_first_route.rst``).
   * - R9
     - No room for the west clock strip in a 2230 um die.
     - serious
     - A 40 um clock strip west of the west partitions.
     - Top floorplan check; ``tests/physical/check_clock_trunks.py`` and
       ``tests/timing/clock_report.py``. The trunk runs in the strip from the
       first route on. On the release build the flat report reads 4.398 ns
       of insertion (met) and 1.393 ns of skew at the slow corner, with the
       exchange's useful-skew registers as the latest sinks (open,
       ``runs/closure_top.rst``). The closure build (3fb11a6) reads
       4.495 ns and 1.501 ns, with the same latest sinks.
   * - R10
     - The SRAM read path closes only with local skew under control: a tree
       legal under the 0.7 ns skew limit can leave 0.01 ns.
     - serious
     - SRAM clock pin no later than its capture flops (within 0.1 ns), on
       the same branch; no logic on the path.
     - Placed timing of every SRAM read path (reported by name);
       ``tests/timing/clock_report.py``. After the tree each read port has
       its own branch. On the release build, flat at the slow corner, each
       input buffer SRAM clock is 0.220 ns and each tap SRAM clock 0.222 ns
       early against its capture registers, outside the 0.1 ns window on
       the other side (open, ``make clock-report``). The closure build
       (3fb11a6) reads 0.212 ns and 0.222 ns. The partition's ECO now sets
       each SRAM clock back. On the build of 6537f81 each input buffer SRAM
       clock was 0.034 to 0.051 ns and each tap SRAM clock 0.044 to
       0.075 ns before its capture registers, flat at the slow corner, and
       on the current build (74f0874) 0.037 to 0.052 ns and 0.036 to
       0.082 ns; R10 is met, and ``signoff run`` gives SIGNOFF PASS at both
       levels (closed, ``runs/sram_read_clock_attempt.rst``).
   * - R11
     - Tap SRAM pins faced the back of the input buffer, so up to 202 nets
       ran along the channel.
     - minor
     - Input buffer outermost, tap SRAM inside facing the logic, channel
       sized from its track count.
     - Partition floorplan check in CI; partition global route without
       overflow. The first route left 177 overflows around the tap SRAM's
       south-east corner. With Metal2 to Metal4 closed over both SRAMs the
       second route left 31, at the channel's two mouths (open,
       ``runs/second_route.rst``).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Reads went on with fewer than L symbols held, so the look-ahead read
       words not yet written and missed a frame start when the source ran
       slightly slow.
     - serious
     - A slot reads only while the buffer holds more than L symbols, counted
       from the synchronized write pointer. The last L symbols of a stopped
       stream stay until it resumes.
     - Bench run ``lookahead_drain``.
   * - Q2
     - After one lost or slipped symbol a pair stayed misaligned for good,
       since nothing triggered a new pairing.
     - serious
     - The pair breaks when the two heads disagree (one frame start alone,
       or different ``seq``) and forms again on the next common frame.
     - Model unit test; bench run ``tag_errors`` (one word missing from V).
   * - Q3
     - With a frame-based absence timeout, a dropout of the leading stream
       filled its partner's buffer, and with 200 symbols of skew the pair
       could never form again without overflow.
     - serious
     - Absence is declared in the sixteenth slot of a wait, not after a
       frame, and the pair's backlog ends a wait earlier (see P3). The
       waiting buffer gains at most 15 symbols, so the returning stream's
       200-symbol lead still fits.
     - Bench runs ``partner_stop`` and ``dropout_skew`` (run after
       ``partner_stop`` in the same run). With 200 symbols of skew the
       leading stream of carrier 0 and the lagging stream of carrier 1 drop
       out, each partner is declared absent in the sixteenth slot of the
       wait, and each pair forms again with no word lost (model peak fill
       232 words).
   * - Q4
     - ``rx_rst_n`` cleared core_clk pointer flops asynchronously while the
       taps and control that read them went on, so a tap update could be
       left half done.
     - serious
     - On the read side the rx reset passes through a two-flop core_clk
       synchronizer and clears the read side synchronously at a slot
       boundary. Only ``core_rst_n`` clears core_clk flops asynchronously.
     - Bench run ``reset_rx`` (taps equal before and after, resets at
       eight slot phases). The phase sweep found a read landing in the
       flush, which the read side now prevents by waiting two cycles of
       ready low. The crossings check at sign-off is not run yet.

Closure changes
---------------

Changes to the floorplan or to a boundary's timing were given to a reviewer
with only the requirements, the specification and the change. The first
such change held both reset ports at 1 in shift and kept the partition's
signal pins 4 um off ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With both reset ports held at 1 in shift, no mode timed a reset
       release with ``test_mode`` at 1, where the synchronizers pass the
       port straight to about 3,000 reset pins a partition. The misses
       through the bypass (partition recovery -2.230 ns, flat shift setup
       -4.584 ns) would have gone unreported rather than fixed.
     - serious
     - The case analysis was dropped before any build. A reset port is
       timed in shift as an input released at the falling edge, half a
       shift period before the next rising edge, and the reset trees are
       built from strong buffers.
     - Sign-off shift recovery and removal at both levels, and the flat
       shift timing.
   * - C2
     - The specification said the tester resets only outside the shift,
       while the scan shift simulation asserts both resets for four
       cycles with the chains in shift and releases them at a falling edge.
     - moderate
     - The specification states the tester's rule: a reset port changes
       only at a falling shift edge. The simulation already follows it.
     - Scan shift simulation (``make scan-shift``).
   * - C3
     - The constraint comments said a reset port reaches every flop in test
       mode. ``rx_rst_n`` reaches only the write sides and the top's rx
       domain, and enters the read side through a synchronizer without a
       bypass.
     - minor
     - Comments and specification name what each port reaches.
     - Reading of the constraints.
   * - C4
     - The pin keep-out's comment gave 0.28 um between the pins as the
       fault, but 0.28 um meets M4.b (0.21 um) on its own. The marker
       comes from the trunk's double width narrowing that gap.
     - minor
     - Noted here. The comment in the floorplan script is to be reworded
       with its next functional change, since any edit of it rebuilds the
       partition.
     - Kit DRC deck at both levels (M4.b).
   * - C5
     - The specification says a pair's exchange pins line up in x, but the
       north row is offset from the south row by 49.44 um in x in both
       halves of the die, so each pair's exchange pins are 49.44 um apart.
     - moderate
     - Not fixed in this change. It goes with the floorplan's stem and
       channel work, which is still open.
     - Open.

The second change held the top's stem at its frozen width. The one-hot
readback select had grown the stem's cells, so the stem derived from area
at 52% came to 131.52 um and the die to 6,486,044 um2, over its goal. The
change as first given capped the derived stem at the width a 2880.96 um die
leaves. The reviewer's pass ran while the first capped build was going, and
its two faults were fixed in the script before anything was recorded from
that build. The fixed script writes a floorplan database that is byte for
byte the same as the one that build used.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The cap held only the width. The spine was still derived: at 430
       nets across the busiest cut (427 today) it snaps to 204.12 um and
       the die to 6,490,457 um2 with no error, and at 421 or fewer the
       spine and the die shrink, so the outline handed over moves after
       freeze. A stem area 1,574 um2 smaller moves the partitions too.
     - serious
     - The stem (128.64 um) and the spine (200.34 um) keep their frozen
       sizes, and the floorplan fails when a need (pins, channel, crossing
       nets) exceeds them.
     - Top floorplan stage. A copy with the spine frozen at 196.56 um
       fails (the spine needs 199.17 um).
   * - C7
     - Nothing bounded the capped stem's utilization. Above 85,339 um2 of
       cells the stem would break the placement check's 65% per fence, and
       the floorplan would still be written.
     - serious
     - The floorplan fails above 57% in the stem, the partition's own
       tolerance of 5 points, and the specification states it.
     - Top floorplan stage. A copy with a 50% bound fails (52.8%).
   * - C8
     - The specification derives the stem at 52% and does not give the
       stem's utilization after the cap.
     - minor
     - The specification gives 52.8% and the 57% bound.
     - Reading of the specification.
   * - C9
     - The north row's outer ends (49.44 and 53.28 um) do not add up to
       the 98.88 um by which the row is shorter, since the east figure is
       measured to the die edge and holds its 3.84 um margin.
     - minor
     - The specification says where each figure is measured.
     - Reading of the specification.

The third change drives the partition's partner and tracker outputs harder.
After the tree, every cell from each ``partner_out_*``, ``tracker_head_*``
and ``tracker_ready`` port back to its launching register is sized up
(buffers to ``sg13g2_buf_4``, the register to ``sg13g2_sdfrbpq_2``). The
port budgets are unchanged. The reviewer's pass ran while the first build
with the change was going, and nothing was recorded before its findings
were answered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C10
     - The top's exchange rescale paths need more than their half period,
       and the partition's outputs only have to meet theirs
       (``partner_out_i[6]`` at 2.926 ns against 3.571 ns). No constraint
       holds the faster drive, so a later build can slip back while the
       partition's sign-off still passes.
     - serious
     - Not fixed. The split of each boundary from the logic on its two
       sides stays open with the top's setup item in ``signoff/pending``.
       The sizing is a mitigation within the present budgets.
     - Open.
   * - C11
     - No figure showed that the sizing shortens the outputs, and the trial
       at the tree read a worse TNS (-0.74 against -0.69 ns).
     - moderate
     - The build of 0bc6cd2 gives the slow view's clock-to-output of every
       group against the closure build's, for example ``partner_out_mode``
       at most 1.954 ns against 2.164 ns.
     - ``runs/closure_partition_rtl.rst``.
   * - C12
     - Hold repair after the sizing, at the tree and in the ECO, can put
       delay cells back on these paths, and no report would show it.
     - moderate
     - The same comparison is made on the final views, after every hold
       repair. No group came out slower than on the closure build.
     - ``runs/closure_partition_rtl.rst``.
   * - C13
     - The walk stops without a message at a cell that is not a buffer or
       an ``sg13g2_sdfrbpq_1``, and ``tracker_fill`` and ``tracker_flush``
       are left out without a reason.
     - minor
     - Noted here. No top path from ``tracker_fill`` or ``tracker_flush``
       is among the failing ones. The walk is to report its end cell with
       its next functional change.
     - Open.

The fourth change splits the exchange rescale over the two transport cycles.
The exchange register holds the shifted sum and the count of lost carries,
and the correction and saturation follow it on the way to the partner's
``partner_in_`` register. The reviewer's pass was made on the change before
the build, and its findings were answered before the top was rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C14
     - The top's side of ``partner_in_`` was over its half-period budget
       as first mapped: the decrement came out as a 16-deep ripple, and
       clock to pin read 3.07 to 3.43 ns on its own against 3.571 ns.
     - serious
     - The borrow is a zero detect of the low bits and each limit a test
       of the bits at and above 15. The path out of the register is timed
       at every stage with the partition's view.
     - ``runs/rescale_depth.rst``, sign-off slack of the top.
   * - C15
     - The tree stage still delayed the rescale registers' clock until the
       path into them met setup, and every buffer now also delays the
       launch into the saturation.
     - serious
     - The skew stops once the path out has less than 0.2 ns more slack
       than the path in (``flow/top/cts.tcl``).
     - The tree stage's log in ``runs/rescale_depth.rst``.
   * - C16
     - The specification's cycle table, the interface's ``partner_in_``
       rows and the integration notes described a register that holds the
       saturated reference.
     - moderate
     - The specification says how the function spans the two cycles, and
       the interface says that the top's saturation drives ``partner_in_``.
       The requirements name a one-cycle shift-and-add rescale. We read
       the shift-and-add as done in cycle 1, with its saturation after the
       register, and the owner has not yet confirmed that reading.
     - Open for the owner's reading.
   * - C17
     - The proof joined the two stages in a copy of the wiring, so an
       exchanged axis, a narrowed register or a wrong reset value in
       ``exchange_rescale`` itself would pass.
     - moderate
     - ``tests/logic/check_exchange_sequence.sh`` proves the module with its
       register, gate and reset equal in every cycle to the one-cycle form
       by temporal induction, and fails on a design whose I saturation
       reads the Q register.
     - ``make logic-proofs``.
   * - C18
     - Inside the partition ``partner_in_`` does not go straight into a
       flop. ``partner_in_valid`` selects between the port and the held
       reference on the way to the operand register.
     - minor
     - The half-period split of ``partner_in_`` stays, so the partition
       keeps its half for that select.
     - Reading of the partition RTL.
   * - C19
     - The saturation logic is tested only by scan patterns that launch in
       the top and capture in the partition, and ``partner_in_`` may now
       glitch within a cycle.
     - minor
     - Noted for integration. The exchange adds 48 scan flops.
     - ``doc/integration.rst``.
   * - C20
     - The proofs compare with the earlier RTL, not with the specification's
       formula, and do not show that the partition's own-switch rescaler is
       the same function.
     - minor
     - Noted. The bench compares both with the model at every symbol.
     - Open.


Pairing and update step
-----------------------

The repaired pairing rules, the frame minimum of 64 symbols and the
partner-corrected update step were reviewed in the same way, by working
legal input through the specification and the model. The five faults that
led to them are in ``runs/pairing_faults.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One frame start with a wrong ``seq`` while a pair is unpaired (at
       start-up, after an rx reset or after an absence), at 120 to 200
       symbols of skew. With 100-symbol frames, +200 skew and H's frame 2
       carrying ``seq`` 3, H refuses 574 words over 30 frames and 344 reads
       pair symbols of different frames. With 256-symbol frames the buffer
       refuses about 96 words every frame. 48 of a sweep of frame lengths,
       skews, streams and offsets failed. In a steady pair the same error
       only breaks the pair for one frame.
     - serious
     - A frame start takes part in pairing only when the stream's position
       is unknown or its ``seq`` is one more than the position. Any other is
       read as inside a frame and drops the position.
     - Fixed. Case ``wrong_seq`` (after ``skew``) and the model test
       ``test_frame_start_out_of_sequence_while_unpaired``.
   * - P2
     - The step window across a pair break. The partner switches mode, the
       pair breaks within 7 paired symbols of the switch, and it forms
       again in a third mode. The specification's window then holds three
       modes, so the model and the exchange's two-mode window give
       different corrections (8 and 0 for the first four symbols of the
       new pair in the worked case), and both keep modes whose references
       the formation cleared.
     - moderate
     - The window starts again at every formation, in the model and in the
       exchange, which takes the carrier's pair state from the pair
       controller.
     - Fixed. Case ``step_window_formation`` (after ``mode_switch``) and
       the model test ``test_step_window_starts_again_at_formation``.
   * - P3
     - Each break for absence left 16 to 20 words in the waiting stream's
       buffer, and reads at the source rate never drain them, so a second
       dropout at 200 symbols of skew overflowed.
     - moderate
     - The pair's backlog (the specification's Pairing section) ends a
       wait for an unreadable partner once 15 words stand in the pair's
       buffers, and the slot that ends a wait reads the waiting stream. A
       first dropout adds at most 15 words and later ones none.
     - Fixed. Case ``dropout_repeated`` (after ``dropout_return``), which
       fails on the RTL of b8016af, and the model's repeated-dropout
       tests.
   * - P4
     - With coupling 15 to 20 dB under 6 LSB rms of noise, a dense own
       mode beside a QPSK or 16-QAM partner reads 1.16 to 3.69 times the
       input's interference after the canceller.
     - minor
     - None. This is the gradient noise of the update at the rate of equal
       modes. A larger step shift for those pairs would slow the
       convergence eightfold.
     - The model's step study (``runs/pairing_faults.rst``).
   * - P5
     - Both demodulators of a carrier slower than ``core_clk / 4`` (28 and
       31.5 Msym/s) with 100 to 200 symbols of skew. The lagging stream is
       unreadable in some slots of its partner's hold, each such slot
       counted as a wait of the backlog, and with no paired read to clear
       them every hold ended early. The pair never formed.
     - major
     - An unpaired read of a stream whose partner holds for it at a frame
       start measures the backlog, as a paired read does, while neither
       fill falls (the specification's Pairing section).
     - Fixed. Case ``slow_sources_skew`` (after ``wrong_seq``), which fails
       on the RTL of 2e39ac4, the model's slow-source tests, and the
       rewritten ``hold_wait_backlog``.
   * - P6
     - A stream stops with a frame start among its last words while its
       partner reads on (no hold, so no absence is declared), and returns
       700 symbols later. In the model, with 128-symbol frames and 200
       symbols of skew, its kept frame start (``seq`` 7) pairs with the
       partner's frame of the same ``seq`` eight frames later, and stream
       0 then refuses 224 words.
     - moderate
     - None yet. Seen in the model only, on traffic that no case or test
       holds, and not run on the RTL. A rule in the specification's
       Pairing section for words kept across a stop that no hold saw is
       needed first.
     - Open.
