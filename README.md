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

The routed top of the build of 6eae644 (not signed off): four partitions around the spine,
the stem down to the configuration pins in the south, and the clock strip
in the west.

## Current build

This build answers the sign-off run of fba09ef from a clean checkout, which
failed on items that `signoff/pending` did not name
(`runs/clock_port_slew.rst`):

- **Clock-path slew at the clock ports.** The partition's `rx_clk` pin
  drove a long wire to the tree's root buffer with the specified
  `sg13g2_buf_2` driver, 0.390 ns at the pin and 0.393 ns at
  `clkbuf_0_rx_clk/A` against the constraints' 0.35 ns clock-path limit, and
  the input buffer SRAM's write clock leaf and branch stood at 0.387 and
  0.382 ns; the top's `rx_clk` pin stood at 0.568 ns. `signoff run` does not
  judge these pins, and OpenSTA holds them to the 0.9 ns design limit, so
  the new own check `make level-slew` walks every clock network against the
  constraints' clock-path limit, at both levels, modes and corners (its bad
  input `tests/cases/clock_port_slew` runs in CI). Each level's ECO now puts
  an `sg13g2_buf_16` beside each clock pin, and the partition's ECO gives
  tree loads over 0.30 ns a repeater at their centre. Partition of 6eae644:
  no clock pin over the limit in any mode or corner, the closest
  `eco_leaf_repeater_1/A` at 0.280 ns (slow corner).
- **Setup into the trackers' frame counters** (-0.389 ns in the build here,
  -0.0077 ns in a run of fba09ef on another machine): the 32-bit increment mapped to a carry
  chain. It is now a prefix AND tree with kept levels
  (`rtl/top/prefix_increment.sv`), proved equal to the value plus one by
  `make logic-proofs`.
- **Records**: `runs/signoff.csv` held the figures of fccf3c6. It now holds
  those of this build, written by `signoff run --record`.

