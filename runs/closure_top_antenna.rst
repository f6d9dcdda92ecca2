Top antenna and slew after the ECO
==================================

The top of 1dc90c7 passed every sign-off check but two. Six nets stood over the antenna ratio
on Metal4 (worst 318.27 against 200 at ``hold3673/A``), and three pins broke the slew limit at
0.911 ns against 0.9 ns on the net out of ``u_polarization1/fec_tdata[0]``. This build fixes
both in the ECO's two rounds, on the same partition and the same design files otherwise.

Antenna
-------

The ECO's antenna round called ``repair_antennas``, which legalizes its diodes inside the
command, before they join a fence. The gates stand in fences that only their members may enter,
so legalization found no site for the diodes with every other cell locked:

.. code-block:: text

   [INFO GRT-0012] Found 6 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [ERROR DPL-0036] Detailed placement failed.
   ECO antenna round given up (DPL-0036), 7 new diodes taken out

The top now places its own diodes (``flow/top/antenna.tcl``). Each gate pin that
``check_antennas`` reports over the ratio gets one ``sg13g2_antennanp`` (2.0154 um2 of
diffusion, which lifts the cumulative limit above 3,200). The diode goes beside its gate pin
and joins that fence, every other cell is locked around ``detailed_placement``, and the nets
with a new diode are routed again whole. The first round put 4 diodes on hold delay cell inputs
and the second round 2 more, one of them on the far-sink clock net
``clknet_leaf_7_core_clk_top_net_far_net``. None landed over 20 um from its gate, and the
router's check then found no violation:

.. code-block:: text

   Antenna: 4 diodes for 4 nets over the ratio
   Antenna: 0 new diodes over 20.0 um from their nearest gate pin taken out
   Antenna: 2 diodes for 2 nets over the ratio
   [INFO ANT-0001] Found 0 pin violations.

Slew
----

The slew pass buffers a driver that has no stronger size, but at the top it skipped a
partition, since the buffer then went to the block's corner. The partition's output pin drove
``wire2165`` and a diode at 0.911 ns. The buffer now goes at the driver's output pin on the
violating net, which for a partition is found from the timer's driver pins, so the first round
buffered ``u_polarization1/fec_tdata[0]`` at its pin. The pass over drivers sent back at
legalization leaves partitions out, since a partition is never resized.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1dc90c7
     - This build
   * - Setup, slow
     - +0.048 ns
     - +0.042 ns
   * - Hold, fast
     - +0.091 ns
     - +0.098 ns
   * - Slew pins
     - 3 (0.911 ns)
     - none
   * - Antenna nets
     - 6 (worst 318.27)
     - none
   * - Power
     - 243.48 mW
     - 243.47 mW

The whole ``signoff run signoff/ratsnake_xpic.toml -j 12 --record``, with the partition's
report of 1dc90c7 (``SIGNOFF PASS xpic_polarization: 29 passed``) on the same GDS and RTL:

.. code-block:: text

   PASS  antenna      2 of 2 items passed
   PASS  electrical   20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS ratsnake_xpic: 30 passed; not applicable: frozen, rebuilt, faults, record

The first whole run failed only on the two pending rows that no longer had a miss under them,
and passed once they were taken out. The ECO's incremental global route left one overflow
(capacity 24, usage 25) in the second round's antenna pass, which the detailed router settled.
The own checks were run again on this build, and their figures are in the README.
