Clock trunks routed first and held, in the flow (second to fourth attempts)
===========================================================================

The first attempt (``runs/clock_trunk_route_trial.rst``) routed the partition's trunks alone on
Metal4 and Metal5 and held them while the rest was routed, by hand on one global route
database, and the trunk check passed on that database. The second attempt put the same method
into the flow at both levels, through every detailed route: the route stage, its antenna
rounds, the ECO and the ECO's antenna round. The partition and the top were rebuilt from
synthesis with it. Sign-off then showed that the router had not kept the other nets off the
trunks held as obstructions, so the third attempt holds them as special wires. The fourth
found why neither hold kept the other nets off: the held copy lacked the router's patches on
the trunks' via stacks. With them held too, both levels passed sign-off, and the flow went to
main with the build of 953e78c (section "Fourth attempt" below). The top was then built again
with the far sinks of its tree in groups (74f0874, last section), and that build's figures are
main's.

What the flow does
------------------

- ``flow/common/route_trunks.tcl``, a session of its own before each routing stage: every trunk
  without a wire (a net with the ``clock_trunk`` rule) is routed alone, the trunks that have
  wires held, and every other net without a wire made special and stripped of its guides for
  the pass. Before the rest is routed the trunks take Metal4 and Metal5 only; once other nets
  are routed, Metal2 to Metal5.
- ``flow/common/trunks.tcl``, in every detailed route: the trunk is held. In the second
  attempt each trunk shape became a routing obstruction (Metal4 and Metal5 shapes grown by
  the layer's spacing); in the third, the trunk's wire is copied into a special wire of its
  net. In both, the wire is detached, its pins' access points are cleared and its net is made
  special; afterwards the wires, guides and nets come back and the obstructions or special
  wires go. A trunk whose pins changed since it was
  routed (a pin in an ECO) loses its wire. A trunk without a wire is kept special and left
  unrouted, and the same trunk session routes it after the stage.
- The ECO (``flow/common/eco.tcl``) no longer destroys every trunk: only trunks whose pins
  changed are routed again.

Runs that decided the form
--------------------------

All on the partition of this build, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Cause and change
   * - Trunk pass in the routing session, then the rest
     - The second route stopped with DRT-0218 (guide not connected to design) on over a
       thousand nets.
     - The router's pin access, computed in its first run of the session, covered only the
       trunks' pins (1,245 pins against 165,376). The trunk pass became a session of its own.
   * - Separate trunk session, trunks' guides cleared at the hold
     - Route stage ended with no violation and no antenna violation, but 4 trunks had no wire
       after the antenna round (trunk check: 4 of 191 not routed).
     - None of the 4 is in the antenna report or gained a diode; their wires were gone after
       ``repair_antennas`` (cause inside it not traced), and without guides the router
       skipped them. The guides come back after each hold.
   * - Guides restored, changed trunks free in the antenna round's route
     - The router stopped with DRT-0053 (frNet not found).
     - A trunk that was special in the session's first route came back as a regular net. Such
       trunks stay special, unrouted, and a trunk session after the stage routes them.
   * - Trunk session after the stage, routed trunks free, Metal4 and Metal5
     - 268 violations in the first round (204 spacing on Metal4 and Metal5), 262 for two more
       rounds; stopped.
     - The routed trunks were checked again with the rest. The session now holds them.
   * - Same, routed trunks held, Metal4 and Metal5
     - 30, 17, 16 and 14 violations in the first four rounds; the fourth had not ended after
       ten minutes on one thread; stopped.
     - Confined to Metal4 and Metal5 among routed nets, the new trunks' via stacks had no way
       down. Once other nets are routed the session uses Metal2 to Metal5.
   * - Same on Metal2 to Metal5
     - 24 violations in the first round, none in the second (209 s).
     - Kept.

Figures
-------

``tests/physical/check_clock_trunks.py`` on each database, run by hand; the figures of the
build of 6537f81 are those of ``signoff/pending``. The top's routed databases of the second
and third attempts were not read for their lengths.

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets with stubs over 2 um
     - Trunk wire on Metal4 and Metal5
   * - Partition, route stage, flow of 6537f81
     - 116 of 191
     - 40,732 of 43,292 um
   * - Partition, route stage (``5_2_route.odb``), second attempt
     - 3 of 191
     - 43,084 of 43,262 um
   * - Partition, final (``final.odb``), build of 6537f81
     - 124 of 193
     - (``signoff/pending``)
   * - Partition, final, second attempt
     - 8 of 193
     - 41,666 of 42,672 um
   * - Partition, final, third attempt
     - 8 of 193
     - 42,291 of 42,681 um
   * - Top, route stage, second attempt
     - 1 of 224
     - not read
   * - Top, route stage, third attempt
     - 2 of 224
     - not read
   * - Top, final, build of 6537f81
     - 160 of 230
     - (``signoff/pending``)

Two of the three nets left, ``clknet_0_u_canceller/u_references/store_entry[2].entry_clk``
and ``u_tap_memory_u_macro_A_CLK_branch_0_net``, are among the four that lost their wires in
the antenna round and were routed again after the stage on Metal2 to Metal5. The third,
``clknet_6_20__leaf_core_clk_regs``, has 9.2 um on Metal3; whether it was the fourth was not
recorded.

The partition's detailed route took 934 s in the second attempt (first pass 51 s, trunk
session after it 209 s), against about 3,575 s in the flow of 6537f81, at the same thread count.
Why it was faster was not traced.

