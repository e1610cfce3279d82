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

The picture is the final layout of release 1.4 (run 14, the ECO layout on
release 1.3's base, north up), drawn from its DEF by `make
eco-layout-picture`: SRAM macros in dark grey, the Hamming slices in light
blue beside their banks, the ingest in orange, match select and position
store in green, match list and sampler in yellow, the solver in vermilion,
the scorer in pink, the output in blue, the configuration logic in
lavender, and cells that carry no unit's name (flattened glue, repair and
hold buffers) in mid grey. Each of the 44 ECO islands of spare cells is
framed in white, the 13 spares that release 1.4 uses (island `i16`, right
of centre) are drawn in white in a double frame, and the 16 revision cells
beside the configuration registers are drawn in red.

## Release 1.4

Release 1.4 makes LIST_DROP report the dropped records of a frame whose
status snapshot was replaced before it was sent, and moves the ID to
0x464D4503 (sections 7.4, 8.9 and 9 of `doc/specification.rst`,
`runs/13_release_1_4.rst`). Release 1.3's masks are taken as cut, so the
change is a metal-only ECO on release 1.3's final routed database: 2 spare
flops and 11 spare gates of island `i16` are joined to the logic and
revision bit 0 moves to its tie-high cell. No cell is added, removed, moved
or resized, the wires and vias of M5 to M7 and V4 to V6 are unchanged, and
the masks of M2, V1, V2, M3, V3 and M4 differ from release 1.3's
(`handoff/release_1_4/fme_masks.tsv`). Release 1.3's RTL and scripts are
unchanged, and `make` still rebuilds its final DEF byte for byte. The
change is a patch in `eco/` (`rtl.patch`, `tb.patch`) that make applies to
a copy, the ECO is a scripted stage in `eco/`, and `signoff/fme_eco.toml`
signs it off with the same limits, release 1.3's layout frozen and its own
targets.

The ECO layout of commit `c841299` (final DEF SHA-256 `5e31d936f44a...`)
gave in its whole sign-off with `--record` (recorded in `7339135`)

    SIGNOFF PASS fme_eco: 31 passed; not applicable: antenna, levels, record

with an empty `signoff/pending`. Its frozen check kept ports, base layers,
placement, pins, pin order, outline and clock tree, and found no change on
M5, M6, M7, V4, V5 or V6 (`cells_added`, `cells_removed`, `cells_moved`,
`cells_resized` 0, `nets_rerouted` 38 of the patch's 39 changed nets). In
that run the floorplan check failed on the two used spare flops, which it
left out of the scan flop count; it now counts them and passed on the same
layout, and every other own check passed.

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `743547d` with
an empty build folder and an empty home folder rebuilt release 1.3's final
DEF byte for byte (SHA-256 `f7c8ed1646e0...`) and the ECO's final DEF byte
for byte (SHA-256 `5e31d936f44a...`), and gave

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels

with every own check of both releases passing (`ECO sign-off: every step
passed`, `whole sign-off: every step passed`), in 4,062 s. In that clone
sign-off found no locked files to compare, so `lock` was not applicable; in
the working checkout it passed. Release 1.4 is tagged `v1.4` at the commit
that holds this paragraph, whose build inputs are those of `743547d`.

Only SIGNOFF PASS from the installed `signoff` command counts as signed
off.

### Testbench after release 1.4

The testbench gained five tests after release 1.4, chained behind existing
runs (`core_reset_hold`, `scorer_edges`, `solver_edges`, `cell_edges`,
`long_stop`; section 10 of `doc/specification.rst`), because further draws
of mutants left survivors that no run reached, and the draws with seeds 3
and 5 caught only 24 of 30. Only `tb/`, `design.json`'s runs and
`eco/tb.patch` changed; the RTL, the scripts and both layouts did not, and
the layout figures above are unchanged. Sign-off's own draw and the draws
with seeds 2 to 6 now catch 26 to 30 of 30 and 19 to 20 of 20 on both
configurations (`runs/14_bench_mutants.rst`, which lists each survivor
with the test that catches it or the reason it changes no output).

`make signoff SIGNOFF_FLAGS=--record` on commit `8ec3dd9`, on the
unchanged layouts of releases 1.3 and 1.4 (run 15), gave

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS fme_eco: 31 passed; not applicable: antenna, levels, record

with the new runs on both final netlists, coverage of 99.7% of lines and
99.3% of branches and sign-off's own draw at 30 of 30 and 20 of 20 on both
configurations, every own check of both releases passing, and every
recorded figure unchanged (`runs/signoff.csv` was written again with the
same values).

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `8ec3dd9` with
an empty build folder and an empty home folder rebuilt both final DEFs
byte for byte (SHA-256 `f7c8ed1646e0...` and `5e31d936f44a...`) and gave

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels

with every own check of both releases passing, in 3,897 s. The commits
after `8ec3dd9` add `make mutant-draws` and documents only. The design of
releases 1.3 and 1.4 did not change, so no release or tag was made.

### Releases

| Release | Layout | Tag and commit | Setup, SS | Hold, FF | Placed cells | Record | Rebuilt by |
|---|---|---|---|---|---|---|---|
| 1.0 | run 7 | `v1.0`, `5c71e78` | +22.7 ps | +3.3 ps | 52,902 | `runs/08_release.rst` | `git checkout v1.0`, then `make signoff` |
| 1.1 | run 11 | `v1.1`, `8b310cf` | +21.0 ps | +5.1 ps | 52,861 | `runs/10_release.rst` | `git checkout v1.1`, then `make signoff` |
| 1.2 | run 12, ECO on run 11 | `v1.2`, `822994f` | +21.0 ps | +5.1 ps | 52,895 | `runs/11_release_1_2.rst` | `git checkout v1.2`, then `make eco-layout` (or `make signoff` for both 1.1 and 1.2) |
| 1.3 | run 13 | `v1.3`, `9dd4967` | +22.3 ps | +5.2 ps | 55,356 | `runs/12_release_1_3.rst` | `make` on this checkout (`make signoff` signs it off with 1.4) |
| 1.4 | run 14, metal-only ECO on run 13 | `v1.4` (release run on `743547d`) | +22.3 ps | +5.2 ps | 55,356 | `runs/13_release_1_4.rst` | `make eco-layout` on this checkout, or `make signoff` for both 1.3 and 1.4 |

Release 1.0 was signed off with the kit's extraction rules read on the
seven-metal technology, which read 4.1% less capacitance than the layout
has (section 3.1 of `doc/integration.rst`). Its figures in the table are
those of that reading. Release 1.2 was made as an ECO on the final routed
database of release 1.1, and its ECO stage, patches and sign-off
configuration stay at its tag: this checkout no longer builds release 1.1's
layout, which that ECO starts from. Release 1.3 was released from
`e32b40c` and recorded in `0210d00` (SIGNOFF PASS fme, 30 passed), and its
layout is the start of release 1.4.

### Checks that did not apply

Sign-off reported these checks as not applicable:

| Check | Reason |
|---|---|
| `antenna` | the ASAP7 kit has no antenna rules |
| `levels` | no macro is a hardened block with a GDS and no netlist, so there is one level |
| `frozen` (release 1.3 only) | `signoff/fme.toml` freezes no file: release 1.3 is a new base, not an ECO |

In a recording run `record` is not applicable too, because that run writes
`runs/signoff.csv` instead of comparing with it.

## Status

The block is **signed off** as release 1.4, a metal-only ECO on release
1.3. The RTL is frozen at its state of release 1.3, under the lock, and
release 1.4's change stays a patch in `eco/`.

The table gives the targets against the measured results of release 1.4's
final layout (run 14); the source column names the report. Run 15 (commit
`8ec3dd9`, the testbench of section 10 of the specification) signed off
the same two layouts again with every layout figure unchanged, and the
rows of the testbench, coverage and mutants name it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +22.3 ps worst slack (the reset path from `core_rst_n` to `hom_valid`), +23.7 ps register to register | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +5.2 ps worst (FF, a scan input), +19.7 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +645 ps setup, +5.2 ps hold | sign-off slack |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Release 1.4's function with its testbench | bench passes, planted faults fail | 16 of 16 items with the testbench of run 15; 7 of 7 faults of the mark and the revision fail the bench; the new test fails on release 1.3's RTL | sign-off bench, faults; `tests/cases/eco_bench_on_release_1_3.sh` |
| Metal-only change | no cell added, removed, moved or resized; M5 to M7 and V4 to V6 unchanged | 0 cells added, removed, moved or resized; 0 changes on the held layers; 38 nets rerouted (goal at most 39) | sign-off frozen, goals |
| Masks changed | M1 to M4 and V1 to V3 at most | M2, V1, V2, M3, V3, M4 | `make eco-masks` |
| Spare cells | 1% to 3% of placed cells, every logic cell within 30 um of an island | 1,584 (2.86% of the final layout) in 44 islands, 13 used; worst logic cell 26.6 um | `make check-spares` |
| Revision in metal | the ID reads the moved bit | 0x464D4503 as is; bit 0 moved back gives 0x464D4502 | `make revision-sim` |
| Abstract of release 1.3 | pins, shapes, order and outline equal | 702 pins and 898 shapes equal | `make eco-check-pins` |
| Placed cells | about 50,000 estimated; limit 100,000 | 55,356 (1,864 spare, tie and revision cells among them) | sign-off report |
| Outline | 3:1, die 44,250 to 44,300 um2 | core 358.02 x 119.34 um, die 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Final utilization | 50% at the start | 53.1% | sign-off report |
| SLVT share | at most 25% | 6.1% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 290 ps latency, 7.3 ps at port registers; the two new sinks at 319.5 ps on a leaf of 317.8 to 319.7 ps | sign-off clocks, `make eco-new-sinks` |
| Static IR drop | at most 3% per rail | 0.22% VDD, 0.22% VSS (fed over the M7 straps) | sign-off ir |
| Power, workload at TT | reported | 59.6 mW (46.5 mW in the macros) | sign-off power |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches (run 15, unchanged) | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 (run 15, unchanged) | sign-off mutants |
| Further mutant draws, seeds 2 to 6, release 1.3 and 1.4 | 26 of 30, 14 of 20 in control | 26 to 29 of 30, 19 to 20 of 20 (before: 24 to 27 of 30, 18 to 20 of 20) | `make mutant-draws` (commit `a72f23c`), `runs/14_bench_mutants.rst` |
| Equivalence | equivalent | to the patched RTL's synthesis proved by sign-off (9,955 of 9,955 next states) and by the equivalence checker; to the patched RTL, outputs, clocks, resets and macro inputs proved, 8,932 of 9,955 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl; `make eco-equivalence` |
| Scan chains | 8, by location, of the recorded lengths | 8 of 8 shift correctly (chain 2 at 1,336 flops with the two new flops; 1,334 to 1,335 `core_clk` flops in the others, 611 `ahb_hclk` flops); 86 spare flops off the chains | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Flow timing against sign-off | within a few ps | worst 100 register endpoints of each set within 0.13 ps, ports within 1.4 ps with the spread added back | `make timing-compare` |
| Timing views against sign-off | every port group within 5 ps | every port group within 5 ps at SS and FF in both modes | `make check-views` |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

### Open items

- The ECO's LEF gives the same pins, shapes, order and outline as release
  1.3's (702 pins, 898 shapes), but the file lists the supply pins first,
  because the ECO's database is read from the DEF, so the two files are not
  byte for byte equal.
- At the specified clocks a status snapshot is replaced only while a
  fabric reset holds a transfer open, so the random runs never set the
  mark, and the test that makes the cases of section 7.4 holds a fabric
  reset while frames end. The fault that leaves out the copy-load term is
  caught at one step of its sweep only.
- The default mutant draw lands on none of release 1.4's lines. The draws
  with seeds 2 to 6 keep 14 survivors that change no output within the
  specification: two need a core reset of one cycle, two lie in solver
  ranges that 12-bit coordinates never reach, one only moves the
  estimator's latency, one only shows in test mode, and the rest cannot
  reach an output (`runs/14_bench_mutants.rst`). Their reasons were
  followed through the RTL and are not proved, except for one that the
  check proved equivalent in one draw. The draw with seed 3 meets the bar
  of 26 of 30 with nothing to spare.
- The equivalence checker pairs the two used spare flops with the patched
  RTL's registers only when its copy of the netlist gives them the names
  that synthesis gives those registers.
- The kit has one set of extraction rules, so the slow and fast corners read
  the same wire parasitics.
- The extractor reads M7 wires as the top metal of the seven-metal
  technology, which changes the capacitance of about 1,970 nets by up to
  3.8% against the kit's rules on the kit's own technology (-0.04% in all).
- The router's timer charges the spread between early and late clock
  arrival at a port's reference register on port paths, which sign-off's
  timer does not, so the flow's own port slack reads lower (the reset path
  to `hom_valid` at -24.2 ps in the flow against +22.3 in sign-off), and `make
  timing-compare` adds it back.
- The IR drop at the sizing condition (`make ir-drop`, SS, 0.1 toggle)
  rose from 1.29% in release 1.2 to 1.63% in release 1.3 (limit 3%); the
  drop of the workload is 0.22%.
- Sign-off's RTL check proves 8,932 of 9,955 next states, and compares the
  rest in random runs.
- DRC ran on 97 of the die's 481 windows, as the sign-off command draws
  them.
- In a clone outside the working folder sign-off finds no locked files, so
  its `lock` check is not applicable there.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fme.sv` is the top, `fme_revision.sv` the revision cells |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, macro models, unit testbenches |
| `doc/` | specification, interface specification, integration notes, design review record |
| `flow/` | constraints, stack derivation, floorplan, grid, scan, placement, ECO islands, clock tree, routing and views |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the solver schedule generator |
| `eco/` | release 1.4: the RTL and testbench patches, their design file, and the ECO stage (netlist edit, routing with the other wires held, cut and splice, final layout, reports) with its make rules |
| `signoff/` | sign-off configurations of release 1.3 (`fme.toml`) and of the ECO layout of release 1.4 (`fme_eco.toml`), with their planted faults, locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | generators of the bad inputs of the project's own checks (`cases/`), the planted faults (`cases/faults/`), the four-state reset testbench (`xcheck/`) and the revision read (`revision/`) |
| `handoff/` | LEF abstract, Liberty views and the list of spare and revision cells of release 1.3's final layout (generated by `make views handoff`); `release_1_4/`, the same views of the ECO layout and its list of changed masks (generated by `make eco-update-handoff`); `release_1_2/fme.lef`, release 1.2's abstract, which the pins are placed from and checked against |

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan, placement and ECO islands into `build/fme/` |
| `make equivalence` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan check-spares scan-shift vt-share xcheck unit` | the project's own checks and the unit testbenches |
| `make mutant-draws` | sign-off's mutants check with seeds 2 to 6 on both configurations, each in `build/fme/draws/` (about 50 minutes) |
| `make revision-sim` | the final netlist read at gate level as is (0x464D4502) and with revision bit 0 moved to its other cell (0x464D4503); the ECO's make sets the other values |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make cts route hold final gds views` | clock tree, routing, hold repair on the routed layout, final layout, GDS and hand-off views |
| `make handoff` | every hand-off view in `build/fme/handoff/`, with SHA256SUMS; `make update-handoff` renews the committed copies in `handoff/` |
| `make check-pins` | the LEF's pins, shapes, order and outline against release 1.2's abstract |
| `make check-handoff-sdc` | hand-off SDC read with only Liberty, netlist and SPEF, against the mode's SDC and sign-off's port timing |
| `make check-views` | Liberty views read as a chip-level check reads them, every port group against sign-off's port timing |
| `make check-stack-rc` | the final DEF extracted with the stack's rules against the kit's rules on the kit's technology |
| `make hold-census timing-compare ir-drop` | hold cells by endpoint class, endpoint timing and static drop beside sign-off's |
| `make gds-layers clock-tree check-final-floorplan` | layers of the GDS, clock tree report and floorplan check of the final layout |
| `make layout-picture` | the unit map above, from the final DEF, with the islands and revision cells |
| `make eco-src eco-synth` | the patched copy of the RTL and testbench in `build/fme_eco/src/`, and its synthesis |
| `make eco-edit eco-route eco-final eco-layout` | the ECO stage on release 1.3's final database: netlist edit, routing of the changed nets with every other wire held, final layout and GDS in `build/fme_eco/` |
| `make eco-handoff eco-masks eco-check-pins eco-equivalence` | the ECO's hand-off views, the list of changed masks (and its bad case), its pins against release 1.3's, and its equivalence with the patched RTL |
| `make eco-wire eco-new-sinks eco-layout-picture` | wire of the changed nets by layer, clock arrivals and paths of the new flops, and the picture above |
| `make eco-signoff` | the sign-off of the ECO layout and the own checks on it |
| `make signoff` | every stage to the GDS and views, the whole sign-off and the own checks on release 1.3's final layout, then the same for the ECO layout of release 1.4 |
| `signoff run signoff/fme.toml` | the whole sign-off of release 1.3 alone (`signoff/fme_eco.toml` for release 1.4) |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/release_1_4/` holds the views of release 1.4, the release that is
handed off, and `handoff/` those of release 1.3, which the ECO starts from.
Each set holds the LEF abstract on the seven-layer stack (every layer up to
M7 blocked, supply pins on the M7 straps, which run from edge to edge; its
pins equal release 1.2's), the Liberty timing views at SS and FF for the
functional mode and for scan shift, and the list of spare, tie and revision
cells with their places, islands and use (`fme_spares.tsv`); release 1.4's
also has the list of masks that differ from release 1.3's
(`fme_masks.tsv`). Each timing view is written in a session with only its
own corner loaded, from the mode's SDC without its driving cells, on the
hand-off SPEF. Sign-off holds the committed files equal to those of the
layout that it checks (`rebuilt`). `make handoff` and `make eco-handoff`
gather them with the GDS, the scan netlist, the SPEF, the SDC of each
mode, the stack derivation script and the derived technology LEF in
`build/fme/handoff/` and `build/fme_eco/handoff/`. The SDCs are written by
the layout tool on the final layout with every port budget resolved to a
value and a reference pin, so they need no other file. The SPEF is
extracted from the final DEF as sign-off extracts it, with the stack's
rules. The GDS, netlist and SPEF are not committed because of their size.
`doc/integration.rst` gives the abstract, the timing, resets, power and
test of the block for integration, and what releases 1.3 and 1.4 changed
for the chip.
