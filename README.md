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

The routed top of the build of 74f0874: four partitions around the spine,
the stem down to the configuration pins in the south, and the clock strip
in the west.

## Current build

**The design at this commit is not signed off.** Its RTL holds the repairs
of five faults of pairing and of the update step, with a case of the
testbench for each (`runs/pairing_faults.rst`): a short rx reset that left
pairs formed, a formation that kept old references, an update step blind
to the partner's constellation, and skew that aliased with short frames or
built a backlog with long ones. Frames are now at least 64 symbols long.
The testbench, coverage and mutants pass at both levels.

One build of these design files (f196686, `runs/pairing_build.rst`) went
to GDS at both levels, and `signoff run` fails at both:

- Partition: **SIGNOFF FAIL**, 28 checks passing and only `slack` failing. Setup
  misses by 0.059 ns at the slow corner on 5 endpoints, the combiner's
  `partner_out_q`, reached from the accumulator through the round and
  saturate. Hold is +0.054 ns. DRC, LVS, antenna, IR drop and gate-level
  simulation pass.
- Top: **SIGNOFF FAIL**, 26 checks passing. `signoff run --record` fails
  `slack`, `electrical`, `antenna` and `levels` (the partition has not
  passed), with DRC, LVS, IR drop and gate-level simulation passing. It
  has 15,846 cells and reads 243.2 mW, and hold is +0.101 ns.
  Setup misses by 0.467 ns on 26 endpoints, at carrier 0's exchange outputs
  into `u_polarization1`'s `partner_in` ports. Twelve pins are over the slew
  limit (1.21 ns against 0.9 ns at a buffer of stream 1's output edge and
  the partition diode beside it), and `tracker_read[1]` is at an antenna
  ratio of 255.09. Flat timing reads `func` setup -0.739 ns and hold
  +0.293 ns, and the flat `core_clk` skew is 0.740 ns against 0.7 ns
  (3.726 ns of insertion).

The partition's setup inputs `partner_in_*` need about 0.58 ns more than on
the build of 74f0874 (1.39 ns in its slow view against 0.81 ns), and the
exchange's rescale cannot deliver that at the top. The partition's own
input budget for those ports (3.571 ns) is looser than what the top gives,
so the partition's repair never saw the need. Closing it means a budget
derived from the top's exchange arrival and a new build of both levels.

The last build that `signoff run` passed at both levels is that of the
design files of 74f0874, whose RTL has the five faults
(`runs/clock_trunks_in_flow.rst`). Its figures stay in the integration
notes and in the rows of the table below that name it.