**The partition of 6eae644 is signed off and the top is not.** Partition:
`signoff run --record` gives SIGNOFF PASS with 29 checks, setup +0.115 ns,
hold +0.038 ns, 50.18 mW. Top of 6eae644 on that partition: the frame
counters meet setup and `make level-slew` finds no clock pin over the limit
(closest 0.286 ns), but `signoff run` fails `slack`, setup -0.066 ns on one
endpoint, `m_axis_cfg_tready` to `u_config_decoder/word_select_q[6]`, behind
the 0.60 ns hold delay cell `hold3349` that the tree stage's hold repair put
on the shared input (the decoder's input registers are clocked 0.32 ns
before the top's mean arrival, the cause of the flat hold item too), and
`routing` on one Metal2 short, `clknet_0_clonenet_1_g_stream[0].u_output_edge/data_clock`
to `net413` at 2859.84, 1158.78 um, which `lvs` reports too; its other 27
checks pass (`signoff run --record`). The four nets that the route stage of
102e022 and of fba09ef left inside the partitions did not recur.

The last build that `signoff run` passed at both levels is that of the
design files of fccf3c6, whose pair controller has neither the backlog nor
the measuring unpaired reads (`runs/pairing_closure.rst`). Release 1.0
(tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`.

## Targets and measured results

Slow corner unless named. A row that names 6eae644 comes from the build of
the current RTL and flow (`runs/clock_port_slew.rst`): `signoff run` at both
levels, `make level-slew`, `make flat-timing` and `make clock-report` ran on
it; `make physical-checks`, `make scan-shift`, `make fourstate` and the
top's extra decks did not, so their rows keep the builds they name. A row
that names 124c078 (partition) or 102e022 (top) comes from the build before
(`runs/slow_pairing.rst`), whose top is not signed off. A row that names
fccf3c6 comes from the last build signed off at both levels, whose pair
controller has no backlog (`runs/pairing_closure.rst`), one that names
f196686 from that RTL's first build, and one that names 74f0874 from the
build before, whose RTL has the five faults. The function rows come from
the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.56% and 97.01% (124c078), top 98.95% and 97.80% (102e022) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 20 of 20 (124c078), top 26 of 30 and 18 of 20 (127e8c7; the prefix incrementer changed the draw, `doc/verification.rst`) | sign-off |
| Combiner round and saturate, exchange rescale | equal to the specification's form and to the one-cycle rescale | proved for every input, and over time with the register | `make logic-proofs` |
| Gate-level simulation | every run passes | passes at both levels (6eae644; 124c078 and 102e022; fccf3c6) | sign-off `gatesim` |
| Routed timing, sign-off `slack` | met, both modes, every corner | 6eae644: partition +0.115 ns and +0.038 ns; top -0.066 ns setup on 1 endpoint (MISS, `m_axis_cfg_tready` to the decoder), hold +0.100 ns. fba09ef built anew: top -0.389 ns (`frame_count[30]`, MISS). fccf3c6: partition +0.055 and +0.055 ns, top +0.043 and +0.100 ns | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | 124c078 and 102e022: met at both levels. fccf3c6: met. 42cf9e7: partition 9 clock pins at 183 ps (MISS) | sign-off |
| Clock-path slew at every clock pin, the ports included (own check) | 0.35 ns, the constraints' clock-path limit | 6eae644 partition: none over in either mode or corner, the closest 0.280 ns; top: none over, the closest 0.286 ns. fba09ef: partition 4 pins over, up to 0.393 ns, top 3, up to 0.575 ns (MISS) | `make level-slew` |
| DRC and LVS | clean | 6eae644: partition passes both; top passes `drc` and fails `lvs` and `routing` on one Metal2 short (MISS). 102e022: top failed on four nets inside the partitions' blockages. fccf3c6: pass at both levels | sign-off |
| Kit's extra DRC rules over the top's own rows and 20 um into each partition | no marker | 102e022: PASS, no marker of 272 rules (fccf3c6 too); the partitions deeper than 20 um are judged by their own sign-off | `make top-extra-drc` |
| Antenna | every net under the ratio | 124c078 and 102e022: pass at both levels. The top's check cannot judge a net that enters a partition, since the partitions' abstract has no gate area | sign-off |
| Antenna of the whole top with the partitions' gates, strict copy of the kit's deck | no net over 200 (220 may stand) | 102e022: PASS, no marker of 31 rules. fccf3c6: 31 markers from 200.1 to 200.6 (MISS) | `make top-strict-antenna` |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | fccf3c6: partition 0.14% (VSS) and 0.11% (VDD), top 0.33% (VDD) and 0.24% (VSS); 0.44% on VDD and 0.39% on VSS in all | sign-off `ir`, `make physical-checks` |
| Power, workload | recorded, no limit | 6eae644: partition 50.18 mW, top 220.27 mW; fccf3c6: 56.58 and 243.7 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | 6eae644: 4.303 ns, skew 1.244 ns (MISS), the latest sinks the rescale registers of carrier 0 behind their useful skew; fast corner 1.976 and 0.614 ns. 102e022: 1.225 ns. fccf3c6: 0.820 ns. 74f0874: 0.793 ns | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | 6eae644: the input buffer's `B_CLK` 0.107 ns and the tap SRAM's `A_CLK` 0.142 ns before their capture registers at the slow corner (MISS). 102e022: up to 0.148 ns. fccf3c6: 0.037 to 0.092 ns | `make clock-report` |
| Flat timing across the levels | met | 6eae644: `func` setup +0.037 ns and `shift` met at the slow corner; hold -0.072 ns on 9 of the configuration decoder's `in_data_q` registers at the fast corner in both modes (MISS). 102e022: hold -0.055 ns on 5. fccf3c6: met | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | 124c078: 11 of 197 partition trunk nets with stubs off them; 102e022: 15 of 273 top trunk nets, 4 without the double rule (MISS). fccf3c6: 8 of 194 and 9 of 257; 74f0874: 8 of 193 and 4 of 226 | `make physical-checks` |
| Size | about 75,000 cells and eight SRAMs as placed (16,000 cells estimated a partition, 11,000 at the top) | 47,969 synthesized cells a partition (44,797 logic cells against a ceiling of 48,000); the top 17,879 (6eae644, whose frame counters' prefix trees keep their levels; 16,884 in 102e022, 16,353 in fccf3c6). Eight SRAMs. The partition's logic came to three times its estimate, mostly the four complex multiplier lanes, as the specification's floorplan section gives | sign-off `synth_cells` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Plain channel between partitions, clock strip | at most 30 um; 40 um | fccf3c6: north channel 29.76 um, strip 40.32 um; the north row's outer ends at the die edge (49.44 and 53.28 um) are printed, with the stem's reasons in the specification | `make physical-checks` |
| Partitions' starting utilization | 52% | 124c078: 54.2% at placement, 56.2% after the tree and 56.5% at the end (PASS); fccf3c6: 57.6% and 57.8% (MISS). The top's own 31.9% at placement is printed, since its spine is sized from its nets | `make physical-checks` |
| Scan shift through every chain | every chain shifts | 124c078 and 102e022: PASS. fccf3c6: PASS, 14,923 flops at the top, 3,268 in the partition | `make scan-shift` |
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
  useful-skew buffers on the routed parasitics, and the top of 102e022
  meets setup (+0.071 ns) and every check but the three below. The strict
  antenna deck over the whole top now finds no marker.

- Clock-path slew at both levels' clock ports and the partition's tree
  (`runs/clock_port_slew.rst`): each level's ECO puts an `sg13g2_buf_16`
  beside each clock pin, and the partition's ECO gives tree loads over
  0.30 ns a repeater at their centre; `make level-slew` checks every clock
  pin of both levels against the constraints' clock-path limit.
- The trackers' frame counters increment through a prefix tree
  (`rtl/top/prefix_increment.sv`, proved by `make logic-proofs`).

Open (the own checks' items are also in `signoff/pending`, with figures and causes):

- The top of the current RTL (6eae644) is not signed off: `slack` fails by
  0.066 ns on one endpoint, `m_axis_cfg_tready` to
  `u_config_decoder/word_select_q[6]`, behind the tree stage's 0.60 ns hold
  delay cell on the shared input, and `routing` on one Metal2 short at
  2859.84, 1158.78 um (`runs/clock_port_slew.rst`). The mend for the first
  is to move that hold delay from the shared input to the short paths'
  registers, or to clock the decoder's input registers at the mean arrival.
  The four nets that the route stage of 102e022 left inside the partitions
  did not recur in this build.
- Flat clock skew: 1.244 ns against 0.7 ns at the slow corner in the build
  of 6eae644 (1.225 ns in 102e022, 0.793 ns listed for 74f0874, 0.820 ns for
  fccf3c6). The latest sinks are the
  rescale registers of carrier 0, behind the useful skew that meets setup
  from the scale table.
- R10 at the slow corner: the partition's SRAM read clocks stand up to
  0.142 ns before their capture registers (6eae644), against 0.1 ns, since its tree
  takes `sg13g2_buf_8` (0.037 to 0.092 ns in the build of fccf3c6).
- Flat hold at the fast corner: -0.072 ns on 9 of the configuration
  decoder's input registers (6eae644), against the flat clock reference (the top's
  own sign-off reads +0.100 ns).
- Clock trunk stubs off Metal4 and Metal5 (build of 102e022; not measured
  on 6eae644): 11 of 197 partition and 15 of
  273 top trunk nets, and 4 top trunks without the double rule (8 of 193
  and 4 of 226 listed for 74f0874, whose databases are gone, so its figure
  under the check's corrected count cannot be given).
- Design review P6: in the model, a stream that stops with a frame start
  among its last words while its partner reads on can later pair it with
  the partner's frame eight frames on. Not run on the RTL, and no rule yet.
- With coupling 15 to 20 dB under the noise, a dense own mode beside a QPSK
  or 16-QAM partner adds a little gradient noise (design review P4).
- Review C16: the requirements name a one-cycle shift-and-add rescale, and
  the exchange now saturates after its register. The owner has not yet
  confirmed that reading.

## Known issues

Items that `make signoff` fails on and that `signoff/pending` does not name,
by the names that the sign-off report gives them (build of 6eae644):

| Item | State |
|---|---|
| `ratsnake_xpic:slack:setup/func/slow_1p08V_125C` | MISS, -0.066 ns on 1 of 4262 endpoints, `m_axis_cfg_tready` to `u_config_decoder/word_select_q[6]`. The miss reported on fba09ef (`frame_count[0]` to `frame_count[30]`, -0.0077 ns there, -0.389 ns in the build here) is mended |
| `ratsnake_xpic:routing:rules/Short/Metal2`, `ratsnake_xpic:routing:shorts` | MISS, 1 short, `clknet_0_clonenet_1_g_stream[0].u_output_edge/data_clock` to `net413` at 2859.84, 1158.78 um |
| `ratsnake_xpic:lvs:shorts` | MISS, the same short as under `routing` |
| `ratsnake_xpic:record:*` | mended: recorded from this build by the top's `signoff run --record` (`runs/signoff.csv`), which gives SIGNOFF FAIL with 27 checks passing and `routing`, `lvs` and `slack` failing |
| `xpic_polarization:record:*` | mended: recorded from this build (`runs/signoff.csv`) |
| `xpic_polarization:electrical:slew/func/slow_1p08V_125C`, `xpic_polarization:electrical:slew/shift/slow_1p08V_125C` | mended: `make level-slew` finds no clock pin over 0.35 ns (closest 0.280 ns); 4 over on fba09ef, up to 0.393 ns |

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
check of `make level-slew` on its bad input. It passed on a clean clone of ac6cac2 in 1307 s on 15 cores; the commits after it change only documents and run records.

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
