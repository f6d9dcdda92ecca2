Layout of the pairing repairs
=============================

The repairs of the pairing and update-step faults are on the branch
``pairing-repairs`` (407a119 and the README commit after it). Their
testbench, coverage and mutants pass at both levels there. We started one
build of that RTL. Neither level reached sign-off, and the branch is not
merged.

Partition (RTL of 14ae445)
--------------------------

The partition synthesizes to 47,848 cells (47,454 before), under the
ceiling of 48,000. Most of the growth is the fifth bit of the step shift in
the update lanes.

- The first global route ended with 95 overflows, 76 of them on Metal4, at
  the tap SRAM's south-east corner where the pin channel's nets turn, and
  the route after repair stopped with GRT-0232. The new shift level sits
  beside that corner. With 10% of Metal4 kept there instead of 15%
  (``flow/polarization/global_route.tcl`` on the branch), the route ended
  with no overflow and setup -0.75 ns at global route, against -0.73 ns on
  main's build.
- The first ECO read setup -0.173 ns before repair and -0.180 ns after it,
  with the worst endpoint ``record_step[17]``, the new path from
  ``partner_in_step`` through the clamp into the step record. Hold was
  repaired to +0.100 ns with 42 buffers.
- The ECO's route then crashed: OpenROAD took signal 11 in
  ``repair_antennas`` (``RepairAntennas::insertDiode``) after the detailed
  route had found 3 antenna violations. Not traced.

Top
---

The top does not reach its floorplan. The spine keeps its frozen height of
200.34 um, and its routing estimate counts the nets across the busiest cut
at the height that the top's area and pins alone would need.

.. list-table::
   :header-rows: 1

   * - RTL of the top
     - Nets across the busiest cut
     - Spine needed (um)
   * - main (f8cb6f9)
     - 427
     - 199.17
   * - branch without the fill to the pair controller (stale count of 16)
     - 437
     - 203.83
   * - branch
     - 455
     - 212.23

The limit is 429 nets. Ten of the new ones are the step correction
(``partner_in_step``) of carrier 1 and eighteen are streams 2 and 3's fill,
which the pair controller now reads to count the words a stream kept when
it was declared absent. The top also grew from 14,668 to 15,850 cells,
mostly in the pair controllers (489 cells each). Without the fill the step
correction alone still needs 203.83 um. The estimate's share of the
horizontal tracks (0.667) comes from placed trials that were clean at 0.66
and overflowed at 0.82. No trial has been run at the 0.71 that the branch
needs, so the estimate stands, and ``make ci`` fails on the branch at the
top's floorplan.

Not run: any sign-off of either level of the branch, and the own checks.
