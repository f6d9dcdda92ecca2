Partition: fourth placement
===========================

The fourth run took the RTL of 93b0a21 through the flow of 0961768, in which the pin channel
holds the input buffer's tie cells and the repair buffers dropped onto it. Excerpts are in
``polarization_fourth_placement.txt``.

The channel started with 333 cells, its 81 pin registers and 252 tie cells, and 16 repair
buffers joined it during legalization. Global routing then finished with no overflow on any
layer, against 843 in the third run, and in 205 s rather than 608 s. No net crosses the tap
SRAM any more.

Setup repair had 22 failing endpoints to work on and took the worst slack from -0.500 to
-0.173 ns. Placed timing read -0.253 ns and -2.585 ns of total negative slack in ``func``, all
of it on the combiner register (``partner_out_q`` and ``partner_out_i``), that is the tap-0
path's second stage through the accumulator tree, the rounding adder and the saturation. The
first stage has +0.472 ns, the SRAM reads +0.712 ns (input buffer) and +0.678 ns (tap SRAM), and
``shift`` +6.030 ns.

The RTL had grown to 538,966 um2 of logic and 3,120 flops, and the scan-replaced netlist filled
the fixed outline to 54.0%, which the floorplan check failed (52 +/- 2%). The next RTL
(54dae66, with the rounding adder held in log-depth form through mapping) came back to
517,135 um2, which the outline holds at 52.1%, so the outline was kept.

==========================  ===============  ===============
Figure                      Third run        Fourth run
==========================  ===============  ===============
placed cells (um2)          662,958          667,968
utilization, start/placed   53.8% / 59.5%    54.0% / 59.9%
worst setup slack, func     -0.290 ns        -0.253 ns
total negative slack, func  -5.035 ns        -2.585 ns
worst setup slack, shift    +5.570 ns        +6.030 ns
tap-0, first stage          +0.602 ns        +0.472 ns
tap-0, second stage         -0.290 ns        -0.253 ns
SRAM read, input buffer     +0.710 ns        +0.712 ns
SRAM read, tap SRAM         +0.597 ns        +0.678 ns
global route overflow       843              0
place stage                 893 s            702 s
==========================  ===============  ===============

The abstract (LEF and one Liberty a corner) was written from this database. Not checked: hold
with a clock tree (the SRAM inputs miss their hold time by up to 0.55 ns with ideal clocks), the
fast corner, and IR drop.
