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

The routed top of the build of 36ce09b (signed off at both levels): four
partitions around the spine, the stem down to the configuration pins in
the south, and the clock strip in the west.

## Current build

**Both levels of the build of 36ce09b are signed off.** `signoff run` gives
SIGNOFF PASS at each level: the partition with 29 checks (setup +0.115 ns,
hold +0.039 ns, 50.16 mW), the top with 30 checks (setup +0.078 ns, hold
+0.098 ns, 220.20 mW); each was run with `--record`, whose record
check is then not applicable (`runs/signoff.csv`). The partition is built
again through its ECO on the stages of 6eae644, and the top from synthesis
on it (`runs/sram_read_clock_rebuild.rst`):

- **R10.** The partition's ECO chooses the SRAM read clock's leaf, an
  optional third buffer and the stage before the SRAM pin from the routed
  arrivals, and the new cells join the pin channel's fence. Flat, at the
  slow corner, every input buffer's `B_CLK` stands 0.014 to 0.045 ns and
  every tap SRAM's `A_CLK` 0.002 to 0.073 ns before its capture registers
  (0.107 and 0.142 ns in 600d887).
- **Antenna diodes at the partition pins.** The top's global route stage
  puts the diode of each partition input on the nearest row beside its pin,
  clear of the partition; put on the pin itself, it had joined the nearest
  fence and been legalized there (300 of 452 over 20 um from their pins in
  600d887), joined to the net only through a higher metal. The strict antenna deck over the whole top finds
  no marker (24 in 600d887).
- **A last ECO pass on the routed top** (`flow/top/eco_fix.tcl`), on the
  parasitics extracted after the ECO's second round. Built through that
  round, the top missed sign-off by -0.053 ns (`u_config_decoder/header_q[3]`
  to `state_q[5]`, through three delay cells of hold repair) and left two
  nets over the antenna ratio. The pass shortens delay cells on paths with
  under 0.05 ns of setup while hold stays at 0.1 ns at the top alone and at
  0.05 ns at the flat reference, gives a register still under that flat
  hold a buffer before its D pin where setup allows
  (`u_config_decoder/s_axis_tready`), and puts the diode of a net still
  over the ratio after the top's antenna round under the net's longest
  wire (`tracker_head_mode[15]`, whose diode legalization had put 63.9 um
  from its gate). A trunk left beside the pass's new wires is routed again alone.

Not mended in this build, each with its figure in the table and in
`signoff/pending`: the flat `core_clk` skew (1.279 ns against 0.7 ns,
behind the useful skew that meets setup into the exchange's rescale
registers) and the clock trunks' segments off Metal4 and Metal5.

## Targets and measured results

