Ratsnake-XPIC integration notes
===============================

``ratsnake_xpic`` is delivered as one hard block of 2880.96 x 2249.10 um
(6,479,567 um2) on IHP SG13G2. It holds four ``xpic_polarization``
partitions in a 2x2 grid around a spine that runs west to east, with a stem
from the die centre down to the south edge. The demodulator streams enter
and the error returns leave on the west edge, the FEC streams and the scan
pins are on the east edge, the configuration streams on the south edge, and
``core_clk`` enters at the southwest corner. The block routes signals on
Metal1 to Metal5 and carries its supply on TopMetal1 and TopMetal2, so the
chip routes nothing across it.

The RTL delivered with these notes holds the repairs of pairing and of the
update step (``runs/pairing_faults.rst``), the pair's backlog, which keeps
repeated dropouts from filling the input buffers
(``runs/dropout_backlog.rst``), the measuring unpaired reads, which let a
pair of slow sources form under skew (``runs/slow_pairing.rst``), and the
frame counters' prefix incrementer (``runs/clock_port_slew.rst``). The
build of 36ce09b is signed off at both levels: ``signoff run`` gives SIGNOFF
PASS with 29 checks in the partition and 30 at the top, each run with
``--record`` (``runs/sram_read_clock_rebuild.rst``). Its hand-off views are
in ``build/handoff/`` after ``make views``, and the table gives its
figures.

.. list-table::
   :header-rows: 1

   * - Figure, build of 36ce09b
     - Partition
     - Top
   * - ``func`` setup, slow corner
     - +0.115 ns
     - +0.078 ns
   * - Hold, fast corner
     - +0.039 ns
     - +0.098 ns
   * - Power, workload
     - 50.16 mW
     - 220.20 mW
   * - IR drop, worst rail
     - 0.10%
     - 0.26%
   * - Cells at synthesis
     - 47,969
     - 17,879
   * - Flat timing (``make flat-timing``)
     - \-
     - ``func`` setup +0.047 ns, hold +0.039 ns; ``shift`` setup +5.760 ns,
       hold +0.039 ns; met

Items of the project's own checks stay open, each in ``signoff/pending``
with its figure and cause, so the design is not released. The flat
``core_clk`` skew in ``make clock-report`` is 1.279 ns against 0.7 ns (4.317
ns of insertion), the latest sinks being the exchange's rescale registers
behind their useful skew. Clock trunk segments leave Metal4 and Metal5 on
13 of 202 trunk nets in the partition and 24 of 289 at the top, 4 of which
lack the double rule. R10 is met: the SRAM read clocks stand 0.002 to
0.073 ns before their capture registers at the slow corner. Flat hold is
met with 0.039 ns to spare at the configuration decoder's
``s_axis_tready`` register, behind a buffer that its setup allows; the
chip's own clock reference at those ports decides that margin. The scan
shift passes through every chain, the kit's extra DRC rules over the top's
own rows find no marker, and the strict copy of the antenna deck over the
whole top finds none.

The chip sees the block through the top's ports. The clock ports
``core_clk`` and ``rx_clk`` each drive one ``sg13g2_buf_16`` beside the pin.
The port budgets count from the mean clock arrival of the block's registers
at the top; read flat with the partitions' registers, that mean stands about
0.2 ns earlier at the fast corner, which the top's configuration inputs
allow for.

The detailed figures further below come from earlier builds that passed
``signoff run`` at both levels, of the design files of 74f0874, whose RTL
has the five faults: the partition (``polarization_trunks_patches`` in
``runs/runs.csv``) and the top on its views (``top_far_sinks``). The items
are set out at the end. Release 1.0 (design files of 8de905f) keeps its
figures in ``runs/release.rst``.

Outline
-------

Coordinates are in um from the die's lower left corner. The core starts at
(3.84, 3.78).

