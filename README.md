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

The routed top: four partitions around the spine, the stem down to the
configuration pins in the south, and the clock strip in the west.

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design files (RTL, constraints and flow)
are those of commit 8de905f, and the commits after it up to the tag change
only documents, run records and `signoff/pending`. Every figure below comes
from that build (`polarization_digits` and `top_digits` in `runs/runs.csv`)
and its sign-off runs.

**The design is not signed off.** Both levels go to GDS through the
project's own flow, and both whole sign-off runs are OPEN:

- partition: 26 checks passing, with antenna, slack and electrical open;
- top: 26 checks passing, with antenna, slack, clocks, electrical and levels
  open.

`signoff run --release` fails at both levels on exactly those items
(`runs/release.rst`). Every open item stands in `signoff/pending` with its
figure and cause.


A partition trial after the release (branch `partition-closure`, `runs/closure_partition_channel.rst`) reached sign-off setup -0.451 ns, 20 slew pins and 2 antenna nets, against -0.696 ns, 252 and 6 on the release. It is not on main, and the figures in this README are still those of the release build (design files of 8de905f).

## Targets and measured results

Slow corner unless named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.26% and 96.53%, top 98.55% and 97.15% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 at both levels | sign-off |
| Gate-level simulation | every run passes | passes at both levels | sign-off `gatesim` |
| Setup and hold after the tree | met | partition -0.69 and +0.05 ns, top -0.62 and +0.05 ns, estimated (setup MISS) | tree stage logs |
| Routed timing, sign-off `slack` | met, both modes, every corner | partition `func` setup -0.696 ns (109 endpoints), top -0.745 ns (85); hold and `shift` met at both (MISS) | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | partition 252 slew and 7 capacitance pins, clocks met; top 80 slew pins, 206.9 ps on one clock pin, `core_clk` port skew 0.541 ns (MISS) | sign-off |
| DRC and LVS | clean | clean at both levels (partition with the kit's extra rules) | sign-off |
| Antenna | every net under the ratio | partition 6 nets, top 3 nets (MISS) | sign-off |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | partition 0.10% and 0.11%, top 0.29% and 0.23%; 0.39% on VDD and 0.34% on VSS in all | `make physical-checks` |
| Power, workload | recorded, no limit | partition 57.8 mW, top 246.9 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | 4.398 ns; skew 1.393 ns (MISS) | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | 0.220 and 0.222 ns early (MISS) | `make clock-report` |
| Flat timing across the levels | met | `func` setup -0.745 ns, hold +0.034 ns; `shift` setup met, removal -0.341 ns (MISS) | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | 124 of 183 and 161 of 232 trunk nets with stubs off them (MISS) | `make physical-checks` |
| Die | about 1.3:1 | 2880.96 x 2249.10 um (1.281:1) | fixed at RTL freeze |
| Channels and clock strip | at most 30 um; 40 um | north channel 29.76 um, strip 40.32 um; north row's outer ends 49.44 and 53.28 um (MISS) | `make physical-checks` |
| Starting utilization | 52% | partition 57.0% after the tree and 57.2% at the end, top 27.9% and 32.6% (MISS) | `make physical-checks` |
| Scan shift through every chain | every chain shifts | PASS, 10 chains, 14,521 flops | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | PASS, 71,885,992 shapes | `make physical-checks` |

## Status

Closed:

- Specification, interface, integration notes, design review, reference
  model and the RTL of both levels at full size.
- A self-checking testbench of 12 runs, all passing, with coverage and
  mutants above their bars at both levels, the response latency (4 cycles)
  and the partner loop (4 cycles) checked.
- Constraints by mode, both levels to GDS with their post-route ECOs, the
  whole sign-off at both levels, and the own checks.
- In the partition: routing, DRC (kit deck with its extra rules), LVS, grid,
  IR drop, hold, shift mode and clock transition pass.
- Hand-off: `make views`, `make timing-reports` and `make clock-trunk-report`
  on the release build (`runs/handoff_views.rst`, `runs/timing_reports.rst`,
  `runs/clock_trunks.rst`).

Open, with figures and causes in `signoff/pending` and the records named:

- Partition setup (-0.696 ns) and slew (252 pins) on the nets between the
  pin channel and the logic under the tap SRAM, and 6 antenna nets. Buffers
  at the tap SRAM's corners gave -0.417 ns and 187 slew pins, but the ECO
  then routed two of their nets across the SRAM, so they are out again
  (`runs/closure_partition_digits.rst`).
- Top setup (-0.745 ns), where the ECO sends back 93 of its 177 resized
  cells that legalization would move over 10 um, 80 slew pins, port skew,
  one clock pin and 3 antenna nets (`runs/closure_top.rst`).
- Flat clock skew (1.393 ns), which the exchange's useful skew causes: its
  rescale path holds 6.4 ns of logic from the partner's mode, and moving the
  scale lookup into the partition changes the partition's pins
  (`runs/closure_top.rst`). R10 (each SRAM clock 0.22 ns early), the flat
  `shift` removal at the top's reset synchronizer, the trunk stubs, and the
  utilization and channels that the T floorplan sets.
- Surviving mutants, each argued in `doc/verification.rst`.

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
drawing-grid check on their bad inputs, which must fail. It passed on a clean clone of 2dc30f4 in 471 s on 15 cores, and the
commits after it change only documents.

| Target | What it does |
|---|---|
| `make bench`, `make cases`, `make fourstate` | every testbench run; the cases from the model; the four-state run |
| `make polarization-final`, `make top-final` | each level to its final database, netlist, parasitics and GDS |
| `make polarization-eco`, `make top-eco` | repair and rerouting on the routed database, in the chain at both levels |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the own checks |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make physical-checks` | the own checks on the routed levels |
| `make views`, `make timing-reports`, `make clock-trunk-report` | hand-off views in `build/handoff/`, flat timing reports of both modes, the trunk report of both levels |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), ImageMagick (`convert`,
pictures only), the IHP SG13G2 PDK (`$PDK_ROOT`) and Python 3 with pytest.
`build/` holds every result and is not committed.
