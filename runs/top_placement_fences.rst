Top placement with fences
=========================

The top's own logic is placed in exclusive fences: the configuration units and their edge
registers in the stem, and along the spine the west and east edge registers, each carrier's
exchange with its pair control, and the trackers, register bank and slot counter at the centre.
These trials ran the flow from synthesis to placed timing on a temporary LEF of the partition's
planned outline (1040 x 790 um, no Liberty arcs), so no slack from them is kept. They decided how
the fences are built.

Blockage inside every fence
---------------------------

The clock strip was first kept free with a soft placement blockage, then a hard one. Either way
the global placer counted the strip's area as fixed cells in every fence:

::

   [INFO GPL-0014] Region name: west_edge.
   [INFO GPL-0015] Region area:                 25419.744 um^2
   [INFO GPL-0017] Fixed instances area:        31853.606 um^2
   [ERROR GPL-0301] Utilization 196.281 % exceeds 100%.

31,853.6 um2 is exactly the strip (40.32 x 790.02 um). An empty fence over the strip instead
stopped the placer at its first step (GPL-0304, step length NaN). The strip's fence now holds the
root buffer of core_clk (sg13g2_buf_16 at the pin), which the floorplan inserts, and the trunk's
buffers join it when the tree is built. The placer then reported no fixed area in any fence.

Fences were first attached to the regions directly, which the placer ignores (only the top-level
region was initialized). They are now groups of their regions.

Timing-driven placement
-----------------------

With the fences, timing-driven placement stopped in its first rebuffering pass:

::

   [CRITICAL RSZ-2008] buffering pin u_config_decoder/_1616_/Y: wire step options empty

The pin drives a single load, so nothing in the design explains it. Global placement runs
routability-driven only, and electrical repair follows in the legalization stage.

Repair buffers outside their fences
-----------------------------------

Repair buffers belong to no group, so legalization first failed on 353 of them that sat inside
fences (DPL-0036). Each now joins the fence it was placed in. Two more failed from the north
channel, where repair had put them between two spine fences with no row of their own within the
legalizer's reach. A buffer that lands off the rows joins the nearest fence. After both rules
legalization placed every cell with an average displacement of a few micrometres.

Each spine fence is centred where it belongs and pushed apart from its neighbours only where
the gap between them would not hold the cells of no fence (reset synchronizers, glue, repair
buffers). The placed timing record gives the effect on the exchanges.

========================  =======================  ==========================
Trial                     Global placement         Legalization
========================  =======================  ==========================
soft or hard blockage     GPL-0301 (196%)          not reached
empty strip fence         GPL-0304                 not reached
timing-driven             RSZ-2008                 not reached
buffers joining fences    finished                 DPL-0036 (2 cells)
nearest fence off rows    finished                 every cell placed
========================  =======================  ==========================

Not checked here: timing with the partition's Liberty, and congestion after global routing.
