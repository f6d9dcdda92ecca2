SRAM read clocks set back in the partition ECO
==============================================

This is the third attempt on R10 (each SRAM clock no later than its capture registers, within
0.1 ns). Its first build (branch ``sram-read-clock``, commit 25c858e) met R10 but failed the
partition's sign-off on one slew net. The fix of that net (6537f81) was built and both levels
passed sign-off, so the change was merged into main at 25698d5 and that build is now the
current build.

Earlier attempts
----------------

1. The SRAM clock pin on the leaf of its launch registers: each input buffer SRAM clock came
   0.171 ns and each tap SRAM clock 0.004 ns late (``runs/top_routed_views.rst``).
2. A branch of its own for each read port, with the SRAM clock pin one buffer level above its
   capture registers (flow/common/clock_tree.tcl, the signed-off build): 0.214 ns and
   0.228 ns early, flat at the slow corner (``make clock-report``).

Change
------

The partition's ECO, on the routed database, gives back most of that level
(flow/polarization/eco_repair.tcl, section SRAM READ CLOCKS):

- each SRAM's own leaf buffer (``*_leaf_sram``, sg13g2_buf_16) becomes an sg13g2_buf_4, with a
  new sg13g2_buf_8 between it and the SRAM clock pin;
- the tap's lighter branch buffer (``u_tap_memory_u_macro_A_CLK_branch_1``, 4 leaves against
  6 on the other) becomes an sg13g2_buf_8, which brings the tap's two groups of capture
  registers together.

The cells were chosen on the routed partition with its extracted parasitics, before the
change went into the flow. Two other leaves were tried there and dropped:
an sg13g2_dlygate4sd1_1 leaf left the input buffer's read 0.088 to 0.099 ns early, at the
window's edge, and an sg13g2_dlygate4sd2_1 leaf made the SRAM clock late.

The first build of the change stopped in the ECO with EST-0104 (inconsistent parasitics state)
at the first repair command after the edit: the database edit leaves nets that the estimator
has not seen. The ECO now estimates and reads the routed parasitics again after the edit.
The SPEF still names each SRAM clock pin on its old net; OpenSTA warns (STA-1651, four lines a
corner) and the new nets carry placement estimates until the ECO's extraction.

Results
-------

The partition's route stage repeated the signed-off build exactly (detailed route 3,575 s at
8 threads, as in ``runs/top_routed_views.rst``). Offsets of the capture registers behind each
SRAM clock pin, partition alone, slow corner, from the ECO's log:

.. code-block:: text

   ECO before: u_input_memory/u_macro/B_CLK 32 capture registers 0.206 to 0.216 ns behind the SRAM
   ECO before: u_tap_memory/u_macro/A_CLK 64 capture registers 0.143 to 0.227 ns behind the SRAM
   ECO after: u_input_memory/u_macro/B_CLK 32 capture registers 0.041 to 0.052 ns behind the SRAM
   ECO after: u_tap_memory/u_macro/A_CLK 64 capture registers 0.057 to 0.084 ns behind the SRAM

The later SRAM clock cost hold on the SRAMs' inputs: the ECO read -0.141 ns (slow) and
-0.090 ns (fast) after the edit, worst at ``u_tap_memory/u_macro/A_DIN[51]``, and the hold
repair reached +0.091 ns against its 0.1 ns margin. Delay cells (sg13g2_dlygate4sd3_1) now
drive 11 tap SRAM pins (10 of A_DIN and A_REN) and the input buffer's B_ADDR[0], B_ADDR[3]
and B_REN/B_MEN; 31 of the input buffer's write-side A pins also have one. Whether the
signed-off build had the write-side cells was not read, since its databases were lost with
the old build machine.

``signoff run signoff/xpic_polarization.toml -j 4 --record`` on the ECO's final database
(2,612 s):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 551 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffer_read/eco_slew_buffer_515882/A 1.086 ns (at most 0.9), u_buffer_read/capture[12]$_DFF_PN0_/Q 1.082 ns (at most 0.9)
         fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_buffer_read/eco_slew_buffer_515882/A 1.086 ns (at most 0.9), u_buffer_read/capture[12]$_DFF_PN0_/Q 1.082 ns (at most 0.9)
   figures: ... power_mw=56.843 period_ns=7.142 setup_slack_ns=0.044133 hold_slack_ns=0.044425 ...
   SIGNOFF FAIL xpic_polarization (not signed off): 28 passed; failed: electrical

Every other check passed, slack, clocks, DRC, LVS and antenna among them. The two pins are
one net: the register ``u_buffer_read/capture[12]`` (sg13g2_sdfrbpq_1 at 542.40, 850.50, just
south of the input buffer SRAM) drives an ECO slew buffer (sg13g2_buf_4) that sits at 564.00,
725.76, 125 um to the south, in the database after repair and legalization as well as in the
final one. The register is a member of the pin channel's group, and the buffer, made at
the register's output after the ECO had joined the channel's buffers to that group, was not.
A rerun of the ECO's repair stage with the buffers' places printed showed the buffer made at
its register (542.40, 850.50) and the last legalization (maximum displacement 146.3 um)
taking it out of the channel to 564.00, 725.76. The ECO's global route reported the buffer's
input net 268.8 um and its output net 246.7 um beyond their pins. The signed-off build had no slew pin at that register.

The top was built again on this partition's views (``make top-final``, about 60 minutes,
detailed route 1,727 s) and judged with the same sign-off and the own flat checks.

``signoff run signoff/ratsnake_xpic.toml -j 8 --record`` (about 25 minutes):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail xpic_polarization: build/signoff/xpic_polarization/report.json says FAIL
   figures: ... power_mw=243.34 period_ns=7.142 setup_slack_ns=0.091728 hold_slack_ns=0.091382 ...
   SIGNOFF FAIL ratsnake_xpic (not signed off): 29 passed; failed: levels

