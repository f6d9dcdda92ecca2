Build of the pairing repairs
============================

The first build of the repaired RTL (``runs/pairing_repairs_build.rst``)
stopped at three points: the partition's ECO left setup at -0.180 ns on the
step record, its ECO route crashed in antenna repair, and the top's
floorplan refused the spine. Each was traced to its cause and mended before
this build.

Step record
-----------

The worst ECO endpoint, ``u_canceller/record_step[17]``, read -0.173 ns on
the routed partition of that build at the slow corner. The path starts at
the ``partner_in_valid`` port (input delay 3.571 ns after a 1.734 ns clock
latency) and runs through the holding mux of the correction, the adder of
the table's shift and the correction, and the 0-to-25 clamp, into the
record's enable mux. The record now keeps the table's shift (4 bits) and
the correction (5 bits) apart, and the sum and clamp move to the read at
stage 0, between registers. The shift that reaches the update is the same
in every cycle; the testbench, coverage and mutants pass at both levels on
it (``signoff run --only lock,design,bench,mutants,coverage``). The
partition now synthesizes to 47,971 cells against the ceiling of 48,000.

Antenna repair crash
--------------------

OpenROAD's ``repair_antennas`` names its diodes ``ANTENNA_<n>``. When it
first runs in a session it takes ``n`` from the first free number and then
counts on, and it creates each next name even when that name is taken:
odb then returns no instance, and the diode's placement reads it
(``dbInst::getBBox`` in ``RepairAntennas::setDiodeLoc``), which is the
signal 11 of that build. Its routed partition held ``ANTENNA_1`` to
``ANTENNA_92`` with gaps left by diodes taken out, the first at 4, so the
first new diode took ``ANTENNA_4`` and the second asked for the taken
``ANTENNA_5``. The build of 74f0874 passed by chance: its first gap was at
70, and so was its second.

Reproduction on that build's database after the ECO's trunk route
(``5_3_eco_trunks.odb``, one net over the ratio, whose repair needs two
diodes): ``repair_antennas sg13g2_antennanp -iterations 1`` alone took
signal 11 with the same stack; after ``compact_diode_names``
(``flow/common/diode_names.tcl``: "73 of 76 diodes numbered again") it
placed both diodes (76 to 78) and returned.

The first version renamed the diodes before every antenna round. In the
partition's route stage the second round's detailed route then stopped
with ``[ERROR DRT-0297] inst ANTENNA_85 not found in db``: the router keeps
the instance names that it read at its first route in the session, and all
84 diodes had been renamed in between. Since ``repair_antennas`` takes its
first number only once a session, the names are now compacted once, right
after the database is read and before any detailed route, in the sessions
that repair antennas: the partition's route and ECO route and the top's
route. The route stage was run again from its trunk database.

Spine
-----

See ``runs/top_spine_height.rst``: a trial of the repaired top routed
globally at the frozen spine with no overflow, and the floorplan's share of
the crossing tracks is now 0.707.

Partition, first pass
---------------------

On the RTL of 7790867 the partition synthesized to 47,971 cells (sign-off
counts 47,969 against 48,000). Global route ended with no overflow and setup
-0.85 ns. The ECO repaired setup to +0.020 ns at its estimate and hold to
+0.100 ns with 62 buffers, and its route and antenna round ran through. A
whole ``signoff run`` then gave SIGNOFF FAIL with two checks failing and 27
passing (DRC, LVS, IR drop and gate-level simulation among them):

::

   FAIL  antenna  channel_exit_61_net on Metal3 at u_buffer_write/memory_data[15]$_DFF_PN0_/D (ratio 222.42, at most 200.00)
   FAIL  slack    setup/func/slow_1p08V_125C: -0.051742 ns, u_canceller/acc_rows_q[91]$_DFF_PN0_/Q to u_canceller/partner_out_q[9]$_DFFE_PN0P_/D; 6 of 6686 endpoints miss

- Setup: the ECO's margin of 0.02 ns left the path 0.072 ns short once
  routed. The margin is now 0.1 ns.
- Antenna: ``repair_antennas`` put both diodes of the net at the flop's
  origin, inside the pin channel's fence but outside its group. With every
  other cell locked, legalization took them out of the fence to the nearest
  free rows past the input buffer SRAM, 171 um away, where the far-diode
  rule took them out again. Fill cells stood 15 to 19 um from the gate
  inside the channel. New diodes that stand inside a fence now join its
  group before legalization (``flow/polarization/eco_route.tcl``). The
  route stage's own rounds have the same gap, but a change there would mean
  a new detailed route of the whole partition, so it was left as it is.

The pass below starts again from the ECO, on the route of this one.

Partition, second pass (design files of f196686)
------------------------------------------------