.. list-table::
   :header-rows: 1

   * - Instance
     - Stream
     - Place
     - Orientation
     - Lower left
     - Upper right
   * - ``u_polarization0``
     - 0 (carrier 0 H)
     - northwest
     - R0
     - (93.60, 1224.72)
     - (1445.76, 2245.32)
   * - ``u_polarization1``
     - 1 (carrier 0 V)
     - southwest
     - MX
     - (44.16, 3.78)
     - (1396.32, 1024.38)
   * - ``u_polarization2``
     - 2 (carrier 1 H)
     - northeast
     - R0
     - (1475.52, 1224.72)
     - (2827.68, 2245.32)
   * - ``u_polarization3``
     - 3 (carrier 1 V)
     - southeast
     - MX
     - (1524.96, 3.78)
     - (2877.12, 1024.38)

The spine spans y 1024.38 to 1224.72 (200.34 um) and the stem x 1396.32 to
1524.96 (128.64 um). The clock strip is x 3.84 to 44.16 (40.32 um), and the
north channel x 1445.76 to 1475.52 (29.76 um). Each partition is 1352.16 x
1020.60 um. With the north row upright and the south row mirrored, every
partition's pins face the spine.

Die pins
--------

Every signal pin is 0.20 um wide and 0.72 um deep, on the die edge. Along
the west and east edges the pins alternate between Metal3 and Metal5 and lie
within the spine's height. Along the south edge they alternate between Metal2
and Metal4 and lie within the stem. The north edge has no pin. Positions are
the pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layers
     - Span (um)
   * - west, y
     - ``s_axis_rx0_*``, ``error_return0_*``, ``s_axis_rx2_*``,
       ``error_return2_*``
     - 102
     - Metal3, Metal5
     - 1025.22 to 1122.66
   * - west, y
     - ``rx_clk`` (Metal3), ``core_rst_n`` (Metal5), ``rx_rst_n`` (Metal3)
     - 3
     - Metal3, Metal5
     - 1123.92 to 1125.60
   * - west, y
     - ``s_axis_rx3_*``, ``error_return3_*``, ``s_axis_rx1_*``,
       ``error_return1_*``
     - 102
     - Metal3, Metal5
     - 1126.86 to 1224.30
   * - east, y
     - ``m_axis_fec0_*``, ``m_axis_fec2_*``
     - 66
     - Metal3, Metal5
     - 1025.22 to 1109.64
   * - east, y
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 22
     - Metal3, Metal5
     - 1110.90 to 1138.62
   * - east, y
     - ``m_axis_fec3_*``, ``m_axis_fec1_*``
     - 66
     - Metal3, Metal5
     - 1139.88 to 1224.30
   * - south, x
     - ``s_axis_cfg_*``, then ``m_axis_cfg_*``
     - 78
     - Metal2, Metal4
     - 1397.28 to 1524.48
   * - south, x
     - ``core_clk``
     - 1
     - Metal4
     - 24.00

The LEF abstract blocks every layer that the block uses, whole, so the chip
reaches the block only at these pins and at the supply straps.

Partition pins
--------------

Inside the block each partition has all its signal pins on its spine edge,
on Metal4, 0.20 um wide and 0.72 um deep (``core_clk`` 1.0 um). The x
positions below are in the partition's own frame. The north row (R0) has
them at y 1224.72, the south row (MX) at y 1024.38, each at the
instance's lower left x plus the value given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Span in x (um)
   * - ``core_rst_n``, ``rx_*``, ``rx_rst_n``, ``rx_clk``
     - 37
     - 226.56 to 295.68 (``rx_clk`` at 295.68)
   * - ``tracker_*``
     - 21
     - 447.36 to 485.76
   * - ``scan_*``, ``test_mode``
     - 6
     - 487.68 to 539.52
   * - ``partner_out_*``, ``partner_in_*``, ``core_clk``
     - 67
     - 614.40 to 739.20 (``core_clk`` at 676.32)
   * - ``config_*``, ``readback_*``
     - 65
     - 839.04 to 961.92
   * - ``fec_*``, ``error_*``
     - 50
     - 1056.00 to 1150.08

Supply
------

The block has one supply, VDD and VSS, with no switch and no second domain.

- Each partition has Metal1 rails, Metal5 straps every 16 um over its SRAMs
  that join their Metal4 supply pins, and upright TopMetal1 straps 2.2 um
  wide. These 54 straps are the partition's supply pins: VSS at x 16.58 +
  50.4k and VDD at 20.78 + 50.4k (k = 0 to 26), each from y 3.15 to
  1017.45.
