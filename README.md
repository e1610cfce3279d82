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

Final layout of release 1.5.2 by unit (run 21, north up, `make layout-picture`), with the 44 spare-cell islands framed in white and the 16 revision cells in red.

## 1 Status

The block is **signed off** as release 1.5.2 (commit `2ef57eb3bdba`;
later commits change the testbench, planted faults and documents, and no
RTL, constraint or layout input). The figures below come from run 21,
the whole sign-off with `--record` of that layout (final DEF SHA-256
`9067d65d4c9da52e...`), which gave
`SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record`
and `whole sign-off: every step passed` for the own checks. A fresh clone of
`d870819` (the build inputs) with an empty build folder and an empty home
folder rebuilt that DEF byte for byte, and `make signoff
SIGNOFF_FLAGS=--release` on `2ef57eb3bdba` in that clone, which lies
beside the working checkout, gave
`SIGNOFF PASS fme: 31 passed; not applicable: frozen, antenna, levels`
with every own check passing (`runs/17_release_1_5_2.rst`).
Later commits add a testbench test of the scorer conversion's rounding
edge (`coef_edges`, specification 10) and two planted faults; RTL and layout
are unchanged. Run 22, `make signoff` on `b4223ff` with the layout rebuilt
from the committed files (final DEF byte for byte run 21's), gave
`SIGNOFF PASS fme: 31 passed; not applicable: frozen, antenna, levels`
(record 17 of 17, faults 28 of 28) and `whole sign-off: every step passed`,
with every figure below unchanged (`runs/18_coef_edges.rst`).
The static drop is now analysed with each M7 strap fed at its two ends, as
the chip's grid can feed it. The limit holds on the workload (1.63%), but
the grid misses the sizing condition it was chosen by (10.54%), which is
listed in `signoff/pending` as a project item (specification 8.5). Figures
that involve the SRAM macros rest on their typical-only Liberty and are
estimates.

The targets are listed below against the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, workload at TT | at most 48.0 mW (locked goal) | 41.3 mW (release 1.5.1: 41.2 mW, release 1.4: 59.6 mW) | sign-off power |
| Placed power against release 1.3 | at least 11.6 mW lower before routing | 17.60 mW lower (13.07 against 30.67 mW, release 1.5.1's placement, not run on run 21) | `make placed-power` |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +29.2 ps (scorer lane), +18.2 ps on the reset path to `hom_valid` | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +4.9 ps (FF, `kp_tdata[176]`), +14.3 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift, setup and hold | 0 ps | +756 ps, +4.9 ps | sign-off slack |
| Macro clock gates | arrival and slew of release 1.4's buffer, no hold cell on a macro input | leads of 27 to 68 ps at SS and 20 to 45 ps at FF, no hold cell on the 1,360 macro inputs | `4_cts_tree.txt`, `make hold-census` |
| Macro accesses | as scheduled per keypoint, hypothesis and frame end (specification 8.10) | banks and position macros exact, list macros within the frame-end allowance, in 10 runs; register group clocks equal to their loads | extra bench of sign-off, `tools/access_sim.sh` |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench |
| Release 1.4's function with its testbench | bench passes, planted faults fail | 16 of 16 items, 28 of 28 faults fail (run 22) | sign-off bench, faults |
| Scorer conversion's rounding edge (specification 5.5) | a negative coefficient at an odd multiple of the unit converts exactly, at an odd multiple of half the unit one unit down | `coef_edges` passes, and fails with the sticky bit one place early (5 inliers against the model's 4) or one place late (4 against 5) | sign-off bench, faults |
| Estimator edges (specification 5.1, 5.6) | a result at MAX_ITER after a rejected hypothesis, no hypothesis left over for the next frame, with one and two lanes | both tests pass with one and two lanes, and fail on release 1.5.1's scorer at 109 and 88 records (two lanes: 217, 218 and 175, 176) | sign-off bench, `make estimator-sim` |
| Spare cells | 1% to 3% of placed cells, each logic cell within 30 um of an island | 1,540 (2.84%) in 44 islands, worst 26.4 um | `make check-spares` |
| Revision in metal | the ID reads the moved bit | 0x464D4503, 0x464D4502 with bit 0 moved | `make revision-sim` |
| Abstract of release 1.4 | pins, shapes, order and outline equal | 702 pins and 898 shapes equal | `make check-pins` |
| Placed cells | about 50,000 (estimate), limit 100,000 | 54,230 | flow report |
| Outline | 3:1, die 44,250 to 44,300 um2 | 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Final utilization | 50% at the start | 52.9% | flow report |
| SLVT share | at most 25% | 8.6% | `make vt-share` |
| Clock latency and skew, `core_clk` at SS | port registers within 55.6 ps | 287.5 ps, 8.3 ps at port registers | sign-off clocks |
| Static IR drop, each M7 strap fed at its two ends | at most 3% per rail | 1.63% VDD and VSS on the workload (sign-off), 2.07% by the flow; **10.54% VDD, 10.65% VSS at the grid's sizing condition (open)** | sign-off ir, `make ir-drop` |
| DRC, LVS, routing | clean | no error beyond the stock markers | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7%, 99.3% | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Further mutant draws, seeds 2 to 6 | 26 of 30, 14 of 20 in control | 26 to 29 of 30, 19 to 20 of 20 (run 22's testbench on run 21's RTL, the same survivors as with run 21's) | `make mutant-draws` |
| Equivalence | equivalent | proved against the synthesized netlist, and against the RTL for 8,931 of 9,964 next states (the rest in 64 random runs) | sign-off equiv, rtl |
| Scan chains | 8, by location, of the recorded lengths | 8 of 8 shift correctly | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Flow timing against sign-off | within a few ps | every set of the worst 100 endpoints passed | `make timing-compare` |
| Timing views against sign-off | each port group within 5 ps | within 5 ps at SS and FF in both modes | `make check-views` |

## 2 Releases

Releases are named by commit, and the repository carries no tags. Each
release is rebuilt in a fresh clone with `git checkout` of its commit and
the make target of its row, as listed below.

| Release | Layout | Commit | Setup, SS | Hold, FF | Power, TT | Record | Rebuilt by |
|---|---|---|---|---|---|---|---|
| 1.0 | run 7 | `5c71e782b893` | +22.7 ps | +3.3 ps | 59.6 mW | `08_release.rst` | `make signoff` |
| 1.1 | run 11 | `8b310cfb1199` | +21.0 ps | +5.1 ps | 59.6 mW | `10_release.rst` | `make signoff` |
| 1.2 | run 12, ECO on run 11 | `822994fab81d` | +21.0 ps | +5.1 ps | 59.6 mW | `11_release_1_2.rst` | `make eco-layout` (`make signoff` for 1.1 and 1.2) |
| 1.3 | run 13 | `9dd496735c94` | +22.3 ps | +5.2 ps | 59.6 mW | `12_release_1_3.rst` | `make signoff` |
| 1.4 | run 14, metal-only ECO on run 13 | `6e9c2b83b5ce` (release run on `743547de39c8`) | +22.3 ps | +5.2 ps | 59.6 mW | `13_release_1_4.rst` | `make eco-layout` (`make signoff` for 1.3 and 1.4) |
| 1.5 | run 19 | `78aa8848dcf4` (release run on `95ce39598b95`) | +12.4 ps | +5.1 ps | 40.9 mW | `15_release_1_5.rst` | `make signoff` |
| 1.5.1 | run 20 | `ce16fa896ab0` | +25.9 ps | +5.0 ps | 41.2 mW | `16_release_1_5_1.rst` | `make signoff` |
| 1.5.2 | run 21 | `2ef57eb3bdba` | +18.2 ps | +4.9 ps | 41.3 mW | `17_release_1_5_2.rst` | `make signoff` |

Setup is sign-off's worst, ports included. Release 1.0 was signed off on
the kit's extraction rules read on the seven-metal technology, 4.1% under
the layout's capacitance (section 3.1 of `doc/integration.rst`). The ECO
stages, patches and sign-off configurations of releases 1.2 and 1.4 are
kept at their own commits, not in this checkout. The release runs of
releases 1.0 to 1.3 were recorded in later commits, so the records named
are those in `runs/` of this checkout, which keeps a record of every run
that decided something (table in `runs/runs.rst`).

## 3 Open items

- The grid misses its own sizing condition with the straps fed at their ends: 10.54% on VDD and 10.65% on VSS at 88.8 mW, against 3% (`signoff/pending`). The current of the dense logic runs along the M5 and M7 straps to the die edges, and no strap change within the pins and outline reaches 3% by the estimate of specification 8.5.
- The flow's drop on the workload (2.07%) reads higher than sign-off's (1.63%) with the same feed points; the difference was not followed up.
- Mutant survivors were argued through the RTL, not proved. Seed 3 meets its bar with nothing to spare, and 6:107 (the park of a rejected solve never firing) changes only how long an estimation takes, within the bound of specification 5.7, which no test can catch from the specification.
- Each estimator edge test hits its edge at one record count of its sweep for each lane count, so a change of the solver's or scorer's cycle timing could move it out of the sweep unnoticed. The out-of-order evaluation below MAX_ITER and the left-over hypothesis with the output register full are not tested.
- `coef_edges` places its record only for an h11, h12, h21 or h22 on the conversion's rounding edge; the edges of h13, h23, h31 and h32 are not tested, and the two-lane build does not run the test.
- The two-lane runs are an own check (`make estimator-sim`): sign-off's mutant runs flatten the design and cannot set the lane count.
- The macro clock gate checker, the test-mode bench and the access and load checks do not count at a release or run on netlists; sign-off's mutant runs do not carry the register load check, so 2:92 survives there.
- The access check leaves out the two runs whose core resets cut frames, and its frame-end allowance for the list macros is derived, not proved.
- In silicon the fabric can answer the core's configuration request during a core reset, because the need and free levels cross on separate synchronizers, so `kp_tready` can rise from the fourth edge after any core reset (interface specification 1); `core_reset_hold` assumes otherwise and zero-delay simulation cannot show it.
- The ingest's cell counts (768 flops, 0.80 mW) stay on the free clock. One set of extraction rules serves both corners, and the macros' Liberty is typical only.
- The flow's port slack reads lower than sign-off's (`make timing-compare` adds the clock spread back), and the hand-off SDC check and the view check print different sign-off slacks for some input groups.
- `make check-stack-rc` and `make placed-power` were not run on run 21. DRC ran on 97 of the die's 481 windows, and `lock` applies only in a checkout placed beside the locked files.

## 4 Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
installed sign-off command `signoff` and the implementation tools listed in
`tools/README.rst`. Only SIGNOFF PASS from `signoff` counts as signed off.
`build/` is best a link to a folder outside the checkout. The main commands
are listed below.

| Command | What it does |
|---|---|
| `make place` (also `make`) | synthesis, stack derivation, floorplan, grid, scan, placement and ECO islands in `build/fme/` |
| `make cts route hold slew final gds views` | clock tree, routing, hold repair, slew behind hold delay cells, final layout, GDS and timing views |
| `make signoff` | every stage, the whole sign-off and the own checks (`signoff run signoff/fme.toml` runs the sign-off alone) |
| `make handoff`, `make update-handoff` | hand-off views with `SHA256SUMS` in `build/fme/handoff/`, and the committed copies in `handoff/` |
| `make equivalence check-floorplan check-spares check-sources scan-shift vt-share xcheck unit estimator-sim revision-sim` | equivalence of the placed netlist with the RTL, own checks (`check-sources`: sign-off's feed points at both ends of every M7 strap), unit testbenches, the estimator edge tests with one and two lanes and the revision read |
| `make check-pins check-views check-handoff-sdc check-stack-rc` | abstract against release 1.4's, views and hand-off SDC against sign-off, stack rules against the kit's |
| `make hold-census timing-compare ir-drop gds-layers clock-tree check-final-floorplan` | reports and checks of the final layout beside sign-off's |
| `make placed-power`, `make mutant-draws` | placed power on the workload at TT, and sign-off's mutants with seeds 2 to 6 (about 30 minutes) |
| `make check-faults`, `make layout-picture` | each own check on its bad input, and the picture above |
| `bash .ci/run` | continuous integration |
