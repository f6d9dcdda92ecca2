Scale table copy at the exchanges (attempt, not in main)
========================================================

This attempt on the flat clock skew was built on the branch ``scale-copy-final`` (commits
c28ffa3 to e585c50, on top of 6d95f2d) and is not merged: its routed top did not pass sign-off.
Main keeps the signed-off top of 6d95f2d.

The top of 6d95f2d is signed off, but the flat ``core_clk`` skew read 1.140 ns against
0.7 ns. Its latest sinks were the exchange rescale registers, behind the six useful-skew
buffers on each rescale gate's clock. The tree stage adds those buffers while the worst path
into the rescale registers misses setup, and that path started at the register bank's scale
table at the die centre (slow corner, routed top of 6d95f2d):

.. code-block:: text

   Startpoint: u_register_bank/scale_table[39]$_DFFE_PN1P_
   Endpoint: g_carrier[0].u_exchange/g_direction[0].u_rescale/rounded_q_q[2]$_DFF_PN0_
     3.880 ^ u_register_bank/scale_table[39]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
     5.065 v g_carrier[0].u_exchange/wire1084/X (sg13g2_buf_8)
    10.066 ^ .../u_rescale/rounded_q_q[2]$_DFF_PN0_/D
     0.227   slack (MET), with the six buffers on the capture clock

The paths from the partitions' ``partner_out_`` pins into the same registers had 0.533 ns of
slack with the buffers, and 1.45 ns of that path was two hold delay cells, which the delayed
capture clock had called for.

Change
------

Each partner exchange keeps its own copy of the scale table (40 flops and a clock gate). The
register bank passes each scale write on, and the copy takes it in the same cycle as the bank's
table, from the same reset value, which then stands once at the top. Reads come from the bank's
table. On the branch, ``tests/logic/check_scale_copy.sh`` proves, with the real register bank,
that each copy equals the bank's table in every cycle and that the exchange equals the earlier
one fed the bank's table. It fails on three wrong designs. A reviewer's pass on the change found
no functional fault and six faults in the proof, the claims and the documents, which were fixed
before the final builds (C21 to C26 in the branch's ``doc/design_review.rst``).

The tree stage then added no useful-skew buffer:

.. code-block:: text

   6d95f2d:     CTS exchange: worst setup into the rescale registers 0.055 ns, out of them 0.633 ns, 6 buffers on each gate's clock
   this build:  CTS exchange: worst setup into the rescale registers 0.075 ns, out of them 0.985 ns, 0 buffers on each gate's clock

Antennas
--------

The first build of the change stopped in the route stage, where ``repair_antennas``
legalized one of its 49 diodes outside every fence (DPL-0036), as the ECO's rounds had done
before 6d95f2d. On the branch the route stage's round runs the top's own procedure, in a
stage of its own (``flow/top/route_antenna.tcl``, ``8_2_droute.odb`` to ``8_2_route.odb``), so
that it can start again without the detailed route.

In that round 16 of the 49 diodes landed 95 to 165 um from their gates, all on hold delay cells
of the ``fec_data`` nets of stream 1 in the crowded centre fence, and the 20 um limit took them
out. With a limit of 200 um they stayed, but a far diode joins its net on Metal5 only and left
Metal3 and Metal4 unprotected (``fec_data[37]``: 281.56 on Metal3, 385.46 on Metal4, against
200). On the branch, a gate in the ECO whose diode is more than 20 um away gets an
``sg13g2_buf_4`` ahead of it instead. The buffer's input gate (0.3146 um2 against 0.1092 um2) takes the long wire, and
its output diffusion protects the short net to the delay cell.

Clock trunks in the ECO
-----------------------

The first complete build of the change (antenna buffers as above) failed sign-off on slack,
clocks and electrical:

.. code-block:: text

   FAIL  electrical   slew 9 pins over; worst clkbuf_leaf_6_core_clk_top_net/A 1.048 ns (at most 0.9)
   FAIL  slack        setup -0.18713 ns, u_polarization2/partner_out_next_mode[3] to
                      g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_i_q[1]$_DFF_PN0_/D; 13 endpoints
   FAIL  clocks       port_skew core_clk 0.90987 ns (at most 0.5), g_stream[0].u_output_edge/m_axis_tdata[8]$_DFF_PN0_/CLK
                      at 4.343, mean 3.434; 96 of 324 port registers over

The flat clock report read 4.944 ns of insertion and 1.921 ns of skew, with the latest sinks
behind the configuration decoder's CRC gate. The pins of the trunk nets had not changed in the
ECO, but the partition's ECO routes every trunk again whole on pattern routes, and the first
round reported the detours:

.. code-block:: text

   ECO detour 508.3 um clknet_1_1_3_core_clk_top_net
   ECO detour 453.6 um clknet_leaf_7_core_clk_top_net_far_net

A second build kept the wires of every trunk whose pins had not changed (232 of 232) and put
the trunk rule back before the detailed router. The ECO's detailed route then stopped:

.. code-block:: text

   ECO: 232 of 232 clock trunks kept as routed
   Error: clknet_leaf_1_core_clk_top_net 2 pin not visited #guides = 54
   [ERROR DRT-0206] checkConnectivity error.

So the trunks' wires and the guides that the ECO's incremental global route leaves for them do
not agree, as the partition's first ECO trial had found when it kept them.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 6d95f2d (main)
     - Scale table copy, first full build
   * - Useful-skew buffers a rescale gate
     - 6
     - 0
   * - Worst setup into the rescale registers at the tree
     - +0.055 ns
     - +0.075 ns
   * - Setup after the tree's repair, slow
     - -1.42 ns, TNS -399.10 ns
     - -0.65 ns, TNS -26.37 ns
   * - Setup at global route, slow
     - -0.69 ns, TNS -63.46 ns
     - -0.42 ns, TNS -8.88 ns
   * - Sign-off
     - SIGNOFF PASS, 30 passing
     - FAIL on slack, clocks and electrical (27 passing)
   * - Flat skew, slow
     - 1.140 ns
     - 1.921 ns, behind the detoured trunks

What we learned:

- The copy takes the register bank's table off the exchange's path. The tree needs no useful
  skew for it, and the top's setup after the tree and at global route is much better.
- The gain is lost in the ECO, which routes every trunk again on pattern routes. A next attempt
  must keep the trunks' routes through the ECO with guides that cover their wires, or route them
  again with the congestion that the spine leaves in mind.
- The route stage's own antenna round and the ECO's antenna buffers ended that build with no
  net over the ratio. They stay on the branch with the rest.

The partition was signed off again on the branch's RTL, since its configuration lists the top's
RTL (``SIGNOFF PASS xpic_polarization: 29 passed``). The top's bench passed on the branch
(16 of 16), and its mutant draw kept the same four survivors as main.