Second attempt: partition to sign-off, top to its ECO
-----------------------------------------------------

The partition (trunks held as obstructions, the flow of 6bf4db0 on the branch) went through its ECO to the final database. The ECO rerouted 5 trunks whose pins it
changed (the SRAM read clock edits of R10), in the trunk session on Metal2 to Metal5. Its own
figures at the end of the ECO: setup +0.048 ns at the slow corner, hold +0.075 ns at the fast
corner, no slew pin. The ECO's detailed route took 622 s at 8 threads (2,632 s at 4 threads in
the flow of 6537f81).

- Trunk check on ``final.odb``: 8 of 193 trunk nets with stubs (124 in the build of 6537f81),
  41,666 of 42,672 um on Metal4 and Metal5. Two of the eight are the ECO's new nets between a
  buffer and an SRAM clock pin (5.8 um on Metal3, no Metal4 or Metal5 at all); two ECO trunks
  (``clknet_5_26_0_core_clk_regs``, ``clknet_5_11_0_core_clk_regs``) took 106 and 527 um of
  Metal3.
- ``signoff run --record``: SIGNOFF FAIL, 26 passed; routing, drc and lvs failed. Setup
  +0.048 ns, hold +0.042 ns, power 56.80 mW. Sign-off found 26 shorts on Metal3 and 35
  Metal2 and 12 Metal4 spacing violations, each between a trunk and another net, which the
  router had not reported. On ``clknet_5_10_0_core_clk_regs`` the trunk's via stack at
  (241.92, 738.78) um and ``filter_lane[1].operand_digits_q[45]``'s Metal3 at x 241.34 to
  241.54 um overlap; the other net was routed so in the route stage (``5_2_route.odb``), with
  the trunk held. The router read the obstructions (``DRT-0023``) but did not keep other nets
  out of them; their growth by ``getSpacing`` was also nothing on layers whose spacing the
  technology LEF gives as a table.

.. code-block:: text

   FAIL  routing      4 of 8 items passed
         fail rules/Metal_Spacing/Metal2: 35 ... fail rules/Metal_Spacing/Metal4: 12
         fail rules/Short/Metal3: 26
   FAIL  drc          3 of 5 items passed   (M2.b: 35, M4.b: 12)
   FAIL  lvs          10 of 11 items passed (21 shorts)
   SIGNOFF FAIL xpic_polarization (not signed off): 26 passed; failed: routing, drc, lvs

The top was rebuilt on that partition's views. Its route stage (trunks held as obstructions)
left 1 of 224 trunk nets with stubs (160 of 230 in the build of 6537f81). Its first ECO read
setup -0.676 ns (TNS -110.168 ns) and hold -0.218 ns before repair, 93 slew pins, and stopped
in legalization (``DPL-0016``, cannot place ``g_stream[3].u_output_edge/m_axis_tdata[30]``).
The cause of the setup figure was not traced; the top's route holds the same unkept
obstructions.

Third attempt: trunks held as special wires
-------------------------------------------

