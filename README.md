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

The picture is the final layout of release 1.5 (run 19, north up), drawn
from its DEF by `make layout-picture`: SRAM macros in dark grey, the
Hamming slices in light blue beside their banks, the ingest in orange,
match select and position store in green, match list and sampler in
yellow, the solver in vermilion, the scorer in pink, the output in blue,
the configuration logic in lavender, and cells that carry no unit's name
(flattened glue, repair and hold buffers) in mid grey. Each of the 45 ECO
islands of spare cells is framed in white, and the 16 revision cells
beside the configuration registers are drawn in red.

## Release 1.5

Release 1.5 brings the workload's power at TT from 59.6 mW to 40.9 mW
against the locked goal of at most 48.0 mW, on a new base with release
1.4's function and register map and the same outline, pins, abstract, grid
and macro placement (sections 8.6, 8.10 and 9 of `doc/specification.rst`,
`runs/15_release_1_5.rst`). Each SRAM macro is clocked through a clock gate
enabled by exactly its access, so the macros, which drew 2.42 mW each on
their clock pins whether accessed or not, now draw 3.8 mW by their Liberty
in all instead of 20.5 mW. The keypoint entries of the skid buffer, the
result register and the sample slots are clocked only on their loads. The
RTL is release 1.3's with release 1.4's patch folded in, the testbench is
release 1.4's, and the ID stays 0x464D4503. The ECO level of release 1.4
left main: release 1.4 is rebuilt from its own commit (tag `v1.4`, release
run on `743547d`).

The layout of commit `3e7e544` (final DEF SHA-256 `f240e36e9b9e...`) gave
in its whole sign-off with `--record` (run 19, whose figures `runs/signoff.csv` records)

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record

with an empty `signoff/pending`, the power goal met (40.917 mW), every
planted fault failing as it must (20 of 20), sign-off's own draw of
mutants at 29 of 30 and 20 of 20, and every own check passing (`whole
sign-off: every step passed`).

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `95ce395` with
an empty build folder and an empty home folder rebuilt the final DEF byte
for byte (SHA-256 `f240e36e9b9e...`) and gave

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels

with every recorded figure equal (`record` passed), sign-off's draw at 29
of 30 and 20 of 20 without the extra benches, and every own check passing
(`whole sign-off: every step passed`), in 1,981 s. `lock` is not
applicable there because the clone lies outside the workspace; in the
working checkout it passed. A first release run, on `683040b`, rebuilt the
same final DEF byte for byte and passed 29 checks, but its faults check
could not copy the project because the disk was full; the run above
followed on a cleared disk. CI in a clean clone of `95ce395` with an empty
home folder passed (14 passed, 0 failed, 7 minutes). Release 1.5 is
tagged `v1.5` at the commit that holds this paragraph, whose build inputs
are those of `95ce395`; the hand-off folder `build/fme/handoff/` holds
every view with its `SHA256SUMS`.

Only SIGNOFF PASS from the installed `signoff` command counts as signed
off.

### Releases

| Release | Layout | Tag and commit | Setup, SS | Hold, FF | Placed cells | Power, TT | Record | Rebuilt by |
|---|---|---|---|---|---|---|---|---|
| 1.0 | run 7 | `v1.0`, `5c71e78` | +22.7 ps | +3.3 ps | 52,902 | 59.6 mW | `runs/08_release.rst` | `git checkout v1.0`, then `make signoff` |
| 1.1 | run 11 | `v1.1`, `8b310cf` | +21.0 ps | +5.1 ps | 52,861 | 59.6 mW | `runs/10_release.rst` | `git checkout v1.1`, then `make signoff` |
| 1.2 | run 12, ECO on run 11 | `v1.2`, `822994f` | +21.0 ps | +5.1 ps | 52,895 | 59.6 mW | `runs/11_release_1_2.rst` | `git checkout v1.2`, then `make eco-layout` |
| 1.3 | run 13 | `v1.3`, `9dd4967` | +22.3 ps | +5.2 ps | 55,356 | 59.6 mW | `runs/12_release_1_3.rst` | `git checkout v1.4`, then `make` |
| 1.4 | run 14, metal-only ECO on run 13 | `v1.4` (release run on `743547d`) | +22.3 ps | +5.2 ps | 55,356 | 59.6 mW | `runs/13_release_1_4.rst` | `git checkout v1.4`, then `make eco-layout` (or `make signoff` for both 1.3 and 1.4) |
| 1.5 | run 19 | `v1.5` (release run on `95ce395`) | +12.4 ps | +5.1 ps | 54,106 | 40.9 mW | `runs/15_release_1_5.rst` | `make signoff` on this checkout |

Release 1.0 was signed off with the kit's extraction rules read on the
seven-metal technology, which read 4.1% less capacitance than the layout
has (section 3.1 of `doc/integration.rst`). Its figures in the table are
those of that reading. Releases 1.2 and 1.4 were made as ECOs on the final
routed databases of releases 1.1 and 1.3, and each one's ECO stage,
patches and sign-off configuration stay at its tag. Setup in the table is
sign-off's worst, ports included.