- The top has its own Metal1 rails under the spine, the stem and the clock
  strip, and TopMetal1 straps in pairs at 75.61 um pitch wherever no
  partition lies, since the partitions use that layer.
- The top's TopMetal2 straps cross the whole die, 10 um wide at 75.6 um
  pitch, VSS and VDD alternating every 37.8 um. Wherever one crosses a
  partition's TopMetal1 supply pin it drops vias onto it (351 to 378 a
  partition and net when the grid was first built,
  ``runs/top_grid_drop.rst``). These straps are the block's supply pins,
  29 VDD straps (lower edges y 75.05 to 2191.85) and 30 VSS straps (y 37.25
  to 2229.65). Each strap reaches the west and east die edges.

The chip joins the block on TopMetal2 at both ends of every strap.
Sign-off takes the supply as ideal over the straps' whole length, and reads
a static drop of 0.08% (VDD) and 0.12% (VSS) in the partition and 0.19% and
0.21% at the top, 0.27% and 0.34% together, inside the specification's
shares for each level and per rail (sign-off ``ir`` at both levels, sums from
``make physical-checks``).
A strap fed only at its two ends adds drop along its length. A 10 um strap
across the 2.9 mm die is 3.34 ohm, and one loaded evenly with 20 mA drops
8.4 mV (0.8%) in its middle. At the 242.8 mW that sign-off reads on the
workload, 225 mA a net over 29 VDD straps gives 7.8 mA a strap and about
3.3 mV (0.3%), which keeps the top near 0.5% on VSS, its worse rail, inside
its 1.0% share. Any
drop in the chip's grid up to the strap ends comes on top of these
figures.

Clocks
------

``core_clk`` enters on the south edge at x 24.00 um (Metal4), in the middle
of the clock strip. Its trunk of ``sg13g2_buf_16`` runs north through the
strip to the spine's centre line, east along it to the middle between the
two pairs, and then as an H to a buffer between the two clock pins of each
pair. The top's own registers hang from a buffer at the H centre, delayed
until their mean arrival matches that of the partitions' registers. Trunk
nets are routed first, alone, on Metal4 and Metal5 with double width and
spacing, and held while the rest is routed; a few trunks routed again later
keep segments on Metal2 and Metal3 (see the end).

``rx_clk`` enters on the west edge at y 1123.92 um (Metal3). It feeds the
top's ``rx_clk`` registers at the west end of the spine and the four
partitions' write sides.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - ``core_clk`` mean arrival at the top's registers (port reference)
     - 3.156 ns
     - 2.046 ns
     - 1.427 ns
     - sign-off, top
   * - ``rx_clk`` mean arrival at the top's registers (port reference)
     - 2.114 ns
     - 1.321 ns
     - 0.886 ns
     - sign-off, top
   * - Skew over the 324 ``core_clk`` port registers (limit 0.5 ns)
     - 0.363 ns
     - 0.279 ns
     - 0.207 ns
     - sign-off, top
   * - Skew over the 142 ``rx_clk`` port registers (limit 0.5 ns)
     - 0.186 ns
     - 0.121 ns
     - 0.082 ns
     - sign-off, top
   * - ``core_clk`` latest sink, flat (cap 4.6 ns)
     - 3.789 ns
     -
     - 1.759 ns
     - ``make clock-report``
   * - Top trunk to the partition pins (cap 2.2 ns)
     - 1.863 ns
     -
     - 0.836 ns
     - ``make clock-report``
   * - Partition share, latest sink less its pin (cap 2.0 ns)
     - 1.533 ns
     -
     - 0.722 ns
     - ``make clock-report``
   * - Skew, flat over all five instances (limit 0.7 ns)
     - 0.793 ns (MISS)
     -
     - 0.418 ns
     - ``make clock-report``
   * - Partition view latency of ``core_clk``, min to max
     - 1.010 to 1.378 ns
     - 0.660 to 0.919 ns
     - 0.467 to 0.665 ns
     - partition Liberty
   * - Partition view latency of ``rx_clk``, min to max
     - 0.522 to 0.842 ns
     - 0.348 to 0.595 ns
     - 0.251 to 0.449 ns
     - partition Liberty

