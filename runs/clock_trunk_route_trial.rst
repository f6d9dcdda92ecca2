Clock trunks routed first (trial, not in the flow)
==================================================

The trunk check fails at both levels because trunk nets carry wire on Metal2 and Metal3 beyond
2 um of their pins (``make physical-checks``, 124 of 193 partition trunk nets on the current
build). The pending row had put this down to global routing. We read the guides and the
wires of the current build's partition to find where the wire comes from, and tried routing
the trunks first on its global route database (``5_1_grt.odb`` of 6537f81). The trial is not
part of the flow or CI. Its scripts are in ``flow/trials/trunks_first`` (``run.sh`` from the
repository's root, after ``make polarization-grt``), which we ran by hand. The scripts of
passes 2b to 2d were not kept (2e's is ``route_rest_held.tcl``), and ``stub_guides.py`` lists each stub with the guides under
it.

Cause
-----

The global router keeps the trunks on Metal4 and Metal5. Of the partition's 191 trunk nets
at global route, 190 have no Metal2 or Metal3 guide beyond the pins' own cells. The one
exception, ``clknet_6_23__leaf_core_clk_regs``, runs 333 um along the pin channel on Metal3.

The stubs are the detailed router's. Near a buffer pin it leaves the guides and takes the
short hop to the trunk on Metal3, with three vias, in place of a hop on Metal5 with five.
On ``clknet_6_3__leaf_core_clk_regs`` the driver's output at x 279.84 um reaches the Metal4
trunk at x 301.44 um over 21.6 um of Metal3, where the guides hold only Metal1 at the pin and
Metal4 at the trunk:

.. code-block:: text

   clknet_6_3__leaf_core_clk_regs  Metal3  21.60 at (290.6,322.6) guides here: ['Metal4']
   clknet_6_3__leaf_core_clk_regs  Metal3   7.68 at (274.1,326.3) guides here: ['Metal1', ...]
   clknet_6_23__leaf_core_clk_regs Metal3 333.60 at (489.8,852.2) guides here: ['Metal3']

Trial
-----

The trunks are routed alone first. Every other signal net is made special and its guides
are cleared for this pass, and the routing layers are Metal4 to Metal5, so that only the via
stacks at the pins reach below Metal4. Everything else is then routed with the stock
settings on the guides of the global route.

- Pass 1 (trunks alone, 4 threads) took 3 min 46 s and ended with no violation. All 43,243 um
  of trunk wire lay on Metal4 and Metal5, and the trunk check passed on that database.
- Pass 2a, the other nets with the trunks free (4 threads, 41 min 28 s), ended with no
  violation. The router had rerouted trunks to clear its markers, though. 36,755 of 39,441 um
  of trunk wire were left on Metal4 and Metal5, and 64 of 191 nets had stubs.
- Pass 2b held the trunks as special wires copied from their shapes. The router reached no
  violation in its seventh round and then crashed (signal 11) while writing the database.
- Pass 2c held them as routing obstructions instead (Metal4 and Metal5 shapes grown by one
  spacing, for the double rule), with the trunk nets special. It also reached no violation
  and crashed in ``drt::io::Writer::updateDbAccessPoints``.
- Pass 2d is pass 2c with each trunk's wire detached from its net during the route and
  attached again after it. It reached no violation and crashed in the same place, so the
  crash does not come from the trunks' wires.
- Pass 2e is pass 2d with the access points that pass 1 had left on the trunks' pins cleared
  first. It reached no violation in its sixth round (about 30 minutes at 8 threads) and wrote
  its database. With the obstructions removed and the trunks regular nets again, the trunk
  check passed on the fully routed partition.

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets with stubs over 2 um
     - Trunk wire on Metal4 and Metal5
     - Router violations
   * - Route stage of the flow (``5_2_route.odb``)
     - 116 of 191
     - 40,732 of 43,292 um
     - 0
   * - Pass 1, trunks alone
     - 0 of 191
     - 43,243 of 43,243 um
     - 0
   * - Pass 2a, trunks free
     - 64 of 191
     - 36,755 of 39,441 um
     - 0
   * - Pass 2e, trunks held
     - 0 of 191
     - 43,243 of 43,243 um
     - 0

Outcome
-------

Routing the trunks first, alone on Metal4 and Metal5, and holding them while the rest is
routed removes every stub, with no router violation. The trunk item stays open with this as
its first recorded attempt, since the trial is not yet in the flow.

.. code-block:: text

   trunk length 43242.6 um, 43242.6 um on Metal4 and Metal5
   PASS (0 misses)

Not done
--------

No pass was extracted, timed, repaired or judged by sign-off, and the antenna round of the
route stage was not run. Opens and shorts were counted only by the router itself, and the
leaf nets' figures were not compared. The partition's ECO destroys every trunk's wire and
routes it again (flow/common/eco.tcl), and the top routes its own trunks, so both need the
same treatment before the check can pass on a final database. The top was not tried.

Later
-----

The method was then put into the flow at both levels (``runs/clock_trunks_in_flow.rst``).
Sign-off of those builds found shorts and spacing violations between the held trunks and
other nets, which the router's own count, the only one this trial read, had not shown.