Held as obstructions, the trunks had not kept the other nets off, so the third attempt (flow of
9e222d8 on the branch) copies each trunk's wire into a special wire of its net (segments as
rectangles, vias as vias) for each detailed route, in place of the obstructions; the rest is
unchanged. The partition was rebuilt from its global route database.

- Route stage: 1,148 s; trunk check on ``5_2_route.odb`` 3 of 191 nets with stubs, the same
  three nets as in the second attempt.
- ECO: setup +0.025 ns (slow) and hold +0.100 ns (fast) by its own figures, no slew pin.
- Trunk check on ``final.odb``: 8 of 193 nets with stubs, 42,291 of 42,681 um on Metal4 and
  Metal5. The eight are the nets of the second attempt; ``clknet_5_11_0_core_clk_regs`` has
  223 um of Metal3 (527 um before).
- ``signoff run --record``: SIGNOFF FAIL, 25 passed; routing, antenna, drc and lvs failed.
  Setup +0.025 ns, hold +0.041 ns, power 56.80 mW. Routing, drc and lvs fail as before (23
  shorts on Metal3, 40 Metal2 and 7 Metal4 spacing violations, 20 shorts in LVS), and the
  antenna check fails on one leaf net, ``clknet_4_13__leaf_rx_clk`` (ratio 342.18 on Metal4 at
  ``u_buffer_write/u_reset/stage1``, at most 200).
- The top, rebuilt on this partition's views: its route stage left 2 of 224 trunk nets with
  stubs. Its first ECO read setup -0.709 ns (TNS -130.660 ns) and hold -0.212 ns before
  repair and stopped in legalization as before (``DPL-0016``, now at
  ``g_stream[2].u_output_edge/m_axis_tdata[7]``).

The short of the second attempt at (356.645, 47.460) um, between the via stack of
``clknet_0_u_canceller/u_references/store_entry[1].entry_clk`` and ``net11711`` on Metal3, is
there again with the other net's route unchanged. The router therefore kept the other nets
clear of neither form of hold, while it reported no violation. Why it does not was not found:
in the second attempt its log counts the obstructions among its blockages (``DRT-0023``), and
in the third the trunk nets were special with their special wires in the database it read.
The first attempt's trial had judged its result only by the router's own count, and so had not
seen this.

Outcome
-------

Routing the trunks alone first keeps them on Metal4 and Metal5: the trunk misses fell from
124 of 193 to 8 of 193 on the partition, and from 160 of 230 to 1 or 2 of 224 at the top's route
stage. But neither hold tried keeps the other nets off the trunks in the detailed route, so
both partitions built this way fail sign-off on shorts, and the flow stays off main. The
trunk item stays open with these as its second and third recorded attempts. A probe after the
builds (``flow/trials/trunks_first/probe_held.tcl`` on the branch, run by hand): one router
round (``-droute_end_iter 1``, 7 threads) on the partition's trunk database
with the trunks held as special wires named a held trunk in 53 of its 3,706 violations (20
shorts on Metal4, 14 Metal2 spacing, 9 shorts on Metal5 and others), so the router does read
the held shapes and counts conflicts with them; the same with the held nets typed as ground
named one in 43 of 3,734. The shorts that sign-off found sit beside the trunks' via stacks at
their pins, and why the router's later rounds end at no violation with them in place was not
found. What would be tried next: read one such place round by round on a small case, then
either keep the other nets further from the held via stacks or route the trunks last, on
Metal4 and Metal5, among the routed nets.

Fourth attempt: the router's patches held too
----------------------------------------------

One violation of the third attempt's partition was read shape by shape, on the databases of
each stage and on the nets that sign-off's routing check reads back. Sign-off's marker for
``net669`` against ``clknet_0_u_canceller/u_references/store_entry[0].entry_clk`` on Metal2
spans (436.22, 65.20) to (436.42, 65.37) um. ``net669`` ends at y 65.20 um, and the trunk's
via stack to its pin at (436.32, 65.94) um has its Metal2 pad from y 65.795 um, so the shapes
that the hold had copied lay 0.595 um apart. But in the nets that sign-off reads, the trunk
also has ``NEW Metal2 TAPER ( 436320 65940 ) RECT ( -100 -570 100 0 )``: a Metal2 patch from y
65.37 to 65.94 um, and a Metal3 one beside it, which the router adds to a via stack's middle
layers for their minimum area. In the database a patch is a ``RECT`` opcode of the wire, and
odb's path iterator (``dbWirePathItr``), from which both holds built their shapes, does not
return it. Every trunk's patches were therefore missing from what the router saw: 2,498 on the
partition's 191 trunks. The Metal4 markers are the same (a Metal4 patch of a Via3 and Via4
stack), and so are the Metal3 shorts.

