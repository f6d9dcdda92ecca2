Both levels built again with the SRAM read clock tuning
=======================================================

The build of 600d887 signed off at both levels but missed R10 at the slow
corner (the input buffer's ``B_CLK`` 0.107 ns and the tap SRAM's ``A_CLK``
0.142 ns before their capture registers, against 0.1 ns), and the strict
antenna deck over the whole top found 24 markers at three input buffers of
``u_polarization3``. This build puts the SRAM read clock tuning into the
partition's ECO, builds the top again from synthesis on that partition,
and mends the top's antenna diodes at the partition pins.

Changes
-------

- Partition ECO (``flow/polarization/eco.tcl``, ``eco_repair.tcl``): the
  SRAM read clock's leaf, third buffer and stage are chosen on the routed
  arrivals, and the new cells join the pin channel's fence they stand in,
  as at c5f8581 (whose trial is in ``runs/sign_off_both_levels.rst``). The
  partition's stages up to routing are those of 6eae644; its ECO log reads,
  at the slow corner:

  ::

     ECO tuned: u_input_memory/u_macro/B_CLK 32 capture registers 0.017 to 0.047 ns behind the SRAM
     ECO tuned: u_tap_memory/u_macro/A_CLK 64 capture registers 0.012 to 0.078 ns behind the SRAM

