# fme: feature matcher and homography estimator

`fme` matches the keypoints of each camera frame against those of the
previous frame and estimates the homography between the two frames, for one
camera pipeline of a stabilization SoC. Keypoints arrive over AXI4-Stream, one
288-bit beat each, and are matched by Hamming distance on a 16 x 8 grid held
in four 256x256 SRAM banks. A PROSAC sampler, a four-point solver on one FP32
fused multiply-add and an inlier scorer turn the match list into nine FP32
coefficients, which leave on a valid/ready port. Configuration is AHB-Lite on
a separate 400 MHz clock. The block is implemented flat on ASAP7 with a
seven-layer stack (M1 to M7) at 900 MHz.

![Unit map of the final layout](doc/fme_layout.png)

The picture is the final layout of run 11 (north up), drawn from its DEF by
`make layout-picture`: SRAM macros in dark grey, the Hamming slices in light
blue beside their banks, the ingest in orange, match select and position
store in green, match list and sampler in yellow, the solver in vermilion,
the scorer in pink, the output in blue, the configuration logic in lavender,
and cells that carry no unit's name (flattened glue, repair and hold
buffers) in mid grey.

## Release 1.1

Release 1.1 is the layout of run 11. It keeps the RTL and netlist of
release 1.0 and changes its hand-off: the extraction rules of the
seven-layer stack are now those of sign-off, the flow and the hand-off
views, every bus stands in index order along its edge, and the hold cells
of the keypoint inputs are chosen on routed wires (`runs/09_release_1_1.rst`).
The layout was built from commit `48c430b`, and its whole sign-off with
`--record` (recorded in `bdc49ab`) gave

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `8b310cf` with an
empty build folder rebuilt every stage, wrote the same final DEF byte for
byte as the recorded run (SHA-256 `1b28bb229573...`), and gave

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, faults

with every own check passing. The flow took about 16 minutes and the
whole run 40 minutes (`runs/10_release.rst`).

Only SIGNOFF PASS from the installed `signoff` command counts as signed
off. The hand-off views are built by `make handoff` into
`build/fme/handoff/` with their SHA-256 sums: GDS, LEF abstract, Liberty at
SS and FF, the scan-inserted netlist, SPEF, the SDC of each mode with every
port budget resolved, the stack derivation script and the derived
technology LEF. The LEF and Liberty are also committed in `handoff/`. How to
place, supply, time and test the block is in `doc/integration.rst`.

The releases are listed below.

| Release | Layout | Commit | Setup, SS | Hold, FF | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | run 7 | `5c71e78` | +22.7 ps | +3.3 ps | 52,902 | `runs/08_release.rst` |
| 1.1 | run 11 | `8b310cf` | +21.0 ps | +5.1 ps | 52,861 | `runs/10_release.rst` |

Release 1.0 was signed off with the kit's extraction rules read on the
seven-metal technology, which read 4.1% less capacitance than the layout
has (section 3.1 of `doc/integration.rst`). Its figures in the table are
those of that reading. Release 1.0 is built again by checking out its
commit.

Sign-off reported four checks as not applicable:

| Check | Reason |
|---|---|
| `frozen` | the configuration freezes no file, so nothing is held against a frozen copy |
| `antenna` | the ASAP7 kit has no antenna rules |
| `levels` | no macro is a hardened block with a GDS and no netlist, so there is one level |
| `faults` | no fault is listed for the run; the project's own checks are held to their bad inputs by `make check-faults` |

In the recording run `record` is not applicable too, because that run
writes `runs/signoff.csv` instead of comparing with it.

## Status

The block is **signed off** and released as release 1.1. The whole
sign-off of the layout of run 11 gave `SIGNOFF PASS` with an empty
`signoff/pending`, recorded in `runs/signoff.csv`. The RTL is frozen at its
state of commit `95cdb11`, and the outline is fixed in the Makefile.