Changes (``flow/common/trunks.tcl``, flow of 5569a01):

- The hold reads each trunk's patches from the wire's opcodes (a ``RECT`` opcode, its value
  and the three operands after it, relative to the decoder's last point) and holds them with
  the path shapes. It stops with an error where the opcodes and the decoder's patches do not
  match in number.
- On Metal4 and Metal5, where the trunk rule doubles the spacing, each held shape is grown by
  the rule's spacing less the layer's (0.21 um), so that the other nets keep the rule's
  spacing from the trunk, as they do from a trunk that the router routes itself.

The partition was rebuilt from its global route database. The first build failed sign-off on
two items that the routing did not cause (``signoff run --record``, 27 passed):

.. code-block:: text

   FAIL  antenna      clknet_4_13__leaf_rx_clk on Metal4 at u_buffer_write/u_reset/stage1$_DFF_PN0_/CLK
                      (ratio 217.91, at most 200.00)
   FAIL  electrical   slew: u_canceller/u_accumulate_i/_2470_/A 0.9209 ns, _2466_/Y 0.9207 ns (at most 0.9)
   PASS  routing, drc, lvs

- Antenna: the leaf net's diode landed 22.6 um from its gate, beside full rows, in both
  antenna rounds of the route stage and in the ECO's, and each time was taken out as over the
  20 um reach. The reach is now 25 um (``flow/common/eco.tcl``).
- Slew: the net of ``_2466_`` (``sg13g2_a21oi_1``, 320 um to its load) read 0.862 ns on the
  routed parasitics before the ECO, which repair_design (at a 10% margin) left as it was, and
  0.921 ns after the ECO's route. The ECO now lists its slew drivers from 5% under the limit
  (``flow/polarization/eco_repair.tcl``): 15 drivers on that database instead of 8.

The second build (flow of 5569a01, from the route stage):

- Route stage 1,148 s at 8 threads; the antenna rounds kept every diode within 25 um but two
  (132.3 and 38.0 um); the ECO's round found 2 nets and left none.
- ECO's own figures at its end: setup +0.103 ns (slow), hold +0.096 ns (fast), no slew pin.
- ``signoff run --record``: **SIGNOFF PASS**, 29 passed. Setup +0.1035 ns, hold +0.0370 ns,
  power 56.81 mW.
- Trunk check on ``final.odb``: 8 of 193 trunk nets with stubs (124 in the build of 6537f81).

The top was rebuilt on this partition's views (flow of 953e78c). Its first ECO stopped in
legalization again (``DPL-0016``) in a trial on the third attempt's databases, and the cause
was found there: the ECO read its constraints before the routed parasitics, and the
constraints take each port's reference from the registers' mean clock arrival at the time they
are read. ``core_clk``'s reference fell on ``u_config_decoder/crc_q[0]``, whose routed arrival
stands 0.45 ns after the registers' mean (3.62 against 3.17 ns, slow), so the ECO read -0.21
ns of hold at the FEC outputs and put in 489 hold buffers, which the east edge's fence could not
hold. Read again on the routed parasitics, the same database read setup -0.251 ns (not -0.714)
and hold -0.097 ns (not -0.195). The top's ECO (``flow/top/eco.tcl``) now reads its
constraints again after the parasitics.

- Route stage: 637 s, and 115 s for the trunks after it.
- First ECO: before repair setup -0.651 ns and hold -0.201 ns, read again -0.170 ns and
  -0.063 ns; 269 hold buffers; legalization passed. Second ECO: -0.025 ns and +0.100 ns.
- ``signoff run --record``: **SIGNOFF PASS**, 30 passed. Setup +0.0694 ns, hold +0.1010 ns,
  power 242.81 mW.
- Trunk check on ``final.odb``: 3 of 224 trunk nets with stubs (160 of 230 in the build of
  6537f81).

The trunks still with stubs are those routed in a trunk session after other nets were routed,
on Metal2 to Metal5: the four that lost their wires in the partition's antenna rounds, and the
nets that the partition's ECO made or changed at the SRAM read clocks (R10). Two of the eight
(``u_tap_memory_u_macro_A_CLK_leaf_sram_net`` and ``u_input_memory_u_macro_B_CLK_leaf_sram_net``)
became trunks only when the ECO put a buffer between them and the SRAM clock pin, and are 5 to
7 um long. The trunk item therefore stays open, with this build's figures as its best.

A rebuild of main's flow (design files of 7f07a9a, without the trunk hold) ran beside these
builds for comparison, through the top's final database. Its top ECO read setup -1.620 ns
before repair (-1.509 ns with the constraints read again on the routed parasitics), where the
top's earlier builds had recorded -0.52 to -0.80 ns before repair (``runs/closure_top_rtl.rst``,
``runs/closure_top_rebuild.rst``; that of 6537f81 was not recorded). Its worst paths were reset
and clock-gate enable paths of the register bank and the trackers. Its second ECO read -0.333
ns before repair. Its sign-off was not run, and the cause was not traced; the figures of the
build of 6537f81 are therefore not known to come again from main's flow on this machine, which
is a further reason to replace them with this build's.