### Checks that did not apply

Sign-off reported these checks as not applicable:

| Check | Reason |
|---|---|
| `antenna` | the ASAP7 kit has no antenna rules |
| `levels` | no macro is a hardened block with a GDS and no netlist, so there is one level |
| `frozen` | `signoff/fme.toml` freezes no file: release 1.5 is a new base, not an ECO |

In a recording run `record` is not applicable too, because that run writes
`runs/signoff.csv` instead of comparing with it.

## Status

The block is **signed off** as release 1.5. The table gives the targets
against the measured results of release 1.5's final layout (run 19); the
source column names the report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, workload at TT | at most 48.0 mW (locked goal) | 40.9 mW: 26.0 mW fixed macro power, 3.8 mW macros by their Liberty, 11.1 mW cells (2.3 mW clock network); release 1.4: 59.6 mW | sign-off power, goals |
| Placed power against release 1.3, same script and workload | at least 11.6 mW lower before routing | 13.10 mW against 30.67 mW (17.57 mW lower) | `make placed-power`, `runs/15_release_1_5.rst` |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +12.4 ps worst slack (a scorer lane's multiplier), +20.8 ps on the reset path to `hom_valid` | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +5.1 ps worst (FF, a scan input), +21.1 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +692 ps setup, +5.1 ps hold | sign-off slack |
| Macro clock gates | the macro pin's arrival and slew as release 1.4's buffer; hold at the macro inputs without the write buses' hold cells | four-strength gates (SS 56 against 53 ps); leads 19 to 63 ps at SS and 13 to 37 ps at FF; no hold cell on a macro input net (release 1.3: none) | `build/fme/reports/4_cts_tree.txt`, `runs/15_release_1_5.rst` |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Release 1.4's function with its testbench | bench passes, planted faults fail | 16 of 16 items; 20 of 20 faults fail (release 1.4's seven, the remade ones, the gate enables) | sign-off bench, faults |
| Spare cells | 1% to 3% of placed cells, every logic cell within 30 um of an island | 1,620 (2.99% of the final layout) in 45 islands; worst logic cell 26.6 um; every tie net on M1 to M4 | `make check-spares` |
| Revision in metal | the ID reads the moved bit | 0x464D4503 as is; bit 0 moved gives 0x464D4502 | `make revision-sim` |
| Abstract of release 1.4 | pins, shapes, order and outline equal | 702 pins and 898 shapes equal | `make check-pins` |
| Placed cells | about 50,000 estimated; limit 100,000 | 54,106 (1,908 spare, tie and revision cells among them) | sign-off report |
| Outline | 3:1, die 44,250 to 44,300 um2 | core 358.02 x 119.34 um, die 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Final utilization | 50% at the start | 52.7% | flow report |
| SLVT share | at most 25% | 5.2% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 263.7 ps latency, 17.0 ps at port registers | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.16% VDD, 0.14% VSS (fed over the M7 straps) | sign-off ir |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20 | sign-off mutants |
| Further mutant draws, seeds 2 to 6 | 26 of 30, 14 of 20 in control | 26 to 29 of 30, 19 to 20 of 20 | `make mutant-draws`, `runs/15_release_1_5.rst` |
| Equivalence | equivalent | to the synthesized netlist proved by sign-off (9,963 of 9,963 next states); to the RTL, outputs, clocks, resets and macro inputs proved, 8,934 of 9,963 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl |
| Scan chains | 8, by location, of the recorded lengths | 8 of 8 shift correctly (1,334 and six of 1,335 `core_clk` flops, 611 `ahb_hclk` flops); 90 spare flops off the chains | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Flow timing against sign-off | within a few ps | worst 100 endpoints of each set compared, every set passed | `make timing-compare` |
| Timing views against sign-off | every port group within 5 ps | every port group within 5 ps at SS and FF in both modes | `make check-views` |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

### Open items

- The spare share is 2.99% of the placed cells, at the top of the plan's
  1% to 3%, because the register gates removed about 1,000 enable
  multiplexers and the route step added a 45th island for its port
  buffers.
- The cell counts of the ingest (768 flops, 0.80 mW) stay on the free
  clock: a gate there would save power alone, and no testbench run may
  look inside the design to show its enable held high (design review,
  section 7 of `doc/design_review.rst`).
- The macro clock gate checker and the test-mode bench are extra benches
  of sign-off (`[[extra_bench]]`), because a bind is not allowed in the
  testbench; they count for mutants and coverage but not at a release,
  and the netlist runs do not carry them. The gate faults run them in the
  simulator (`tools/gating_sim.sh`).
- Mutant survivors that change no output within the specification, listed
  with their reasons in `runs/15_release_1_5.rst` and
  `runs/14_bench_mutants.rst`; the reasons were followed through the RTL
  and are not proved. The draw with seed 3 meets the bar of 26 of 30 with
  nothing to spare.
- The worst register path has +12.4 ps of setup, against +23.7 ps in
  release 1.3.
- The kit has one set of extraction rules, so the slow and fast corners
  read the same wire parasitics, and the macros' Liberty is typical only,
  so macro power and macro timing are estimates.
- The router's timer charges the spread between early and late clock
  arrival at a port's reference register on port paths, which sign-off's
  timer does not, so the flow's own port slack reads lower (the reset path
  to `hom_valid` at -25.5 ps in the flow against +20.8 ps in sign-off), and
  `make timing-compare` adds it back.
- The drop at the sizing condition (`make ir-drop`, SS, 0.1 toggle) was
  not run on release 1.5's layout (1.63% on release 1.3's, limit 3%); the
  drop of the workload is 0.16%.
