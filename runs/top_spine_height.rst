Spine height
============

The first placed trials of the top sized the spine for its cells alone: the logic outside the
stem at 52% over the core width, 117 um. Global routing of that placement gave up with the
spine full and nets pushed over the partitions, where no track is free:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           56415         38794           68.77%             1 /  3 / 4274
   Metal3           98662         77438           78.49%             6 /  1 / 23683
   Total           457203        225832           49.39%            13 /  7 / 30328

   violation type: Horizontal congestion
       srcs: net:fec_data\[50\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (201.6000, 316.8000) - (208.8000, 324.0000)

The spine is a bus as much as a row of logic. FEC words run east from the west pair, error
returns and input words run the other way, and readback and configuration nets converge on
the stem. Only Metal3 and Metal5 run along it, and global routing may use half of Metal3 and
85% of Metal5, which is 3.21 tracks per micrometre of spine.

The floorplan now counts the nets across the spine at every 10 um, with each fenced cell at
its fence's centre, partition pins at their planned places and ports at their edges. Clock,
reset and scan control nets are left out, since they become trees. The busiest cut of the
first layout carried 457 nets. Trials at several heights, on the same netlist and a temporary
LEF of the partition's planned outline (the 117 um one with the router's default rounds of
rip-up, the others with 20):

==========  ========================  ================  ==========
Spine (um)  Share of tracks crossing  Total overflow    Route time
==========  ========================  ================  ==========
117         1.21                      30,328            20 min
143         0.99                      20,063            2.7 min
170         0.84                      45                1.5 min
190         0.75                      0                 11 s
==========  ========================  ================  ==========

The crossing nets now get three quarters of the tracks, the rest being the fences' own wiring:
457 x 0.42 / 1.35 / 0.75 = 190 um, 192.78 um on the row grid. The die's aspect moved from
1.36 to 1.30, since only its height grew. These figures rest on the planned outline and the
RTL as it stood, and are derived again from the partition's abstract in every run.
