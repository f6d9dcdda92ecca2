Kit's extra rules and a strict antenna deck on the top's GDS
===========================================================

The top's sign-off runs the kit's main DRC rules only (``extra_rules = false``), since each part
of the extra rules took up to three hours on the flat top and none reached its end. Its antenna
check reads the partitions' abstracts, which carry no gate area, so it cannot judge a net that
enters a partition. The flow puts a diode beside each partition input and beside each top gate
that a partition drives, but nothing checked that those diodes protect the gates in the GDS.
``make top-extra-drc`` and ``make top-strict-antenna`` now cover both (``tests/physical/README.rst``
gives the method and what each leaves out). They ran on a copy of the top's GDS from a whole build
of f8cb6f9 (97,333,442 bytes), whose design files are those of 74f0874, the build that the
README's figures come from. ``TOP_CHECK_TARGET`` was empty, so the checks ran without the flow.

Extra rules over the top's own rows
-----------------------------------

The window is 1.693 mm2, 26.1% of the die: the spine, the stem, the clock strip, the north
channel, the edges of the die and a 40 um band inside each partition. The deck ran flat, one
process a column, on one thread each.

.. list-table::
   :header-rows: 1

   * - Columns
     - Split at (um)
     - Deck time per column (s)
     - Wall time (s)
   * - 3 (beside the antenna run)
     - 977.37, 1697.43
     - 1,262, 2,006, 1,473
     - 2,023
   * - 4 (the target as committed)
     - 593.84, 1440.48, 2080.95
     - 682, 1,324, 1,167, 877
     - 1,338

Both runs judge no marker, so the top's own cells and wires, and their edges with the
partitions, pass all 272 rules of the deck, the latch-up rules among them. The run with four
columns:

.. code-block:: text

   build/checks/extra_rules_1.lyrdb: top cell ratsnake_xpic, 272 rules, 4019 markers
   build/checks/extra_rules_2.lyrdb: top cell ratsnake_xpic, 272 rules, 7493 markers
   build/checks/extra_rules_3.lyrdb: top cell ratsnake_xpic, 272 rules, 7922 markers
   build/checks/extra_rules_4.lyrdb: top cell ratsnake_xpic, 272 rules, 5508 markers
   24942 markers from the cuts (closer than 20 um to a partition's cut, or outside their
   column), not judged: Act.c 1786, ..., NW.c 5393, NW.e 4790, V1.c1 1987, ...
   PASS no marker of 272 rules

Every marker left out lies on a cut. Of the 24,942, 17,497 stand 39 to 40 um inside a
partition, on the window's edge, and the other 7,445 stand 20 um beyond their column's border,
on the column's edge. None lies between, so the cuts make markers within 1 um of themselves
here and the 20 um guard is ample. The run with three columns gives the same (19,083 markers,
all on a cut).

Not covered:

- The partitions deeper than 20 um inside their outline. The partition's own sign-off runs the
  extra rules over it.
- The kit's SRAM cells, which are emptied, as sign-off holds them as black boxes.
- Rules that reach further than 20 um across the window's cut. These are the pad and LBE rules,
  and the GDS draws no Passiv, dfpad or LBE layer.

Strict antenna deck over the whole top
--------------------------------------

The copy of the kit's ``antenna.drc`` was derived into ``build/checks/`` and ran in deep mode
on the whole GDS, partitions included. It took 1,677 s on four threads as committed, and 1,923 s
on one thread beside the extra-rule columns, with the same result. It finds two nets over 200
from Metal4 up, each at both transistors of its load's input:

.. code-block:: text

   Ant.b_Metal4:
     (2873.89, 1187.94) top's own rows sum_m1_m4 200.3
     (2873.89, 1189.66) top's own rows sum_m1_m4 200.3
     (895.40, 1019.80) in southwest sum_m1_m4 267.6
     (895.40, 1017.84) in southwest sum_m1_m4 267.6
   FAIL 16 markers of 4 rules

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Ratio from Metal4
     - Cause
   * - ``net1523`` (``config_address[2]`` of ``u_polarization1`` and ``u_polarization0``,
       driven by ``wire1525`` in the spine)
     - ``hold15759/A`` (``sg13g2_dlygate4sd3_1``) inside the southwest partition, 5.6 um from
       its spine edge
     - 267.6
     - the diode beside the pin, ``partition_antenna_291``, joins the net only through Metal5
       (up at 862.08, 1036.98, down onto the pin's Metal4 riser at 888.48, 1038.24), so at
       Metal4 the gate carries 130 um of the top's Metal4 and the partition's own wire
       unprotected
   * - ``net3531`` (``hold3533`` to ``output345``, ``m_axis_fec1_tdata[30]``)
     - ``output345/A`` (``sg13g2_buf_1``) at the east end of the spine
     - 200.3
     - the driver joins the gate's 90 um Metal4 riser only through a 60 um Metal5 hop

Both are nets that the router finished with a Metal5 hop, so the diffusion that protects the
gate joins it only at Metal5. The kit's deck counts that diffusion for the whole net, and the
flow's ``check_antennas`` never sees the partition's gate on ``net1523``. The kit's own deck,
run once on the same GDS for comparison (1,792 s on four threads), finds no marker. The notes of the
sign-off command let a ratio up to 220 stand against the limit of 200. ``net3531`` is within
that and ``net1523`` is not. The check itself holds every marker as a failure.

Not covered: a diffusion under 0.16 um2 never counts, as in the kit's deck, and the copy holds
every layer to the limit without a diode, so the kit's higher limits for a protected net are
not applied.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check on the top
     - Sign-off
     - This record
   * - DRC
     - the kit's main rules over the flat top, clean
     - the kit's extra rules over the top's own rows and 20 um into each partition, no marker
   * - Antenna
     - ``check_antennas`` on the top's own gates, no net over the ratio
     - strict deck on the whole GDS, 2 nets over 200 (267.6 at a partition input, 200.3 at an
       output buffer)

Proposed mend
-------------

Neither was tried, since each needs the top routed again.

- ``net1523`` and every other net into a partition input: give the partition's input pins their
  gate area at the top, so that the route stage's ``repair_antennas``
  (``flow/top/detail_route.tcl``) and the ECO's round (``flow/top/antenna.tcl``) judge them layer
  by layer. The partition's abstract step (``polarization-abstract``, ``VIEW=lef``) would write
  ``ANTENNAGATEAREA`` on each input pin, the gate area of its loads inside the partition, from
  the partition's final database. The sign-off command's notes (``signoff help closing``) advise
  the same for a hardened block on another kit. The diodes that ``flow/top/global_route.tcl``
  places beside the pins can stay, and they would then be held to the rule like any other.
- ``net3531``: within the notes' 220. To clear the strict check as well, give the route stage's
  ``repair_antennas`` in ``flow/top/detail_route.tcl`` a ratio margin (``-ratio_margin 10``), so
  that a net within 10% of the limit gets a diode before the ECO.