The ECO ran again on the first pass's route with the setup margin of 0.1 ns
and the diodes joining their fence.

- The repair ended 0.035 ns short of its margin (about +0.065 ns at its
  estimate), against +0.020 ns in the first pass.
- The antenna round placed two diodes on ``channel_exit_61_net``, both
  joined the pin channel ("2 new diodes joined the fence they stand in"),
  none was taken out, and no net stayed over the ratio.
- After the ECO's route the estimate read setup -0.059 ns and hold
  +0.100 ns at the fast corner.

The whole ``signoff run --record`` gave SIGNOFF FAIL with only ``slack``
failing:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.058618 ns, u_canceller/acc_rows_q[91]$_DFF_PN0_/Q to u_canceller/partner_out_q[8]$_DFFE_PN0P_/D; 5 of 6686 endpoints miss, by 0.1593 ns in all

==========================  ==========  ===========
Partition                   First pass  Second pass
==========================  ==========  ===========
Setup, slow corner (ns)     -0.052      -0.059
Endpoints missing setup     6           5
Antenna nets over ratio     1           0
Checks failing              2           1
==========================  ==========  ===========

The five endpoints are ``partner_out_q`` bits of the combiner's Q axis,
reached from the accumulator through the round-and-saturate. The sizing
repair cannot close them: its estimate already met the path, and the
routed wires add about 0.1 ns. The path holds a ``sg13g2_xnor2_1`` that
drives 0.042 pF at a slew of 0.57 ns and a ``sg13g2_nand4_1`` at 0.40 ns,
and the capture clock reaches ``partner_out_q`` 0.23 ns before the
accumulator's. A buffer on the xnor's long net or a later capture clock on
``partner_out_q`` would close it, but either is a new ECO with a new route,
and the top had already been built on these views.

Top (design files of f196686)
-----------------------------

The top was built on the second pass's partition views. Its floorplan took
the spine at 200.34 um with 455 nets across the busiest cut of the first
layout. The ECO could not close setup:

::

   12_eco.log         ECO slow: setup -0.601 ns, TNS -86.953 ns, hold 0.022 ns
   12_eco_second.log  ECO slow: setup -0.507 ns, TNS -65.941 ns, hold 0.339 ns

A path report on the first pass's top (same RTL, the first pass's views,
routed parasitics after its ECO, the functional case analysis) gives the
worst path from carrier 0's exchange into ``u_polarization1``:

::

   Startpoint: g_carrier[0].u_exchange/g_direction[1].u_rescale/rounded_q_q[0]$_DFF_PN0_
   Endpoint: u_polarization1 (partner_in_q[8])
   clock network delay (launch)   3.233
   data arrival time              8.127
   library setup time            -1.171
   slack                         -0.566 (VIOLATED)

The nets from the exchange to the partition pins are as long as in the
build of 74f0874 (45 to 75 um). What changed is the partition's own setup
at ``partner_in``: 1.39 ns in the slow view of both passes against 0.81 ns
in the build of 74f0874. Inside the partition the port now reaches the
reference store through two ``nand2b`` and an ``inv_4`` that drives 0.09
pF, where the old netlist had a ``mux2``, and the port's first buffer
drives a wire of 0.06 pF. The partition met that path against its own
input delay of 3.571 ns (+0.278 ns), which is looser than what the top
delivers, so nothing in the partition's repair pulled it in. The mend is a
``partner_in`` input delay derived from the exchange's real arrival, with a
new build of both levels. It was not started, since a partition build takes
about 90 minutes and the top about 60.

A whole ``signoff run --record`` of the top then failed three checks, with
DRC, LVS, IR drop, gate-level simulation, clocks and the rest passing:

::

   FAIL  antenna     tracker_read[1] on Metal3 at g_stream[1].u_tracker/_402_/A1 (ratio 255.09, at most 200.00)
   FAIL  electrical  slew/func/slow_1p08V_125C: 12 pins over; worst g_stream[1].u_output_edge/wire2084/A 1.21 ns (at most 0.9), partition_antenna_392/A 1.21 ns
   FAIL  slack       setup/func/slow_1p08V_125C: -0.46705 ns, g_carrier[0].u_exchange/g_direction[1].u_rescale/rounded_q_q[0]$_DFF_PN0_/Q to u_polarization1/partner_in_q[8]; 26 of 4130 endpoints miss

``make clock-report`` read a flat insertion of 3.726 ns and a skew of
0.740 ns against 0.7 ns at the slow corner (1.721 ns and 0.393 ns at the
fast corner), and ``make flat-timing`` read ``func`` setup -0.739 ns and
hold +0.293 ns at the slow corner. The slew and antenna misses were not
traced.

Not run on this build: ``make physical-checks``, ``make scan-shift``,
``make top-extra-drc`` and ``make top-strict-antenna``.