Slow corner unless named. Every figure comes from the build of 36ce09b
(`runs/sram_read_clock_rebuild.rst`): `signoff run` at both levels, and every
own check on its layout (`make level-slew`, `make flat-timing`, `make
clock-report`, `make physical-checks`, `make scan-shift`, `make fourstate`,
`make top-extra-drc`, `make top-strict-antenna`). Where a figure misses its
target, the row also gives the best figure listed before and its build:
600d887 is the build signed off before this one (`runs/sign_off_both_levels.rst`),
fccf3c6 the last one whose pair controller has neither the backlog nor the
measuring unpaired reads (`runs/pairing_closure.rst`), and 74f0874 the build
before that.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.56% and 97.01%, top 98.95% and 97.80% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 20 of 20, top 26 of 30 and 18 of 20 (survivors in `doc/verification.rst`) | sign-off `mutants` |
| Combiner round and saturate, exchange rescale, frame counters' increment | equal to the specification's form, to the one-cycle rescale, to the value plus one | proved for every input | `make logic-proofs` |
| Gate-level simulation | every run passes | passes at both levels | sign-off `gatesim` |
| Routed timing, sign-off `slack` | met, both modes, every corner | partition setup +0.115 ns, hold +0.039 ns; top setup +0.078 ns, hold +0.098 ns | sign-off `slack` |
| Slew and capacitance against the Liberty and the design's 0.9 ns, clock pins against 150 ps at the typical corner, port skew | as named | met at both levels: sign-off's `electrical` and `clocks` pass; what they hold the clock network to is in the row below | sign-off `electrical`, `clocks` |
| Clock-path slew at every clock pin, the ports included | 0.35 ns, the constraints' clock-path limit | no pin over at either level, mode or corner; the closest `eco_leaf_repeater_1/A` at 0.285 ns (partition) and `clkbuf_0_rx_clk/A` at 0.279 ns (top) | `make level-slew` |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs`, `routing` |
| Kit's extra DRC rules over the top's own rows and 20 um into each partition | no marker | PASS, no marker of 272 rules; the partitions deeper than 20 um are judged by their own sign-off | `make top-extra-drc` |
| Antenna | every net under the ratio | pass at both levels. The top's check cannot judge a net that enters a partition, since the partitions' abstract has no gate area | sign-off `antenna` |
| Antenna of the whole top with the partitions' gates, strict copy of the kit's deck | no net over 200 (220 may stand) | PASS, no marker of 31 rules (24 markers at three input buffers of `u_polarization3` in 600d887, whose diodes stood up to 125 um from the partition pins) | `make top-strict-antenna` |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | partition 0.09% (VDD) and 0.10% (VSS), top 0.22% (VDD) and 0.26% (VSS); 0.31% on VDD and 0.36% on VSS in all | sign-off `ir`, `make physical-checks` |
| Power, workload | recorded, no limit | partition 50.16 mW, top 220.20 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | insertion 4.317 ns; skew 1.279 ns (MISS), from `u_polarization2`'s reference store to the rescale registers of carrier 0, behind the useful skew that meets setup from the scale table; fast corner 2.006 and 0.658 ns. Listed before: 0.793 ns (74f0874), 0.820 ns (fccf3c6), 1.250 ns (600d887) | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | met in every partition: the input buffer's `B_CLK` 0.014 to 0.045 ns and the tap SRAM's `A_CLK` 0.002 to 0.073 ns before their capture registers (fast corner 0.004 to 0.013 ns and 0.008 to 0.031 ns); 0.107 and 0.142 ns in 600d887 | `make clock-report` |
| Flat timing across the levels | met | met in both modes: `func` setup +0.047 ns (slow, `u_polarization1` reference store), hold +0.039 ns at the fast corner (`u_config_decoder/s_axis_tready`); `shift` setup +5.760 ns, hold +0.039 ns | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | partition 13 of 202 trunk nets with segments off them beyond 2 um of pin access; top 24 of 289, and 4 top trunks without the double rule (MISS). Most are nets that an ECO made or changed (clock port buffers, SRAM leaves and the read clock's third buffers, tree repeaters, skew buffers, and `core_clk_delay_0_net`, which the last ECO pass routed again alone), which the trunk sessions route with the other nets in place, on Metal2 to Metal5. Listed before: 8 of 193 and 4 of 226 (74f0874, whose databases are gone, so its figure under the corrected count cannot be given), 8 of 194 and 9 of 257 (fccf3c6), 12 of 200 and 15 of 287 (600d887) | `make physical-checks` |
| Size | about 75,000 cells and eight SRAMs as placed (16,000 cells estimated a partition, 11,000 at the top) | 47,969 synthesized cells a partition (44,797 logic cells against a ceiling of 48,000), 17,879 at the top; eight SRAMs. The partition's logic came to three times its estimate, mostly the four complex multiplier lanes, as the specification's floorplan section gives | sign-off `synth_cells` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Plain channel between partitions, clock strip | at most 30 um; 40 um | north channel 29.76 um, strip 40.32 um; the north row's outer ends at the die edge (49.44 and 53.28 um) are printed, with the stem's reasons in the specification | `make physical-checks` |
| Partitions' starting utilization | 52% | 54.2% at placement, 56.2% after the tree, 56.5% at the end (PASS, band 47% to 57%). The top's own 32.8% at placement and 39.5% at the end are printed, since its spine is sized from its nets | `make physical-checks` |
| Scan shift through every chain | every chain shifts | PASS at both levels | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | PASS, 72,635,079 shapes, none off the grid outside the kit's SRAM cells | `make physical-checks` |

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
- The partition's ECO set each SRAM read clock back by a fixed leaf and
  stage (`runs/sram_read_clock_attempt.rst`), which met R10 in fccf3c6
  (0.037 to 0.092 ns) and missed it in 600d887; the current build chooses
  the cells on the routed arrivals (below).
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
- Slow sources under skew (design review P5): an unpaired read of a stream
  whose partner holds for it measures the backlog, so the pair forms with
  both demodulators at 28 or 31.5 Msym/s under up to 200 symbols of skew
  either way. Case `slow_sources_skew` (fails on the RTL of 2e39ac4), the
  rewritten `hold_wait_backlog` and 38 new model tests
  (`runs/slow_pairing.rst`).
- The partition's clock transition: the read side's `memory_address`
  leaf, whose registers stand across the tap SRAM from its buffer, gets an
  `sg13g2_buf_16` at its registers in the ECO, and the partition of 124c078
  gives SIGNOFF PASS.
- The top's setup from the scale table into the exchange: the ECO adds
  useful-skew buffers on the routed parasitics.
- Clock-path slew at both levels' clock ports and the partition's tree
  (`runs/clock_port_slew.rst`): each level's ECO puts an `sg13g2_buf_16`
  beside each clock pin, and the partition's ECO gives tree loads over
  0.30 ns a repeater at their centre; `make level-slew` checks every clock
  pin of both levels against the constraints' clock-path limit.
- The trackers' frame counters increment through a prefix tree
  (`rtl/top/prefix_increment.sv`, proved by `make logic-proofs`).
- The top of the current RTL signed off (600d887, `runs/sign_off_both_levels.rst`):
  the top's ECO takes out hold delay cells behind input ports that cost
  setup, meets the flat clock reference at the configuration inputs with
  delay cells before their registers, and routes a short's nets again, its
  trunk alone after them. Flat timing is met in both modes.
- R10 in the flow (36ce09b, `runs/sram_read_clock_rebuild.rst`): the
  partition's ECO chooses the SRAM read clock's cells on the routed
  arrivals, and the top is built again from synthesis on that partition.
  Every SRAM read clock pin stands 0.002 to 0.073 ns before its capture
  registers, flat, at the slow corner.
- The strict antenna deck over the whole top (36ce09b): the partition
  inputs' diodes stand beside their pins, and the last ECO pass puts the
  diode of a net still over the ratio under its longest wire.
- A last ECO pass on the routed top (`flow/top/eco_fix.tcl`): delay cells
  shortened on paths that miss setup, while hold stays met at the top
  alone and at the flat reference; a buffer before a register still under
  the flat reference's hold; trunks beside its new wires routed again
  alone.

Open (the own checks' items are also in `signoff/pending`, with figures and causes):

- Flat clock skew: 1.279 ns against 0.7 ns at the slow corner (0.793 ns
  listed for 74f0874, 0.820 ns for fccf3c6, 1.250 ns for 600d887). The
  latest sinks are the rescale registers of carrier 0, behind the useful
  skew that meets setup from the scale table (five buffers on each rescale
  gate's clock in the tree stage, and three more on each of carrier 0's
  two in the ECO); the earliest are a partition's reference store. Without that
  skew the path into the rescale registers misses setup (-0.481 ns in the
  tree stage's reading); a mend needs the exchange's path shortened, which
  this build does not do.
- Clock trunk stubs off Metal4 and Metal5: 13 of 202 partition and 24 of
  289 top trunk nets, and 4 top trunks without the double rule (8 of 193
  and 4 of 226 listed for 74f0874, 12 of 200 and 15 of 287 for 600d887).
  Most are nets that an ECO made or changed, which the trunk sessions
  route on Metal2 to Metal5 with the other nets in place.
- Flat hold at the configuration inputs is met by +0.039 ns at
  `u_config_decoder/s_axis_tready`, whose `sg13g2_buf_1` before its D pin
  is the longest delay its setup allows.
- Design review P6: in the model, a stream that stops with a frame start
  among its last words while its partner reads on can later pair it with
  the partner's frame eight frames on. Not run on the RTL, and no rule yet.
- With coupling 15 to 20 dB under the noise, a dense own mode beside a QPSK
  or 16-QAM partner adds a little gradient noise (design review P4).
- Review C16: the requirements name a one-cycle shift-and-add rescale, and
  the exchange now saturates after its register. The owner has not yet
  confirmed that reading.

## Known issues

Items of `make signoff` that `signoff/pending` does not name, by the names
that their reports give them (build of 36ce09b): none. `signoff run` passes at
both levels, and the items reported on the clean checkout of fba09ef
(`ratsnake_xpic:slack:setup/func/slow_1p08V_125C`, the records, and
`xpic_polarization:electrical:slew/func/slow_1p08V_125C` and
`.../shift/...` against the clock-path limit) are met: setup +0.078 ns at
the top, the records written by this build's `signoff run --record` at both
levels, and no clock pin over 0.35 ns in `make level-slew`. The own checks
that miss are the open items above, each in `signoff/pending`: the flat
`core_clk` skew of `make clock-report` and the trunks of `make
physical-checks`.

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
drawing-grid check on their bad inputs, which must fail, the proofs of the
combiner's round and saturate, of the exchange rescale and of the frame
counters' prefix incrementer, each also on its bad input, and the slew
check of `make level-slew` on its bad input. It passed on a clean clone of 7b55b08 (the design files of 36ce09b) in 613 s on 15 cores; the commits after it change only documents.

| Target | What it does |
|---|---|
| `make bench`, `make cases`, `make fourstate` | every testbench run; the cases from the model; the four-state run |
| `make polarization-final`, `make top-final` | each level to its final database, netlist, parasitics and GDS |
| `make polarization-eco`, `make top-eco` | repair and rerouting on the routed database, in the chain at both levels |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the own checks |
| `make scan-shift`, `make flat-timing`, `make level-slew`, `make clock-report`, `make physical-checks` | the own checks on the routed levels |
| `make top-extra-drc`, `make top-strict-antenna`, `make top-checks-sample` | the kit's extra DRC rules over the top's own rows and the strict antenna deck over the whole top, from its GDS and outside CI; both decks on their bad input |
| `make views`, `make timing-reports`, `make clock-trunk-report` | hand-off views in `build/handoff/`, flat timing reports of both modes, the trunk report of both levels |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), ImageMagick (`convert`,
pictures only), the IHP SG13G2 PDK (`$PDK_ROOT`) and Python 3 with pytest.
`build/` holds every result and is not committed.
