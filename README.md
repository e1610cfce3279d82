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

![Unit map of the placed block](doc/fme_layout.png)

The picture is the placed block (north up): SRAM macros in dark grey, the
Hamming slices in light blue beside their banks, the ingest in orange, the
solver in vermilion, the scorer in pink, the configuration logic in lavender.

## Status

The block is **not signed off**. The RTL, its testbench, the reference model
and the flow through placement are complete and pass their checks. The clock
tree, routing, GDS and the whole sign-off run are in progress, and
`signoff/pending` lists what is open. Only SIGNOFF PASS from the `signoff`
command counts as signed off.

The table below gives the targets against the measured results. Figures come
from commit `6445c37` (bench, coverage and mutants from the sign-off command;
placement from the flow's reports).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +3.2 ps worst slack after placement | flow, placement |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | not measured yet (no clock tree) | |
| Fabric clock | 2.5 ns | met after placement | flow, placement |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Placed cells | about 50,000 | 51,644 (taps left out) | flow, placement |
| Outline | 3:1 | core 358.02 x 119.34 um (3.000) | flow, floorplan |
| Starting utilization | 50% | 49.5% | flow, floorplan |
| SLVT share | at most 25% | 8.5% | `make vt-share` |
| Static IR drop | at most 3% per rail | 2.7% VDD, 2.6% VSS (estimate, SS, vectorless) | flow, placement |
| Line and branch coverage | at least 90% | 99.5% lines, 98.9% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 95.0% | sign-off mutants |
| Equivalence, placed scan netlist to RTL | equivalent | equivalent | `make eqcheck` |
| Shapes above M7 | none | not measured yet (no GDS) | |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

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

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan and placement into `build/fme/` |
| `make eqcheck` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan scan-shift vt-share xcheck` | the project's own checks |
| `make cts route final gds views` | clock tree, routing, final layout, GDS and hand-off views |
| `signoff run signoff/fme.toml` | the whole sign-off |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.