- Sign-off's RTL check proves 8,934 of 9,963 next states, and compares the
  rest in random runs.
- DRC ran on 97 of the die's 481 windows, as the sign-off command draws
  them.
- In a clone outside the working folder sign-off finds no locked files, so
  its `lock` check is not applicable there.
- `runs/signoff.csv` keeps the recorded figures of release 1.4's ECO
  configuration (`fme_eco` rows) from its last recording run.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fme.sv` is the top, `fme_revision.sv` the revision cells |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench (locked), macro models, unit testbenches, the macro clock gate checker and the test-mode bench |
| `doc/` | specification, interface specification, integration notes, design review record |
| `flow/` | constraints, stack derivation, floorplan, grid, scan, placement, ECO islands, clock tree with the macro clock gates, routing, tie nets, views and the placed power estimate |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the solver schedule generator |
| `signoff/` | sign-off configuration (`fme.toml`), locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | generators of the bad inputs of the project's own checks (`cases/`), the planted faults (`cases/faults/`), the four-state reset testbench (`xcheck/`) and the revision read (`revision/`) |
| `handoff/` | LEF abstract, Liberty views and the list of spare and revision cells of release 1.5's final layout (generated by `make update-handoff`); `release_1_4/`, the views of release 1.4 and its list of changed masks, whose abstract the pins are placed from and checked against; `release_1_2/fme.lef`, release 1.2's abstract |

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan, placement and ECO islands into `build/fme/` |
| `make equivalence` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan check-spares scan-shift vt-share xcheck unit` | the project's own checks and the unit testbenches |
| `make placed-power` | power of the placed layout on the workload at TT, by part and unit (`PLACED_DEF`, `PLACED_NETLIST`, `POWER_OUT` name another layout) |
| `make mutant-draws` | sign-off's mutants check with seeds 2 to 6, each in `build/fme/draws/` (about 30 minutes) |
| `make revision-sim` | the final netlist read at gate level as is (0x464D4503) and with revision bit 0 moved to its other cell (0x464D4502) |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make cts route hold final gds views` | clock tree, routing, hold repair on the routed layout, final layout, GDS and hand-off views |
| `make handoff` | every hand-off view in `build/fme/handoff/`, with SHA256SUMS; `make update-handoff` renews the committed copies in `handoff/` |
| `make check-pins` | the LEF's pins, shapes, order and outline against release 1.4's abstract |
| `make check-handoff-sdc` | hand-off SDC read with only Liberty, netlist and SPEF, against the mode's SDC and sign-off's port timing |
| `make check-views` | Liberty views read as a chip-level check reads them, every port group against sign-off's port timing |
| `make check-stack-rc` | the final DEF extracted with the stack's rules against the kit's rules on the kit's technology |
| `make hold-census timing-compare ir-drop` | hold cells by endpoint class, endpoint timing and static drop beside sign-off's |
| `make gds-layers clock-tree check-final-floorplan` | layers of the GDS, clock tree report and floorplan check of the final layout |
| `make layout-picture` | the unit map above, from the final DEF, with the islands and revision cells |
| `make signoff` | every stage to the GDS and views, the whole sign-off and the own checks on the final layout |
| `signoff run signoff/fme.toml` | the whole sign-off alone |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/` holds the views of release 1.5, the release that is handed off:
the LEF abstract on the seven-layer stack (every layer up to M7 blocked,
supply pins on the M7 straps, which run from edge to edge; its pins equal
release 1.4's), the Liberty timing views at SS and FF for the functional
mode and for scan shift, and the list of spare, tie and revision cells
with their places and islands (`fme_spares.tsv`). `handoff/release_1_4/`
keeps release 1.4's. Each timing view is written in a session with only
its own corner loaded, from the mode's SDC without its driving cells, on
the hand-off SPEF; the views carry no power tables, and section 6 of
`doc/integration.rst` gives the power. Sign-off holds the committed files
equal to those of the layout that it checks (`rebuilt`). `make handoff`
gathers them with the GDS, the scan netlist, the SPEF, the SDC of each
mode, the stack derivation script and the derived technology LEF in
`build/fme/handoff/`, with a `SHA256SUMS` that names every file. The SDCs
are written by the layout tool on the final layout with every port budget
resolved to a value and a reference pin, so they need no other file. The
SPEF is extracted from the final DEF as sign-off extracts it, with the
stack's rules. The GDS, netlist and SPEF are not committed because of
their size. `doc/integration.rst` gives the abstract, the timing, resets,
power and test of the block for integration, and what releases 1.3, 1.4
and 1.5 changed for the chip.
