Partition ECO under SRAM blockages
==================================

The partition of 0bc6cd2 closed every class but two: one setup endpoint (-0.085 ns, from
``filter_lane[1].operand_digits_i[24]`` into ``acc_rows_i[50]``) and 19 slew pins on seven
nets. The ECO's own log showed why it left them:

.. code-block:: text

   ECO: 863 nets round the tap SRAM kept as routed
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   ECO: 1 resized cells on those nets went back

Four of the seven slew nets and the digit register of the setup path run from below the tap
SRAM to above it. The ECO held all such nets as routed, because its router had crossed the
SRAM on Metal4 and shorted to the supply in earlier trials. The other nets are driven by cells
with no stronger size (``sg13g2_a22oi_1``, ``sg13g2_xnor2_1``), and repair_design adds no
buffer on a routed net. The five cells it did resize sat on nets just under the limit.

Fix
---

- While the ECO routes, every SRAM is blocked on Metal2 to Metal4 except a band of 3 um along
  its pin edge, and the blockages are taken out before the database is written. No signal wire
  of the routed partition crossed either SRAM above that band, so no old route is affected.
- With the blockages, no net is held as routed.
- Drivers still over the slew limit after repair_design take their next stronger size, or a
  ``sg13g2_buf_4`` at their output where there is none.
- The drivers over the limit are listed on the routed parasitics before repair. One whose new
  size goes back at legalization (moved over 10 um) gets a buffer at its output. After the size
  goes back its net carries placement estimates, which read under the limit for a route round
  the SRAM, so a second look on the estimates finds nothing.
- The routing session runs one antenna round under the blockages. A round there had shorted a
  diode's net over the tap SRAM before.

The procedures are in ``flow/polarization/eco_repair.tcl``, so that the route stage's inputs
are unchanged and its database is reused.

Trials
------

Each trial ran the ECO on the same routed database (``5_2_route.odb`` of 0bc6cd2). The
figures are the routing session's, on the extracted result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, slow
     - Hold, fast
     - Slew pins
     - Antenna nets
   * - Before (0bc6cd2)
     - -0.085 ns
     - +0.041 ns (sign-off)
     - 19
     - 0
   * - 1, blockages, no held nets, slew pass
     - +0.069 ns
     - +0.094 ns
     - 2 (``u_buffer_write/place11069``, whose size went back)
     - 1 (``operand_digits_i[24]``, 213.39 against 200 on Metal4)
   * - 2, antenna round, slew pass again on estimates
     - +0.069 ns
     - +0.094 ns
     - 2 (the second pass found none)
     - 0
   * - 3, slew drivers listed before repair
     - +0.069 ns
     - +0.094 ns
     - 0
     - 0

Sign-off
--------

The whole ``signoff run signoff/xpic_polarization.toml --record`` on trial 3 (design files of
9921217, the RTL and constraints of 0bc6cd2):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS xpic_polarization: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.069275 hold_slack_ns=0.040583 power_mw=56.869 cell_area_um2=6.8994e+05

Nothing was left unchecked at this level. The own checks on this database are in the top's
record of the same build.