Far clock sinks in groups (top, 74f0874)
----------------------------------------

The flat clock report of the build of 953e78c read 0.871 ns of skew at the slow corner, its
latest sink ``u_config_decoder/crc_q[29]`` (3.874 ns). The CRC registers' clock gate hung on
``clknet_leaf_7_core_clk_top_net_far``, the buffer that the top's tree stage gives a leaf's
sinks over 400 um from the leaf buffer. That buffer drove all four far gates of the leaf from
the centre of their bounding box: the CRC and capture gates of the configuration decoder in the
stem and two output-edge gates at the west edge, about 1,450 um apart, and stood about
1,230 um from the CRC gate. ``flow/top/cts.tcl`` now puts a leaf's far sinks in groups, each
within 400 um of its first member, and gives each group its own buffer.

Only the top was built again, from its tree stage, on the same partition views.

- Tree stage: the leaf's far gates went to two buffers, one at the west edge and one beside
  the decoder's gates; one rx_clk leaf and one more core_clk leaf split the same way.
- ECO: first round before repair setup -0.602 ns and hold -0.204 ns (-0.170 and -0.045 ns with
  the constraints read again), legalization passed; second round -0.153 ns and +0.099 ns.
- ``signoff run --record``: **SIGNOFF PASS**, 30 passed. Setup +0.0495 ns, hold +0.1002 ns,
  power 242.83 mW.
- Flat clock report: skew 0.793 ns at the slow corner (MISS, 0.871 before), insertion
  3.789 ns; fast corner 0.418 ns and 1.759 ns. R10 as before.
- Flat timing: ``func`` setup +0.049 ns (slow), hold +0.096 ns (fast); ``shift`` met.
- Trunk check: 4 of 226 top trunk nets with stubs (3 of 224 before); the partition's 8 of 193
  are unchanged.

The CRC registers are still the latest sinks (3.789 ns). Their far buffer now stands beside
the gate, about 1,360 um from the leaf buffer (at 761, 1028 um) that drives it, and that stage
reads 0.553 ns at the slow corner, most of it the leaf's long net. The tree builder had put the
gate in a leaf whose buffer is far from it.

That next step was tried (branch ``nearest-leaf``, e55a64e, not merged): each far sink moved
first to the nearest other leaf of its tree whose buffer stood within 400 um and drove fewer
than 8 pins. The CRC gate went to ``clknet_leaf_3_core_clk_top_net`` (304 um from its buffer);
the capture gate found no such leaf and kept a far buffer. Only the top was built again, to its
final database. The flat clock report read 0.813 ns of skew at the slow corner, worse than
0.793 ns: the latest sink became ``g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_i_q[11]``
(3.811 ns), behind the exchange's useful-skew buffers, and at the fast corner
``u_register_bank/read_word[11]`` (0.452 ns). Its sign-off was stopped unfinished, and main
keeps the build of 74f0874. With the decoder's registers no longer the latest, the skew now
rests on the exchange's useful skew (4 buffers a gate), the cause that the scale-table copy
(``runs/skew_scale_copy_attempt.rst``) addressed.
