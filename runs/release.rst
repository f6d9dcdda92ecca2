Release 1.0: the release runs
=============================

Both levels were built from the design files of commit 8de905f (``polarization_digits`` and
``top_digits`` in ``runs/runs.csv``), and each was judged twice: a whole sign-off run
(``signoff run signoff/NAME.toml --record``), which reads ``signoff/pending``, and a release run
(``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME``), where an open
item fails. Neither level is signed off.

Partition ``xpic_polarization``
-------------------------------

.. code-block:: text

   SIGNOFF OPEN xpic_polarization (not signed off): 26 passed; open: antenna, slack, electrical
   SIGNOFF FAIL xpic_polarization (not signed off): 27 passed; failed: antenna, slack, electrical   (--release)

The release run also passes ``record``: its figures lie within 2% of ``runs/signoff.csv``. It
names three items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - antenna
     - 6 nets over the ratio, worst 408.79 against 200 on Metal3 at the input buffer SRAM's
       ``B_ADDR[3]``
     - the route stage's diodes land far from their gates where the rows round the tap SRAM
       are full, and the ECO adds no round of its own
   * - slack
     - ``func`` slow setup -0.696 ns, 109 of 6,582 endpoints, 12.69 ns in all; worst
       ``u_buffer_read/capture[24]`` to ``tracker_ready``
     - nets between the pin channel and the logic under the tap SRAM run out at a channel end
       and back; then the tap SRAM's write data and the combiner into ``partner_out``
       (-0.41 ns)
   * - electrical
     - 252 slew pins at the slow corner (worst 2.371 ns), 68 typical, 8 fast; 7 capacitance
       pins (worst 371 fF at a hold buffer on ``B_ADDR``)
     - the same nets round the tap SRAM, which the ECO keeps as routed, and the hold buffers
       that the ECO puts on the input buffer SRAM's write address

Top ``ratsnake_xpic``
---------------------

.. code-block:: text

   SIGNOFF OPEN ratsnake_xpic (not signed off): 26 passed; open: antenna, slack, clocks, electrical, levels
   SIGNOFF FAIL ratsnake_xpic (not signed off): 26 passed; failed: antenna, slack, clocks, electrical, levels   (--release)

DRC is clean with the kit's main rules (the partitions are read as the blocks that passed their
own run), and LVS, routing, grid and IR drop pass. The ``tool:`` row for ``metal1_pin_Offgrid``
is gone: this version of ``signoff`` no longer reads the kit's SRAM cells inside the partitions at
the top, and the project's grid check still finds no off-grid vertex outside them. The release
run names five items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - antenna
     - 3 nets over the ratio at the top's own gates, worst 339.46 against 200 on Metal3 at
       ``g_carrier[1].u_exchange/g_direction[1].u_rescale/_1575_/B``
     - left after the ECO's antenna round
   * - slack
     - ``func`` slow setup -0.745 ns, 85 of 3,722 endpoints, 12.96 ns in all; worst
       ``u_config_decoder/index_q[0]`` to ``u_config_encoder/m_axis_tdata[8]``
     - the ECO's repair took it from -1.085 to -0.100 ns before legalization, but 93 of its
       177 resized cells would have moved over 10 um and went back
   * - clocks
     - ``core_clk`` port register skew 0.541 ns against 0.5 ns at the slow corner (4 of 316);
       one clock pin at 206.9 ps against 150 ps at the typical corner
     - the latest port registers are the output edges' ``m_axis_tvalid``; the slow pin is one
       leaf of the configuration decoder
   * - electrical
     - 80 slew pins at the slow corner, worst 1.333 ns at ``u_polarization3/config_data[15]``
     - 54 of them in the register bank and at the partitions' ``config_data`` pins
   * - levels
     - the partition's release run fails
     - its antenna, slack and electrical items above

The own checks on the same build (``make scan-shift``, ``make flat-timing``,
``make clock-report``, ``make physical-checks``, ``make fourstate``): scan shift, four-state,
the drawing grid and the IR split pass; flat timing, the clock report, utilization, channels
and clock trunks miss, each with its row in ``signoff/pending``.
