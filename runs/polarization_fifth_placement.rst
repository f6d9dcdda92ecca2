Partition: fifth placement
==========================

The fifth run took the RTL of 54dae66, whose rounding adder keeps its log-depth form through
mapping and whose multipliers hold Booth rows and adder tree in one module, through the same
flow as the fourth. Excerpts, with an IR estimate on the same database, are in
``polarization_fifth_placement.txt``.

Synthesis gave 47,374 cells (44,105 without the mapper's buffers), 517,135 um2 of logic and
3,119 flops. The scan-replaced netlist filled the outline to 52.4% and the placed one to 57.5%,
and the floorplan check passed all 30 items.

Timing
------

The combiner register now meets timing: the tap-0 path's second stage has +0.032 ns and its
first stage +0.395 ns. Setup repair at placement cleared all six failing endpoints (+0.006 ns),
but placed timing after scan stitching read -0.135 ns and -1.595 ns in ``func``. The worst path
starts at ``u_canceller/rescale_quarter``, whose output now also drives the next flop's scan
input (0.036 pF, 0.240 ns of slew), and runs through the reference rescaler into the reference
store. Repair now runs once more after stitching. ``shift`` had +5.776 ns, the SRAM reads
+0.712 ns (input buffer) and +0.577 ns (tap SRAM).

Congestion and power grid
-------------------------

Global routing left 316 overflows, and 296 of the 307 markers were again vertical crossings
of the tap SRAM. This time they were its own tie cells: 58 of them lay above it, one as far as
(1335, 911) um, since a tie cell holds only its pin and the placer had pushed them out of the
dense band under the SRAM. Every tie cell of an SRAM pin is now put under its pin, two rows
below the pin edge, after global placement, and legalization spreads them along that row.

An IR estimate with ``analyze_power_grid`` (typical corner, one toggle in five on every input,
0.362 W) read 4.33% on VDD and 4.47% on VSS at the worst cell, against an average of 0.13%. The
worst cells lay at the east end of the rows, 40 um beyond the last TopMetal1 strap and fed from
one side. On the fourth run's database at the slow corner the worst cell away from the
edges read 2.3%. The straps now stand 50.4 um
apart instead of 75.6 um, and the pattern is centered so that both ends of a row are within
16 um of a strap. The estimate's activity is a guess; the workload's figure comes from sign-off.

==========================  ===============  ===============
Figure                      Fourth run       Fifth run
==========================  ===============  ===============
logic area (synthesis)      538,966 um2      517,135 um2
utilization, start/placed   54.0% / 59.9%    52.4% / 57.5%
worst setup slack, func     -0.253 ns        -0.135 ns
total negative slack, func  -2.585 ns        -1.595 ns
worst setup slack, shift    +6.030 ns        +5.776 ns
tap-0, first stage          +0.472 ns        +0.395 ns
tap-0, second stage         -0.253 ns        +0.032 ns
SRAM read, input buffer     +0.712 ns        +0.712 ns
SRAM read, tap SRAM         +0.678 ns        +0.577 ns
global route overflow       0                316
IR estimate, VDD / VSS      not run          4.33% / 4.47%
place stage                 702 s            653 s
==========================  ===============  ===============

Not checked: hold with a clock tree (the SRAM inputs miss their hold time by up to 0.56 ns with
ideal clocks) and the fast corner.
