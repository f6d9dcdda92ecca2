Sign-off of the current RTL at both levels
==========================================

The build of 6eae644 signed off the partition but not the top: ``slack``
failed by 0.066 ns from ``m_axis_cfg_tready`` into the configuration
decoder's ``word_select_q[6]``, and ``routing`` and ``lvs`` on one Metal2
short between ``clknet_0_clonenet_1_g_stream[0].u_output_edge/data_clock``
and ``net413``. Its own checks missed R10 (the input buffer's ``B_CLK``
0.107 ns and the tap SRAM's ``A_CLK`` 0.142 ns before their capture
registers) and flat hold (-0.072 ns at 9 of the decoder's ``in_data_q``
registers, fast corner). This build mends the top's causes in its ECO. The
partition's flow is that of 6eae644, so its stages are those of that build;
the top was built again from its routed database (whose stages, too, are
those of 6eae644) through the new ECO.

Causes
------

- Decoder input setup. The top's tree stage repaired hold on placement
  estimates and put an ``sg13g2_dlygate4sd3_1`` (0.60 ns at the slow corner)
  right behind the port ``m_axis_cfg_tready``. The short paths into the
  configuration encoder needed it (+0.264 ns of hold with it at the fast
  corner, about +0.03 ns without); the long path into ``word_select_q[6]``,
  which starts at the same port, lost it and missed setup.
- Flat hold. The port budgets count from the mean clock arrival of the
  registers that are loaded. At the top alone these are the top's own
  registers; read flat, the partitions' registers come in, and at the fast
  corner the mean stands 0.196 ns earlier: the decoder's ``in_data_q[3]``
  read +0.124 ns at the top alone and -0.072 ns flat.
- The short. Each time that the top's ECO ran on the routed top, its first
  round routed ``net413`` into the Metal2 of the held trunk
  ``clknet_0_clonenet_1_g_stream[0].u_output_edge/data_clock`` at the input
  pin of the hold cell ``hold3755`` (2859.84, 1158.78 um), and the second
  round kept it. In the route stage, where the trunks are routed first and
  the other nets after them, the two met no short.
- R10. The partition's ECO swaps the SRAM read clock's leaf to an
  ``sg13g2_buf_4`` and puts an ``sg13g2_buf_8`` stage before the SRAM pin,
  a fixed step. On the tree of 6eae644 the registers stood 0.223 to 0.253 ns
  (input buffer) and 0.231 to 0.297 ns (tap) behind the SRAM before it, and
  0.079 to 0.109 ns and 0.087 to 0.153 ns after it.

The mends
---------

All in the top's ECO (``flow/top/eco.tcl``), which runs twice on the routed
top:

- Hold delays behind input ports. A delay cell that an input port drives
  directly, with less than 0.3 ns of setup through it, comes out, and its
  loads go back on the port's net. In both rounds' logs of this build it
  is ``hold3349`` behind ``m_axis_cfg_tready`` (setup -0.308 ns through it
  in the ECO's reading).
- Flat reference at the configuration inputs. With the inputs'
  ``-min`` budgets set 0.25 ns earlier for the purpose, each register
  that they reach with under 0.1 ns of hold, and with at least 1.0 ns of
  setup, gets an ``sg13g2_dlygate4sd1_1``, ``sd2_1`` or ``sd3_1`` before
  its D pin, the first that brings its hold to 0.1 ns or the last that
  keeps 0.5 ns of setup. The hold repair then works on the true budgets.
- Shorts of the routing before. Each round reads the route and trunk
  session reports of the routing before it; the signal nets of each short
  lose their wires and are routed again with the changed nets, and a trunk
  in it loses its wire too, so that the trunk session after the round
  routes it alone round the signal nets' new wires. A trunk session's old
  report is removed before it runs (``flow/top.mk``), so that a session
  which routes nothing leaves no stale report. In this build the second
  round routed ``net413`` with no violation, and its trunk session routed
  the trunk alone with none.

Trials on the routed top of 6eae644
-----------------------------------

Each ran the top's ECO from the routed stages of 6eae644 (both rounds, the
finish and GDS), in ``build/`` of a worktree of its own:

1. The nets of each input's worst setup path under 1.0 ns kept from the
   hold repair (``set_dont_touch``), and the hold repair given the
   configuration inputs 0.25 ns earlier. ``signoff run --only slack``:
   setup -0.231 ns, ``u_config_decoder/header_q[6]`` to ``state_q[5]``, 3
   endpoints. Kept off the shared nets, the repair had put two
   ``sg13g2_dlygate4sd3_1`` (0.70 and 0.76 ns at the slow corner) on the
   header path, for hold deficits of a few ps at ``item_count_q[2]`` and
   ``state_q[2]``.
