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

## Current build

Every figure below comes from the build of this session's closure work: the
partition from the design files of 0bc6cd2 (`polarization_outputs` in
`runs/runs.csv`) and the top from those of dd723e1 (`top_rtl`), each judged
by a whole `signoff run --record`, and the own checks on the same databases.
The commits after dd723e1 change only documents, run records and
`signoff/pending`.

**The design is not signed off.** Both levels go to GDS through the
project's own flow, and both whole sign-off runs are OPEN:

- partition: 27 checks passing, with slack (1 endpoint, -0.085 ns) and
  electrical (19 slew pins) open (`runs/closure_partition_rtl.rst`);
- top: 26 checks passing, with slack, clocks, electrical and levels open
  (`runs/closure_top_rtl.rst`).

Every open item stands in `signoff/pending` with its figure and cause.
Release 1.0 (tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`, and the integration notes still describe that build.

## Targets and measured results

Slow corner unless named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.28% and 96.58%, top 98.57% and 97.18% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 19 of 20, top 27 of 30 and 19 of 20 | sign-off |
| Combiner round and saturate | equal to the specification's form | proved for every input at widths 37 and 28 | `make logic-proofs` |
| Gate-level simulation | every run passes | passes at both levels | sign-off `gatesim` |
| Setup and hold after the tree | met | partition -0.20 and +0.05 ns, top -0.63 and +0.05 ns, estimated (setup MISS) | tree stage logs |
| Routed timing, sign-off `slack` | met, both modes, every corner | partition `func` setup -0.085 ns (1 endpoint), top -0.307 ns (51, all into exchange rescale registers); hold met at both; `shift` met in the partition, top removal -0.086 ns at the fast corner (MISS) | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | partition 19 slew pins, no capacitance pin, clocks met; top 6 slew pins at the slow corner (worst 1.031 ns), 4 rx_clk pins at 155.94 ps at the typical corner, port skew met (MISS) | sign-off |
| DRC and LVS | clean | clean at both levels (partition with the kit's extra rules) | sign-off |
| Antenna | every net under the ratio | met at both levels | sign-off |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | partition 0.09% and 0.13%, top 0.23% and 0.24%; 0.31% on VDD and 0.37% on VSS in all | `make physical-checks` |
| Power, workload | recorded, no limit | partition 56.9 mW, top 243.2 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | 4.120 ns; skew 1.122 ns (MISS); fast corner 1.852 and 0.506 ns | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | 0.212 and 0.231 ns early (MISS) | `make clock-report` |
| Flat timing across the levels | met | `func` setup -0.373 ns, hold +0.026 ns; `shift` setup met, hold -0.618 ns at the partitions' rx reset synchronizers, removal -0.292 ns (MISS) | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | 116 of 191 and 166 of 220 trunk nets with stubs off them (MISS) | `make physical-checks` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Channels and clock strip | at most 30 um; 40 um | north channel 29.76 um, strip 40.32 um; north row's outer ends 49.44 and 53.28 um (MISS) | `make physical-checks` |
| Starting utilization | 52% | partition 53.3% at placement, 56.7% after the tree and 56.9% at the end; top 28.0% and 32.8%; the stem 52.8% (MISS at the top) | `make physical-checks`, top floorplan log |
| Scan shift through every chain | every chain shifts | PASS, 14,553 flops at the top, 3,222 in the partition | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | PASS, 71,674,805 shapes | `make physical-checks` |

## Status

Closed:

- Specification, interface, integration notes, design review, reference
  model and the RTL of both levels at full size.
- A self-checking testbench of 12 runs, all passing, with coverage and
  mutants above their bars at both levels, the response latency (4 cycles)
  and the partner loop (4 cycles) checked.
- Constraints by mode, both levels to GDS with their post-route ECOs, the
  whole sign-off at both levels, and the own checks.
- In the partition: routing, DRC (kit deck with its extra rules), LVS,
  antenna, grid, IR drop, hold, shift mode, clocks and utilization pass.
- In the top: routing, DRC (kit main rules), LVS, antenna, grid, IR drop,
  hold in `func`, port skew and the die goal pass.
- The canceller's rescale controls and combiner (85b8f4e): the partition's
  failing endpoints went from 138 to 1, and the top's config decoder paths
  from 9 of its failing endpoints to none (f11ab35).
- Hand-off: `make views`, `make timing-reports` and `make
  clock-trunk-report` run on this build and on the release build
  (`runs/handoff_views.rst`, `runs/timing_reports.rst`,
  `runs/clock_trunks.rst`; the records' figures are from the builds they
  name).

Open, with figures and causes in `signoff/pending` and the records named:

- Partition setup (-0.085 ns, 1 endpoint) behind the lane 1 multiplier,
  where the ECO sent back 2 of its 6 resized cells, and 19 slew pins on
  single-strength drivers (`runs/closure_partition_rtl.rst`).
- Top setup (-0.307 ns), every failing endpoint an exchange rescale
  register: the rescale holds about 6.5 ns of logic after the partition's
  half-period output budget, and splitting that boundary from the logic on
  its two sides is open (review C10). Shift removal at the top's own reset
  synchronizer (-0.086 ns), 6 slew pins in the stem, and 4 rx_clk pins
  over the clock transition limit at the typical corner on a leaf net that
  the tree builder stretched over 1 mm (`runs/closure_top_rtl.rst`).
- Flat clock skew (1.122 ns), which the exchange's useful skew causes, R10
  (each SRAM clock 0.21 to 0.23 ns early), the flat `shift` hold and
  removal at the reset synchronizers, the trunk stubs, and the top's
  utilization and channels that the T floorplan sets.
- Surviving mutants, each argued in `doc/verification.rst`.
- The integration notes still give the release build's figures.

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
combiner's round and saturate, also on its bad input. It passed on a clean
clone of 1974f16 in 592 s on 15 cores, and the commits after it change only
documents.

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
