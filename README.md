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

Every figure below comes from the closure build: the partition from the
design files of 94dbbd0 (`polarization_closure` in `runs/runs.csv`) and the
top from those of 3fb11a6 (`top_closure_drivers`), each judged by a whole
`signoff run --record`, and the own checks on the same databases. The
commits after 3fb11a6 change only documents, run records and
`signoff/pending`.

**The design is not signed off.** Both levels go to GDS through the
project's own flow, and both whole sign-off runs are OPEN:

- partition: 26 checks passing, with antenna, slack and electrical open
  (`runs/closure_partition_rebuild.rst`);
- top: 27 checks passing, with slack, electrical and levels open
  (`runs/closure_top_rebuild.rst`).

Every open item stands in `signoff/pending` with its figure and cause.
Release 1.0 (tag `v1.0`, design files of 8de905f) keeps its own records in
`runs/release.rst`, and the integration notes still describe that build.

## Targets and measured results

Slow corner unless named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 4.0 cycles per symbol | 4.00 | bench `workload` |
| Partner loop, combiner to combiner | at most 4 cycles, across mode switches | 4 in every run with traffic | bench |
| Coverage, lines and branches | 90% | partition 98.26% and 96.53%, top 98.56% and 97.15% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 at both levels | sign-off |
| Gate-level simulation | every run passes | passes at both levels | sign-off `gatesim` |
| Setup and hold after the tree | met | partition -0.69 and +0.05 ns, top -0.50 and +0.05 ns, estimated (setup MISS) | tree stage logs |
| Routed timing, sign-off `slack` | met, both modes, every corner | partition `func` setup -0.391 ns (138 endpoints), top -0.401 ns (42); hold met at both; `shift` met in the partition, top removal -0.012 ns at the fast corner (MISS) | sign-off |
| Slew, capacitance, clock transition, port skew | Liberty and SDC; 150 ps on clock pins; 0.5 ns | partition 12 slew pins, no capacitance pin, clocks met; top 23 slew pins at the slow corner (worst 0.962 ns), clocks met (MISS) | sign-off |
| DRC and LVS | clean | clean at both levels (partition with the kit's extra rules) | sign-off |
| Antenna | every net under the ratio | partition 2 nets (MISS), top none | sign-off |
| Static IR drop | 2.0% partition and 1.0% top, 3% per rail | partition 0.10% and 0.10%, top 0.34% and 0.26%; 0.44% on VDD and 0.36% on VSS in all | `make physical-checks` |
| Power, workload | recorded, no limit | partition 57.7 mW, top 247.1 mW | sign-off `power` |
| `core_clk` insertion and skew, flat | 4.6 ns and 0.7 ns | 4.495 ns; skew 1.501 ns (MISS) | `make clock-report` |
| SRAM clock against its capture registers (R10) | no later, within 0.1 ns | 0.212 and 0.222 ns early (MISS) | `make clock-report` |
| Flat timing across the levels | met | `func` setup -0.465 ns, hold +0.010 ns; `shift` setup met, removal -0.256 ns (MISS) | `make flat-timing` |
| Clock trunks on Metal4 and Metal5 at double width | all trunk length | 116 of 183 and 178 of 248 trunk nets with stubs off them (MISS) | `make physical-checks` |
| Die | about 1.3:1, at most 6,480,000 um2 | 2880.96 x 2249.10 um (1.281:1), 6,479,567 um2 | fixed at RTL freeze |
| Channels and clock strip | at most 30 um; 40 um | north channel 29.76 um, strip 40.32 um; north row's outer ends 49.44 and 53.28 um (MISS) | `make physical-checks` |
| Starting utilization | 52% | partition 53.7% at placement, 57.1% after the tree and 57.3% at the end; top 28.0% and 32.8%; the stem 52.8% (MISS) | `make physical-checks`, top floorplan log |
| Scan shift through every chain | every chain shifts | PASS, 14,529 flops at the top, 3,216 in the partition | `make scan-shift` |
| Four-state after reset | no control output unknown | PASS | `make fourstate` |
| Drawing grid outside the kit's SRAM cells | every vertex on the 5 nm grid | PASS, 71,946,505 shapes | `make physical-checks` |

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
- In the top: routing, DRC (kit main rules), LVS, antenna, grid, IR drop,
  hold in `func`, clock transition and port skew, and the die goal pass.
- Hand-off: `make views` (all 22 views pass their check), `make
  timing-reports` and `make clock-trunk-report` on the closure build and on
  the release build (`runs/handoff_views.rst`, `runs/timing_reports.rst`,
  `runs/clock_trunks.rst`).

Open, with figures and causes in `signoff/pending` and the records named:

- Partition setup (-0.391 ns), now the canceller combiner into
  `partner_out`: 6.2 ns of logic on mostly single-strength cells, which the
  ECO sizes only where a cell moves less than 10 um. 12 slew pins, 5 of them
  on one net whose driver lies 245 um from its loads, and 2 antenna nets
  whose diodes could not be legalized within 20 um of the gate
  (`runs/closure_partition_rebuild.rst`).
- Top setup (-0.401 ns), from a partition's `partner_out_mode` into the
  exchange rescale registers, where the ECO sends back 28 of its 88 resized
  cells; shift removal at the top's own reset synchronizer (-0.012 ns); 23
  slew pins on scattered nets (`runs/closure_top_rebuild.rst`).
- Flat clock skew (1.501 ns), which the exchange's useful skew causes: its
  rescale path holds 6.4 ns of logic from the partner's mode, and moving the
  scale lookup into the partition changes the partition's pins
  (`runs/closure_top.rst`). R10 (each SRAM clock 0.21 to 0.22 ns early),
  the flat `shift` removal at the top's reset synchronizer, the trunk stubs,
  and the utilization and channels that the T floorplan sets.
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
drawing-grid check on their bad inputs, which must fail. It passed on a
clean clone of db9f8c3 in 728 s on 15 cores, and the commits after it change
only documents.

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
