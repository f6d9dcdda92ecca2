Clock trunk report
==================

Current build
-------------

``make clock-trunk-report`` on the current build (design files of 6537f81, runs
``polarization_sram_read_clock`` and ``top_sram_read_clock``):

.. code-block:: text

   clock trunks of xpic_polarization in build/polarization/final.odb, from core_clk, rx_clk
     trunk nets: 193, 0 of them not routed
     trunk length: 42834.8 um
     on Metal4 and Metal5 at double width: 39790.7 um (92.9%), Metal4 18729.4 um, Metal5 21061.3 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 3044.1 um in 810 segments on 160 nets, 339 segments over 2 um (longest 145.0 um)
   clock trunks of ratsnake_xpic in build/top/final.odb, from core_clk, rx_clk
     trunk nets: 230, 0 of them not routed
     trunk length: 46667.9 um
     on Metal4 and Metal5 at double width: 43198.1 um (92.6%), Metal4 16970.9 um, Metal5 26227.2 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 3469.8 um in 974 segments on 189 nets, 437 segments over 2 um (longest 133.9 um)

The partition has two trunk nets more than before (the ECO's new SRAM clock buffers), and its
wire off Metal4 and Metal5 grew from 6.0% to 7.1% of the trunk length. Where that wire comes
from is traced in ``runs/clock_trunk_route_trial.rst``.

Build of 1dc90c7 and 6d95f2d
----------------------------

``make clock-trunk-report`` on the build of the partition of 1dc90c7 with its ECO of 5a6ae86
and the top of 6d95f2d:

.. code-block:: text

   clock trunks of xpic_polarization in build/polarization/final.odb, from core_clk, rx_clk
     trunk nets: 191, 0 of them not routed
     trunk length: 43369.6 um
     on Metal4 and Metal5 at double width: 40753.5 um (94.0%), Metal4 18883.5 um, Metal5 21870.1 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 2616.1 um in 752 segments on 152 nets, 305 segments over 2 um (longest 167.0 um)
   clock trunks of ratsnake_xpic in build/top/final.odb, from core_clk, rx_clk
     trunk nets: 230, 0 of them not routed
     trunk length: 44711.7 um
     on Metal4 and Metal5 at double width: 41572.6 um (93.0%), Metal4 16310.7 um, Metal5 25261.9 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 3139.1 um in 994 segments on 191 nets, 465 segments over 2 um (longest 28.8 um)

No trunk wire on Metal4 or Metal5 is below double width. The wire off those layers is 6.0% of
the partition's trunk length and 7.0% of the top's.

Closure build
-------------

``make clock-trunk-report`` on the closure build (partition design files of 94dbbd0, top of
3fb11a6):

.. code-block:: text

   clock trunks of xpic_polarization in build/polarization/final.odb, from core_clk, rx_clk
     trunk nets: 183, 0 of them not routed
     trunk length: 42021.3 um
     on Metal4 and Metal5 at double width: 39940.6 um (95.0%), Metal4 17398.9 um, Metal5 22541.7 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 2080.8 um in 773 segments on 149 nets, 308 segments over 2 um (longest 26.6 um)
   clock trunks of ratsnake_xpic in build/top/final.odb, from core_clk, rx_clk
     trunk nets: 248, 0 of them not routed
     trunk length: 43374.9 um
     on Metal4 and Metal5 at double width: 39639.9 um (91.4%), Metal4 16372.9 um, Metal5 23267.0 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 3735.1 um in 1055 segments on 211 nets, 464 segments over 2 um (longest 115.2 um)

No trunk wire on Metal4 or Metal5 is below double width. The top's wire off those layers grew
from 5.8% to 8.6% of its trunk length, with a longest stub of 115.2 um.

Release 1.0
-----------

``make clock-trunk-report`` on the release build (design files of 8de905f). The summary:

.. code-block:: text

   clock trunks of xpic_polarization in build/polarization/final.odb, from core_clk, rx_clk
     trunk nets: 183, 0 of them not routed
     trunk length: 41330.0 um
     on Metal4 and Metal5 at double width: 39294.7 um (95.1%), Metal4 16732.7 um, Metal5 22561.9 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 2035.3 um in 755 segments on 150 nets, 314 segments over 2 um (longest 28.8 um)
   clock trunks of ratsnake_xpic in build/top/final.odb, from core_clk, rx_clk
     trunk nets: 232, 0 of them not routed
     trunk length: 48765.9 um
     on Metal4 and Metal5 at double width: 45957.8 um (94.2%), Metal4 18001.1 um, Metal5 27956.7 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 2808.1 um in 962 segments on 189 nets, 393 segments over 2 um (longest 38.2 um)

No trunk wire on Metal4 or Metal5 is below double width. The wire off those layers is 4.9% of
the partition's trunk length and 5.8% of the top's, in stubs of at most 28.8 and 38.2 um, on
124 of 183 and 161 of 232 trunk nets beyond 2 um of pin access (``make physical-checks``).


Clock trunk report of the sixth top route
-----------------------------------------

We ran ``make clock-trunk-report`` (project at c4ae0cf with these targets) on the final
databases of ``polarization_rebuild2`` (partition) and ``top_sixth_route_eco`` (top), flow
commit 48fd20d and RTL cd92233, with synthesis held back as in ``runs/handoff_views.rst``. It
took 2 s for both levels. The summary:

::

   clock trunks of xpic_polarization in build/polarization/final.odb, from core_clk, rx_clk
     trunk nets: 195, 0 of them not routed
     trunk length: 45511.4 um
     on Metal4 and Metal5 at double width: 42944.1 um (94.4%), Metal4 18492.4 um, Metal5 24451.8 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 2567.2 um in 780 segments on 157 nets, 325 segments over 2 um (longest 248.2 um)
   clock trunks of ratsnake_xpic in build/top/final.odb, from core_clk, rx_clk
     trunk nets: 214, 0 of them not routed
     trunk length: 38209.2 um
     on Metal4 and Metal5 at double width: 34830.3 um (91.2%), Metal4 14235.9 um, Metal5 20594.4 um
     on Metal4 and Metal5 below double width: 0.0 um
     off Metal4 and Metal5: 3378.9 um in 1046 segments on 173 nets, 466 segments over 2 um (longest 49.0 um)

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk nets
     - Trunk length (um)
     - On Metal4 and Metal5 at double width (um)
     - Off those layers (um)
     - Nets with wire off them
     - Segments over 2 um
   * - ``xpic_polarization``
     - 195
     - 45,511.4
     - 42,944.1 (94.4%)
     - 2,567.2
     - 157
     - 325
   * - ``ratsnake_xpic``
     - 214
     - 38,209.2
     - 34,830.3 (91.2%)
     - 3,378.9
     - 173
     - 466

No trunk wire on Metal4 or Metal5 is narrower than double width, so every shortfall is wire that
the router laid below Metal4. The totals match those of ``check_clock_trunks.py`` on the same
databases (``runs/top_drc_rebuild.rst``), which fails both levels.

In the partition the longest piece off the trunk layers is 248.16 um of Metal3 on
``clknet_6_31__leaf_core_clk_regs``. Some rows of the per-net table (lengths in um, Metal4 and
Metal5 at double width, segment lists cut after three):

::

   net                              Metal4  Metal5    off  longest segments off Metal4 and Metal5
   clknet_6_31__leaf_core_clk_regs    89.5   415.2  535.1  Metal3 248.16, Metal3 127.20, Metal3 31.20, ...
   clknet_2_2_0_rx_clk               207.6   825.0   74.9  Metal3 39.36, Metal3 20.64, Metal2 7.98, ...
   clknet_1_1_0_core_clk             247.0   319.6   74.0  Metal3 17.28, Metal2 15.12, Metal3 6.72, ...

At the top the root nets of the configuration decoder's word buffer clocks
(``clknet_0_u_config_decoder\/g_buffer\[N\].word_clock``) carry the most wire below Metal4, up
to 156.3 um a net. Short trunks lie wholly below Metal4: 23 nets in the partition and 54 at the
top, of 3 to 22 um each.

::

   net                                                  Metal4  Metal5    off  longest segments off Metal4 and Metal5
   core_clk                                              284.8     6.7    0.0  -
   rx_clk                                                  6.3  1088.6    9.1  Metal3 4.32, Metal3 3.84, Metal2 0.48, ...
   clknet_0_u_config_decoder\/g_buffer\[6\].word_clock   167.8   191.3  156.3  Metal2 23.10, Metal2 16.38, Metal3 11.52, ...
   core_clk_top_net                                        0.0     0.0   14.3  Metal3 6.24, Metal2 4.62, Metal2 2.10, ...
   u_register_bank/table_clock                             0.0     0.0   13.4  Metal2 8.82, Metal2 1.68, Metal2 1.53, ...

The report judges nothing and the target passed. A missing database and the placed partition
were each seen to stop the script with exit 2 (``tests/physical/README.rst``). The table gives
no position for a segment, so a segment is found in the layout by its net.
