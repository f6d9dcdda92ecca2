Partition: north corner blockages
=================================

The sixth run left 232 global route overflows, 221 of them nets straight across the tap SRAM.
Moving every cell that holds an SRAM pin and lies at or above the pin edge to under its pin
(tried on the sixth run's database, then kept in the flow) left 202. The rest belong to
tap-bank and mode-switch logic that the placer puts in the north corners, beside the input
buffer, while their other pins lie under the tap SRAM. The router does not take them around
the SRAM's ends, even with 200 congestion iterations instead of 50 (273 overflows then).

We blocked the corners above the tap SRAM, first with hard and then with soft placement
blockages (RTL df6f4db, flow 97e61cd and 5592c59). Global placement diverged both times in the
pin channel's region:

::

   [INFO GPL-0014] Region name: pin_channel.
   [INFO GPL-0015] Region area:                 39780.178 um^2
   [INFO GPL-0017] Fixed instances area:       126873.734 um^2
   [INFO GPL-0019] Utilization:                    -7.429 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The placer counts every blockage in the core, soft ones too, as fixed area inside each region.
In the sixth run the mouth blockages and the band under the tap SRAM already put the channel's
region at 93.5% by that count (32,862 um2 fixed in 39,780 um2). The corner blockages were
withdrawn. The remaining overflow is listed as open; it needs either the router to take the
detour or a fence for the corner logic that the placer accepts.
