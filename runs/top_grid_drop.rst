Top grid and static drop
========================

The top's grid is Metal1 rails on its own rows, upright TopMetal1 straps 2.2 um wide over those
rows (a pair at 75.61 um pitch, placed so that one pair falls in the clock strip and one in the
middle of the stem), and level TopMetal2 straps 10 um wide at 75.6 um pitch across the whole die,
with a pair in the middle of the spine. The partitions' TopMetal1 supply pins take vias from
every TopMetal2 strap that crosses them (351 to 378 a partition and a net). ``check_power_grid``
runs in the grid stage and found every shape of both nets connected.

A first static analysis at placement (``analyze_power_grid`` fed on the straps, the top's own
cells at the default activity, 40 mW, the partitions' views carrying no power) gave:

::

   Net              : VSS
   Worstcase IR drop: 2.51e-01 V
   Percentage drop  : 23.24 %

   Net              : VDD
   Worstcase IR drop: 3.45e-02 V
   Percentage drop  : 3.19 %

The 0.251 V sits on the root buffer of ``core_clk`` alone: before the tree it drives every clock
pin of the top, and the analysis puts the whole clock's switching current into that one cell.
The rest came from the spine's two outer rails, which lay on the partitions' edges. The top's
TopMetal1 keeps out of the partitions, so those rails got no vias except at the stem and strip
and fed the spine's outer rows through hundreds of micrometres of Metal1. The row beside each
partition now stays empty, so the outer rails lie inside the spine:

==================================  ==============  ==============
Run                                 VDD worst       VSS worst
==================================  ==============  ==============
outer rails on the partitions       3.19%           3.2% (a)
row beside each partition empty     1.36%           3.2% (a)
==================================  ==============  ==============

(a) the root buffer aside.

Both still stand above the top's 1.0% share. The VDD figure is spread over the stem's west
side, the farthest cells from its one TopMetal1 pair. The VSS figure is one row of the response
encoder near the stem's south end, rising from 26 mV next to its strap to 35 mV at the stem's
east side, which its cells' own power (microwatts) does not explain. Neither cause is settled.
The analysis ran before the clock tree, with no workload activity and no current from the
partitions, so it is not a sign-off figure: this is open work for the grid.

For the TopMetal2 straps the stage relies on this estimate: a 10 um strap is 3.34 ohm across the
2.9 mm die, so one that is fed from both die edges and loaded evenly with 20 mA (0.5 W over 23
straps) drops 8.4 mV, 0.8% of 1.08 V, in its middle.