The sign-off figures are those of ``build/signoff/ratsnake_xpic/report.json``,
the flat ones those of ``build/timing/clock_slow.rpt`` and
``build/timing/clock_fast.rpt``, and the view latencies the rising edge in
``build/polarization/abstract/xpic_polarization_*.lib``.

Every port budget counts from the mean arrival of its clock at the top's own
registers, so the chip's tree must balance to that figure. The chip treats
each clock pin as a sink with that insertion delay and clocks the registers
that meet the block's ports accordingly, allowing for the port register skew
above. The top's Liberty views come from the same command as the
partition's, which give the pin-to-register latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` (the partition's values
are in the table). The flat figures are late arrivals with the slow corner's
1.0815 derate.

Each clock pin (``core_clk``, ``rx_clk``) of either level drives a single
``sg13g2_buf_16`` placed beside it by the level's ECO, which drives the wire
to the tree's root. The pin's load is that one input (0.016 pF at the slow
corner) and a few microns of wire, so the specified port driver
(``sg13g2_buf_2``) keeps the pin within the 0.35 ns clock-path limit of the
constraints. The buffer's delay is part of each view's clock latency.

Inside each partition the two SRAM read ports have their own clock branches.
After routing, the partition's ECO makes each SRAM's own leaf buffer an
``sg13g2_buf_4`` and adds an ``sg13g2_buf_8`` before the SRAM clock pin, and
the tap SRAM's lighter branch buffer becomes an ``sg13g2_buf_8``. This sets
each SRAM clock back to just ahead of its capture registers, as R10 asks. On
the partition alone at the slow corner, the ECO's log reads the capture
registers 0.041 to 0.052 ns (input buffer) and 0.057 to 0.084 ns (tap)
behind the SRAM clock, where they were 0.206 to 0.216 ns and 0.143 to
0.227 ns behind it before the edit. The slew buffers that the ECO adds at
pin channel flops join the pin channel's group, so that the last
legalization keeps them beside their flops.

The two clocks are asynchronous. The input buffers' words cross through the
SRAMs, and their Gray pointers and the Gray lost-word counts through two-flop
synchronizers, each path bounded by one ``core_clk`` period with clock
latency ignored. The chip needs no constraint between the clocks.

Port budgets
------------

The budgets are those of the SDCs in ``constraints/``. Each is the share of
the period that the chip may use outside the block, counted from the mean
clock arrival above. Every minimum delay is 0 ns, every input is driven by an
``sg13g2_buf_2`` and every output loaded with 10 fF. In ``shift`` both clocks
run at 40 ns and the functional ports keep their functional budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``s_axis_rxN_tdata``, ``tvalid`` (in)
     - ``rx_clk``
     - 4.0 ns (44.8% of 8.928 ns)
     - 4.0 ns (10.0%)
   * - ``s_axis_rxN_tready`` (out)
     - ``rx_clk``
     - 4.0 ns (44.8%)
     - 4.0 ns (10.0%)
   * - ``m_axis_fecN_*`` (out)
     - ``core_clk``
     - 2.9 ns (40.6% of 7.142 ns)
     - 2.9 ns (7.3%)
   * - ``error_returnN_*`` (out)
     - ``core_clk``
     - 3.6 ns (50.4%)
     - 3.6 ns (9.0%)
   * - ``s_axis_cfg_*`` and ``m_axis_cfg_tready`` (in)
     - ``core_clk``
     - 2.5 ns (35.0%)
     - 2.5 ns (6.3%)
   * - ``m_axis_cfg_*`` and ``s_axis_cfg_tready`` (out)
     - ``core_clk``
     - 2.5 ns (35.0%)
     - 2.5 ns (6.3%)
   * - ``scan_in[*]`` (in)
     - even chains ``core_clk``, odd ``rx_clk``
     - 2.143 ns (30% of 7.142 ns)
     - 12.0 ns (30% of 40 ns)
   * - ``scan_out[*]`` (out)
     - as ``scan_in``
     - 2.143 ns (30%)
     - 12.0 ns (30%)

``scan_en`` and ``test_mode`` are constants in each mode and have no
budget. The worst path of each interface, flat with the partitions'
parasitics, is recorded in ``runs/timing_reports.rst`` (``make
timing-reports``) for the current build and the builds before it.

