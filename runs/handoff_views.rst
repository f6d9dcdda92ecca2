Hand-off views
==============

Current build
-------------

``make views`` on the current build (design files of 6537f81, runs
``polarization_sram_read_clock`` and ``top_sram_read_clock``). ``tests/physical/check_views.py``
found every view and passed:

.. code-block:: text

   xpic_polarization slowest clock-to-output: slow 3.780 ns, typ 2.398 ns, fast 1.592 ns
   ratsnake_xpic slowest clock-to-output: slow 5.909 ns, typ 3.776 ns, fast 2.554 ns
   xpic_polarization.gds        66,298,790  ok
   xpic_polarization.lef            41,906  ok
   ratsnake_xpic.gds            96,577,262  ok
   ratsnake_xpic.lef                83,875  ok
   PASS (0 misses)

(All 22 views of the two levels are in the same table and passed.)

Build of 1dc90c7 and 6d95f2d
----------------------------

``make views`` on the build of the partition of 1dc90c7 with its ECO of 5a6ae86 and the top
of 6d95f2d (runs ``polarization_eco_blockages`` and ``top_antenna_diodes``).
``tests/physical/check_views.py`` found every view and passed:

.. code-block:: text

   xpic_polarization slowest clock-to-output: slow 3.767 ns, typ 2.392 ns, fast 1.590 ns
   ratsnake_xpic slowest clock-to-output: slow 5.916 ns, typ 3.780 ns, fast 2.556 ns
   xpic_polarization.gds        66,315,914  ok
   xpic_polarization.lef            41,906  ok
   ratsnake_xpic.gds            97,053,402  ok
   ratsnake_xpic.lef                83,875  ok
   PASS (0 misses)

(All 22 views of the two levels are in the same table and passed.)

Closure build
-------------

``make views`` on the closure build (partition design files of 94dbbd0, top of 3fb11a6, runs
``polarization_closure`` and ``top_closure_drivers``). ``tests/physical/check_views.py`` found every
view and passed:

.. code-block:: text

   xpic_polarization slowest clock-to-output: slow 3.876 ns, typ 2.451 ns, fast 1.620 ns
   ratsnake_xpic slowest clock-to-output: slow 6.059 ns, typ 3.864 ns, fast 2.603 ns
   xpic_polarization.gds        67,083,736  ok
   xpic_polarization.lef            41,912  ok
   ratsnake_xpic.gds            96,089,926  ok
   ratsnake_xpic.lef                83,875  ok
   PASS (0 misses)

(All 22 views of the two levels are in the same table and passed.)

Release 1.0
-----------

``make views`` on the release build (design files of 8de905f, runs ``polarization_digits`` and
``top_digits``). Every flow stage reported its inputs unchanged, so only the view steps and the
gathering ran. ``tests/physical/check_views.py`` found every view and passed:

.. code-block:: text

   xpic_polarization slowest clock-to-output: slow 3.840 ns, typ 2.410 ns, fast 1.574 ns
   ratsnake_xpic slowest clock-to-output: slow 6.338 ns, typ 4.015 ns, fast 2.696 ns
   view                         bytes       verdict
   xpic_polarization.gds        67,154,686  ok
   xpic_polarization.lef            41,912  ok
   xpic_polarization_slow.lib      202,705  ok
   xpic_polarization.v          12,664,871  ok
   xpic_polarization_pg.v       14,275,791  ok
   xpic_polarization_slow.spef  53,115,548  ok
   ratsnake_xpic.gds            96,371,580  ok
   ratsnake_xpic.lef                83,875  ok
   ratsnake_xpic_slow.lib          369,881  ok
   ratsnake_xpic.v               4,732,165  ok
   ratsnake_xpic_pg.v            5,315,797  ok
   ratsnake_xpic_slow.spef      22,363,161  ok
   PASS (0 misses)

(The typical and fast Liberty views, the fast SPEF and both SDCs of each level are in the same
table and passed.) The sections below record how the targets were first built, on the sixth
top route.

Sixth top route
---------------

We built the hand-off views with ``make views``, on the project at commit c4ae0cf with these
targets added, from the final databases of the runs ``polarization_rebuild2`` (partition) and
``top_sixth_route_eco`` (top), flow commit 48fd20d and RTL cd92233. Synthesis was held back (``make -o polarization-synth -o top-synth views``). Its
step hash holds the checkout's absolute path in ``PROJECT_ROOT``, so a checkout at another path
would synthesize both levels again before it reached the routed databases. Every other stage
reported its inputs unchanged, and only the top's four view steps and the gathering ran. The
target took 16 s.

