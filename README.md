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

**`signoff run` gives SIGNOFF PASS at both levels on the design files of
fccf3c6.** Items of the project's own checks stay open (flat clock skew,
trunk stubs, the partition's utilization, the strict antenna deck; see
Status and
`signoff/pending`), so a release run would not pass. The RTL
holds the repairs of five faults of pairing and of the update step, with a
case of the testbench for each (`runs/pairing_faults.rst`): a short rx reset
that left pairs formed, a formation that kept old references, an update
step blind to the partner's constellation, and skew that aliased with short
frames or built a backlog with long ones. Frames are now at least 64 symbols
long. The testbench, coverage and mutants pass at both levels.

The build of fccf3c6 (`runs/pairing_closure.rst`) went to GDS at both
levels, and `signoff run --record` gives:

- Partition: **SIGNOFF PASS**, 29 checks passing. Setup +0.055 ns and hold
  +0.055 ns, 56.58 mW, IR drop 0.14%. The ECO now puts the combiner's
  `partner_out_i` and `partner_out_q` clock pins behind a buffer of their
  own on each leaf, which closed the 0.059 ns miss of the build of f196686.
- Top: **SIGNOFF PASS**, 30 checks passing. Setup +0.043 ns and hold
  +0.100 ns, 16,353 cells, 243.7 mW, IR drop 0.33%. The exchange's
  saturation is now a four-level prefix, which took about 1.5 ns off the
  exchange's second cycle, where the build of f196686 missed by 0.467 ns.
  The ECO buffers every partition output over the slew limit, and the trunk
  sessions after routing clear the stored pin access points, without which
  the router crashed on this top.

The own checks on this build: flat timing passes in both modes (`func`
setup +0.055 ns and hold +0.081 ns). The flat `core_clk` skew misses, 0.820
ns against 0.7 ns (3.800 ns of insertion). The partition's utilization is
57.6% after the tree and 57.8% at the end, above the 57% that the check
allows. Trunk stubs remain off Metal4 and Metal5 on 8 of 194 partition and
5 of 253 top trunk nets. The scan shift and the top's extra DRC rules
pass. The strict antenna deck over the top gives 31 markers from 200.1 to
200.6, within the 220 that may stand, and the check fails on them.

The build before it that `signoff run` passed at both levels is that of
the design files of 74f0874, whose RTL has the five faults
(`runs/clock_trunks_in_flow.rst`). Rows of the table below that name it
come from that build.

Release 1.0 (tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`. The integration notes give the sign-off figures of the
build of fccf3c6 and, in their detailed table, those of 74f0874. The
hand-off records (`make views`, `make timing-reports`, `make
clock-trunk-report`) were not run again on it and give the build of 6537f81.

## Targets and measured results

Slow corner unless named. A row that names fccf3c6 comes from this RTL's
signed-off build (`runs/pairing_closure.rst`), one that names f196686 from
its first build (`runs/pairing_build.rst`). A row that names 74f0874 comes
from the build before, whose RTL has the five faults. The function rows
come from this RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.56% and 97.01%, top 98.94% and 97.78% (whole runs of fccf3c6) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (whole runs of fccf3c6) | sign-off |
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
| Partitions' starting utilization | 52% | fccf3c6: 54.2% at placement, 57.6% after the tree and 57.8% at the end, over the check's 57% (MISS); the top's own 30.9% and 36.5% printed, since its spine is sized from its nets | `make physical-checks` |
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

Open (the own checks' items are also in `signoff/pending`, with figures and causes):

- Flat clock skew (0.820 ns against 0.7 ns in the build of fccf3c6, from
  `u_polarization3`'s accumulator to the configuration decoder's
  `in_data_q`; 0.793 ns in the build of 74f0874). In the build of 74f0874
  the latest sinks were the configuration decoder's CRC registers. Their
  clock gate hung on one
  far-sink buffer of the top's tree with three other gates up to 1,450 um
  away (0.871 ns); the far sinks of a leaf now go in groups with a buffer
  each, but that buffer stands about 1,360 um from the leaf buffer that
  drives it, whose long net then carries the delay
  (`runs/clock_trunks_in_flow.rst`). Moving far sinks to the nearest other
  leaf instead read 0.813 ns, with the exchange's useful skew then the
  limit; it stays on the branch `nearest-leaf`. In the
  build of 6537f81 the exchange's useful skew (6 buffers a gate) set it at
  1.054 ns. An attempt
  that gives each exchange its own copy of the scale table needed no useful
  skew at the tree, but its routed top failed sign-off once the ECO had
  routed the clock trunks again with detours of up to 508 um. It stays on
  the branch `scale-copy-final` (`runs/skew_scale_copy_attempt.rst`).
- Clock trunk stubs off Metal4 and Metal5: 8 of 194 partition and 5 of 253
  top trunk nets (fccf3c6). The trunks are routed first, alone on Metal4 and Metal5,
  and held while the rest is routed, at both levels and in every ECO
  (`runs/clock_trunks_in_flow.rst`, four attempts recorded with
  `runs/clock_trunk_route_trial.rst`). Those left are trunks routed again
  after other nets, on Metal2 to Metal5: those that lost their wire in an
  antenna round and those that the partition's ECO made or changed at the
  SRAM read clocks.
- The partition's utilization (fccf3c6): 57.6% after the tree and 57.8% at
  the end, over the 57% that the floorplan check allows. The ECO's hold and
  clock buffers added about 0.2 points to the 57.6% that the tree and its
  repair left. Not mended.
- Repeated dropouts at 200 symbols of skew: each break for absence leaves
  16 to 20 words in the waiting stream's buffer, which reads at the source
  rate never drain, so a second dropout can overflow (design review P3, a
  listed expected failure of the model's tests).
- With coupling 15 to 20 dB under the noise, a dense own mode beside a QPSK
  or 16-QAM partner adds a little gradient noise (design review P4).
- `flow/top/eco.tcl` repeats 19 lines of the partition's slew listing
  (`flow/polarization/eco_repair.tcl`) in its pass over partition outputs.
  Folding them into one procedure changes the ECO inputs of both levels, so
  it waits for the next build.
- Strict antenna deck over the top (fccf3c6): 31 markers of 5 rules, all
  at ratios from 200.1 to 200.6 against 200, within the 220 that may stand,
  23 of them in the top's own rows and 8 inside the northwest partition. The
  check fails on any ratio over 200, so the item stays open
  (`runs/pairing_closure.rst`). The build of f8cb6f9 had `net1523` at 267.6
  (`runs/top_drc_antenna.rst`).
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
its bad input. It passed on a clean clone of a42fe61 in 1055 s on 15 cores; the commit after it changes only this line.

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
