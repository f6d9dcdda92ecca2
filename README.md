# Ratsnake-XPIC

Ratsnake-XPIC is the cross-polar interference canceller of a dual-carrier
microwave backhaul modem. Both co-channel carriers arrive on both
polarizations, so the block carries four symbol streams of 35 Msym/s. Each
stream has a polarization partition (`xpic_polarization`: input buffer SRAM,
8-tap complex LMS canceller, slicer, error quantizer and a tap snapshot
SRAM), hardened once and placed four times under the top level
(`ratsnake_xpic`: trackers, pair control, partner exchanges, configuration
port and register bank). The target is IHP SG13G2 at 140 MHz at the slow
corner with the long-life derates.

![Routed top level](doc/images/ratsnake_xpic_routed.png)

The routed top of the build of fccf3c6: four partitions around the spine,
the stem down to the configuration pins in the south, and the clock strip
in the west.

## Current build

The RTL now bounds the backlog that repeated dropouts left in the input
buffers (design review P3, `runs/dropout_backlog.rst`). Reads at the source
rate never drain a word gained while a pair waits for an unreadable
partner, so the pair controller keeps a backlog (the specification's
Pairing section) and ends each wait once 15 words stand, in the slot that
then reads the waiting stream. A first dropout adds at most 15 words and
later ones none. The change is in the top's pair controller alone. The
testbench case `dropout_repeated` (three dropouts of alternating streams
at 200 symbols of skew either way) fails on the RTL of b8016af and passes
now, and `hold_wait_backlog` catches the mutant that left the unpaired
holds out of the backlog. The testbench, coverage and mutants pass at both
levels on this RTL.

**The current RTL's layout is not signed off.** Both levels were built
anew on the design files of 42cf9e7 (`runs/dropout_backlog.rst`):

- Partition: `signoff run --record` gives SIGNOFF FAIL with 28 checks
  passing. Only `clocks` fails: 9 register clock pins of one leaf reach
  183 ps at the typical corner against 150 ps. The tree now takes
  `sg13g2_buf_8` throughout, which brought the utilization to 56.2% after
  the tree and 56.5% at the end (57.8% before), but a leaf can spread its
  sinks over 100 um. The ECO sizes such tree buffers to `sg13g2_buf_16`,
  and its legalization then sent that one back, since it moved over 10 um.
  Setup +0.083 ns, hold +0.034 ns, 50.06 mW, IR drop 0.10%. DRC, LVS,
  antenna, gate-level simulation, coverage and mutants pass.
- Top, on that partition's views: `signoff run --record` fails setup by 0.151 ns at the slow
  corner, from the scale table (`u_register_bank/scale_table`) into 12
  exchange rescale registers, and `levels`, since the partition's run
  failed. Its other 28 checks pass, DRC, LVS, antenna, IR drop, clocks,
  electrical, gate-level simulation, coverage and mutants among them. The ECO's second
  round had estimated -0.230 ns, with the configuration decoder's CRC
  registers the worst. The tree now feeds the decoder's far capture and
  CRC gates by a chain from its root (the latest sinks of the flat tree in
  the build of fccf3c6), which makes them early, and the exchange took 5
  useful-skew buffers a gate (4 before). `make flat-timing` reads the
  same -0.151 ns (`func`, slow corner) and hold +0.110 ns.

The partition's LVS first failed in this build with `core_clk` cut off its
port pin, because the ECO took the trunk rule off a trunk that the route
had given antenna diodes. Every trunk now keeps its rule through the ECO at
both levels, and the trunk check no longer takes a diode for a load.

