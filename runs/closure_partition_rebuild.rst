Partition: the channel trial rebuilt on main
============================================

The fixes of the channel trial (``runs/closure_partition_channel.rst``) are on main in 94dbbd0,
with two changes that the trial had not built. The partition was built from synthesis with the
flow's own thread counts and judged by a whole ``signoff run --record``.

Changes against the trial
-------------------------

- The pin channel's join follows each repair chain from the channel's flops and from the input
  buffer SRAM's signal pins through every buffer and delay cell in the channel, until no new
  net is reached. In the trial a hold chain's middle delay cell at ``B_ADDR[7]`` joined no group
  and was legalized under the tap SRAM.
- Scan ports are buffered after the stitch by the database, one buffer per port beside its pin.
  The trial's ``insert_buffer`` on the whole net left ``scan_out[0]``'s buffer driving the chain
  flop's functional load too. All four scan ports got a buffer on this build.

Figures
-------

.. code-block:: text

   GRT repair: 51 nets over the slew or capacitance limit
   GRT repair: 2 nets over the limit after repair
   worst slack max -1.08
   tns max -306.73
   ECO slow: setup -0.596 ns, TNS -16.160 ns, hold -0.001 ns      (routed, before repair)
   ECO slow: setup -0.391 ns, TNS -15.122 ns, hold 0.252 ns       (after the ECO)
   SIGNOFF OPEN xpic_polarization (not signed off): 26 passed; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure (func slow unless named)
     - Release (8de905f)
     - Channel trial
     - This build (94dbbd0)
   * - global route
     - -1.25 ns, TNS -315.3
     - -1.08 ns, TNS -283.7
     - -1.08 ns, TNS -306.7
   * - sign-off setup
     - -0.696 ns, 109 endpoints
     - -0.451 ns, 100 endpoints
     - -0.391 ns, 138 endpoints, TNS -15.12 ns
   * - sign-off slew pins (slow)
     - 252, and 7 capacitance pins
     - 20, no capacitance pin
     - 12, no capacitance pin
   * - sign-off antenna nets
     - 6
     - 2
     - 2
   * - hold (fast)
     - +0.070 ns
     - +0.072 ns
     - +0.069 ns
   * - checks passing
     - 26
     - 26
     - 26, with routing, DRC and LVS clean

The route stage's first antenna round found 71 nets and the second 4. Of the new diodes, 12 and
then 1 were moved to their gate pins, and 2 and then 4 were taken out, having been legalized
over 20 um away. The last two nets are at an ECO hold buffer by the tap SRAM
(``u_tap_memory/hold16504/A``, 239.24 against 200 on Metal4) and at a pin channel flop
(``channel_exit_44_net``, 220.17), where the rows are full.

What is left
------------

- Setup. The worst path is now the canceller combiner, from ``u_canceller/acc_rows_i[90]``
  through the accumulate, round and saturate logic into ``partner_out_i[5]``: 6.2 ns of logic,
  mostly on single-strength cells, with the launching and capturing flops in the canceller.
  The ECO sizes cells only and sends back those that would move over 10 um.
- Slew. The worst 5 pins are one net (``u_canceller/u_accumulate_i/_0600_``, 1.037 ns) whose
  ``sg13g2_xnor2_1`` driver lies about 245 um from its loads. The ECO's repair left it over the
  limit. Which two nets repair on global routes left was not read.
- The top was rebuilt on this build's views (``runs/closure_top_rebuild.rst``).
