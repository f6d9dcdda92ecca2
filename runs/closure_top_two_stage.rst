Top on the two-stage exchange
=============================

The top of dd723e1 missed setup by 0.307 ns into the exchange rescale registers (51 endpoints),
shift removal by 0.086 ns at its own core reset synchronizer, the clock transition limit on
four rx_clk pins (155.94 ps against 150 ps, typical corner) and the slew limit on 6 pins. This
build takes every class but two to its limit, on the partition that is signed off
(``runs/closure_partition_eco.rst``).

Changes
-------

- **Exchange rescale in two stages** (``runs/rescale_depth.rst``, review C14 to C20). The
  exchange register holds the shifted sum and the lost carries, and the correction and
  saturation follow it. The useful skew on each rescale gate stops once the path out of the
  register has less than 0.2 ns more slack than the path in, at 6 buffers (7 before).
- **Far clock sinks** (``flow/top/cts.tcl``). Registers and gates over 400 um from the buffer of
  their leaf get a buffer at their centre: 14 nets in this build. The rx_clk leaf that held
  four lost-count registers 1,050 um from its buffer is gone, and clocks pass.
- **Core reset removal in shift mode.** A ``sg13g2_dlygate4sd3_1`` goes ahead of the two reset
  pins of ``u_core_reset``. Shift removal passes at every corner.
- **Configuration decoder** (7eb4d55). On the first build with the two-stage exchange the
  worst paths ran from ``header_q`` through ``state_next`` into ``index_q`` and
  ``word_select_q`` (-0.177 ns, 8 endpoints). The index registers now test the last word
  directly. The next state is the same in every state, and the bench passes.
- **ECO.** The partition's slew passes (a stronger size, else a buffer, and a buffer where a
  size went back), with each buffer at its driver's pin and none on a partition's pin. Hold is
  repaired to 0.1 ns. A second round repairs the first round's extracted result. Every placed
  cell is locked around the antenna round.

Builds
------

Each top was judged with ``signoff run --only slack,electrical,clocks`` (and parasitics,
antenna and routing for the last two), then the last one by a whole run.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, slow
     - Hold, fast
     - Slew pins
     - Other
   * - dd723e1 (release of the last closure)
     - -0.307 ns, 51
     - met
     - 6
     - 4 rx_clk pins over 150 ps; shift removal -0.086 ns
   * - f410065, two stages, partition ECO trial 2
     - -0.086 ns, 8 (config decoder)
     - met
     - 38
     - clocks met, shift met
   * - 8b52ae3, same on the signed-off partition
     - -0.177 ns, 8 (config decoder)
     - -0.011 ns at ``m_axis_fec1_tdata[10]``
     - 25
     - clocks met
   * - 2db75f6, config decoder and ECO slew passes
     - met
     - -0.075 ns, 2 scan inputs in the stem
     - 4
     - 1,458 nets open: the antenna round's legalization moved 1,229 routed cells before
       stopping with DPL-0036
   * - 3b55712, second ECO round, cells locked at the antenna round
     - -1.016 ns, 22
     - met
     - 4
     - a slew buffer on ``u_polarization3/tracker_flush`` stood at the block's corner
       (1.8 ns of slew); 8 antenna nets
   * - 1dc90c7, buffers at the driver's pin
     - met
     - met
     - 3 (0.911 ns)
     - 6 antenna nets on Metal4

Global route of the last two builds read -0.69 ns and TNS -63.46 ns, with the worst path on the
reset assertion bound into the register bank, which the ECO repaired.

What is open
------------

- Three slew pins at 0.911 ns against 0.9 ns on one output-edge net
  (``g_stream[1].u_output_edge/wire2165``), left by the second ECO round.
- Six nets over the antenna ratio on Metal4 (worst 318.27 against 200), four of them inputs of
  hold delay cells. With every cell locked the antenna round cannot place its diodes
  (DPL-0036), and without the lock it moves routed cells and leaves their nets open. A round
  that frees only the cells next to each violating gate and routes their nets again is the
  next step.

Sign-off
--------

The whole ``signoff run signoff/ratsnake_xpic.toml --record`` on 1dc90c7, after the partition's
whole run on the same design files (``SIGNOFF PASS xpic_polarization: 29 passed``):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   17 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN ratsnake_xpic (not signed off): 28 passed; open: antenna, electrical
   setup_slack_ns=0.048228 hold_slack_ns=0.09117 power_mw=243.48

The own checks on the same databases (``make scan-shift flat-timing clock-report
physical-checks fourstate``): scan shift, four-state, the drawing grid, IR drop and flat
timing pass (``func`` setup +0.096 ns at the slow corner). The flat clock report misses skew
(1.135 ns against 0.7 ns) and R10 (0.214 and 0.228 ns early), and the trunk, channel and
top utilization checks miss as before.

