Exchange rescale: a shorter datapath
=====================================

Every failing setup path of the routed top (dd723e1, slow corner, func mode) ends in an
exchange rescale register. The worst one, from the sign-off report:

.. code-block:: text

   3.9335 ^ u_polarization2/partner_out_mode[3] (xpic_polarization)   fanout 10, 127 fF
   5.1482 ^ u_rescale/_1578_/X (sg13g2_and4_2)                        mode decode and table lookup
   6.9612 ^ u_rescale/fanout465/X (sg13g2_buf_2)                      shift control, three buffers deep
   8.9650  ... a chain of 8 nand3 and an a21oi                        shift, rounded - lost, compare
  10.6302 v u_rescale/reference_q[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   slack -0.3066                                                      with 0.9 ns of useful skew

About 6.6 ns of logic sits behind the partition's pin. The lookup's exponents went through a
subtractor into a binary shifter, and the decrement by the lost carries and the saturation
compare both waited for the shifted value, so the shift control fanned out to many muxes and
two carry chains followed it.

Fix
---

The datapath is now ``exchange_rescale_datapath``, instanced in ``exchange_rescale`` in front of
the same registers, clock gate and reset. Its function is unchanged:

- The table's exponents are decoded to one-hot from the table, which only software changes,
  so the lookup of either mode gives a one-hot exponent, and the net shift ``k`` comes out as a
  15-wire one-hot from an AND-OR of the two, without a subtractor.
- The shifter is a one-hot AND-OR on the 32x, 48x and 21x sums, which still do not depend on
  the modes.
- Only ``k`` of 4 and above can leave the 16-bit range, and there no carry is lost and the sum
  is an exact multiple of the sample. Each limit is then a compare of the 12-bit sample with a
  constant, ready long before the lookup ends, and the shift's one-hot selects it.
- The lost carries (0 to 2) and the borrow they cause, which passes each bit above the cut
  while the bits between are zero, are worked out for each of the ten cuts where a carry can
  be lost, on the unshifted sum. The shift selects the borrow of each output bit like the bit
  itself, so only an xor and the saturation select follow the shifter.

Standalone figures
------------------

``tests/logic/rescale_depth.sh`` synthesizes the module with the top's settings (the flow's
synthesis steps, ``abc_area.script`` at 7142 ps, slow 1.08 V 125 C cells, the platform's
don't-use list) and times it in OpenSTA at 7.142 ns, with 2.1 ns of input delay on the
samples, modes and valid, none on the scale table and 5 fF on the outputs. The earlier RTL
was measured from a copy of main's file::

   git show main:rtl/top/exchange_rescale.sv > build/logic/exchange_rescale_main.sv
   tests/logic/rescale_depth.sh main build/logic/exchange_rescale_main.sv
   tests/logic/rescale_depth.sh

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier RTL (6c1f8b1)
     - New RTL
   * - Logic from the modes to a register's D
     - 4.286 ns
     - 3.345 ns
   * - Logic from the samples to a register's D
     - 4.347 ns
     - 3.272 ns
   * - Cells (one instance, with its 33 flops and gate)
     - 1517
     - 2364
   * - Area
     - 15,152 um2
     - 22,600 um2

We reached 0.94 ns less from the modes and 1.08 ns less from the samples, short of the 1.5 ns
we aimed at. What is left sits in two places. From the samples, the 21x sum (a carry-save
stage and an adder) and the form's select take about 2.4 ns before the shifter, and ABC's area script relaxes it
because it sees 7.142 ns for the whole path and not the 2.1 ns spent before the pin. From the
modes, ABC maps the 15-input one-hot select of each bit as about seven levels rather than
three. The four instances of the top grow by about 3,400 cells in all, which the top's
utilization has not yet been checked against.

Checks
------

``tests/logic/check_exchange_rescale.sh`` proves with a yosys miter and SAT that the datapath
equals the earlier form (``tests/logic/exchange_rescale_ref.sv``) for every sample, every
4-bit sample and receiver mode including codes 10 to 15, and every scale table. The proof
takes about 6 s and is not split. ``make logic-proofs`` runs it and expects it to fail on
``tests/cases/exchange_rescale_wrong_saturation.sv``, which it does with a counterexample
(sample -1776, the two-thirds form at ``k`` = 5). The registers, reset, clock gate and
latency are written as before and are not inside the proof, and the testbench covers them.

The top's function checks were run on 31437dd with ``signoff run signoff/ratsnake_xpic.toml
--only lock,design,bench,mutants,coverage``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 546 s
   lines 98.607 %, 1416 of 1436; branches 97.173 %, 550 of 566
   all 90 %, 27 of 30 caught (1 others proved equivalent); control 95 %, 19 of 20 caught (1 set aside)
   figures: bench_partner_loop_cycles=4 bench_cycles_per_symbol=4

The survivors are 7, 14, 27 and 103. Survivor 7 is new and sits in this datapath. It inverts
``~three_halves`` in the plain form's saturation select, so the plain form (equal fractions)
never saturates at ``k`` of 5 and above, and no run of the bench reaches that case. The proof
above covers it, and the bench is still to get a case for it.

The top has not been placed or routed on this RTL, so the routed slack of the exchange is not
yet known.