In ``func`` the reset ports have an input delay of 0 ns from the mean
arrival and are bounded by ``set_max_delay`` of 7.142 ns with clock latency
ignored, so that a raw reset reaches the synchronizers of both levels within
one ``core_clk`` period. Hold is not checked on them. In ``shift`` the
synchronizers are bypassed, and the tester must change both reset ports only
at a falling edge of the shift clocks. Each is then timed as an input with
20 ns (half the shift period) at most and 0 ns at least.

Inside the block each partition port has half the period on each side of
the boundary (3.571 ns on ``core_clk``, 4.464 ns on ``rx_clk`` and 20 ns in
``shift``), counted from the partition's own mean arrival (``core_clk``
1.530 ns and ``rx_clk`` 1.079 ns at the slow corner, partition sign-off).
Flat timing across the levels (``make flat-timing``) reads +0.081 ns of
setup at the slow corner and +0.197 ns of hold at the fast corner on the
boundary paths in ``func``, and +0.049 ns and +0.096 ns over all paths
(``build/timing/flat_func_slow.rpt`` and ``build/timing/flat_func_fast.rpt``).
In ``shift`` it is met at both corners, with the partition's hold exception
on the first stage of the read side's ``rx_rst_n`` synchronizer carried
across the boundary.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are active low. Each asserts asynchronously
and is released through a two-flop synchronizer in the domain it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Clears
   * - ``core_rst_n``
     - ``core_clk``, top and each partition
     - ``u_core_reset`` in each level
     - everything on ``core_clk``
   * - ``core_rst_n``
     - ``rx_clk``, top input registers and lost counters
     - ``u_rx_count_reset`` (``core_rst_n`` alone)
     - input registers and lost-word counts, which survive an ``rx_rst_n``
       reset
   * - ``core_rst_n`` and ``rx_rst_n``
     - ``rx_clk``, top ``tready`` registers
     - ``u_rx_reset`` (AND of both)
     - the demodulator ``tready`` outputs
   * - ``core_rst_n`` and ``rx_rst_n``
     - ``rx_clk``, each partition's write side
     - ``u_buffer_write/u_reset`` (AND of both)
     - the write side, its pointers and ``rx_ready``
   * - ``rx_rst_n``
     - ``core_clk``, each partition's read side
     - two-flop synchronizer, then a synchronous flush at a slot boundary
     - read pointer, head words, synchronized write pointer

The chip must hold ``rx_rst_n`` low for at least six ``core_clk`` cycles
(43 ns at 140 MHz). The write side clears at once, and the read side starts
its flush up to six ``core_clk`` edges later, once no read is in flight. A
shorter pulse can clear the write pointer without the read side flushing.
``core_rst_n`` needs no more than the cells' own pulse width. The outcome of
each reset alone, together or one during the other is in the interface note.

In test mode every reset synchronizer is bypassed, so each reset follows its
port in both assertion and release. Both reset ports must be held high
through the shift, since a low reset would clear the flops of the chains.

Scan and test mode
------------------

There are ten chains, each inside one clock domain, so none needs a lockup
latch. The partitions' chains pass through the top without any top flop.
``scan_en`` high selects the scan input of every scan flop, and
``test_mode`` high opens every clock gate (``sg13g2_slgcp_1``) and bypasses
the reset synchronizers. Both are held low in functional mode and high in
``shift``, where both clocks run at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Runs through
   * - 0, 2, 4, 6
     - ``scan_in[2N]``, ``scan_out[2N]``
     - ``core_clk``
     - 3,141 each
     - partition N, its chain 0
   * - 1, 3, 5, 7
     - ``scan_in[2N+1]``, ``scan_out[2N+1]``
     - ``rx_clk``
     - 81 each
     - partition N, its chain 1
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``core_clk``
     - 1,533
     - the top
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``rx_clk``
     - 180
     - the top

That is 14,601 scan flops. The longest chain takes 3,141 shift cycles, 125.6
us a load at 25 MHz. In every chain a synchronizer's first stage is followed
by its second. The scan shift simulation (``make scan-shift``) shifts every
chain of both routed levels of the current build (PASS,
``build/scan/top.log``). Only ``func`` and ``shift`` are constrained. No
capture mode is timed.

