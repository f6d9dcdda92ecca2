Partition: eighth placement
===========================

The eighth run took the RTL of df6f4db through the flow of 139b0bd, in which every cell that
holds an SRAM pin and lies at or above the pin edge goes under its pin after global placement,
and the north corners hold logic again. Excerpts are in ``polarization_eighth_placement.txt``;
the layout picture in ``doc/images`` is of this database.

Synthesis gave 47,329 cells (44,047 without the mapper's buffers), 516,375 um2 of logic and
3,120 flops. The scan-replaced netlist filled the core to 52.4% and the placed one to 57.3%.
Chain 0 holds 3,039 ``core_clk`` flops and chain 1 the 81 ``rx_clk`` flops, and the floorplan
check passed all 30 items.

Congestion fell from 232 to 36 global route overflows (2 on Metal2, 10 on Metal3, 12 each on
Metal4 and Metal5), in 299 s. All 26 markers lie at the tap SRAM's east end (x 1000 to 1100 um,
y 600 to 800 um), where the east mouth's nets turn down beside it.

Timing
------

Setup repair took 164 failing endpoints from -0.627 to -0.158 ns at placement, and 55 after
stitching from -0.217 to -0.096 ns. Placed timing read -0.096 ns and -0.149 ns of total
negative slack in ``func``, within the stage's goal of -0.36 ns, on two endpoints of the
reference store. Both start at ``u_canceller/rescale_quarter``, which selects the rescale form
for every lane (a ``buf_16`` drives 0.177 pF), and run through the reference rescaler into
``u_references/store_entry``. ``shift`` had +5.783 ns.

* Tap-0 path: first stage, partner_in register to carry-save product, +0.791 ns; second stage,
  product through the accumulator, rounding adder and saturation into the combiner register,
  +0.350 ns.
* SRAM reads: input buffer to ``u_buffer_read/capture`` +0.809 ns, tap SRAM to
  ``u_mode_switch/snapshot_word`` +0.835 ns.
* Hold: -0.556 ns with ideal clocks at the SRAM inputs, left to the tree and hold repair.

The IR estimate read 1.42% on VDD and 1.93% on VSS at the worst pin, at 0.328 W.
``signoff run signoff/xpic_polarization.toml --early build/polarization/3_2_placed.odb`` gave
SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.

==========================  ===============  ===============
Figure                      Sixth run        Eighth run
==========================  ===============  ===============
placed cells (um2)          635,082          633,012
utilization, start/placed   52.4% / 57.5%    52.4% / 57.3%
worst setup slack, func     +0.017 ns        -0.096 ns
total negative slack, func  0                -0.149 ns
worst setup slack, shift    +5.904 ns        +5.783 ns
tap-0, first stage          +0.745 ns        +0.791 ns
tap-0, second stage         +0.319 ns        +0.350 ns
SRAM read, input buffer     +0.712 ns        +0.809 ns
SRAM read, tap SRAM         +0.656 ns        +0.835 ns
global route overflow       232              36
IR estimate, VDD / VSS      1.72% / 2.88%    1.42% / 1.93%
place stage                 443 s            522 s
==========================  ===============  ===============

Not checked: hold with a clock tree and the fast corner.
