Partition: first synthesis and placement
========================================

The first complete partition RTL (51d075b, NTAPS 8) was synthesized by ORFS at the slow corner
and taken through our own stages to placed timing (flow 9e6ea8b). Excerpts of the reports are in
``polarization_first_placement.txt``. The run decided four changes to the flow and found one path
that only the RTL can fix.

Size
----

Synthesis gave 63,781 cells, 840,275 um2 with both SRAMs. Without the 5,230 buffers that the
mapper inserts, that is 58,549 cells and 632,305 um2 of logic, 2,952 flops among them. This is
about 3.7 times the plan's 16,000 cells and 2.3 times its 280,000 um2, and above the
partition's ceiling of 32,000 cells. The outline was sized from it as planned: 42,849 um2 for the
scan flops (49 to 64 um2 each) and 146,756 um2 of SRAM give 1,580,596 um2 of core at 52%. We kept
the top's die at 1.3:1 rather than the partition width near 1040 um, which gave
1446.00 x 1111.32 um.

Tie cells from kept module boundaries
-------------------------------------

The scan-replaced netlist held 4,581 ``sg13g2_tielo`` cells after tie fanout repair, driving the
inputs of 690 inverters, 1,210 NAND2 and 820 NOR2 gates among others. Hierarchical synthesis
keeps every module, and constant operands (the Booth offsets, the zero rows of the carry-save
trees) stopped at the module ports. ``SYNTH_OPT_HIER = 1`` carries them across: the same RTL
then gave 50,904 cells and 722,295 um2 (14% less), with 84 tie cells in the netlist. The
starting utilization had read 54.0% against the planned 52% for the same reason.

Crossing bound missing one bit
------------------------------

Synthesis merged read pointer Gray bit 8 with binary bit 8, which are equal, so the
``set_max_delay`` from the Gray register missed it and the path was timed between the
asynchronous clocks (-0.983 ns on a 35.7 ns common edge). The bound now runs from the source clock
to each synchronizer's first stage, which needs no register name.

Placement density and scan enable
---------------------------------

Cell padding of one site each side raised the minimum feasible density to 0.77 against the
target of 0.60, so the placer packed every cell. Placement now runs without padding. Repair had
left the scan enable unbuffered, since both modes hold it by case analysis, and every ``SCE``
pin saw 70.8 ns of slew. The placement stages now lift the case analysis on ``scan_en`` and
``test_mode`` before repair, with a slew margin of 20%.

Long path for the RTL
---------------------

The worst setup path, -2.260 ns, ends at the combiner register (``partner_out_q``), which is the
tap-0 path's second stage. It starts at the slot stage flop ``u_canceller/stage[3]``, whose select
of the accumulator's first rows fans out to about 150 multiplexers (1.58 ns through five buffers),
and then runs through the accumulating carry-save tree and the carry-propagate add and rounding
in the same cycle, 8.9 ns against 6.9 ns. The first stage of the tap-0 path, from the partner_in
register (``filter_lane[0].operand_reference``) to the carry-save product, has 0.715 ns of slack.
The path was reported to the RTL's authors. Later RTL (d0c640b) puts log-depth adders on the
combiner.

Congestion
----------

Global routing after placement ended with 691 overflows after 50 extra iterations. Of the 650
markers, 419 were vertical, most of them in a band under the tap SRAM's pin edge and at both
mouths of the pin channel.

Results
-------

==========================  ==================  =========================================
Figure                      First run           After the changes (synthesis only)
==========================  ==================  =========================================
cells, without buffers      58,549              45,801
logic area                  632,305 um2         516,163 um2
starting utilization        54.0%               sized again at 52%
worst setup slack (func)    -2.260 ns           next run
total negative slack        -253.1 ns           next run
SRAM read, input buffer     +0.695 ns           next run
SRAM read, tap SRAM         +0.786 ns           next run
global route overflow       691                 next run
==========================  ==================  =========================================

Not checked here: hold (clocks are ideal, and the SRAM inputs miss their 0.92 to 0.97 ns hold
time by up to 0.55 ns before the tree), the fast corner, and IR drop.
