Closure of the repaired RTL's layout
====================================

The build of f196686 (``runs/pairing_build.rst``) failed sign-off at both
levels. The partition missed setup by 0.059 ns into the combiner's
``partner_out_q``, and the top missed by 0.467 ns on the exchange's second
cycle into the partitions' ``partner_in`` ports, with 12 pins over the
slew limit and one net over the antenna ratio. This build mends each miss
at its cause. The partition starts again from its ECO, on the route of
f196686, and the top is built anew.

Partition: the partner output clocks
------------------------------------

The failing path runs from the accumulator through the round and saturate
into ``partner_out_q``. The ``partner_out_i`` and ``partner_out_q``
registers stand at the pin edge on leaves that the tree made 0.23 ns
earlier than the accumulator's, and the path holds an ``sg13g2_xnor2_1``
(the kit's only size) driving 42 fF at 0.57 ns of slew.

A first trial let the ECO rebuffer and split loads after sizing. Its repair
added 39 buffers and met the path at its own estimate, but the routed ECO
read -0.110 ns (-0.07 ns in a path report on the result), on the same
``partner_out_q`` endpoints through the same xnor, so it was dropped.

The ECO now puts the clock pins of those registers, on each of their 9
leaves, behind an ``sg13g2_buf_1`` of their own (about 0.15 ns at the slow
corner, ``flow/polarization/eco.tcl``). The top's exchange takes that delay
on its path into the rescale registers.

::

   eco.log        ECO slow: setup 0.032 ns (before repair; -0.078 ns in f196686)
   eco_route.log  ECO slow: setup 0.055 ns, TNS 0.000 ns, hold 0.281 ns
                  ECO fast: setup 2.092 ns, TNS 0.000 ns, hold 0.083 ns

The whole ``signoff run --record`` gave **SIGNOFF PASS**, 29 checks passing:

=============================  ===========  =============
Partition                      f196686      this build
=============================  ===========  =============
Setup, slow corner (ns)        -0.059       +0.055
Hold (ns)                      +0.054       +0.055
Endpoints missing setup        5            0
Power, workload (mW)           56.55        56.58
IR drop, worst rail            0.14%        0.14%
Checks failing                 1            0
=============================  ===========  =============

DRC (862 rules of the kit's main and extra decks), LVS, antenna, gate-level
simulation, coverage (98.56% of lines, 97.01% of branches) and mutants (27
of 30, 20 of 20) pass. The partition's synthesis is unchanged (47,969
cells, 44,797 logic cells buffers aside).

Top: the exchange's second cycle
--------------------------------

In the build of f196686, 4.4 ns of the exchange's second cycle, from the
rescale register to the partner's ``partner_in`` ports, were the
saturation. Synthesis had built its zero detects of the low bits as one
ripple of ``sg13g2_nand3_1`` and ``sg13g2_nor3_2`` cells, each driving four
loads at 0.3 to 0.4 ns of slew. The zero runs are now a Kogge-Stone prefix
of four levels, each a kept net (``rtl/top/exchange_rescale_saturate.sv``).
The function is unchanged: ``tests/logic/check_exchange_rescale.sh`` and
``check_exchange_saturate_reach.sh`` prove it for every input, the former
failing on its bad input, and the top's testbench, coverage and mutants
(27 of 30, 19 of 20) pass. Timed alone as synthesized, with 5 fF on every
net and 30 fF on each output, the module went from 3.34 ns to 1.68 ns.

An earlier plan was to tighten the partition's input budget on
``partner_in``. A path report on the signed-off databases of f196686
showed instead that the top's side of the cycle took 4.8 ns of its 3.57 ns
half, while the partition's side met its own half, so the mend went to the
top.

The tree's useful skew on the rescale gates now adds a buffer only while the
path out of the registers has 0.8 ns more slack than the path in, since in
the build of f196686 the path in gained 0.55 ns and the path out lost
0.26 ns between the tree and sign-off:

::

   9_cts.log  CTS exchange: worst setup into the rescale registers -0.228 ns, out of them 1.271 ns, 0 buffers on each gate's clock
   9_cts.log  CTS exchange: worst setup into the rescale registers 0.133 ns, out of them 0.848 ns, 4 buffers on each gate's clock

Top: slew and the trunk session
-------------------------------

- The partition's slew listing keys its drivers by instance, so at the top
  a partition with several outputs over the limit got one buffer only, and
  four ``fec_tdata`` nets of ``u_polarization1`` stayed at up to 1.21 ns.
  The top's ECO now buffers every net that a partition still drives over
  the listing's limit. On the database of f196686 the pass buffered seven
  more nets and left no violator. In this build it buffered 2 in the first
  round and none in the second.
- The session that routes the 12 trunks left without a wire after the
  route stage finished routing and then stopped with a segmentation fault
  in the router's write-back of access points (``dbITerm::setAccessPoint``),
  twice on the same database; a trial top stopped at the same point with
  heap corruption. ``-no_pin_access`` stopped at once (DRT-0218). With the
  access points stored in the database cleared first
  (``flow/top/trunk_access.tcl``), the session routed the 12 trunks with no
  violation. The top's later trunk sessions do the same.
- The antenna miss of f196686 (``tracker_read[1]``) did not recur: the ECO
  rounds ended with no net over the ratio, and sign-off's antenna check
  passes.

The whole ``signoff run --record`` of the top gave **SIGNOFF PASS**, 30
checks passing:

=============================  ===========  =============
Top                            f196686      this build
=============================  ===========  =============
Setup, slow corner (ns)        -0.467       +0.043
Hold (ns)                      +0.101       +0.100
Pins over the slew limit       12           0
Antenna nets over the ratio    1            0
Cells at synthesis             15,846       16,353
Power, workload (mW)           243.2        243.7
IR drop, worst rail            unrecorded   0.33%
Checks failing                 4            0
=============================  ===========  =============

Own checks
----------

- ``make flat-timing``: ``func`` setup +0.055 ns (slow) and hold +0.081 ns
  (fast), ``shift`` met.
- ``make clock-report``: insertion 3.800 ns, skew 0.820 ns against 0.7 ns
  (MISS), from ``u_polarization3``'s accumulator to the configuration
  decoder's ``in_data_q[13]``; 1.764 and 0.424 ns at the fast corner. R10
  met (0.037 to 0.092 ns).
- ``make scan-shift``: PASS, 3,268 flops in the partition and 14,923 at the
  top.
- ``make physical-checks``: channels pass; the partition's utilization is
  57.6% after the tree and 57.8% at the end against 57% (MISS); trunk stubs
  off Metal4 and Metal5 on 8 of 194 partition and 5 of 253 top trunk nets
  (MISS).
- ``make top-extra-drc``: PASS, no marker of 272 rules in the top's own
  rows and 20 um into each partition.
- ``make top-strict-antenna``: FAIL, 31 markers of 5 rules (``Ant.b`` on
  Metal3 to TopMetal2), all at ratios from 200.1 to 200.6 against 200,
  within the 220 that may stand; 23 in the top's own rows and 8 inside the
  northwest partition. The net1523 miss of f8cb6f9 (267.6) did not recur.
- Not run on this build: the hand-off targets (``make views``, ``make
  timing-reports``, ``make clock-trunk-report``).