2. ``repair_timing -hold -setup_margin 0.3`` with the earlier inputs: 393
   hold buffers in the first round, and the ECO read -0.32 ns into
   ``word_select_q[6]``. Stopped.
3. The short's signal cell moved 6 um off the trunk's path, the trunk
   kept: with no blockage on its old site, legalization put it back and the
   second round's route kept the short; with a blockage, the legalization's
   check stopped the ECO (DPL-0033, ``hold3755`` not placed in rows), with
   the move at 6.0 um and at 13 sites (6.24 um) alike.
4. The flat reference's cells after the hold repair: the legalization's
   slew buffers stopped with EST-0104 (inconsistent parasitics state); in
   the second round, the cells' names clashed with the first round's.

R10 in the partition, attempted and left out
--------------------------------------------

Commits 33db550 to 8df0b45 chose the SRAM read clock's cells in the
partition's ECO from the routed arrivals: the leaf
(``sg13g2_buf_4``, ``buf_2``, ``buf_1`` or ``dlygate4sd1_1``), an optional
third buffer and the stage before the SRAM pin. The choice itself worked
(ECO log, slow corner):

::

   ECO before: u_input_memory/u_macro/B_CLK 32 capture registers 0.223 to 0.253 ns behind the SRAM
   ECO before: u_tap_memory/u_macro/A_CLK 64 capture registers 0.231 to 0.297 ns behind the SRAM
   ECO tuned: u_input_memory/u_macro/B_CLK 32 capture registers 0.017 to 0.047 ns behind the SRAM
   ECO tuned: u_tap_memory/u_macro/A_CLK 64 capture registers 0.012 to 0.078 ns behind the SRAM

but the ECO's legalization then took the input buffer's third buffer (an
``sg13g2_buf_1``) from 661.44, 869.40 to 660.96, 721.98 um, 148 um south of
its leaf, and its net went 395 um round (the ECO's detour report). The
partition's ``signoff run`` failed:

::

   FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst eco_sram_clock_u_input_memory_u_macro_B_CLK/A 1.143 ns (at most 0.9)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.1004 ns, u_input_memory/u_macro/B_DOUT[31] to u_buffer_read/capture[31]; 32 endpoints
                      hold/func/slow_1p08V_125C: -1.2261 ns, u_buffer_read/memory_read to u_input_memory/u_macro/B_REN; 10 endpoints
   SIGNOFF FAIL xpic_polarization (not signed off): 27 passed; failed: slack, electrical

Every stage of the top reads the partition's timing views, so a new
partition needs the top built again from synthesis (about 90 minutes
here); there was no time for a second partition and top in this build.
The cause was the fence: the input buffer's SRAM leaf stands in the pin
channel's exclusive region, and the new third buffer, which joined no
group, had to be legalized outside it. With the third buffer and the stage
joining the fence they stand in (c5f8581), the same ECO on the routed
partition of 6eae644 chose the same cells, no detour of their nets was
reported, and the routed partition alone reads, at the slow corner:

::

   R10 u_input_memory/u_macro B_CLK: 32 capture registers 0.016 to 0.045 ns behind the SRAM
   R10 u_tap_memory/u_macro A_CLK: 64 capture registers 0.002 to 0.073 ns behind the SRAM

against 0.068 to 0.107 ns and 0.066 to 0.142 ns for 6eae644 (the flat
clock report read the same figures as the partition alone there).
``signoff run signoff/xpic_polarization.toml --only slack,electrical,clocks``
passes all three (the checks that failed at 8df0b45), and the whole run
gives SIGNOFF PASS with 30 checks (setup +0.115 ns, hold +0.039 ns, 50.16 mW; ``--out`` of its own, not recorded).

It is not in the flow of the signed-off build: a new partition needs the
top built again from synthesis (about 90 minutes here, then its ECO and
sign-off), which did not fit in this build. The code is kept outside the
flow in ``flow/trials/sram_read_leaf/tune_sram_read_clocks.tcl``, in the
form that ran at c5f8581. The build of 36ce09b has it in the partition's ECO
again and the folder is gone (``runs/sram_read_clock_rebuild.rst``).

Results
-------

Design files of 600d887. The partition's stages are those of 6eae644 (its
flow files are the same); the top's stages up to routing are too, and the
ECO's two rounds, finish and GDS ran anew (``make top-final``, 8 threads a
stage). The ECO's log: ``hold3349`` taken out in the first round; 109 delay
cells before configuration registers in the first round and 25 in the
second, 5 registers left each time for want of setup (``s_axis_tready``,
``index_q[0..2]``, ``state_q[5]``); 44 and 14 hold buffers from the hold
repair; the second round routed ``net413`` and the trunk again, and its
route and trunk session reported no violation.

