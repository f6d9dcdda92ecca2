Partition: third placement
==========================

The third run took the RTL of b43d3ae, whose canceller registers the rescale shift, the Booth
digits of weights and errors, and the update correction, through the flow of 483969d: setup
repair without the rebuffering move, the platform's layer adjustment for the placer, and room for
the tap SRAM's pins. Excerpts are in ``polarization_third_placement.txt``.

Synthesis gave 51,871 cells (46,880 without the mapper's buffers), 535,200 um2 of logic and
3,119 flops. On the fixed outline the scan-replaced netlist filled the core to 53.8%, inside the
check's 52 +/- 2%, so the outline was kept for the top. The placed core stood at 59.5%.

Timing
------

Setup repair without rebuffering took the worst slack from -0.576 to -0.240 ns, resizing 47
gates, and the place stage fell from 1,618 to 893 s. Placed timing read -0.290 ns and
-5.035 ns of total negative slack in ``func``, within the stage's goal of -0.36 ns, and
+5.570 ns in ``shift``. No pin broke a slew, capacitance or fanout limit.

The worst path is the tap-0 path's second stage. It starts at a carry-save product register
(``acc_rows_q``), runs through the accumulating carry-save tree (2.5 ns), the rounding adder
``u_round_q`` (2.8 ns, a chain of about 25 NAND stages) and the saturation with its select
buffers (1.6 ns), and ends at the combiner register ``partner_out_q[6]``. It was reported to the
RTL's authors: the rounding adder maps to a carry chain, and a log-depth form that survives
mapping would take about 1.5 ns off it. The first
stage, partner_in register to carry-save product, has +0.602 ns. The SRAM reads have +0.710 ns
(input buffer) and +0.597 ns (tap SRAM).

The placer still inflated the cells by 52% for routability with the platform's adjustment of
0.05, against 61% before, so the adjustment was a small part of it. Its own estimate of the
routing congestion stayed near 1.22 through 13 routability iterations.

Congestion
----------

Global routing ended with 843 overflows, and 718 of the 768 markers lay in gcells of zero
capacity over the tap SRAM: wires that crossed it on Metal2 or Metal4, which it blocks. Of the
nets that own them, 237 join a tied pin of the input buffer SRAM (bit masks, BIST and the
unused port inputs) to its tie cell. Tie fanout repair gives each pin its own tie cell, and the
exclusive pin channel had pushed those cells below the tap SRAM. Another 23 join a channel
register to a repair buffer that was legalized there. The tie cells of the input buffer now join
the channel, and so does every repair buffer that repair drops onto the channel or the tap SRAM
on a data net of the channel's cells.

Results
-------

==========================  ===============  ===============
Figure                      Second run       Third run
==========================  ===============  ===============
placed cells (um2)          658,957          662,958
utilization, start/placed   52.2% / 59.2%    53.8% / 59.5%
worst setup slack, func     -1.324 ns        -0.290 ns
total negative slack, func  -300.1 ns        -5.035 ns
worst setup slack, shift    +5.632 ns        +5.570 ns
tap-0, first stage          +0.246 ns        +0.602 ns
tap-0, second stage         -0.597 ns        -0.290 ns
SRAM read, input buffer     +0.716 ns        +0.710 ns
SRAM read, tap SRAM         +0.908 ns        +0.597 ns
global route overflow       921              843
place stage                 1,618 s          893 s
==========================  ===============  ===============

``signoff run signoff/xpic_polarization.toml --early`` on this database gave SIGNOFF PARTIAL,
with lock, sdc, constrained and exceptions passing. Not checked: hold with a clock tree (the
SRAM inputs miss their hold time by up to 0.56 ns with ideal clocks), the fast corner, and IR
drop.
