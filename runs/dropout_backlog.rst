Backlog of repeated dropouts
============================

Each stream is read at most once a slot, which is exactly the source rate at
the rated clocks, so a word that a stream gains while it waits never drains.
Before this change a pair waited 16 slots for an unreadable partner before
it declared the partner absent. When the partner had dropped out, those
slots left 16 words in the healthy stream's buffer, and the formation after
the partner's return put the same 16 into the lagging stream's fill. Every
dropout added about 16 words. At 200 symbols of skew the second dropout made
the leading stream refuse words, and the third kept it refusing 16 words
every few frames until the sources stopped.

The mend
--------

The pair controller now keeps a backlog: the smaller fill at the last
measuring read, less 17, plus the waits for an unreadable partner since that
read (the specification's Pairing section). A wait ends once the backlog
reaches 15, and the slot that ends a wait reads the waiting stream, so a
first dropout adds at most 15 words and later ones nothing. A source slower
than ``core_clk / 4`` drains the backlog and the full wait returns. The
change is in ``rtl/top/pair_control.sv`` alone. The partition is unchanged.

A first version measured at every paired read (6d0bc34). A stream whose
source has stopped is still read paired while it drains to 17 words, so the
last paired read before a wait always found 17 and every wait ran its 16
slots. The model, written again from the specification, showed it: on the
traffic of ``dropout_repeated`` that reading refuses 18 words on stream 0 and
21 on stream 3. A measuring read is now a paired read at which neither fill
has fallen since the decision before.

Tests
-----

``dropout_repeated`` runs after ``dropout_return``. Each carrier loses one
stream, then the other, then the first again, for 625 symbols each, at 200
symbols of skew (V behind on carrier 0, ahead on carrier 1), with frames of
100 and 128 symbols and modes picked at random. No word may be refused, and
each pair must form again after each return.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``partner_stop`` run with ``dropout_repeated``
   * - b8016af (no backlog)
     - FAIL: ``s_axis_rx0 refused word 9346 of dropout_repeated``
   * - 6d0bc34 (backlog measured at every paired read)
     - FAIL: ``s_axis_rx0 refused word 9346 of dropout_repeated``
   * - 7a5d07f
     - PASS (4.8 s)

The model's unit tests (285, all passing) hold the rule to repeated
dropouts of either stream, the early end of a second wait and the drain by a
slow source. Each new test failed on an altered copy of the model. The
earlier strict expected failure for repeated dropouts is now an ordinary
test. Regenerating every case changed no existing folder, since the
expected outputs are symbol sequences and the slot that ends a wait only
reads a symbol earlier.

``signoff run signoff/ratsnake_xpic.toml --only
lock,design,bench,mutants,coverage`` on 7a5d07f passed every group, with
bench 16 of 16 items, lines 98.948% and branches 97.799%, mutants 27 of 30
(all) and 17 of 20 (control, bar 14). Two survivors were in the pair
controller:

- 108 stops the count of skipped slots in a row. That count cannot end a
  wait before the backlog does, because the waits since the last measuring
  read are never fewer than the skips in a row and the measured part is
  never negative. The mutant is equivalent.
- 102 left the unpaired holds out of the backlog's waits. The case
  ``hold_wait_backlog`` (after ``combiner_limits``) now catches it: a
  lagging partner slows down for a few words while the leading stream
  holds at a frame start, and the holds bring the backlog to 15, so the
  pair forms a frame later. With the mutant it forms on the first frame,
  and the bench fails at stream 0's FEC word 6.

With that case the run gave 27 of 30 and 18 of 20 (control), and the
survivors are 7, 15, 29, 103 and 108.

Layout
------

The new RTL changes the top alone, but the partition was built again too:
its utilization had ended at 57.8% in the build of fccf3c6, over the 57% that
the floorplan check allows. The tree builder had taken ``sg13g2_buf_16`` for
all 761 clock buffers (34,519 um2, 2.8 points). With ``sg13g2_buf_8``
throughout, the tree has 777 buffers of 18,327 um2.

The partition then went to sign-off three times:

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Cause and mend
   * - first (flow of ed092d3)
     - FAIL ``lvs``: ``core_clk is in 2 pieces, the smallest with the port
       core_clk (676.32, 0.50)``
     - The route's antenna rounds gave ``core_clk`` three diodes. The ECO
       takes the trunk rule off and gives it back to nets that drive only
       tree cells, which a diode is not, so ``core_clk`` lost the rule, its
       wire was not held, and the ECO's route cut its port pin off. Every
       net that had the rule when the ECO started now keeps it (075f860).
   * - second (075f860)
     - FAIL ``clocks``: ``slew/func/typ_1p20V_25C: 175.23 ps (at most
       150), u_buffer_read/memory_address[5]$_DFFE_PN0N_/CLK; 7 of 3268
       pins over``
     - An ``sg13g2_buf_8`` leaf spread its sinks over 100 um (240 ps at the
       slow corner). The ECO now sizes every tree buffer whose loads see
       over 0.19 ns at the slow corner to ``sg13g2_buf_16``, 3 in this
       build (42cf9e7).
   * - third (42cf9e7)
     - FAIL ``clocks``: ``183.11 ps (at most 150),
       u_buffer_read/memory_address[5]$_DFFE_PN0N_/CLK; 9 of 3268 pins
       over``, every other check passes
     - The ECO sized 3 tree buffers, but its legalization sends back every
       resized cell that moves over 10 um, and 7 of 24 went back, the
       leaf of ``memory_address[5]`` among them. Not mended: the sizing
       has to be exempt from that rule, or the far sinks need a buffer of
       their own, and a new partition would need a new top.

The top's ECO takes the same trunk rule step. Its tree hangs the
configuration decoder's far capture and CRC gates on a chain from the
tree's root (6 buffers, as deep as their leaf) instead of a buffer on a
leaf 1,400 um of wire away, which had made their registers the flat tree's
latest sinks in the build of fccf3c6.

The third partition's whole ``signoff run --record`` gave SIGNOFF FAIL with
28 checks passing and ``clocks`` failing. Its figures:

=================================  ===========  ===========
Partition                          fccf3c6      42cf9e7
=================================  ===========  ===========
Setup, slow corner (ns)            +0.055       +0.083
Hold (ns)                          +0.055       +0.034
Power, workload (mW)               56.58        50.06
IR drop, worst rail                0.14%        0.10%
Utilization after the tree         57.6%        56.2%
Utilization at the end             57.8%        56.5%
Register clock pins over 150 ps    0            9 (typical corner)
=================================  ===========  ===========

DRC (862 rules), LVS, antenna, gate-level simulation, coverage (98.561% of
lines, 97.006% of branches) and mutants (27 of 30, 20 of 20) pass. The
trunk check gives 11 of 195 trunk nets with segments off Metal4 and
Metal5. It now counts nets that carry antenna diodes as trunks, which it
had left out as leaves; ``core_clk`` is among the 11. On the build of
fccf3c6 the corrected check reads 8 of 194 in the partition, as before, and
9 of 257 at the top (5 of 253 under the old count), where 4 trunk nets also
run narrower than the double width: trunks with diodes that lost their
rule in that build's ECO, the fault that 075f860 mends.

The top was built on the third partition's views. Its ECO's second round
estimated -0.230 ns, worst at the configuration decoder's CRC registers,
which the chain from the tree's root now clocks early, and the exchange
took 5 useful-skew buffers a gate (4 in the build of fccf3c6). Its
``signoff run --record`` fails ``slack``:

::

   FAIL  slack  41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.15056 ns (at least 0),
         u_register_bank/scale_table[7]$_DFFE_PN1P_/Q to
         g_carrier[0].u_exchange/g_direction[1].u_rescale/rounded_q_q[1]$_DFF_PN0_/D;
         12 of 4262 endpoints miss

It also fails ``levels``, since the partition's run failed, and its other
28 checks pass (DRC, LVS, antenna, IR drop, clocks, electrical, gate-level
simulation, coverage, mutants). ``make flat-timing`` reads the same -0.151
ns and hold +0.110 ns. The flat clock report, the physical checks, the scan shift,
the extra DRC rules, the strict antenna deck, the timing reports and the
trunk report were still running or queued when the session's work stopped,
so none of their figures is given for this build. ``make views`` ran.

Not done: neither level of the current RTL is signed off, and the issue's
layout figures (flat skew, top trunk stubs) were not measured on it. The
next build needs the partition's sized tree buffers exempt from the ECO's
send-back, and the top's setup into the exchange and the decoder met with
the decoder's new clock.