Release 1.0 (tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`. The integration notes give the figures of the build of 74f0874. The
hand-off records (`make views`, `make timing-reports`, `make
clock-trunk-report`) were not run again on it and give the build of 6537f81.

## Targets and measured results

Slow corner unless named. A row that names f196686 comes from this RTL's
build (`runs/pairing_build.rst`). A row that names 74f0874 comes from the
last build that passed `signoff run` at both levels, whose RTL has the five
faults. The function rows come from this RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.56% and 97.01% (whole run of f196686), top 98.93% and 97.75% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 20 of 20 (whole run of f196686; 28 of 30 with only the function groups), top 27 of 30 and 19 of 20 (function groups of ea6fbd5) | sign-off |
| Combiner round and saturate, exchange rescale | equal to the specification's form and to the one-cycle rescale | proved for every input, and over time with the register | `make logic-proofs` |
| Gate-level simulation | every run passes | passes at both levels (f196686) | sign-off `gatesim` |
| Routed timing, sign-off `slack` | met, both modes, every corner | f196686: partition setup -0.059 ns on 5 endpoints, hold +0.054 ns; top setup -0.467 ns on 26 endpoints (MISS at both). 74f0874: partition +0.104 and +0.037 ns, top +0.049 and +0.100 ns | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | f196686: partition met; top 12 pins over the slew limit, worst 1.21 ns (MISS). 74f0874: met at both | sign-off |
| DRC and LVS | clean | f196686: `drc` and `lvs` pass at both levels, the partition with the kit's main and extra rules, the top with the main rules only | sign-off |
| Kit's extra DRC rules over the top's own rows and 20 um into each partition | no marker | PASS, no marker of 272 rules (build of f8cb6f9, design files of 74f0874); the partitions deeper than 20 um are judged by their own sign-off | `make top-extra-drc` |
| Antenna | every net under the ratio | f196686: partition passes (after the diodes joined the pin channel's fence); top fails on `tracker_read[1]` at 255.09 (MISS). The top's check cannot judge a net that enters a partition, since the partitions' abstract has no gate area | sign-off |
| Antenna of the whole top with the partitions' gates, strict copy of the kit's deck | no net over 200 (220 may stand) | MISS: `net1523` into the southwest partition's `config_address[2]` at 267.6, and `net3531` at 200.3, within 220 (build of f8cb6f9) | `make top-strict-antenna` |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | f196686: partition 0.14%. 74f0874: partition 0.08% and 0.12%, top 0.19% and 0.21%; 0.27% on VDD and 0.34% on VSS in all | sign-off `ir`, `make physical-checks` |
| Power, workload | recorded, no limit | f196686: partition 56.55 mW, top 243.2 mW. 74f0874: 56.8 and 242.8 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | f196686: 3.726 ns, skew 0.740 ns (MISS); fast corner 1.721 and 0.393 ns. 74f0874: 3.789 ns; skew 0.793 ns (MISS); fast corner 1.759 and 0.418 ns | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | 74f0874: 0.037 to 0.052 ns (input buffer) and 0.036 to 0.082 ns (tap) before them; fast corner 0.000 to 0.042 ns | `make clock-report` |
| Flat timing across the levels | met | f196686: `func` setup -0.739 ns (MISS), hold +0.293 ns. 74f0874: `func` setup +0.049 ns and hold +0.096 ns; `shift` met | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | 74f0874: 8 of 193 and 4 of 226 trunk nets with stubs off them (MISS; 124 and 160 before the trunks were held) | `make physical-checks` |
| Size | about 75,000 cells and eight SRAMs as placed (16,000 cells estimated a partition, 11,000 at the top) | 47,969 synthesized cells a partition (f196686, against a ceiling of 48,000); the top 15,846 (14,664 in the build of 74f0874). Eight SRAMs. The partition's logic came to three times its estimate, mostly the four complex multiplier lanes, as the specification's floorplan section gives | sign-off `synth_cells` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Plain channel between partitions, clock strip | at most 30 um; 40 um | 74f0874: north channel 29.76 um, strip 40.32 um; the north row's outer ends at the die edge (49.44 and 53.28 um) are printed, with the stem's reasons in the specification | `make physical-checks` |
| Partitions' starting utilization | 52% | 74f0874: 53.3% at placement, 56.7% after the tree and 56.9% at the end; the top's own 28.7% and 34.0% printed, since its spine is sized from its nets | `make physical-checks` |
| Scan shift through every chain | every chain shifts | 74f0874: PASS, 14,601 flops at the top, 3,222 in the partition | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | 74f0874: PASS, 71,858,292 shapes | `make physical-checks` |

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
  clock arrives 0.036 to 0.082 ns before its capture registers, flat at the
  slow corner (`runs/sram_read_clock_attempt.rst`; figures of this build).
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

- Flat clock skew (0.793 ns against 0.7 ns). The latest sinks are the
  configuration decoder's CRC registers. Their clock gate hung on one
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
- Clock trunk stubs off Metal4 and Metal5: 8 of 193 partition and 4 of 226
  top trunk nets. The trunks are routed first, alone on Metal4 and Metal5,
  and held while the rest is routed, at both levels and in every ECO
  (`runs/clock_trunks_in_flow.rst`, four attempts recorded with
  `runs/clock_trunk_route_trial.rst`). Those left are trunks routed again
  after other nets, on Metal2 to Metal5: those that lost their wire in an
  antenna round and those that the partition's ECO made or changed at the
  SRAM read clocks.
- Sign-off of this RTL's layout (f196686). The partition misses setup by
  0.059 ns on 5 `partner_out_q` endpoints. The top misses by 0.467 ns at
  the partitions' `partner_in` ports, has 12 pins over the slew limit and
  one net over the antenna ratio. The setup miss comes about because the partition's setup there
  grew by 0.58 ns while its own input budget stayed looser than the top
  delivers. It needs that budget derived from the top's exchange arrival
  and a new build of both levels (`runs/pairing_build.rst`).
- Repeated dropouts at 200 symbols of skew: each break for absence leaves
  16 to 20 words in the waiting stream's buffer, which reads at the source
  rate never drain, so a second dropout can overflow (design review P3, a
  listed expected failure of the model's tests).
- With coupling 15 to 20 dB under the noise, a dense own mode beside a QPSK
  or 16-QAM partner adds a little gradient noise (design review P4).
- The own checks on this RTL's layout: the clock report and flat timing
  ran (skew 0.740 ns, `func` setup -0.739 ns). The trunks, scan shift, IR
  split, the top's extra DRC and strict antenna deck have not run on it.
  The figures of the items below come from the build of 74f0874.
- Strict antenna deck over the top: `net1523` reaches the southwest
  partition's `config_address[2]` at a ratio of 267.6. Its diode beside the
  pin joins the net only through a Metal5 hop, so at Metal4 the gate inside
  the partition is unprotected. It needs a diode or a layer change in the
  top's ECO and a new route, not yet done (`runs/top_drc_antenna.rst`).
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
its bad input. It passed on a clean clone of f7fbde7 in 965 s on 15 cores; the commit after it changes only this line.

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
