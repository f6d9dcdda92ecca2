# Ratsnake-XPIC

Ratsnake-XPIC is the cross-polar interference canceller of a dual-carrier
microwave backhaul modem. Each of the two co-channel carriers arrives on both
polarizations, so the block carries four symbol streams of 35 Msym/s. Each
stream has a polarization partition (`xpic_polarization`: input buffer SRAM,
complex LMS canceller with 8 taps, slicer, error quantizer and per-mode tap
snapshots in a second SRAM), hardened once and placed four times under the
top level (`ratsnake_xpic`: frame and mode trackers, pair control, partner
exchanges, configuration packet port and register bank). The target is IHP
SG13G2 at 140 MHz at the slow corner with the long-life derates.

![Placed top level](doc/images/ratsnake_xpic_placed.png)

The placed top (2880.96 x 2249.10 um): the four partitions 2x2 around the
spine, the stem down to the configuration pins on the south edge, the clock
strip on the west side (`runs/top_placed_timing.rst`). The placed partition
is in `doc/images/xpic_polarization_placed.png`.

**The design is not signed off.** It has been taken to placement at both
levels. Clock trees, routing, GDS and the layout and timing sign-off checks
are not built yet.

## Targets and measured results

Figures come from the runs named, at the commits in `runs/runs.csv`. The bench,
mutant and early sign-off figures are from `make ci` on a clean clone of
commit 16e5c6f (16 minutes), repeated on 50f0d52 after the last change to the
scripts and cases. Placed timing is at the slow corner with ideal clocks, scan, clock
gates, 5% OCV, the 3% aging derate and 0.21 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 core_clk cycles per symbol | 4.00 | bench `workload`, CI sign-off at both levels |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench, every run |
| Partner transport | 2 cycles | checked by an assertion in the top RTL in `tests/bench/run_bench.sh` (built with `--assert`); not printed as a figure | bench |
| Partition setup, placed, `func` | no worse than -0.36 ns at placement | -0.096 ns, TNS -0.149 ns (two reference-store endpoints) | `runs/polarization_eighth_placement.rst` |
| Partition setup, placed, `shift` | 0 ns | +5.783 ns | same |
| Tap-0 path, two stages | met | +0.791 ns, +0.350 ns | same |
| SRAM reads (input buffer, tap SRAM) | met, no logic on the path | +0.809 ns, +0.835 ns | same |
| Partition global route after placement | no overflow | 36 overflows at the tap SRAM's east end | same |
| Top setup, placed, `func` | no worse than -0.36 ns at placement | -0.210 ns, TNS -4.936 ns (exchange rescale and lost-count read) | `runs/top_placed_timing.rst`, run `top_placed_port_buffers` |
| Top setup, placed, `shift` | 0 ns | +4.850 ns | same |
| Top global route after placement | no overflow | 0 | same |
| Die | about 1.3:1, 52% start | 2880.96 x 2249.10 um (1.281:1), 6.48 mm2 | `runs/top_spine_height.rst` |
| North channel, clock strip | at most 30 um; 40 um | 29.76 um; 40.32 um | `tests/flow/check_top_floorplan.py`, 58 of 58 checks pass in CI |
| Partition size | at most 48,000 logic cells (1.5 x 32,000) | 44,070 (NTAPS 8) | `runs/partition_ntaps_trial.rst` |
| Top size, own logic | at most 33,000 (1.5 x 22,000) | 10,389 | trial synthesis of the top |
| Starting utilization | 52% | 52.4% (partition) | `runs/polarization_eighth_placement.rst` |
| Port budgets, uncertainty, derates, transitions | as the locked limits | SDC held to them by `signoff --early`: PASS at both levels | CI |
| Static IR drop | 2.0% partition and 1.0% top share, 3% per rail | partition 1.93% (VSS, worst pin, typical corner estimate); top 1.36% on VDD and 3.2% on one VSS row of the stem (top cells only, before the tree) | `runs/polarization_eighth_placement.rst`, `runs/top_grid_drop.rst` |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | CI sign-off |
| core_clk insertion, skew | 4.6 ns, 0.7 ns | not measured, no clock tree yet | |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | not built | |
| Coverage | 90% of lines and branches | not measured | |

## Status

Closed:

- Specification, interface, design review table (`doc/`).
- Bit-exact reference model with unit tests, and the generated bench cases.
- RTL of both levels at full size, NTAPS set to 8 from trial synthesis.
- Self-checking testbench, 12 runs, all passing on the RTL, with the
  mutation check passing at both levels.
- Constraints by mode for both levels, held by `signoff --early`.
- Partition floorplan, power grid, scan and placement, within the placement
  stage's goal of -0.36 ns.
- Top floorplan (T spine, clock strip, partitions R0 north and MX south),
  power grid, scan and placement, within the placement stage's goal.

Open:

- Top setup at placement is -0.210 ns: the exchange's one-cycle rescale
  from the partitions' pins and the lost-count read into the response encoder.
- Top IR estimate 1.36% on VDD and 3.2% on one VSS row against its 1.0% share; the VSS cause is not settled.
- Clock trees, routing, GDS, hand-off views and a full sign-off run of
  either level. `make signoff` therefore fails today.
- Partition global route still has 36 overflows at the tap SRAM's east end.
- Coverage, gate simulation, equivalence, crossings and the project's own
  scripts for insertion, skew, clock trunks and flat timing.
- The partner dropout combined with 200 symbols of skew has no bench case yet
  (`doc/design_review.rst`, Q3).
- Mutants still surviving: see `doc/verification.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: word format, modes, arithmetic, pairing, resets, packets, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers and cycle rules of both levels |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | the testbench's runs and what each checks |
| `doc/model.rst` | the bit-exact reference model and the case generator |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
at both levels, the partition's flow through placement and its abstract, the
top's synthesis and placement, `signoff run --early` on the placed partition
and on the top's netlist, and the floorplan and scan checks of both levels,
four targets at a time. It takes about 16 minutes on 15 cores from a clean
checkout.

Other targets: `make bench` (every testbench run, Verilator), `make cases`
(regenerates `tests/cases/` from the model), `make polarization-place`,
`make top-place`.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`) and Python 3 with pytest. `build/`
holds every result and is not committed.
