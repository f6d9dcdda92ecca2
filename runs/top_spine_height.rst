Spine height
============

The spine of the top was first sized for its cells alone: the logic outside the stem at 52%
over the core width, which on the partition's abstract (1352.16 x 1020.60 um) is 92.8 um, or
94.50 um on the row grid. Global routing of that placement gave up with the spine full and nets
pushed over the partitions, where no track is free:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           61567        103398          167.94%             1 / 14 / 65793
   Metal3          109529        136335          124.47%            21 /  1 / 83046
   Total           505137        410831           81.33%            39 / 33 / 197892

The spine is a bus as much as a row of logic. FEC words run east from the west pair, error
returns and input words run the other way, and readback and configuration nets converge on the
stem. Only Metal3 and Metal5 run along it, and global routing may use half of Metal3 and 85% of
Metal5 (the common layer adjustments), which is 3.21 tracks per micrometre of spine.

The floorplan now counts the nets across the spine every 10 um, with each fenced cell at its
fence's centre, partition pins at their planned places and ports at their edges. Clock, reset
and scan control nets are left out, since they become trees, and cuts inside the stem's width
are skipped, where nets between the stem and the centre fence run upright. The busiest cut of
the first layout carries 427 nets. Trials at several heights on the same netlist and abstract
(global routing with 20 rounds of rip-up):

==========  =======================  ===============  ==========  ==============
Spine (um)  Share of tracks crossing  Total overflow   Route time  func WNS (ns)
==========  =======================  ===============  ==========  ==============
94.50       1.41                      197,892          11.7 min    -0.951
143.64      0.93                      44,525           7.4 min     -0.636
162.54      0.82                      14,805           4.7 min     -0.273
200.34      0.66                      16               36 s        -0.662
==========  =======================  ===============  ==========  ==============

The crossing nets now get two thirds of the tracks, the rest being the fences' own wiring:
427 x 0.42 / 1.35 / 0.667 = 199.2 um, 200.34 um on the row grid. With the fences at their own
places (next record) the same height leaves at most 10 edges of overflow (1 in the final run),
in the column of the TopMetal1 strap beside the stem, where the strap's via stacks take Metal3
and Metal5 tracks. The
die grew to 2880.96 x 2249.10 um (with the final stem) and its aspect went from 1.34 to 1.28,
since only its height grew. The slack in the table comes from an earlier setup repair whose buffer chains
(next record) decide it, so it says nothing about the height.

A first version of this count ran on a temporary outline of the partition, before its abstract
existed, and also counted the upright nets inside the stem. Its figures were not kept.

Share of the crossing tracks with the pairing repairs
-----------------------------------------------------

The repaired pair controller reads each stream's fill (18 nets for streams 2
and 3) and the exchange sends each partition a step correction (10 nets for
carrier 1). Each joins a partition pin, the centre fence and the exchange
fence of carrier 1, so 455 nets cross the busiest cut of the first layout
(x 2279 um), against 427 before. At the share of 0.667 the spine would need
212.23 um against its frozen 200.34 um. Once the fences are placed at the
frozen height, the busiest cut (x 1229 um, the centre fence) carries 379
nets on both RTLs: the new nets stay east of it.

A trial placed the repaired top (RTL of de864e6) on the placed partition's
views with the spine at 200.34 um, built its tree and routed it globally
with the flow's own stages (``make top-grt`` into a folder of its own, the
floorplan's check set at a share of 0.71):

==============================  ====================  =====================
Global route                    Repaired top (trial)  Top of 74f0874 (built)
==============================  ====================  =====================
Placement's congestion route    0 overflow            0 overflow
Metal3 use at the congestion    40.38%                39.77%
Global route after the tree     0 overflow            62 overflow
Metal3 use after the tree       42.67%                41.51%
==============================  ====================  =====================

The built top read the routed partition's views, which block more of the
partitions' edge than the placed views do, so its 62 overflows and the
trial's zero are not the same measure. The trial shows that 455 crossing
nets, a share of 0.707 of the tracks, route at the frozen height, so the
floorplan now allows that share: 455 x 0.42 / 1.35 / 0.707 = 200.22 um.
The check still fails a spine frozen at 196.56 um (it needs 200.22 um).
Its setup figures (-2.62 ns, at the partner inputs and the reset's path
delay) come from the placed views and a tree built on them, and say
nothing of the routed build.
