Slow sources under skew, and the build that carries the mend
============================================================

With both demodulators of a carrier slower than ``core_clk / 4`` and 100 to
200 symbols of H/V skew, the pair never formed. The leading stream holds at
its frame start while the lagging one is read, and a source at 28 Msym/s
leaves the lagging stream unreadable in one slot of five. Each such slot
counted as a wait of the backlog (``hold_wait`` into ``wait_total_q``), and
only a paired read cleared the waits. With no pair yet there was none, so
the waits reached 15 within about 75 slots of the hold, every later hold
ended at the lagging stream's first unreadable slot, and no symbol was ever
paired.

The mend
--------

An unpaired read of a stream whose partner holds for it at a frame start now
measures the backlog, as a paired read does, while neither fill has fallen
since the decision before (``measure`` in ``rtl/top/pair_control.sv``; the
specification's Pairing section, Backlog). The reading stream is the lagging
one, so its fill is the fill that the formation would measure. The waits of
a hold then add up only between two reads of the lagging stream, and a hold
for a stopped partner still ends once the backlog reaches 15.

Tests
-----

``slow_sources_skew`` runs after ``wrong_seq`` in the skew run. Both
carriers' demodulators send a word at every fourth ``rx_clk`` edge (28
Msym/s), with V 200 symbols ahead on carrier 0 and H 200 symbols ahead on
carrier 1, 100-symbol frames and a new mode on about one frame in five. The
generator stops unless each pair forms on the first common frame and never
breaks. On the RTL of 2e39ac4 the skew run's first four cases pass and then::

   BENCH FAIL: stream 2 output: FEC word 5: expected 00d833a9, got 00d833aa

With the mend the skew run, the ``partner_stop`` run (``dropout_repeated``
included) and the ``saturation`` run pass. ``hold_wait_backlog`` expected
that a partner slowing down during a hold makes the pair form a frame
later, which the mend no longer does, so it was written again: the lagging
stream's reads measure a backlog of 14 before it stops for 700 symbols, and
its one unreadable slot then ends the hold. It fails on the mutant that
leaves the holds out of the backlog (``FEC word 705``). The model's tests
went from 285 to 323, with slow sources at 28 and 31.5 Msym/s under 100 to
200 symbols of skew either way and frames of 64, 100 and 1024, and three to
six dropouts at 150 to 200 symbols.

The top's ``signoff run --only lock,design,bench,mutants,coverage`` on
66f9cbf passed every group: 12 of 12 runs, 98.948% of lines and 97.799% of
branches, 27 of 30 mutants and 18 of 20 of the control set.

Found on the way and left open (design review P6): in the model, a stream
that stops with a frame start among its last words while its partner reads
on can later pair that old frame start with the partner's frame of the same
``seq`` eight frames on.

The layout
----------

Both levels were built anew on the design files of 124c078. The partition's
RTL did not change, so its route repeats that of 42cf9e7, and its ECO
carries the mend of the clock leaf that failed ``clocks`` there.

The nine register clock pins over 150 ps belong to one leaf: the read
side's ``memory_address`` and ``memory_read`` registers stand above the tap
SRAM, and the tree builder put their buffer below it. The SRAM blocks the
upright layers, so the leaf net runs round the SRAM's end (876 um of wire
for a span of about 140 um). Sizing that buffer to ``sg13g2_buf_16`` was
not the mend. In a first run (726a8d4) it was sized again after the
legalization had sent it back, moved 16.6 um and was rerouted with more
Metal3, and sign-off then read 217.51 ps on 7 pins. The ECO now puts an
``sg13g2_buf_16`` at the registers' centre, on a net of their own, when a
leaf's registers see over 0.19 ns at the slow corner and stand over 60 um
from their buffer (two leaves, 120 and 112 um away)::

   ECO: 7 registers of clkbuf_leaf_81_core_clk_regs at 0.222 ns behind eco_leaf_repeater_0, 120.3 um from the leaf buffer
   ECO: 2 registers of clkbuf_leaf_82_core_clk_regs at 0.191 ns behind eco_leaf_repeater_1, 111.7 um from the leaf buffer
   eco_route.log  ECO slow: setup 0.081 ns, TNS 0.000 ns, hold 0.294 ns
                  ECO fast: setup 2.083 ns, TNS 0.000 ns, hold 0.093 ns