The table gives the targets against the measured results of run 11; the
source column names the report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +21.0 ps worst slack (register to register), +34.1 ps at the ports | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +5.1 ps worst (FF, scan input), +22.2 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +800 ps setup, +5.1 ps hold | sign-off slack |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Placed cells | about 50,000 estimated; 52,861 planned in specification section 8.3 | 52,861 (47,930 after synthesis, 497 hold cells); limit 100,000 | sign-off report, `scripts/cell_breakdown.py` |
| Outline | 3:1, die 44,250 to 44,300 um2 | core 358.02 x 119.34 um, die 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Starting / final utilization | 50% | 49.5% / 52.6% | floorplan check / sign-off report |
| SLVT share | at most 25% | 5.9% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 297 ps latency, 24.1 ps skew, 6.9 ps at port registers | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.22% VDD, 0.28% VSS (fed over the M7 straps) | sign-off ir |
| Power, workload at TT | reported | 59.6 mW (46.5 mW in the macros) | sign-off power |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Equivalence, final netlist to synthesis and RTL | equivalent | proved to the synthesized netlist; to the RTL, outputs, clocks, resets and macro inputs proved, 8,925 of 9,951 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl |
| FP32 FMA unit tests | sticky bit decides more than one case | 240,049 operations in 13 classes; the sticky bit alone decides 5,053 cases with the addend below the product and 4,998 with the product below the addend | `make unit` |
| Scan chains | 8, by location | 8 of 8 shift correctly on the final netlist | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Pin order | every bus in index order on its edge | 10 of 10 buses, the AHB-Lite port in one run | `make check-floorplan` |
| Extraction rules of the stack | same R and C as the kit's, within 0.5% | -0.04% capacitance, resistance equal | `make check-stack-rc` |
| Hand-off views | equal to the layout's, self-contained, as sign-off times the ports | LEF and Liberty equal to the rebuilt ones; both SDCs plain and within 0.1 ps of sign-off, every Liberty port group within 2.5 ps | sign-off rebuilt, `make check-handoff-sdc check-views` |
| Flow timing against sign-off | within a few ps | worst 100 register endpoints within 0.14 ps, ports within 0.9 ps with the spread added back | `make timing-compare` |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates. `runs/09_release_1_1.rst` explains the extraction rules, the
flow's timing against sign-off, the pin order and the hold cells.

### Open items

- The kit has one set of extraction rules, so the slow and fast corners read
  the same wire parasitics.
- The extractor reads M7 wires as the top metal of the seven-metal
  technology, which changes the capacitance of 1,973 nets by up to 3.8%
  against the kit's rules on the kit's own technology (-0.04% in all).
- The router's timer charges the spread between early and late clock
  arrival at a port's reference register on port paths (45.8 ps at SS),
  which sign-off's timer does not. The flow's own port slack reads that much
  lower, and `make timing-compare` adds it back.
- The setup repairs time gate inputs that carry one signal as switching
  together, which reads some paths up to 27 ps slower than sign-off.
- The repairs at the tree and at global route take any buffer as a hold
  cell (77 buffers, 27 of them BUFx4).
- The Liberty views cover the functional mode only.
- Sign-off's RTL check proves 8,925 of 9,951 next states, and compares the
  rest in random runs.
- DRC ran on 97 of the die's 481 windows, as the sign-off command draws
  them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fme.sv` is the top |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, macro models, unit testbenches |
| `doc/` | specification, interface specification, integration notes, design review record |
| `flow/` | constraints, stack derivation, floorplan, grid, scan, placement, clock tree, routing and views |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the solver schedule generator |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | generators of the bad inputs of the project's own checks (`cases/`), and the four-state reset testbench (`xcheck/`) |
| `handoff/` | LEF abstract and Liberty views of the final layout, generated by `make views handoff` |

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan and placement into `build/fme/` |
| `make equivalence` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan scan-shift vt-share xcheck unit` | the project's own checks and the unit testbenches |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make cts route hold final gds views` | clock tree, routing, hold repair on the routed layout, final layout, GDS and hand-off views |
| `make handoff` | every hand-off view in `build/fme/handoff/` with SHA256SUMS; `make update-handoff` renews the committed LEF and Liberty |
| `make check-handoff-sdc` | hand-off SDC read with only Liberty, netlist and SPEF, against the mode's SDC and sign-off's port timing |
| `make check-views` | Liberty views read as a chip-level check reads them, every port group against sign-off's port timing |
| `make check-stack-rc` | the final DEF extracted with the stack's rules against the kit's rules on the kit's technology |
| `make hold-census timing-compare ir-drop` | hold cells by endpoint class, endpoint timing and static drop beside sign-off's |
| `make gds-layers clock-tree` | layers of the GDS, clock tree report of the final layout |
| `make layout-picture` | the unit map above, from the final DEF |
| `make signoff` | every stage to the GDS and views, the whole sign-off, then the project's own checks on the final layout |
| `signoff run signoff/fme.toml` | the whole sign-off alone |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/` holds the LEF abstract on the seven-layer stack (every layer up
to M7 blocked, supply pins on the M7 straps, which run from edge to edge)
and the Liberty timing views at SS and FF, each written in a session with
only its own corner loaded and from the functional SDC without its driving
cells, on the hand-off SPEF. Sign-off holds them equal to the views of the
layout that it checks (`rebuilt`). `make handoff` gathers them with the GDS, the scan netlist,
the SPEF, the SDC of each mode, the stack derivation script and the derived
technology LEF in `build/fme/handoff/`. The SDCs are written by the layout
tool on the final layout with every port budget resolved to a value and a
reference pin, so they need no other file. The SPEF is extracted from the
final DEF as sign-off extracts it, with the stack's rules. The GDS, netlist and SPEF are not
committed because of their size. `doc/integration.rst` gives the abstract,
the timing, resets, power and test of the block for integration.
