Exchange rescale: a shorter datapath, then two stages
=====================================================

Every failing setup path of the routed top (dd723e1, slow corner, func mode) ended in an
exchange rescale register. The worst one, from the sign-off report:

.. code-block:: text

   3.9335 ^ u_polarization2/partner_out_mode[3] (xpic_polarization)   fanout 10, 127 fF
   5.1482 ^ u_rescale/_1578_/X (sg13g2_and4_2)                        mode decode and table lookup
   6.9612 ^ u_rescale/fanout465/X (sg13g2_buf_2)                      shift control, three buffers deep
   8.9650  ... a chain of 8 nand3 and an a21oi                        shift, rounded - lost, compare
  10.6302 v u_rescale/reference_q[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   slack -0.3066                                                      with 0.9 ns of useful skew

About 6.6 ns of logic sat behind the partition's pin, in the one cycle from the partition's
combiner register to the exchange register, while the path from the exchange register to the
partner's ``partner_in_`` pins was a spine crossing with over 3 ns to spare.

First attempt: a one-hot datapath
---------------------------------

The datapath was rewritten with the same function (31437dd): the net shift as a one-hot from
the two looked-up exponents, the saturation compared on the sample beside the shifter, and
the decrement by the lost carries selected with the shift. Synthesized on its own with the
top's settings and timed at 7.142 ns with 2.1 ns of input delay (``tests/logic/rescale_depth.sh``
of that commit), it was about 1 ns shallower, at 56% more cells:

.. list-table::
   :header-rows: 1

   * - Figure, one instance on its own
     - Earlier RTL (6c1f8b1)
     - One-hot datapath (31437dd)
   * - Logic from the modes to a register's D
     - 4.286 ns
     - 3.345 ns
   * - Logic from the samples to a register's D
     - 4.347 ns
     - 3.272 ns
   * - Cells
     - 1517
     - 2364

In the top it did not pay. The tree stage needed 11 useful-skew buffers on each gate's clock
(7 before) to meet setup on placement estimates, starting from -0.818 ns (-0.525 ns before),
and global route read -0.70 ns and TNS -12.62 ns. The run was stopped after global route, and
the datapath was taken out again.

Second attempt: two stages
--------------------------

The exchange register now holds the shifted sum (20 bits) and the count of lost carries (2 bits)
of each axis (``exchange_rescale_shift``), and the correction and the saturation follow it
(``exchange_rescale_saturate``) on the way to the partner's ``partner_in_`` register. The loop
stays at four cycles and every ``partner_in_`` value is the same in every cycle. A reviewer's
pass before the build found the first mapping of the second stage too slow for its half period
and the useful skew still set for the old path (``doc/design_review.rst``, C14 to C20). The
second stage's borrow is therefore a zero detect of the low bits and its limits are bit tests,
and the tree stage's skew loop stops once the path out of the register has less than 0.2 ns
more slack than the path in.

``make logic-proofs`` proves the two stages, joined, equal to the one-cycle form for every
input (``tests/logic/check_exchange_rescale.sh``), and the module with its register, gate and
reset equal to it in every cycle by temporal induction (``tests/logic/check_exchange_sequence.sh``).
Each proof fails on its wrong design in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Top, tree stage and global route
     - Release build (dd723e1)
     - One-hot datapath
     - Two stages (this build)
   * - Into the rescale registers, no skew buffer
     - -0.525 ns
     - -0.818 ns
     - -0.492 ns (out of them +1.518 ns)
   * - Skew buffers on each gate
     - 7
     - 11
     - 6
   * - Global route, worst and TNS
     - -0.97 ns, -59.55 ns
     - -0.70 ns, -12.62 ns
     - -0.48 ns, -3.33 ns

The worst path into the rescale registers at global route now starts at the scale table
(``u_register_bank/scale_table[39]``), not at a partition pin, and the worst path of the top
at global route is in the configuration decoder (``header_q[2]`` to ``index_q[2]``, -0.513 ns).