SRAM BIST pins
--------------

Each partition holds one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (input buffer)
and one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (tap snapshots). Their BIST pins
(``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) are tied low,
each by a tie cell of its own placed beside the pin. The delay pins
(``A_DLY``, ``B_DLY``) are tied high as the datasheet asks and the write bit
masks are tied open. The input buffer's port A only writes and its port B
only reads, and their unused pins are tied off. No BIST or SRAM test reaches
the block's ports, and the SRAM arrays lie outside the scan chains.

Partner loop
------------

The loop from one partition's combiner register to its partner's combiner
register is four ``core_clk`` cycles, set out cycle by cycle in the
specification. Two of them are the transport through the top's exchange
register to the partner's ``partner_in_`` register, which an assertion in
the top RTL checks. The bench prints ``FIGURE partner_loop_cycles`` in every
run with traffic, and it was 4 in every run, across mode switches, at both
levels' sign-off (goal at most 4, passed). At the ports the loop shows as
the FEC outputs of a pair, which leave in the same cycle, four cycles after
the pair's outputs of the slot before when both slots were read.

The exchange's rescale spans the two transport cycles. The scale lookup and
the shift-and-add load the exchange register from a partition's
``partner_out_`` pins, and the correction by the lost carries and the
saturation run from that register to the partner's ``partner_in_`` pins.
The tree stage delays the rescale registers' clock by useful-skew buffers
only while the path into them misses setup and the path out of them has at
least 0.2 ns more slack. Note for test that the saturation logic is covered
only by scan patterns that launch in the top and capture in a partition, and
that ``partner_in_`` may change more than once within a cycle.

The step correction (``partner_in_step``) is loaded beside the exchange
register from the registered modes of both partitions and drives the
partner's pins straight from its own register, on the ungated clock, so it
takes none of the rescale's useful skew.

Hand-off views
--------------

``make views`` writes the views of each level under ``build/handoff/LEVEL/``
(``xpic_polarization`` and ``ratsnake_xpic``). It first runs each level
through the flow to its final database, stage by stage, wherever a stage's
result is missing or its inputs have changed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Rebuilt by
   * - GDS
     - the routed level with its cells, SRAMs and (at the top) partitions
     - ``make views``
   * - LEF
     - abstract with pins, supply pins and every used layer blocked
     - ``make views``
   * - Liberty, slow, typical and fast
     - timing model from the extracted parasitics, functional constraints,
       without the ports' driving cell
     - ``make views``
   * - Verilog netlist
     - with and without supply pins
     - ``make views``
   * - SPEF, slow and fast
     - extracted at each corner's capacitance scale (1.12 slow, 0.88 fast)
     - ``make views``
   * - SDC
     - ``func`` and ``shift``
     - ``make views``
   * - Timing reports
     - extracted setup and hold at the slow and fast corners, both modes
     - ``make timing-reports``
   * - Clock-trunk report
     - every trunk net's length by layer and width on the routed databases
     - ``make clock-trunk-report``

The views, timing reports and trunk reports in ``runs/handoff_views.rst``,
``runs/timing_reports.rst`` and ``runs/clock_trunks.rst`` are recorded for
the build of 6537f81 and the builds before it. On the build of
36ce09b, ``make views`` passed its check, and ``make timing-reports`` and
``make clock-trunk-report`` ran on its databases in ``build/``
(``runs/sram_read_clock_rebuild.rst``); the records' figures are those of
the builds they name.

For the release build the partition went from placement to its final
database in about 30 minutes at its own thread counts (6 for placement and
repair, 8 for routing), and the top in about 30. Built again at the same
thread counts, both levels gave the same figures. A trial at other thread
counts differed (``runs/closure_partition_digits.rst``).

Sign-off and open items
-----------------------

