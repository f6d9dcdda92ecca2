Partition: sixth placement
==========================

The sixth run took the same RTL as the fifth (54dae66) through the flow of 4064ded: SRAM tie
cells under their pins, TopMetal1 straps every 50.4 um centered on the core, and setup repair
once more after scan stitching. Excerpts are in ``polarization_sixth_placement.txt``, and the
layout picture is ``doc/images/xpic_polarization_placed.png``.

Timing
------

Setup repair at placement took 341 failing endpoints from -1.071 ns to -0.037 ns. After scan
stitching 14 endpoints failed again (-0.057 ns), and the repair there, resizing seven gates,
left none. Placed timing read +0.017 ns in ``func`` with no negative slack, and +5.904 ns in
``shift``. No pin broke a slew, capacitance or fanout limit.

* Tap-0 path: the first stage (partner_in register ``filter_lane[0].operand_reference`` to the
  carry-save product ``acc_rows_i``) has +0.745 ns, the second (product to the combiner register
  ``partner_out_q``) +0.319 ns.
* SRAM reads: input buffer to ``u_buffer_read/capture`` +0.712 ns, tap SRAM to
  ``u_mode_switch/snapshot_word`` +0.656 ns.
* Hold reads -0.560 ns with ideal clocks, at the SRAMs' inputs (0.92 to 0.97 ns of hold time).
  It is left to the clock tree and hold repair.

Congestion
----------

Global routing left 232 overflows (316 before). Every tie cell of the tap SRAM now lay under
it, but 221 of the 227 markers were still vertical crossings of the tap SRAM's east half. The
nets belong to cells that serve both the pin channel and the tap SRAM, mainly the mode-switch
control's write-back registers (``u_mode_switch``) driving ``A_DIN``, which the placer had put
beside the input buffer, above the tap SRAM. The same rule now moves any such cell that lies at
or above an SRAM's pin edge to under its pin.

Power grid
----------

The IR estimate (typical corner, one toggle in five on every input, 0.377 W) read 1.72% on VDD
and 2.88% on VSS at the worst pin, against 4.33% and 4.47% with straps every 75.6 um. 99.9% of
the pins see less than 1.0% (VDD) and 1.7% (VSS). The 32 pins over 2% lie on one VSS rail at
y = 442.3 um between x = 435 and 470 um, between two straps whose via stacks are in place, while
the same rail reads under 1 mV a few micrometres away. We did not find the cause. The activity
is a guess and the figure an estimate; sign-off judges the drop with the workload's activity.

==========================  ===============  ===============
Figure                      Fifth run        Sixth run
==========================  ===============  ===============
worst setup slack, func     -0.135 ns        +0.017 ns
total negative slack, func  -1.595 ns        0
worst setup slack, shift    +5.776 ns        +5.904 ns
tap-0, first stage          +0.395 ns        +0.745 ns
tap-0, second stage         +0.032 ns        +0.319 ns
SRAM read, input buffer     +0.712 ns        +0.712 ns
SRAM read, tap SRAM         +0.577 ns        +0.656 ns
global route overflow       316              232
IR estimate, VDD / VSS      4.33% / 4.47%    1.72% / 2.88%
place stage                 653 s            443 s
==========================  ===============  ===============

``signoff run signoff/xpic_polarization.toml --early build/polarization/3_2_placed.odb`` gave
SIGNOFF PARTIAL (lock, sdc, constrained and exceptions pass), and the floorplan check passed all
30 items, with a starting utilization of 52.4%. Not checked: hold with a clock tree and the
fast corner.
