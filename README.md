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

The picture is the final layout of run 5 (north up), drawn from its DEF by
`make layout-picture`: SRAM macros in dark grey, the Hamming slices in light
blue beside their banks, the ingest in orange, match select and position
store in green, match list and sampler in yellow, the solver in vermilion,
the scorer in pink, the output in blue, the configuration logic in lavender,
and cells that carry no unit's name (flattened glue, repair and hold
buffers) in mid grey.

## Status

The block is **signed off**: `make signoff` rebuilt the layout of commit
`ef6ea30` (run 5), and the whole run of the installed `signoff` command on
it, with the configuration of commit `7c2a01a`, gave `SIGNOFF PASS` (29
passed), with the project's own checks passing on the same layout. Only SIGNOFF PASS from the `signoff` command counts as signed off.
One target of the plan that the command does not judge is missed: the
placed cell count (see the open items). The RTL is frozen at its state of
commit `95cdb11`, and the outline is fixed in the Makefile.
`runs/05_hold_delay_cells.rst` holds the run record and excerpts of the
sign-off report, and `runs/signoff.csv` holds its figures.

The table gives the targets against the measured results of run 5 (layout
of commit `ef6ea30`); the source column names the report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +37.9 ps worst slack (port `hom_valid`), +121 ps register to register | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +10.6 ps worst (FF, scan path) | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +814 ps setup, +10.6 ps hold | sign-off slack |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Placed cells | about 50,000 | **58,602**, 17% over (47,930 after synthesis, 5,893 hold cells) | sign-off report |
| Outline | 3:1 | core 358.02 x 119.34 um, die 364.50 x 121.50 um | sign-off report |
| Starting / final utilization | 50% | 49.5% / 53.6% | floorplan check / sign-off report |
| SLVT share | at most 25% | 13.4% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 290 ps latency, 21.1 ps skew, 7.4 ps at port registers | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.22% VDD and VSS (fed over the M7 straps) | sign-off ir |
| Power, workload at TT | reported | 59.9 mW (46.5 mW in the macros) | sign-off power |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Equivalence, final netlist to synthesis and RTL | equivalent | proved to the synthesized netlist; to the RTL, outputs, clocks, resets and macro inputs proved, 8,923 of 9,951 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl |
| Scan chains | 8, by location | 8 of 8 shift correctly on the final netlist | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Hand-off views | equal to the layout's | LEF and Liberty (SS, FF) equal to the rebuilt ones | sign-off rebuilt |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

### Open items

- The placed count, 58,602, is 17% over the planned about 50,000 cells
  (`signoff/pending`, `placed_cells`). The excess is hold cells on the
  keypoint inputs, whose minimum input delay is 0, on short scan paths and
  at the early-clocked macro inputs, and repair buffers.
- The limits file plans 100,000 cells, where the specification plans about
  50,000 (section 8.3); `signoff/pending` lists it (`planned_size`), and
  the block is held to the specification's figure by its own count.
- The kit has one set of extraction rules, so the slow and fast corners read
  the same wire parasitics.
- The flow's own routed timing reads 60 to 80 ps more pessimistic than
  sign-off's on the reset-gated ports `kp_tready` and `hom_valid`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fme.sv` is the top |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, macro models, unit testbenches |
| `doc/` | specification, interface specification, design review record |
| `flow/` | constraints, stack derivation, floorplan, grid, scan, placement, clock tree, routing and views |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the solver schedule generator |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | the four-state reset check and the bad inputs that each own check must fail on |
| `handoff/` | LEF abstract and Liberty views of the final layout, generated by `make views handoff` |

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan and placement into `build/fme/` |
| `make equivalence` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan scan-shift vt-share xcheck` | the project's own checks |
| `make cts route final gds views` | clock tree, routing, final layout, GDS and hand-off views |
| `make handoff` | copies of the abstract and timing views for `handoff/` |
| `make gds-layers clock-tree` | layers of the GDS, clock tree report of the final layout |
| `make layout-picture` | the unit map above, from the final DEF |
| `make signoff` | every stage to the GDS and views, the whole sign-off, then the project's own checks on the final layout |
| `signoff run signoff/fme.toml` | the whole sign-off alone |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/` holds the views that chip integration reads, generated by
`make views handoff` from the final layout: the LEF abstract on the
seven-layer stack (every layer up to M7 blocked, supply pins on the M7
straps) and the Liberty timing views at SS and FF, each written in a session
with only its own corner loaded and from the functional SDC without its
driving cells. Sign-off holds them equal to the views of the layout that it
checks (`rebuilt`). The netlist, the SPEF, the GDS and the SDCs are built
into `build/fme/final/` and `build/fme/views/` by the same command, and are
not committed because of their size.