On the build of 74f0874 the whole runs gave SIGNOFF PASS with 29 checks
passing in the partition and 30 at the top (recorded in
``runs/clock_trunks_in_flow.rst``), and the table gives that build's
figures. The build of fccf3c6 gives SIGNOFF PASS with the same counts, with
its own figures, the build of 600d887 with 30 checks at each level, and
the build of 36ce09b with 29 checks in the partition and 30 at the top
(both run with ``--record``), with the figures given at the start of these
notes. The project's own checks ran on each build's databases. The design
is not released while the items in ``signoff/pending`` stand (for 36ce09b:
clock skew and clock trunks). The release runs are recorded
in ``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - State
   * - partition
     - timing
     - ``func`` setup +0.104 ns at the slow corner, hold +0.037 ns at the
       fast corner, every mode and corner met
     - met
   * - partition
     - slew and capacitance
     - no pin over a limit, worst slew 0.824 ns against 0.9 ns at the slow
       corner, worst load 48.3 fF against 64 fF at the tap SRAM's
       ``A_DOUT[32]``
     - met
   * - partition
     - antenna
     - no net over the ratio
     - met
   * - top
     - timing
     - ``func`` setup +0.049 ns at the slow corner, from the register bank's
       scale table into an exchange rescale register, hold +0.100 ns at the
       fast corner, every mode and corner met
     - met
   * - top
     - clocks and slew
     - ``core_clk`` port register skew 0.363 ns against 0.5 ns, worst clock pin
       80.9 ps against 150 ps (typical), no slew pin (worst 0.855 ns against
       0.9 ns at the slow corner)
     - met
   * - top
     - antenna
     - sign-off's check finds no net over the ratio at the top's own gates,
       after the ECO's own diodes, but it cannot judge a net into a
       partition, since the partition's LEF has no gate area. ``make
       top-strict-antenna`` over the whole GDS finds ``net1523`` into the
       southwest partition's ``config_address[2]`` at 267.6 (its diode joins
       only through Metal5) and ``net3531`` at 200.3, within the 220 that may
       stand
     - miss
   * - both
     - flat timing
     - ``func`` setup +0.049 ns at the slow corner and hold +0.096 ns at the
       fast corner. ``shift`` setup +5.732 ns (slow) and hold +0.096 ns
       (fast).
     - met
   * - both
     - clock
     - flat insertion 3.789 ns against 4.6 ns, skew 0.793 ns against 0.7 ns
       at the configuration decoder's CRC registers, whose clock gate's
       buffer stands about 1,360 um from its leaf buffer. The fast corner is
       recorded only, with 1.759 ns of insertion and 0.418 ns of skew.
     - open (skew)
   * - both
     - SRAM read clocks (R10)
     - each input buffer SRAM clock 0.037 to 0.052 ns and each tap SRAM
       clock 0.036 to 0.082 ns before its capture registers at the slow
       corner, in all four partitions, against no earlier than 0.1 ns. At
       the fast corner 0.019 to 0.024 ns and 0.000 to 0.042 ns.
     - met
   * - both
     - clock trunks
     - 8 of 193 trunk nets in the partition and 4 of 226 at the top have
       segments off Metal4 and Metal5 beyond 2 um of pin access (124 and 160
       before the trunks were routed first and held). Those left are trunks
       routed again after the other nets, on Metal2 to Metal5: those that
       lost their wire in an antenna round, and those that the partition's
       ECO made or changed at the SRAM read clocks.
     - open
   * - both
     - utilization and floorplan
     - the partition at 53.3% placed, 56.7% after the tree and 56.9% at the
       end, against 52% within 5 points. The north channel (29.76 um against
       30 um) and the clock strip (40.32 um) are within their limits. The
       top's own 28.7% placed and 34.0% at the end, and the north row's
       outer ends (49.44 and 53.28 um), are printed and no longer judged.
       The outer ends lie between a partition and the die's edge, so they
       are not plain channels, and the specification's floorplan section
       gives the stem's reasons.
     - met, the top and the outer ends printed

The flat figures are from ``build/timing/flat_*.rpt``,
``build/timing/clock_slow.rpt`` and ``build/timing/clock_fast.rpt``, and the
trunk, channel and utilization figures from ``make physical-checks``.

DRC is clean at both levels (the partition with the kit's extra rules, the
top with its main rules and the partitions read as the blocks that passed on
their own), and ``make top-extra-drc`` finds no marker of the extra rules
over the top's own rows and 20 um into each partition
(``runs/top_drc_antenna.rst``). LVS, grid and IR drop pass at both levels. Density rules run
at neither level and no metal fill is placed.