The partition's whole ``signoff run --record`` gives **SIGNOFF PASS** with
29 checks passing:

=================================  ===========  ===========
Partition                          42cf9e7      124c078
=================================  ===========  ===========
Setup, slow corner (ns)            +0.083       +0.081
Hold (ns)                          +0.034       +0.034
Power, workload (mW)               50.06        50.10
Register clock pins over 150 ps    9            0
Utilization after the tree         56.2%        56.2%
Utilization at the end             56.5%        56.5%
Trunk nets off Metal4 and Metal5   11 of 195    11 of 197
Checks failing                     1            0
=================================  ===========  ===========

The two leaf nets now drive only their repeaters and count as trunks, and
each runs round the SRAM on Metal2 and Metal3, so the trunk count stays at
11. Four of the 11 come from the route stage (``core_clk``,
``core_clk_regs``, ``clknet_0_core_clk``, ``clknet_1_1_0_rx_clk``), and the
rest are trunks that the ECO changed and that its trunk session routed
again with the other nets in place, on Metal2 to Metal5.

Top
---

The top was built on the partition's views of 124c078. Its tree stage gave
each rescale gate 5 useful-skew buffers, as in the build of 42cf9e7, and
global route read -0.01 ns of setup. The routed top of 42cf9e7 had still
missed setup by 0.151 ns from the scale table into the rescale registers,
since the tree stage judges that path on placement estimates. The ECO now
adds an ``sg13g2_buf_16`` ahead of a rescale gate, or of a far buffer on a
chain from the tree's root, while the routed setup into its registers is
under 0.05 ns and the paths out of them have 0.3 ns more, up to three a
round. In the first full run it added 5 on the two gates of carrier 0 and
the top's setup passed at sign-off.

That run failed ``routing``, ``lvs`` and ``drc`` on shorts into two
partitions. The stem was congested at global route (688 of overflow,
mostly between y 700 and 900 um beside ``u_polarization1`` and
``u_polarization3``), and the detailed router left two signal nets
(``status_clear_mask[21]``, ``u_config_decoder/_0578_``) and two trunks from
the tree's root (``core_clk_delay_0_net``, ``clknet_1_0_3_core_clk_top_net``)
with wires inside the partitions' blockages::

   FAIL  routing  fail rules/Short/Metal2: 9 ... inst:u_polarization1 and status_clear_mask[21] at 1337.760 776.160 um
   FAIL  lvs      fail macro/xpic_polarization: 105 faults at the macro's edge
   FAIL  drc      fail rule/M2.b: 36 ...

The ECO now finds every net with a wire more than 4 um inside a partition
and routes it again with the changed nets, on a new net with the pins'
stored access points cleared. Two first tries of that step failed and are
kept in the commit history: marked for the incremental global route by a pin
taken off and put back, the two trunks got no guide and were left without a
wire, and the two signal nets lost their drivers' access points and were left
open. The ECO's first run also stopped with a segmentation fault in the
router's ``updateDbAccessPoints``, on a gate clock pin moved behind a new
skew buffer with the access point that the route stage had stored on it,
which the step now clears.

That step is kept out of the build in
``flow/trials/partition_crossings/reroute_crossings.tcl``, as it ran at
3a6fbf3, where sign-off read setup -0.502 ns and the two trunks, routed
again in the trunk session with the other nets held, shorted to the
decoder's ``header_q`` nets. A variant that gave the two trunks back as
signal nets, so that the ECO's detailed router routed them with the rest
(``setSigType SIGNAL`` in place of the net's own type, run from a scratch
copy of the tree), met setup at sign-off, but ``routing`` still failed on
3 violations of one of them (a Metal2 short to ``header_q[0]`` and Metal4
and Metal5 spacing to VSS), and ``lvs`` on that short. Its DRC and own
checks were not run to their end, and it is not in the build.

