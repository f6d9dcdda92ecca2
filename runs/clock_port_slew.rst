Clock port slew, the frame counter's setup and the records
===========================================================

``make signoff`` from a clean checkout of fba09ef failed on items that the
pending list did not name: the top's setup into a tracker's frame counter,
three of the top's recorded figures, and, by a check that ``signoff run``
does not make, the slew of the partition's clock port against the
constraints' clock-path limit.

The clean build of fba09ef
--------------------------

Built here anew from fba09ef (``make signoff`` in a clean worktree, thread
counts as committed):

- Partition: ``signoff run`` passes 29 checks and fails ``record`` alone
  (cell area 685,630 um2 against 701,340 recorded, power 50.10 mW against
  56.58).
- Top: fails ``slack`` (setup -0.389 ns, ``g_stream[1].u_tracker/frame_count[0]``
  to ``frame_count[30]``), ``routing``, ``drc`` and ``lvs`` (the net
  ``u_config_decoder/_0578_`` inside ``u_polarization3``, as in the build of
  102e022), ``levels`` (the partition's report fails on its record) and
  ``record`` (cell area 352,600 um2 against 335,890, power 219.88 mW against
  243.69, synthesized cells 16,884 against 16,353, setup, timed endpoints and
  wire length). A sign-off run of fba09ef on another machine read the same
  path at -0.0077 ns.
- ``make level-slew`` (new, below) on that build, ``func`` at the slow
  corner: the partition has 4 clock pins over 0.35 ns,
  ``clkbuf_0_rx_clk/A`` 0.3927 ns, the port ``rx_clk`` 0.3895 ns, and the
  input buffer SRAM's write clock leaf and branch,
  ``u_input_memory_u_macro_A_CLK_leaf_sram/A`` 0.3865 ns and
  ``..._branch_0/A`` 0.3822 ns. The top has 3: ``clkbuf_0_rx_clk/A``
  0.5750 ns, ``delaybuf_0_/A`` 0.5682 ns and the port ``rx_clk`` 0.5677 ns.

Why sign-off did not see the slew
---------------------------------

OpenSTA's ``report_check_types -max_slew`` holds every pin to the design's
0.9 ns limit, clock pins too, and does not apply the constraints'
``set_max_transition -clock_path 0.35``; on the bad input below it gives the
clock buffer's input 0.66 ns against 0.90. ``signoff run``'s ``clocks`` check
judges the register and SRAM clock pins (150 ps at the typical corner) and
not the ports or the tree's inner pins.

The own check
-------------

``tests/timing/level_slew.py`` (``make level-slew``, in ``make signoff``)
loads each level alone on its routed parasitics with its own constraints,
both modes and both corners. It prints OpenSTA's transition and capacitance
checks and walks each clock's network from its source port through wires
and combinational arcs, comparing every pin's slew with the clock-path limit
that the SDC sets for that clock. ``make level-slew-sample`` (in CI) runs it
on ``tests/cases/clock_port_slew``, a port that drives about 1,000 um of wire
to its root buffer: it must report both the port (0.6589 ns) and the
buffer's input (0.6595 ns), and does.

The mend
--------

- Clock ports (``flow/common/clock_ports.tcl``): each clock port of either
  level drives one ``sg13g2_buf_16`` beside its pin, which takes every load
  of the port's net. It is added in each level's ECO on the routed database,
  so the buffer delays every sink of its clock alike and the routed tree
  stays as it was. The top's second ECO round finds it in place.
- Tree nets (partition ECO): the loads of an ``sg13g2_buf_8`` of the tree
  that see more than 0.30 ns move behind a new ``sg13g2_buf_16`` at their
  centre, which joins the fence it stands in. In this build that is the
  input buffer SRAM's write clock leaf and branch on
  ``clknet_1_1_0_rx_clk``.
- Frame counters: the 32-bit increment mapped to a chain of
  ``sg13g2_nand4_1`` and ``sg13g2_nor3_2`` through 4-bit groups, 6.9 ns of
  logic at the slow corner. ``rtl/top/prefix_increment.sv`` gives each bit the
  AND of the bits below it through five kept levels. ``make logic-proofs``
  proves it equal to the value plus one at widths 32 and 13 and fails on
  ``tests/cases/prefix_increment_short_span.sv``. The top's function run
  passes: bench 16 of 16 items, lines 98.948%, branches 97.799%, mutants 26
  of 30 and 18 of 20 (``doc/verification.rst``).
- The top's route stage skips an antenna round whose ``repair_antennas``
  stops in legalization, as it did for a diode after detailed routing.

Attempts
--------

- Port buffers in the partition's tree stage (622599e): the whole tree and
  layout changed. The partition then failed ``clocks`` (7 register clock
  pins of the ``memory_address`` leaf at 152.64 ps at the typical corner)
  and ``routing`` and ``lvs`` (a Metal2 short of
  ``clknet_leaf_82_core_clk_regs``), although ``make level-slew`` found no
  clock pin over the limit; the top's route stage stopped with DPL-0036 when
  ``repair_antennas`` could not place ``ANTENNA_31``.
- Sizing the tree buffer in place (196be0c): ``clkbuf_1_1_0_rx_clk`` as an
  ``sg13g2_buf_16`` found no room and legalization took it 108 um away,
  where its routed output shorted ``u_buffer_write/_125_/Y`` on Metal2; the
  partition failed ``routing`` and ``lvs`` on that short alone (27 checks
  passed, clock pins all within the limit).
- A repeater outside the pin channel's fence (c3a18a9): legalization took
  it 138 um south, across the tap SRAM from its loads (a 325 um detour at
  global route). Stopped at the ECO's global route.

Results
-------

Partition of 6eae644 (``make polarization-abstract`` from the routed
database of the clean build above, whose stages up to routing are those of
fba09ef, then ``signoff run --record``):

::

   SIGNOFF PASS xpic_polarization: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.11468 hold_slack_ns=0.038262 power_mw=50.184 cell_area_um2=6.8547e+05

The ECO's log reads both port buffers in place (``core_clk`` with 5 loads,
the tree's root and its diodes; ``rx_clk`` with 1) and one tree repeater,
``eco_tree_repeater_0``, for the input buffer SRAM's write clock leaf and
branch on ``clknet_1_1_0_rx_clk``. ``make level-slew``'s script on it:
no clock pin over the limit in ``func`` or ``shift`` at either corner,
5,256 clock pins checked, the closest ``eco_leaf_repeater_1/A`` at 0.2800 ns
(slow) and 0.1883 ns (fast); no pin over the design's transition limit and
no driver over its capacitance limit.

Top of 6eae644 on that partition (``make top-final``, then ``signoff run
--record``, which gives SIGNOFF FAIL with 27 checks passing; ``lvs`` reports
the short below, ``drc`` and ``levels`` pass, setup -0.066 ns, hold
+0.100 ns, 220.27 mW, 17,879 synthesized cells):

::

   FAIL  slack    setup/func/slow_1p08V_125C: -0.065622 ns (at least 0), m_axis_cfg_tready to
                  u_config_decoder/word_select_q[6]$_DFFE_PN0P_/D; 1 of 4262 endpoints miss
   FAIL  routing  1 shorts: clknet_0_clonenet_1_g_stream[0].u_output_edge/data_clock to net413
                  on Metal2 at 2859.840 1158.780 um

The other checks pass, ``clocks``, ``electrical``, ``drc`` and ``levels``
among them. The frame counters meet setup. The failing path starts at the
port with ``hold3349``, an ``sg13g2_dlygate4sd3_1`` of 0.60 ns that the tree
stage's hold repair put on the input that every path from
``m_axis_cfg_tready`` shares: the decoder's input registers are clocked
0.32 ns before the top's mean arrival, so the short paths into them need
that delay for hold and the long path into ``word_select_q[6]`` loses it.
The top of 22e7638's partition (same top flow) failed on the same path by
0.134 ns. ``make level-slew``'s script on the top: no clock pin over the limit
in either mode or corner, 3,499 checked, the closest
``clkbuf_2_1_0_core_clk_top_net_regs/A`` at 0.2861 ns (slow).

Own checks on this build: ``make flat-timing`` gives ``func`` setup
+0.037 ns flat and fails hold at the fast corner, -0.072 ns on 9 of the
decoder's ``in_data_q`` registers from ``s_axis_cfg_tdata`` in both modes;
``make clock-report`` gives insertion 4.303 ns and skew 1.244 ns at the slow
corner (MISS) and 1.976 and 0.614 ns at the fast one, and the input buffer's
``B_CLK`` 0.107 ns and the tap SRAM's ``A_CLK`` 0.142 ns before their capture
registers (R10, MISS). ``make physical-checks``, ``make scan-shift``, ``make
fourstate`` and the top's extra decks were not run on it. The first flat
timing runs stopped with NO FIGURE: moving the unannotated-driver count into
``tests/timing/annotation.tcl`` had left ``flat_timing.tcl`` without its
variables (mended in ac6cac2, then run again).

CI (``.ci/run``) passed on a clean clone of 6eae644 in 2217 s, with two
layout runs and a sign-off run on the machine beside it, and on a clean
clone of ac6cac2 (the flat session's mend) in 1307 s.
