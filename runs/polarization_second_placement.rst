Partition: second placement
===========================

The second run took the RTL of 1934ade, which adds log-depth adders on the combiner, update,
rescale and slicer paths, through the flow of 26c139b: constants carried across modules in
synthesis, the outline of 1352.16 x 1020.60 um sized from that synthesis, no cell padding, scan
controls free for repair, and a setup repair at placement. Excerpts are in
``polarization_second_placement.txt``.

Synthesis gave 51,280 cells (46,240 without the mapper's buffers) and 719,978 um2 with the
SRAMs. The scan-replaced netlist filled the core to 52.2%, and the placed one to 59.2%. The
scan enable was buffered and no pin broke the slew limit.

What it showed
--------------

* Setup repair took the worst slack from -1.485 to -0.622 ns in 17 minutes, but placed timing
  read -1.324 ns. The worst path now runs through 25 ``rebuffer`` cells in series (``buf_1``,
  about 0.13 ns each) inside the reference rescaler's adder, which the rebuffering move had
  strung onto a side path. Repair now runs without that move, with unbuffering, sizing, pin
  swaps, cloning and load splitting.
* The placer inflated the cells by 61% for routability (394,383 um2) and packed them to 0.95 of
  the free area. It reads the router's layer adjustments, and ours (0.65 on Metal2, 0.5 on
  Metal3) are set for detailed routing. Placement now sees the platform's 0.05 on every layer,
  and the congestion report still uses ours.
* Global routing ended with 921 overflows, 527 of them on Metal4. The markers lie at the
  tap SRAM's ends and along its pin edge, where its 342 pins and the channel's nets turn toward
  the logic. The channel mouths were free (12% and 6% of their area filled), but the logic under
  the tap SRAM stood at 56% and beside its west end at 70%. The soft mouth blockages now extend
  20 um below the tap SRAM, and a band 20 um deep under its pin edge is held to 40% density.
* The tap-0 path's second stage, into the combiner register, came down from -2.260 to
  -0.597 ns with the RTL's new adders. Its first stage has 0.246 ns of slack.

Results
-------

==========================  ===============  ===============
Figure                      First run        Second run
==========================  ===============  ===============
outline (um)                1446 x 1111      1352 x 1020
placed cells (um2)          809,859          658,957
utilization, placed         60.3%            59.2%
worst setup slack, func     -2.260 ns        -1.324 ns
total negative slack, func  -253.1 ns        -300.1 ns
worst setup slack, shift    +5.794 ns        +5.632 ns
tap-0, first stage          +0.715 ns        +0.246 ns
tap-0, second stage         -2.260 ns        -0.597 ns
SRAM read, input buffer     +0.695 ns        +0.716 ns
SRAM read, tap SRAM         +0.786 ns        +0.908 ns
global route overflow       691              921
place stage                 655 s            1,618 s
==========================  ===============  ===============

In shift mode the worst path of both runs is a reset or crossing path under its 7.142 ns bound.
Not checked: hold with a clock tree (the SRAM inputs still miss their hold time by up to
0.54 ns with ideal clocks), the fast corner, and IR drop.
