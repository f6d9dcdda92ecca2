Top on the rebuilt partition: the tree stage fails
==================================================

The top was built again on the RTL with the register bank's read registers (147e0fc) and on
the rebuilt partition's views. Both attempts failed at the tree stage and were stopped at
global route. The cause was found later in the fence legalization (below), not in the
partition's views.

=====================================  ================  ================  ================
Figure                                 sixth route       attempt 1         attempt 2
                                       (48fd20d)         (fitted wires)    (platform wires)
=====================================  ================  ================  ================
placement congestion (overflow)        0                 0                 0
tree: worst setup into the exchange    -0.618 ns         -4.758 ns         -3.648 ns
tree: legalization after the builder   18,245 um         (not read)        281,226 um
global route: overflow                 33                130,678           139,757
global route: setup                    -0.82 ns          -20.48 ns         -9.70 ns
=====================================  ================  ================  ================

The jump comes in one step. After the tree builder, the fanout split and the trunk rule,
legalization moved 955 cells by 281,226 um in all (HPWL from 1,502,263 to 1,815,387 um),
where the sixth route's moved 1,028 cells by 18,245 um. Among the cells moved farthest are
clock gates: ``g_stream[0].u_output_edge/u_data_gate`` went from the spine to the west edge,
over 1,100 um. Global routing then overflowed everywhere along the spine.

Two runs to the tree stage in a scratch build, on the same RTL and flow, seemed to isolate the
cause:

- with the previous partition's LEF and Liberty views, legalization moved cells by 23,342 um
  and the exchange read -0.596 ns, as before;
- with the rebuilt partition's LEF and the previous Liberty views, it moved them by
  281,707 um again.

The rebuilt partition's LEF differs from the previous one only in the positions of the 66
pins of the partner group (``partner_out_*`` and ``partner_in_*``), each moved by 3.84 um
when the pins beside ``core_clk`` were kept 4 um off it, and in its obstruction, which now
ends 1.92 um further east. What was read between the placed and the tree databases:

- The output edges' clock gates and their clones go to the west and east edges in both the
  sixth route and the failing run. That move is the tree stage's own and not the fault.
- In the failing run 5,059 cells that existed before the tree moved over 20 um, 2,592 of them
  in the centre fence and 2,294 in the east exchange's, against 251 in all in the sixth route
  (58 and 57 there). Cells moved 294,990 um in all, against 31,004.
- The fences' rows and cell areas after placement are alike in both (about 63% full), so the
  placed fences are not over-full.

Cause
-----

A script that saved the database between the tree builder and the legalizer reproduced the jump
with ``detailed_placement`` alone (281,226 um again). Taking out the tree's new buffers in
groups found one buffer in each failing fence: ``clkbuf_3_2_2_core_clk_top_net_regs`` at
x 1210.10 um against the centre fence's edge at 1211.52 um, and
``clkbuf_3_7_2_core_clk_top_net_regs`` at x 2016.36 um against the east exchange's at 2018.40
um. Both stood on the spine's lowest row, which the partitions' row halo cuts beside them.

The legalizer places a fence's members with a search that does not shift cells, and when one
member finds no site it takes every member out and places the whole fence again from its edges
before its swap passes. A buffer that straddles the fence's edge on a cut row is such a member.
Which buffers land there depends on the placement, so the rebuilt partition's pins changed the
outcome only by chance; the LEF is not at fault.

With every member first moved fully inside its fence (32 cells), the same database legalized
with 21,404 um of displacement. The flow now does that before each legalization of the top
(``keep_in_fences`` in ``flow/top/fences.tcl``), and the top was rebuilt on this RTL
(``runs/closure_top.rst``).