The top's own checks all passed; it fails only since its partition is not signed off.

``make clock-report`` (flat, ``func``):

.. code-block:: text

   slow: insertion_ns 4.097 (limit 4.600, met); skew_ns 1.054 (limit 0.700, MISS)
   slow: each input buffer SRAM clock 0.032 to 0.047 ns and each tap SRAM clock 0.044 to 0.075 ns
         before its capture registers: met in all four partitions
   fast (recorded only): insertion 1.823 ns, skew 0.455 ns; 0.015 to 0.019 ns and 0.014 to 0.046 ns

``make flat-timing``: ``func`` setup +0.072 ns (slow) and hold +0.076 ns (fast); ``shift``
setup +5.740 ns (slow) and hold +0.076 ns (fast); PASS. The flat skew still misses, for the
cause in ``signoff/pending`` (the exchange's useful-skew buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off build (main)
     - This attempt
   * - R10 flat, slow: input buffer / tap SRAM clock before its capture registers
     - 0.214 / 0.228 ns (MISS)
     - 0.032 to 0.047 / 0.044 to 0.075 ns (met)
   * - Partition sign-off
     - PASS, setup +0.069 ns, hold +0.041 ns
     - FAIL (electrical, 2 slew pins), setup +0.044 ns, hold +0.044 ns
   * - Top sign-off
     - PASS, setup +0.042 ns, hold +0.098 ns
     - FAIL (levels only), setup +0.092 ns, hold +0.091 ns
   * - Flat ``func`` setup / hold
     - +0.096 / +0.092 ns
     - +0.072 / +0.076 ns
   * - Flat skew, slow
     - 1.140 ns
     - 1.054 ns

Fix build
---------

After the slew buffers are made at the drivers that legalization had sent back, the ECO now
joins the pin channel's group again, so a buffer made at a channel flop moves with the
channel (flow/polarization/eco.tcl, commit 6537f81). In the ECO's log one buffer joined, and
the last legalization moved no cell more than 23.8 um (146.3 um before). The route stages
were reused from the first build, since their inputs had not changed. The ECO took 150 s
and its detailed route 2,632 s. The SRAM clock offsets after the edit are those of the first
build (0.041 to 0.052 ns and 0.057 to 0.084 ns), and the ECO ends with no slew or capacitance
pin.

``signoff run signoff/xpic_polarization.toml -j 4 --record`` (2,331 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 381 s
   PASS  slack        42 of 42 items passed, 386 s
   figures: ... power_mw=56.837 period_ns=7.142 setup_slack_ns=0.044133 hold_slack_ns=0.044479 ...
   SIGNOFF PASS xpic_polarization: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make top-final`` placed, built the tree and routed the top globally again on the new
views. The global route came out as before, so the detailed route was reused, and the two
ECO rounds (965 s and 494 s) gave the same final database as the first build.
``signoff run signoff/ratsnake_xpic.toml -j 8 --record``:

.. code-block:: text

   figures: ... power_mw=243.32 period_ns=7.142 setup_slack_ns=0.091728 hold_slack_ns=0.091382 ...
   SIGNOFF PASS ratsnake_xpic: 30 passed; not applicable: frozen, rebuilt, faults, record

``make clock-report`` on this build, slow corner:

.. code-block:: text

   insertion_ns 4.097 (limit 4.600, met)
   skew_ns 1.054 (limit 0.700, MISS)
   u_polarization0/u_input_memory/u_macro/B_CLK           32    32   3.337      0.034      0.051  met
   u_polarization0/u_tap_memory/u_macro/A_CLK             64    64   3.237      0.044      0.075  met

Every partition reads the same to within 0.001 ns. At the fast corner the offsets are 0.016
to 0.021 ns and 0.014 to 0.046 ns, with insertion 1.823 ns and skew 0.455 ns. ``make
flat-timing`` passes with ``func`` setup +0.072 ns (slow) and hold +0.076 ns (fast), and
``shift`` setup +5.743 ns. ``make physical-checks`` and ``make scan-shift`` give the same
verdicts as on the signed-off build before it. Utilization, channels, the drawing grid and
the IR split pass, and the clock trunks miss (124 of 193 partition trunk nets and 160 of 230
at the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 1dc90c7 and 6d95f2d
     - First build (25c858e)
     - Fix build (6537f81)
   * - R10 flat, slow: input buffer / tap SRAM clock before its capture registers
     - 0.214 / 0.228 ns (MISS)
     - 0.032 to 0.047 / 0.044 to 0.075 ns
     - 0.034 to 0.051 / 0.044 to 0.075 ns (met)
   * - Partition sign-off
     - PASS, setup +0.069 ns, hold +0.041 ns
     - FAIL (electrical), setup +0.044 ns, hold +0.044 ns
     - PASS, setup +0.044 ns, hold +0.044 ns
   * - Top sign-off
     - PASS, setup +0.042 ns, hold +0.098 ns
     - FAIL (levels only)
     - PASS, setup +0.092 ns, hold +0.091 ns
   * - Flat ``func`` setup / hold
     - +0.096 / +0.092 ns
     - +0.072 / +0.076 ns
     - +0.072 / +0.076 ns
   * - Flat skew, slow
     - 1.140 ns
     - 1.054 ns
     - 1.054 ns

Outcome
-------

R10 is closed: both SRAM clocks sit inside the window at both corners in every partition,
and both levels are signed off. The partition's setup slack is +0.044 ns against +0.069 ns
before. Its worst path is a canceller path into
``u_canceller/u_references/store_entry[8].value[18]``, not an SRAM read path, and we did not
trace why it moved. The flat skew stays open for its own cause.