Top Liberty without the output edges' clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first top views were written as the stage stood, with the SPEF read onto the final
database. Every corner's log carried 86 warnings of this kind:

::

   [WARNING STA-1650] build/top/final_slow.spef line 93228, net clone_1_g_stream\[3\].u_output_edge/u_data_gate/u_cell not found.
   [WARNING STA-1650] build/top/final_slow.spef line 95602, net clonenet_1_g_stream\[2\].u_output_edge/data_clock not found.
   [WARNING STA-1648] build/top/final_slow.spef line 809346, instance clone_1_g_stream\[3\].u_output_edge/u_data_gate/u_cell:GCLK not found.

The names belong to the four clock gates that timing repair cloned in the output edges and to
their clock nets (``clone_1_g_stream\[3\].u_output_edge/u_data_gate/u_cell`` in the database).
OpenROAD's SPEF reader did not match them on the database, while OpenSTA matches every name of
the same SPEF on the written netlist. OpenROAD found 101 unannotated and 10 partially annotated
drivers, where OpenSTA on the final netlist finds 97 and none (the 97 are tie cells and the
tree's dummy loads). The clock to the output edge registers behind those gates therefore ran on
ideal wires, and the views gave an early clock-to-output.

The Liberty session of ``flow/top/views.tcl`` now links the final netlist written beside the
database, and any SPEF warning fails the view. The LEF view still comes from the database.

.. list-table::
   :header-rows: 1

   * - Top Liberty view
     - On the database
     - On the final netlist
   * - SPEF warnings a corner
     - 86
     - 0
   * - Unannotated and partially annotated drivers (slow)
     - 101 and 10
     - 97 and 0
   * - Clock-to-output arcs that moved by more than 0.5 ps, of 249
     - 
     - 193
   * - Largest change, slow (``error_return3_data``)
     - 
     - +0.096 ns
   * - Largest change, fast (``error_return3_data``)
     - 
     - +0.077 ns
   * - Largest change on ``m_axis_fec*``, slow
     - 
     - +0.067 ns
   * - Cell area
     - 6,051,207 um2
     - 5,612,525 um2

The area is the sum of the instances' areas, which on the database included the filler cells.

The top's ECO session reads its routed SPEF onto the database in the same way, and
``12_eco.log`` of this run holds 176 warnings of the same kind. Repair there saw the same ideal
clock nets. The ECO stage is not changed here, and sign-off is not affected, since it extracts
its own parasitics (0 of 18,492 loaded nets without parasitics at each corner).

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - ``xpic_polarization`` (bytes)
     - ``ratsnake_xpic`` (bytes)
   * - GDS
     - 68,899,660
     - 97,820,360
   * - LEF abstract
     - 41,912
     - 83,875
   * - Liberty, slow, typ and fast
     - 202,708, 202,691, 202,675
     - 369,883, 369,879, 369,885
   * - Netlist without and with supply pins
     - 12,697,816 and 14,315,966
     - 4,657,548 and 5,229,240
   * - SPEF, slow and fast
     - 54,298,978 each
     - 21,920,586 each
   * - SDC, ``func`` and ``shift``
     - 4,257 and 4,334
     - 5,012 and 4,774

``check_views.py`` passed on both folders. The longest clock-to-output delay of each view:

::

   xpic_polarization slowest clock-to-output: slow 4.570 ns, typ 2.813 ns, fast 1.786 ns
   ratsnake_xpic slowest clock-to-output: slow 6.946 ns, typ 4.362 ns, fast 2.877 ns

The netlist without supply pins is byte for byte the final stage's ``final.v``.

Failures and what is not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check was run on five bad inputs (``tests/physical/README.rst``). An emptied top fast
Liberty failed ``make views``, and a fast Liberty carrying the slow corner's delays failed on
the corner order. A missing SPEF, a SPEF with one net renamed and a netlist folder that does
not exist each stopped OpenROAD.

The views are checked for presence, Liberty corner and supply pins only. The GDS and LEF are
those that sign-off checks in DRC, LVS and the macro check, and the netlists were not compared
with the layout here. Neither level is signed off, so the views carry the misses listed in
``signoff/pending``.
