Top: rebuilt on the closure partition
=====================================

The top was built three times on the views of the closure partition
(``runs/closure_partition_rebuild.rst``), with the one-hot readback select in the configuration
decoder (f5d79b2) and the closure flow's repair on global routes and diodes moved to their
gates (94dbbd0). Each build was judged by a whole ``signoff run --record``.

First build: stem derived from area
-----------------------------------

The decoder's new register and its AND-OR select grew the stem's cells to 69,335 um2, and the
floorplan derived the stem at 52% over the partition height.

.. code-block:: text

   FLOORPLAN stem 131.52 um (area 130.6, pins 32.8), north channel 29.76 um, south row offset 50.88 um
   FLOORPLAN die 2883.84 x 2249.10 um, aspect 1.282
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 6.486e+06 (at most 6.48e+06)
   SIGNOFF FAIL ratsnake_xpic (not signed off): 24 passed; failed: antenna, clocks, goals; open: slack, electrical, levels

Antenna and clocks failed only because their pending rows no longer had anything to hold: the
top's antenna nets and its clock items were met. Setup read -0.588 ns (44 endpoints), worst
from a partition's ``partner_out_mode`` into an exchange rescale register, and 47 slew pins
were left. The floorplan now keeps the stem and the spine at their frozen sizes (af6abaa,
review C6 to C9 in ``doc/design_review.rst``).

Second build: frozen stem and spine
-----------------------------------

.. code-block:: text

   FLOORPLAN stem 128.64 um (area at 52% 130.6, pins 32.8), utilization 52.8%, north channel 29.76 um, south row offset 49.44 um
   FLOORPLAN die 2880.96 x 2249.10 um, aspect 1.281
   GRT repair: 10 nets over the slew or capacitance limit
   GRT repair: 0 nets over the limit after repair
   ECO slow: setup -0.628 ns, TNS -24.924 ns, hold 0.085 ns      (routed, before repair)
   ECO: 64 of 137 resized cells moved over 10.0 um and went back

.. list-table::
   :header-rows: 1

   * - Figure (func slow unless named)
     - Release (8de905f)
     - First build (f5d79b2)
     - Second build (af6abaa)
   * - global route
     - -0.94 ns, TNS -50.47
     - -0.92 ns, TNS -52.68
     - -0.96 ns, TNS -63.12
   * - sign-off setup
     - -0.745 ns, 85 endpoints
     - -0.588 ns, 44 endpoints
     - -0.518 ns, 55 endpoints, TNS -6.23 ns
   * - shift removal (fast)
     - met
     - met
     - -0.032 ns at ``u_core_reset/stage1``
   * - slew pins (slow)
     - 80
     - 47
     - 84
   * - antenna nets
     - 3
     - 0
     - 1
   * - clocks (port skew, clock transition)
     - 0.541 ns skew, one pin at 206.9 ps
     - met
     - met
   * - die
     - 6,479,567 um2
     - 6,486,044 um2 (over the goal)
     - 6,479,567 um2

The decoder's index path is gone from the worst paths. The worst setup path is now the
partition's ``partner_out_q[0]`` of ``u_polarization0`` into the exchange rescale register
``g_carrier[0].u_exchange/g_direction[1].u_rescale/reference_q[9]``. The ECO's repair still
sends back about half of its resized cells, which the legalizer would move over 10 um.

Of the 84 slew pins, 36 are the partitions' ``config_data`` pins and their input diodes, and 36
are in the configuration decoder and the register bank. The ECO sizes the single buffers that
drive partition inputs to ``sg13g2_buf_4`` (59 on this build), but a resized cell that
legalization would move over 10 um goes back, and 39 such nets are still driven by an
``sg13g2_buf_1`` or ``sg13g2_buf_2`` in the final database. ``config_data[7]`` of
``u_polarization3`` (1.558 ns) is driven by a register bank ``sg13g2_buf_1`` about 700 um from the
pin. Sizing these drivers before routing, where the legalizer is free, is the next step. The one antenna net
(``u_config_decoder/net1624``, 221.03 against 200 on Metal3) is a net that the ECO rerouted;
its two new diodes were legalized 27 and 30 um from the gate and taken out.

The shift removal miss is the reset port's path to the top's own synchronizer at the fast
corner, as the flat shift timing has reported since the release (-0.192 ns flat).

Third build: partition input drivers sized before routing
---------------------------------------------------------

The 59 single buffers that drive partition inputs are sized to ``sg13g2_buf_4`` at global
route (3fb11a6), where they are legalized with the partition diodes and routed as they are.
The top was built again from global route and judged by two whole sign-off runs. The first
failed only on the antenna row of ``signoff/pending``, which no longer held anything, and the
second, with the row taken out, reads:

.. code-block:: text

   GRT 59 drivers of partition inputs sized to sg13g2_buf_4
   ECO: 0 drivers of partition inputs sized to sg13g2_buf_4
   ECO slow: setup -0.744 ns, TNS -28.533 ns, hold 0.100 ns      (routed, before repair)
   ECO: 28 of 88 resized cells moved over 10.0 um and went back
   SIGNOFF OPEN ratsnake_xpic (not signed off): 27 passed; open: slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure (func slow unless named)
     - Second build (af6abaa)
     - Third build (3fb11a6)
   * - sign-off setup
     - -0.518 ns, 55 endpoints, TNS -6.23 ns
     - -0.401 ns, 42 endpoints, TNS -5.29 ns
   * - shift removal (fast)
     - -0.032 ns
     - -0.012 ns
   * - slew pins (slow / typical)
     - 84 / 2, worst 1.558 ns
     - 23 / 0, worst 0.962 ns
   * - antenna nets
     - 1
     - 0
   * - checks passing
     - 26
     - 27

The routed database before the ECO read worse setup (-0.744 against -0.628 ns), but the ECO
sent back fewer cells and finished better. The worst path is still a partition's
``partner_out_mode`` into an exchange rescale register. The 23 slew pins are spread over a scan
net of an output edge, a ``partner_in`` net, the ``tracker_head_mode`` nets into two
partitions, a pair-control net and one fanout buffer of the configuration decoder.

The first two builds' figures above stay as measured. The rows of ``signoff/pending`` and the
README give the third build's.

``make views``, ``make timing-reports`` and ``make clock-trunk-report`` were run on the third
build (``runs/handoff_views.rst``, ``runs/timing_reports.rst``, ``runs/clock_trunks.rst``).
