Top rebuilt on the read registers and the digit-copy partition
===============================================================

The top was rebuilt to GDS on the register bank's read registers (147e0fc), the registered
lost-word count (9d26d1a) and the partition with the copied Booth digits (0bb2dc4). Three faults
of the flow were found and fixed on the way, each in its own commit.

Fence legalization at the tree stage (3eb5240)
----------------------------------------------

The two failed attempts of ``runs/closure_top_attempt.rst`` had one cause: a tree buffer that
straddled a fence's edge on a row cut by the partitions' halo made the legalizer's fence pass
fail, and the pass then placed the whole fence again from its edges. Every fence member is now
moved fully inside its fence before each legalization.

=====================================  ================  ================
Figure                                 attempt 2         with the fix
=====================================  ================  ================
tree: legalization after the builder   281,226 um        21,121 um
tree: exchange before useful skew      -3.648 ns         -0.665 ns
global route: overflow                 139,757           113
global route: setup                    -9.70 ns          -0.87 ns
=====================================  ================  ================

ECO legalization (f332346 and this round's last fence commit)
-------------------------------------------------------------

- The first top ECO on that build stopped with 12 overlaps (DPL-0033). A resized cell that the
  legalizer moved over 10 um went back to its old master, and the second legalization then
  locked it like an unchanged cell, though new cells had taken its place. It now stays free.
- The second stopped with one overlap. An antenna diode whose lower-left corner lay on the east
  exchange's edge joined that fence, was moved inside it, and then overlapped a locked
  neighbour. A cell now joins the fence that holds its centre.

The interim build (``top_fence_eco``, on the partition of ECO run 8, no sign-off run) read
these top-only endpoints, flat at the slow corner:

.. code-block:: text

   g_stream[0].u_rx_edge/u_lost_sync/q[6]$_DFF_PN0_/Q     4.171 ns
   ... 12 gates of the Gray-to-binary chain ...           9.125 ns
   u_register_bank/read_word[0]$_DFFE_PN0P_/D           10.835 ns   slack -0.812 ns

   u_polarization2/u_canceller/partner_out_mode[1]$_DFFE_PN0P_/CLK   3.004 ns
   ... partner_out port buffers (1.29 ns), then 6.4 ns of rescale logic ...
   g_carrier[1].u_exchange/g_direction[1].u_rescale/reference_i[8]$_DFF_PN0_/D   slack -0.817 ns
   (capture clock behind 11 useful-skew buffers)

The lost-word count is now registered after its synchronizer (9d26d1a). A scratch ECO that
sent resized cells back only past 30 um (37 of 149 instead of 78) gained 0.04 ns and left two
more antenna nets, so the limit stays at 10 um.

The exchange
------------

Without the useful-skew buffers the rescale paths miss by about 0.6 ns after the tree. The path
starts at the partition's ``partner_out_mode`` register, looks up the sender's scale in the
ten-entry table, and then forms the ratio, the shifts, the rounding and the saturation, 6.4 ns
of logic in all, so no split of the boundary budget closes it alone. The sender's scale could
be looked up a cycle earlier inside the partition, which has the same table, and leave through
a new port; that changes the partition's interface and pins and is left for the next pass. The
useful skew stays, and with it the flat clock skew misses its target (``make clock-report``).

Figures of the rebuilt top
--------------------------

The release build (``top_digits``, design files of 8de905f) on the digit-copy partition. Its
whole sign-off is OPEN with 26 checks passing (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (func, slow unless named)
     - Sixth route (cd92233)
     - Release build
   * - after the tree, estimated
     - -0.47 ns
     - -0.62 ns, TNS -26.94 ns, hold +0.05 ns
   * - global route
     - -0.82 ns, 33 overflows
     - -0.94 ns, TNS -50.47 ns, 70 overflows
   * - sign-off setup
     - -1.022 ns (80 endpoints, TNS -13.96 ns)
     - -0.745 ns (85 endpoints, TNS -12.96 ns)
   * - sign-off hold, fast
     - met
     - +0.001 ns
   * - ``shift``
     - setup -0.189 ns, recovery -0.044 ns
     - met
   * - slew pins, slow
     - 3
     - 80
   * - DRC
     - M4.b (4) and 4,096 kit-cell vertices
     - clean
   * - flat ``func`` setup, slow
     - -1.022 ns
     - -0.745 ns
   * - flat ``shift``
     - setup -4.584 ns
     - setup met, removal -0.341 ns at the top's core reset synchronizer
   * - flat clock skew
     - 1.338 ns
     - 1.393 ns

The worst top path is now the configuration decoder into the encoder's output data. The ECO's
repair took it from -1.085 ns to -0.100 ns before legalization, and the legalizer then moved 93
of its 177 resized cells over 10 um in the full fences, which sent them back. The 80 slew pins
are new against the sixth route, 54 of them in the register bank and at the partitions'
``config_data`` pins.
