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