The top of record is therefore the build of 102e022, whose ECO is that of
fa0d4f4: the useful-skew step without the rerouting. Its whole
``signoff run`` gives SIGNOFF FAIL with 27 checks passing:

::

   FAIL  routing  fail rules/Short/Metal2: 9 ... inst:u_polarization1 and status_clear_mask[21] at 1337.760 776.160 um
                  fail rules/Short/Metal4: 6 ... core_clk_delay_0_net and inst:u_polarization1 at 1353.600 787.710 um
   FAIL  lvs      fail macro/xpic_polarization: 105 faults at the macro's edge
   FAIL  drc      fail rule/M2.b: 36, rule/M4.b: 6, rule/M4.e: 3
   SIGNOFF FAIL ratsnake_xpic (not signed off): 27 passed; failed: routing, drc, lvs

=================================  ===========  ===========
Top                                42cf9e7      102e022
=================================  ===========  ===========
Setup, slow corner (ns)            -0.151       +0.071
Hold (ns)                          not given    +0.100
Power, workload (mW)               not given    219.88
Useful-skew buffers, ECO           0            5
Checks failing                     2            3
=================================  ===========  ===========

Every failing item is one of the four nets that the route stage left
inside the partitions' blockages. Slack, clocks, electrical, antenna, IR
drop, gate-level simulation, coverage, mutants and ``levels`` pass.

Own checks on this build
------------------------

=============================================  =======================  ==============================
Check                                          Listed before            102e022
=============================================  =======================  ==============================
Flat ``core_clk`` skew, slow (0.7 ns)          0.793 ns (74f0874)       1.225 ns (MISS)
Flat ``core_clk`` skew, fast                   0.418 ns (74f0874)       0.585 ns
SRAM read clock offset, slow (R10, 0.1 ns)     0.037 to 0.092 (fccf3c6) 0.066 to 0.148 ns (MISS)
Flat timing, ``func`` setup slow               +0.055 ns (fccf3c6)      +0.071 ns
Flat timing, hold fast, both modes             +0.081 ns (fccf3c6)      -0.055 ns, 5 endpoints (MISS)
Strict antenna deck over the whole top         31 markers (fccf3c6)     0 markers (PASS)
Kit's extra DRC rules over the top's rows      no marker                no marker of 272 rules (PASS)
Scan shift                                     PASS                     PASS
Partition trunk nets off Metal4 and Metal5     8 of 193 (74f0874)       11 of 197 (MISS)
=============================================  =======================  ==============================

- The latest sinks of the flat tree are now the rescale registers of
  carrier 0, behind 5 buffers of the tree stage and 3 (direction 0) or 2
  (direction 1) of the ECO. The useful skew that meets setup into them is
  what breaks the skew limit, as it did in the build of 6537f81.
- The flat hold misses are the configuration decoder's input registers
  (``state_q[3]`` from ``m_axis_cfg_tready``, ``in_data_q`` from
  ``s_axis_cfg_tdata``), timed against the flat reference, which stands
  0.48 ns before their clock at the fast corner. The top's own sign-off
  reads hold +0.100 ns against its own reference.
- The SRAM read clocks stand up to 0.148 ns before their capture registers
  at the slow corner (0.109 at the input buffer, 0.148 at the tap SRAM),
  and 0.025 to 0.060 ns at the fast corner. This is the partition's
  ``sg13g2_buf_8`` tree, first built at 42cf9e7, where R10 was not
  measured.

Hand-off
--------

On the build of 102e022, ``make views`` passed its check, ``make
timing-reports`` gave the figures of ``make flat-timing`` (``func`` setup
+0.071 ns, hold -0.055 ns at the fast corner in both modes), ``make
clock-trunk-report`` ran on both levels, and ``make scan-shift`` passed.
These views come from a top that is not signed off. Not done: the top's
sign-off, the flat skew, R10 at the slow corner, flat hold and the trunk
figures, each in ``signoff/pending``.