``signoff run signoff/xpic_polarization.toml -j 4`` (the partition, as
built for 6eae644) and ``signoff run signoff/ratsnake_xpic.toml -j 4
--record``:

::

   SIGNOFF PASS xpic_polarization: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.11468 hold_slack_ns=0.038262 power_mw=50.184 cell_area_um2=6.8547e+05
   SIGNOFF PASS ratsnake_xpic: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup_slack_ns=0.060955 hold_slack_ns=0.10016 power_mw=220.27 cell_area_um2=3.6194e+05 synth_cells=17879

Coverage and mutants: partition 98.56% lines, 97.01% branches, 27 of 30
and 20 of 20; top 98.95% and 97.80%, 26 of 30 and 18 of 20.

Own checks on this layout:

- ``make level-slew``: PASS in both modes and corners at both levels; the
  closest clock pins ``eco_leaf_repeater_1/A`` at 0.2800 ns (partition) and
  ``clkbuf_2_1_0_core_clk_top_net_regs/A`` at 0.2862 ns (top), slow corner.
- ``make flat-timing``: PASS. ``func`` setup +0.056 ns (slow), hold
  +0.008 ns (fast, ``u_config_decoder/s_axis_tready``); ``shift`` setup
  +5.816 ns, hold +0.008 ns. On 6eae644: hold -0.072 ns on 9 registers.
- ``make clock-report``: FAIL. Slow corner insertion 4.315 ns, skew
  1.250 ns against 0.7 ns (1.244 ns on 6eae644); fast corner 1.980 and
  0.617 ns. R10: ``B_CLK`` 0.068 to 0.107 ns and ``A_CLK`` 0.066 to
  0.142 ns before their capture registers in every partition (as on
  6eae644).
- ``make physical-checks``: FAIL on the trunks alone. Utilization 54.2%,
  56.2% and 56.5% (PASS); channels PASS; trunk nets with segments off
  Metal4 and Metal5 12 of 200 (partition) and 15 of 287 (top), 4 top
  trunks without the double rule; drawing grid PASS (72,615,048 shapes, none off the grid
  outside the kit's SRAM cells); IR split PASS (partition 0.09% VDD and
  0.10% VSS, top 0.22% and 0.26%, 0.31% and 0.36% in all).
- ``make scan-shift``: PASS at both levels.
- ``make fourstate``: PASS.
- ``make top-extra-drc``: PASS, no marker of 272 rules.
- ``make top-strict-antenna``: FAIL, 24 markers of 4 rules (``Ant.b`` summed
  to Metal4, Metal5, TopMetal1 and TopMetal2) at three gates inside
  ``u_polarization3`` near its north edge (1954.03, 1959.31 and 1973.71 um,
  1014 to 1016 um), ratios 230.3, 223.8 and 205.5 against 200 (220 may
  stand). The gates are the partition's input buffers ``input679``,
  ``input676`` and ``input674`` of ``rx_tdata[30]``, ``[28]`` and ``[26]``
  (partition coordinates about 429 to 449 um by 9 um; the partition stands
  MX). Each top net there runs from a ``sg13g2_buf_8`` repeater to the
  partition pin with an ``sg13g2_antennanp`` beside the pin, which the
  strict deck does not count, since only a metal above the gate's joins it;
  ``rx_tdata[30]`` reads 173.5 on Metal3 and 48.0 on Metal4. The same cells
  stand on these nets in the top of 6eae644, whose strict deck was not run;
  the build of 102e022 had no marker.
- ``make timing-reports`` (``func`` setup +0.056 ns at the slow corner and
  hold +0.008 ns at the fast one, ``shift`` setup +5.816 ns), ``make
  clock-trunk-report`` and ``make views`` (PASS) ran on this layout
  (``build/timing/reports``, ``build/physical``, ``build/handoff``).

CI (``.ci/run``) passed on a clean clone of 600d887 in 1183 s, with the
own checks above running beside it.