Release 1.0 (tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`. The last build that `signoff run` passed at both levels
is that of the design files of fccf3c6, whose pair controller has no
backlog (`runs/pairing_closure.rst`).

## Targets and measured results

Slow corner unless named. A row that names 42cf9e7 comes from the build of
the current RTL and flow (`runs/dropout_backlog.rst`). A row that names
fccf3c6 comes from the last build signed off at both levels, whose pair
controller has no backlog (`runs/pairing_closure.rst`), one that names
f196686 from that RTL's first build, and one that names 74f0874 from the
build before, whose RTL has the five faults. The function rows come from
the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.56% and 97.01% (whole run of 42cf9e7), top 98.95% and 97.80% (current RTL, `--only` run) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 20 of 20 (whole run of 42cf9e7), top 27 of 30 and 18 of 20 (current RTL, `--only` run) | sign-off |
| Combiner round and saturate, exchange rescale | equal to the specification's form and to the one-cycle rescale | proved for every input, and over time with the register | `make logic-proofs` |
| Gate-level simulation | every run passes | passes at both levels (fccf3c6) | sign-off `gatesim` |
| Routed timing, sign-off `slack` | met, both modes, every corner | fccf3c6: partition setup +0.055 ns and hold +0.055 ns, top +0.043 and +0.100 ns. f196686: partition -0.059 ns, top -0.467 ns (MISS) | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | fccf3c6: met at both levels (top worst slew 0.887 ns). f196686: top 12 pins over (MISS) | sign-off |
| DRC and LVS | clean | fccf3c6: `drc` and `lvs` pass at both levels, the partition with the kit's main and extra rules (862), the top with the main rules only (590) | sign-off |
| Kit's extra DRC rules over the top's own rows and 20 um into each partition | no marker | fccf3c6: PASS, no marker of 272 rules; the partitions deeper than 20 um are judged by their own sign-off | `make top-extra-drc` |
| Antenna | every net under the ratio | fccf3c6: passes at both levels. The top's check cannot judge a net that enters a partition, since the partitions' abstract has no gate area | sign-off |
| Antenna of the whole top with the partitions' gates, strict copy of the kit's deck | no net over 200 (220 may stand) | fccf3c6: 31 markers of 5 rules, all from 200.1 to 200.6, within 220; the check fails on them (MISS). f8cb6f9: `net1523` at 267.6 | `make top-strict-antenna` |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | fccf3c6: partition 0.14% (VSS) and 0.11% (VDD), top 0.33% (VDD) and 0.24% (VSS); 0.44% on VDD and 0.39% on VSS in all | sign-off `ir`, `make physical-checks` |
| Power, workload | recorded, no limit | fccf3c6: partition 56.58 mW, top 243.7 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | fccf3c6: 3.800 ns, skew 0.820 ns (MISS); fast corner 1.764 and 0.424 ns. f196686: skew 0.740 ns. 74f0874: 0.793 ns | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | fccf3c6: 0.037 to 0.053 ns (input buffer) and 0.056 to 0.092 ns (tap) before them | `make clock-report` |
| Flat timing across the levels | met | fccf3c6: `func` setup +0.055 ns and hold +0.081 ns (fast corner); `shift` met | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | fccf3c6: 8 of 194 partition and 5 of 253 top trunk nets with stubs off them (MISS) | `make physical-checks` |
| Size | about 75,000 cells and eight SRAMs as placed (16,000 cells estimated a partition, 11,000 at the top) | 47,969 synthesized cells a partition (44,797 logic cells against a ceiling of 48,000); the top 16,353 (fccf3c6). Eight SRAMs. The partition's logic came to three times its estimate, mostly the four complex multiplier lanes, as the specification's floorplan section gives | sign-off `synth_cells` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Plain channel between partitions, clock strip | at most 30 um; 40 um | fccf3c6: north channel 29.76 um, strip 40.32 um; the north row's outer ends at the die edge (49.44 and 53.28 um) are printed, with the stem's reasons in the specification | `make physical-checks` |
| Partitions' starting utilization | 52% | 42cf9e7: 54.2% at placement, 56.2% after the tree and 56.5% at the end (PASS); fccf3c6: 57.6% and 57.8% (MISS). The top's own 32.0% at placement is printed, since its spine is sized from its nets | `make physical-checks` |
| Scan shift through every chain | every chain shifts | fccf3c6: PASS, 14,923 flops at the top, 3,268 in the partition | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | fccf3c6: PASS, 72,549,356 shapes | `make physical-checks` |

## Status

Closed:

- Specification, interface, integration notes, design review, reference
  model and the RTL of both levels at full size.
- A self-checking testbench of 12 runs, all passing, with coverage and
  mutants above their bars at both levels, the response latency (4 cycles)
  and the partner loop (4 cycles) checked. Every surviving mutant has its
  reason in `doc/verification.rst`.
- Constraints by mode, both levels to GDS with their post-route ECOs, the
  whole sign-off at both levels, and the own checks, on the build of
  74f0874.
- Pairing and the update step repaired for the five faults found at the
  top's ports, each with a case that fails on the RTL before the repair
  (`runs/pairing_faults.rst`). A review of the repaired rules found two more
  faults (a wrong `seq` while unpaired, the step window across a break),
  fixed with cases too (`doc/design_review.rst`, P1 and P2).
- The layout flow for the repaired RTL: the step record's path off the
  correction port, diode names that `repair_antennas` can no longer reuse
  (it crashed on them), diodes that stay in the pin channel's fence, and a
  spine share of 0.707 from a routed trial (`runs/pairing_build.rst`,
  `runs/top_spine_height.rst`).
- The layout of the repaired RTL (fccf3c6): `signoff run` gives SIGNOFF
  PASS at both levels.
  The partition's ECO delays the partner output registers' clock, the
  exchange saturates through a four-level prefix, the tree's useful skew on
  the exchange aims at the routed balance, the top's ECO buffers every
  partition output over the slew limit, and the top's trunk sessions clear
  the stored pin access points (`runs/pairing_closure.rst`).
- The partition of 74f0874: SIGNOFF PASS. Its ECO routes under blockages over the SRAMs
  instead of holding the nets round the tap SRAM as routed, and repairs the
  slew that repair_design leaves (`runs/closure_partition_eco.rst`).
- The top of 74f0874: SIGNOFF PASS. Its ECO places its own antenna diodes beside each
  violating gate and buffers a partition's output at its pin
  (`runs/closure_top_antenna.rst`). The exchange rescale spans its two
  transport cycles (`runs/rescale_depth.rst`, review C14 to C20), far clock
  sinks get their own buffer, the core reset synchronizer gets a delay cell
  for shift removal, and the configuration decoder's index registers no
  longer wait for the header checks (`runs/closure_top_two_stage.rst`).
- R10: the partition's ECO sets each SRAM read clock back, so each SRAM
  clock arrives 0.037 to 0.092 ns before its capture registers, flat at the
  slow corner (`runs/sram_read_clock_attempt.rst`; figures of fccf3c6).
- Flat timing in both modes, with the partition's hold exception on the
  read side's rx reset synchronizer carried across the boundary.
- Channels and utilization. The north row's outer ends lie at the die's
  edge and are printed, and the top's utilization is printed, each with its
  reason in the specification's floorplan section. The checks judge the
  north channel, the strip and the partition's utilization.
- Clock trunks held: the hold copies each trunk's wire with the router's
  patches, which the earlier attempts had left out and which caused every
  short that sign-off found beside the trunks; the top's ECO reads its
  constraints again on the routed parasitics, which ended the hold buffers
  that had stopped its legalization (`runs/clock_trunks_in_flow.rst`).
- Hand-off: `make views`, `make timing-reports` and `make
  clock-trunk-report` (`runs/handoff_views.rst`, `runs/timing_reports.rst`,
  `runs/clock_trunks.rst`; the records' figures are from the builds they
  name).
- Repeated dropouts at 200 symbols of skew (design review P3): the pair's
  backlog ends a wait for an unreadable partner once 15 words stand, so no
  word is refused after any number of dropouts. Cases `dropout_repeated`
  (fails on the RTL of b8016af) and `hold_wait_backlog`, and the model's
  tests (`runs/dropout_backlog.rst`).
- The partition's utilization: its tree takes `sg13g2_buf_8` throughout,
  56.2% after the tree and 56.5% at the end (the build of fccf3c6 had
  57.6% and 57.8% with `sg13g2_buf_16`).
- The top's and the partition's ECOs share one listing of the drivers over
  the slew limit, and every trunk keeps its rule through the ECO even when
  the route gave it an antenna diode (without that, the partition's
  `core_clk` lost its port pin's wire).

Open (the own checks' items are also in `signoff/pending`, with figures and causes):

- The current RTL's layout (42cf9e7) is not signed off: the partition
  fails `clocks` (9 pins at 183 ps against 150 ps at the typical corner,
  the ECO's legalization having sent the one sized leaf buffer back) and
  the top fails `slack` (-0.151 ns, scale table to the exchange). The mends
  are in the partition's ECO (exempt the sized tree buffers from the send
  back) and in the top's tree, and need a new build of both levels. The
  flat clock report, the physical checks, the scan shift, the extra DRC
  rules, the strict antenna deck and the hand-off reports were not run to
  their end on this build; `make views` ran.
- Flat clock skew: 0.820 ns against 0.7 ns in the build of fccf3c6 (0.793
  ns in that of 74f0874), the latest sinks the configuration decoder's
  capture and CRC registers, whose far buffer hung on a leaf 1,400 um of
  wire away. The tree now feeds them by a chain from its root; the skew of
  the build of 42cf9e7 was not measured.
- Clock trunk stubs off Metal4 and Metal5: 11 of 195 partition trunk nets
  in the build of 42cf9e7. The check now counts trunks that carry antenna
  diodes, which it had left out; on the build of fccf3c6 it reads 8 of 194
  in the partition and 9 of 257 at the top (5 of 253 before), where 4
  trunks that had lost their rule in the ECO also ran narrow. The top of
  42cf9e7 was not checked.
- Strict antenna deck over the top: 31 markers from 200.1 to 200.6 in the
  build of fccf3c6, within the 220 that may stand, and the check fails on
  them. Not run on the build of 42cf9e7.
- With coupling 15 to 20 dB under the noise, a dense own mode beside a QPSK
  or 16-QAM partner adds a little gradient noise (design review P4).
- Review C16: the requirements name a one-cycle shift-and-add rescale, and
  the exchange now saturates after its register. The owner has not yet
  confirmed that reading.

## Documents

`doc/` holds the specification, the interface, the integration notes, the
design review, the verification plan and the model notes. `runs/` holds the
table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` and `signoff run --early` at both levels,
both levels through placement, the floorplan checks, the scan shift
simulation on the placed databases, and the clock-trunk report and the
drawing-grid check on their bad inputs, which must fail, and the proof of the
combiner's round and saturate and of the exchange rescale, each also on
its bad input. It passed on a clean clone of bdb6f56 in 1709 s on 15 cores, with layout runs beside it; the commits after it change only documents and run records.

| Target | What it does |
|---|---|
| `make bench`, `make cases`, `make fourstate` | every testbench run; the cases from the model; the four-state run |
| `make polarization-final`, `make top-final` | each level to its final database, netlist, parasitics and GDS |
| `make polarization-eco`, `make top-eco` | repair and rerouting on the routed database, in the chain at both levels |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the own checks |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make physical-checks` | the own checks on the routed levels |
| `make top-extra-drc`, `make top-strict-antenna`, `make top-checks-sample` | the kit's extra DRC rules over the top's own rows and the strict antenna deck over the whole top, from its GDS and outside CI; both decks on their bad input |
| `make views`, `make timing-reports`, `make clock-trunk-report` | hand-off views in `build/handoff/`, flat timing reports of both modes, the trunk report of both levels |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), ImageMagick (`convert`,
pictures only), the IHP SG13G2 PDK (`$PDK_ROOT`) and Python 3 with pytest.
`build/` holds every result and is not committed.