- Top global route (``flow/top/global_route.tcl``): the diode of each
  partition input stands on the nearest row beside its pin, clear of the
  partition. Put on the pin itself, inside the partition and off the rows,
  it had joined the nearest fence and been legalized there: in the top of
  600d887, 300 of the 452 input diodes stood over 20 um from their pin
  (``partition_antenna_1235`` of ``u_polarization3``'s ``rx_tdata[30]``
  125 um, joined to the net only through Metal5, so that the strict deck
  counted no diode for the partition's input buffer). In this build none
  stands over 40 um from its pin (global route database, measured by the
  distance from each diode to its pin's corner).
- Top last ECO pass (``flow/top/eco_fix.tcl``, new stage
  ``12_eco_fix`` after the second round, on that round's extracted
  parasitics). The top built with the two changes above through the
  second round gave, in ``signoff run`` (not recorded):

  ::

     FAIL  antenna      fail nets: 2 nets break an antenna rule: tracker_head_mode[15] on Metal3 at g_stream[3].u_tracker/head_mode_q[3]$_DFF_PN0_/D (ratio 262.40, at most 200.00), g_carrier[0].u_pair_control/net4003 on Metal3 at g_carrier[0].u_pair_control/_0696_/A (ratio 228.02, at most 200.00)
     FAIL  slack        setup/func/slow_1p08V_125C: -0.052554 ns (at least 0), u_config_decoder/header_q[3]$_DFF_PN0_/Q to u_config_decoder/state_q[5]$_DFF_PN0_/D; 1 of 4262 endpoints miss

  The setup path ran through three ``sg13g2_dlygate4sd3_1`` cells of hold
  repair (0.73, 0.69 and 0.69 ns), one of them (``hold4023``) from the
  second round. The pass shortens each delay cell with under 0.05 ns of
  setup through it, one size at a time down to ``sg13g2_dlygate4sd1_1``,
  while the worst hold through it stays at 0.1 ns or more:

  ::

     ECO fix: u_config_decoder/hold3383 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup through it -0.053 to 0.354 ns, hold 0.276 to 0.120 ns
     ECO fix: u_config_decoder/hold4023 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup through it 0.002 to 0.423 ns, hold 0.361 to 0.198 ns

  Its setup reading of the path equalled sign-off's (-0.053 ns). That first
  run of the pass gave ``signoff run`` PASS in ``slack`` and ``antenna``,
  but ``make flat-timing`` read hold -0.041 ns at ``state_q[5]`` and
  -0.014 ns at ``s_axis_tready`` (fast corner): ``hold3383``, just before
  ``state_q[5]``, had kept 0.120 ns of hold at the top alone, and the flat
  reference of the configuration inputs stands about 0.2 ns earlier. The
  pass now shortens a cell only while its hold also stays at 0.05 ns with
  the configuration inputs seen 0.25 ns earlier (the ECO's flat reference),
  and gives each register still under 0.05 ns there the first of
  ``sg13g2_buf_1`` and the delay cells that reaches it, or the longest that
  keeps 0.05 ns of setup:

  ::

     ECO fix: u_config_decoder/hold3383 keeps sg13g2_dlygate4sd3_1, setup through it -0.053 ns, hold 0.276 ns (flat reference 0.124 ns)
     ECO fix: u_config_decoder/hold3485 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup through it -0.053 to 0.358 ns, hold 0.351 to 0.192 ns (flat reference 0.351 to 0.192 ns)
     ECO fix: u_config_decoder/hold4023 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup through it -0.044 to 0.377 ns, hold 0.361 to 0.198 ns (flat reference 0.361 to 0.198 ns)
     ECO fix: u_config_decoder/s_axis_tready$_DFF_PN0_/D behind eco_fix_hold_0 (sg13g2_buf_1), flat hold -0.005 to 0.029 ns, setup 0.279 to 0.182 ns

  That second run's ``signoff run`` failed ``routing`` and ``drc`` on one
  Metal2 spacing between the new ``eco_fix_hold_net_0`` and the held trunk
  ``core_clk_delay_0_net`` (1397.76, 647.43 um), which the pass's own
  routing report listed too. The pass now takes the wire of each trunk
  named in its last routing report, and the trunk session after it routes
  that trunk alone round the new wires, as the ECO does with a trunk in a
  short.

  The pass then runs the top's antenna round once, and for a net still over
  the ratio a second round that puts the diode under the net's longest wire
  segment.
  The second round's diode of ``tracker_head_mode[15]`` had been legalized
  63.9 um from its gate and taken out, since the rows by the gate were
  full; put there all the same (a trial of this pass), it joined the net by
  another branch, and the net stayed over the ratio at 254.25, since what
  counts is the net's 274 um Metal3 run from ``u_polarization3``'s pin
  into the gate. Under that run (``eco_antenna_37``, ``under the 273.6 um
  wire segment``), ``check_antennas`` finds no net over the ratio.

Build
-----

The partition's stages up to routing are those of 6eae644 (same flow
files); its ECO, finish and views were built for c5f8581's flow, which this
build's partition flow equals. The top was built from synthesis on those
views: ``make top-final`` at the stages' own thread counts (8 for the tree,
routing and ECO stages).

Sign-off
--------

``signoff run -j4 --record signoff/xpic_polarization.toml`` and ``signoff
run -j4 --record signoff/ratsnake_xpic.toml``:

::

   SIGNOFF PASS xpic_polarization: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.11465 hold_slack_ns=0.038613 power_mw=50.164 cell_area_um2=6.8566e+05
   SIGNOFF PASS ratsnake_xpic: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup_slack_ns=0.078118 hold_slack_ns=0.098189 power_mw=220.2 cell_area_um2=3.634e+05 synth_cells=17879

(``record`` is not applicable in a run that writes the record.) Coverage
and mutants: partition 98.56% lines, 97.01% branches, 28 of 30 and 20 of
20; top 98.95% and 97.80%, 26 of 30 and 18 of 20.

Own checks on this layout
-------------------------

- ``make level-slew``: PASS in both modes and corners at both levels; the
  closest clock pins ``eco_leaf_repeater_1/A`` at 0.2849 ns (partition) and
  ``clkbuf_0_rx_clk/A`` at 0.2787 ns (top), slow corner.
- ``make clock-report``: FAIL on the skew alone. Slow corner insertion
  4.317 ns, skew 1.279 ns against 0.7 ns (from ``u_polarization2``'s
  reference store to ``g_carrier[0]``'s rescale registers); fast corner
  2.006 and 0.658 ns. R10 met in every partition: ``B_CLK`` 0.014 to
  0.045 ns and ``A_CLK`` 0.002 to 0.073 ns before their capture registers
  (slow), 0.004 to 0.013 ns and 0.008 to 0.031 ns (fast).
- ``make flat-timing``: PASS. ``func`` setup +0.047 ns (slow,
  ``u_polarization1`` reference store), hold +0.039 ns (fast,
  ``u_config_decoder/s_axis_tready``); ``shift`` setup +5.760 ns, hold
  +0.039 ns.
- ``make scan-shift``: PASS at both levels. ``make fourstate``: PASS.
- ``make top-extra-drc``: PASS, no marker of 272 rules.
- ``make top-strict-antenna``: PASS, no marker of 31 rules.
- ``make physical-checks``: FAIL on the trunks alone. Utilization 54.2%,
  56.2% and 56.5% (PASS); channels PASS; trunk nets with segments off
  Metal4 and Metal5 13 of 202 (partition) and 24 of 289 (top), 4 top
  trunks without the double rule; drawing grid PASS (72,635,079
  shapes, none off the grid outside the kit's SRAM cells); IR split PASS
  (partition 0.09% VDD and 0.10% VSS, top 0.22% and 0.26%, 0.31% and 0.36%
  in all).

Hand-off from this layout: ``make views`` PASS (its check of the gathered
views), ``make timing-reports`` (``func`` setup +0.047 ns at the slow
corner, hold +0.039 ns at the fast; ``shift`` setup +5.760 ns, hold
+0.039 ns), ``make clock-trunk-report`` and ``make top-final-image`` (the
layout picture) ran on its databases.

The top's trunks off Metal4 and Metal5 rose from 15 of 287 (600d887) to
24 of 289: the six skew buffers of the ECO (four in 600d887), and
``core_clk_delay_0_net``, which the last ECO pass left to the trunk
session, are among them; each trunk session routes on Metal2 to Metal5
with the other nets in place.

Not mended
----------

- Flat skew (1.279 ns): the tree stage puts five buffers on each rescale
  gate's clock (its reading: -0.481 ns into the rescale registers with
  none, +0.024 ns with five) and the ECO three more on each of carrier 0's
  two. The skew check measures that useful skew; a mend needs the path
  from the partitions' partner outputs into the rescale registers
  shortened.
- Trunks: as above.
