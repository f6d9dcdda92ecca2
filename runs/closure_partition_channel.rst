Partition: corner buffers, repair on global routes and diodes at their gates
===========================================================================

This trial was built on the branch ``partition-closure`` (flow commits after 0aca7e8) and judged
by a whole ``signoff run`` of the partition. The branch was not kept. Its fixes were written
again on main in 94dbbd0 and rebuilt (``runs/closure_partition_rebuild.rst``).

Causes found
------------

- Hold delays at the input buffer SRAM's read address. The tree stage inserted two delay cells
  on each of several ``B_ADDR`` nets. The second one joined no group, since the pin channel's
  join looked only at nets of the channel's own flops, and it was legalized under the tap SRAM.
  The address then ran round the SRAM twice (0.18 pF, 2.0 ns of slew at ``B_ADDR[4]``). The SRAM's
  hold time is 0.27 ns at 0.095 ns input slew and -0.12 ns at 0.57 ns, so the tree stage's
  estimate overstates the hold need.
- Far diodes. ``repair_antennas`` puts a diode at the origin of its gate's instance, which for an
  SRAM is up to 780 um from the pin. The ECO's router later joined one such diode straight across
  the tap SRAM's Metal4 supply pins, which was the short of the earlier corner-buffer build.
- Slew round the tap SRAM. Placement estimates take the straight line across the SRAM, so nets
  that the router takes round its ends were never buffered.

Fixes in the trial
------------------

- The tap SRAM corner buffers of 765e26c again (52 nets).
- Repair of the nets that break the slew or capacitance limit on global routes, with every other
  net held (42 nets, about a minute).
- Each far diode is moved to its gate pin before legalization, and one still over 20 um away is
  taken out. The route stage runs up to two antenna rounds.
- The scan ports ``scan_in[1]`` and ``scan_out[0]`` are buffered at stitching, not in the ECO.
- The ECO antenna round was tried and stopped with a segmentation fault inside
  ``repair_antennas`` (``RepairAntennas::setDiodeLoc``), so it is left out.

.. list-table::
   :header-rows: 1

   * - Figure (func slow unless named)
     - Release (8de905f)
     - Trial
   * - global route
     - -1.25 ns, TNS -315.3
     - -1.08 ns, TNS -283.7
   * - routed, extracted
     - -0.624 ns
     - -0.445 ns, TNS -11.5
   * - sign-off setup
     - -0.696 ns, 109 endpoints
     - -0.451 ns, 100 endpoints
   * - sign-off slew pins (slow)
     - 252, and 7 capacitance pins
     - 20, no capacitance pin
   * - sign-off antenna nets
     - 6
     - 2
   * - hold (fast)
     - +0.070 ns
     - +0.072 ns
   * - checks passing
     - 26
     - 26 (``record`` fails, since the figures differ from those recorded)

The worst setup path is now the canceller's combiner into ``partner_out``
(``u_canceller/acc_rows_i[90]`` to ``partner_out_i[0]``). Both remaining antenna nets and the
worst slew pins are one ECO hold chain at ``B_ADDR[7]``. Its middle delay cell (``hold16682``)
was legalized under the tap SRAM, because the channel join did not follow the chain through
cells that had joined in an earlier stage. The branch's last commit fixes that join, but it was
not built before the session ended. The top level was not rebuilt on the trial's views.
