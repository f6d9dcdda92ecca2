Partition setup: padding in the canceller, then a copy of the Booth digits per axis
===================================================================================

After ECO run 8 the partition's worst setup paths ran from the lanes' Booth digit registers
through the complex products into the carry-save registers (sign-off, func slow):

.. code-block:: text

   u_canceller/filter_lane[1].operand_digits_i[21]$_DFF_PN0_/Q (sdfrbpq_1)  40.9 fF  0.514 ns
   u_canceller/filter_lane[1].u_product/fanout16351/X (buf_1, fanout 8)     81.6 fF  0.570 ns
   u_canceller/filter_lane[1].u_product/place15042/X (buf_1, fanout 8)      49.8 fF  0.496 ns
   ... 21 gates of partial-product select and 3:2 adders ...
   u_canceller/acc_rows_q[59]$_DFF_PN0_/D                                   slack -0.881 ns

Neither buffer had been sized up in any stage. The ECO's repair had reached -0.539 ns, but 32 of
its 97 resized cells would have moved over 10 um in the full rows of the canceller and were
sent back, which left -0.881 ns. Two trials were built side by side from the same floorplan.

Trial 1: one free site each side of every canceller cell
--------------------------------------------------------

``set_placement_padding`` on the 38,177 canceller cells before global placement. The global
placer does not read instance padding (its average cell area stayed at 14.192 um2), so only the
legalizer kept the gaps, and it did so by pushing cells out of the full spots: 278,889 um of
legalization displacement against 170,633 um, and the share of 20 um bins over 90% full
barely moved (278 bins against 305). The run was worse at every stage and was stopped after the
ECO's repair. Not adopted.

Trial 2: one copy of the digit registers for each axis
------------------------------------------------------

Each digit bit selects 17 partial-product bits on each axis of the complex product. With a
register copy per axis (a keep on each copy's block, so that synthesis does not merge them
again; 96 more registers in the partition) each copy needs one level of fanout buffers instead
of two. Latency and function are unchanged, and the partition's bench, coverage and mutants
pass on it. The worst carry-save path read -0.025 ns after the tree, and the worst path moved to
the reference rescaler, whose control registers and result fan out to every stored reference.

On this trial the ECO's pin-swap move stopped with ODB-0372 on a net round the tap SRAM that the
ECO holds as routed, so the ECO's setup repair now only sizes cells.

.. list-table::
   :header-rows: 1

   * - Stage (func slow)
     - ECO run 8 (147e0fc)
     - Trial 1, padding
     - Trial 2, digit copies
   * - tree, placement estimate
     - -0.58 ns, TNS -113.8
     - -0.66 ns, TNS -132.8
     - -0.69 ns, TNS -84.4
   * - global route
     - -1.74 ns, TNS -350.0
     - -1.22 ns, TNS -443.0
     - -1.25 ns, TNS -315.3
   * - routed, extracted
     - -1.327 ns, TNS -35.8
     - -1.565 ns, TNS -44.7
     - -0.636 ns, TNS -13.4
   * - ECO repair before rerouting
     - -0.539 ns, 32 of 97 sent back
     - -0.543 ns, 72 of 167 sent back
     - -0.275 ns, 8 of 55 sent back
   * - after the ECO, extracted
     - -0.881 ns, TNS -14.3
     - not run
     - -0.677 ns, TNS -12.1
   * - slew and capacitance pins after the ECO
     - 236 and 7
     - not run
     - 253 and 8

The digit copies went into the RTL (0bb2dc4). On trial 2 the ECO repaired setup to -0.275 ns and
the rerouting of its changed nets took back 0.4 ns of it. The slew pins are the same class as
before: nets between the pin channel and the logic under the tap SRAM, which the ECO keeps as
routed, with the scan enable and chain nets of the channel's flops among them.

Trial 3: buffers at the tap SRAM's corners
------------------------------------------

On the digit-copy rebuild (``polarization_digits``, sign-off OPEN with 26 checks passing) the
worst path ran from an input buffer capture register in the pin channel to ``tracker_ready``
under the tap SRAM (-0.696 ns), its Q net loaded with 347 fF and a slew of 2.2 ns, because
Metal2 to Metal4 are closed over both SRAMs and the net goes out at a channel end and back.
The placement estimate takes the straight line across the SRAM, so nothing buffered it.

At placement each net with pins both in the channel and under the tap SRAM now gets an
``sg13g2_buf_4`` 12 um beyond the SRAM's corner at the end its route passes (the end that gives
the shorter path from the driver to the middle of the far pins), and that buffer drives the
pins on the far side. There were 52 such nets at placement. The scan nets and the repair
buffers come later and are not split this way.

.. list-table::
   :header-rows: 1

   * - Stage (func slow)
     - Digit copies
     - With the corner buffers (trial)
   * - global route
     - -1.25 ns, TNS -315.3
     - -1.08 ns, TNS -297.3
   * - routed, extracted
     - -0.624 ns, TNS -13.7
     - -0.460 ns, TNS -15.4
   * - after the ECO, extracted
     - -0.697 ns, TNS -12.7
     - -0.412 ns, TNS -13.3
   * - slow slew and capacitance pins after the ECO
     - 252 and 8
     - 187 and 4

The trial ran at its own thread counts, so the buffers went into the flow (765e26c) and the
partition was built again at the flow's own counts (``polarization_exits``). That build reached
-0.417 ns after the ECO (110 endpoints, TNS -12.56 ns) with 187 slew pins, but the ECO rerouted
two of the new nets, from buffers under the tap SRAM to write data registers in the pin channel,
straight across the tap SRAM on Metal4:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:channel_exit_22_net
       bbox = (576.3800, 756.0000) - (576.5800, 820.3600) on Layer Metal4

Sign-off failed routing (two shorts) and LVS (one short), so the buffers were taken out again
(8de905f) and the partition is the digit-copy build. The ECO's reroute over the tap SRAM is the
same fault that the ECO now avoids by keeping the nets round the SRAM as routed. Why these two
nets were rerouted, and not kept, was not found before the rebuild: the ECO's log names neither
of them. Closing the slew class needs the corner buffers with an ECO that cannot cross the
SRAM, which is left for the next pass.
