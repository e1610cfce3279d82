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

The picture is the final layout of release 1.3 (run 13, north up), drawn
from its DEF by `make layout-picture`: SRAM macros in dark grey, the Hamming
slices in light blue beside their banks, the ingest in orange, match select
and position store in green, match list and sampler in yellow, the solver
in vermilion, the scorer in pink, the output in blue, the configuration
logic in lavender, and cells that carry no unit's name (flattened glue,
repair and hold buffers) in mid grey. Each of the 44 ECO islands of spare
cells is framed in white, and the 16 revision cells beside the
configuration registers are drawn in red.

## Release 1.3

Release 1.3 is a new base-layer build of release 1.2's function, made so
that the next fix after tape-out can change the metal masks alone
(section 8.8 of `doc/specification.rst`, `runs/12_release_1_3.rst`).
Software sees exactly release 1.2: the same registers and the ID
0x464D4502. The abstract keeps release 1.2's outline, ports, pins and pin
order, and the limits are unchanged. Its RTL is the frozen RTL of commit
`95cdb11` with release 1.2's patch folded in and one wrapper added,
`rtl/fme_revision.sv`, which gives the ID's revision byte from 16
revision cells (a tie-high and a tie-low cell per bit, the bit's net on
one of them), so a metal change alone can move the revision. The layout
has 44 islands of 36 spare cells each (1,584 spares, 2.9% of the placed
cells, with 264 tie cells), placed by the flow after global placement in
every region that holds standard cells, so that no logic cell is farther
than 30 um along the axes from an island. `make check-spares` holds the
islands and revision cells to that plan, and `make handoff` lists every
spare, tie and revision cell in `handoff/fme_spares.tsv`.

The layout of release 1.3 (run 13) was built from commit `e32b40c`
(final DEF SHA-256 `f7c8ed1646e0...`), and its whole sign-off with
`--record` (recorded in `0210d00`) gave

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record

with an empty `signoff/pending`. In that run the clock tree report failed
on the spare flops, which it took for unclocked registers; it now counts
them apart and passed on the same layout, and every other own check
passed. Release 1.3
is tagged `v1.3` at `9dd4967`.

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `9dd4967` with
an empty build folder and an empty home folder rebuilt every stage, wrote
the final DEF of the recorded run byte for byte (SHA-256
`f7c8ed1646e0...`), and gave

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels

with every own check passing (`whole sign-off: every step passed`), in
4,050 s. In that clone sign-off found no locked files to compare, so
`lock` was not applicable; in the working checkout it passed. The run is
recorded in `runs/12_release_1_3.rst`.

Only SIGNOFF PASS from the installed `signoff` command counts as signed
off.

### Releases

| Release | Layout | Tag and commit | Setup, SS | Hold, FF | Placed cells | Record | Rebuilt by |
|---|---|---|---|---|---|---|---|
| 1.0 | run 7 | `v1.0`, `5c71e78` | +22.7 ps | +3.3 ps | 52,902 | `runs/08_release.rst` | `git checkout v1.0`, then `make signoff` |
| 1.1 | run 11 | `v1.1`, `8b310cf` | +21.0 ps | +5.1 ps | 52,861 | `runs/10_release.rst` | `git checkout v1.1`, then `make signoff` |
| 1.2 | run 12, ECO on run 11 | `v1.2`, `822994f` | +21.0 ps | +5.1 ps | 52,895 | `runs/11_release_1_2.rst` | `git checkout v1.2`, then `make eco-layout` (or `make signoff` for both 1.1 and 1.2) |
| 1.3 | run 13 | `v1.3`, `9dd4967` | +22.3 ps | +5.2 ps | 55,356 | `runs/12_release_1_3.rst` | `make signoff` on this checkout |

Release 1.0 was signed off with the kit's extraction rules read on the
seven-metal technology, which read 4.1% less capacitance than the layout
has (section 3.1 of `doc/integration.rst`). Its figures in the table are
those of that reading. Release 1.2 was made as an ECO on the final routed
database of release 1.1, and its ECO stage, patches and sign-off
configuration stay at its tag: this checkout no longer builds release 1.1's
layout, which that ECO starts from.

### Checks that did not apply

Sign-off reported these checks as not applicable:

| Check | Reason |
|---|---|
| `antenna` | the ASAP7 kit has no antenna rules |
| `levels` | no macro is a hardened block with a GDS and no netlist, so there is one level |
| `frozen` | the configuration freezes no file: release 1.3 is a new base, not an ECO |

In a recording run `record` is not applicable too, because that run writes
`runs/signoff.csv` instead of comparing with it.

## Status

The block is **signed off** and released as release 1.3. The RTL is
frozen again at its state of release 1.3, and the outline is fixed in the
Makefile.

The table gives the targets against the measured results of release 1.3's
final layout (run 13); the source column names the report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +22.3 ps worst slack (the reset path from `core_rst_n` to `hom_valid`), +23.7 ps register to register | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +5.2 ps worst (FF, a scan input), +19.7 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +734 ps setup, +5.2 ps hold | sign-off slack |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| Release 1.2's function with its testbench | bench passes, planted faults fail | 16 of 16 runs; 8 of 8 faults fail the bench (release 1.2's seven and a moved revision bit) | sign-off bench, faults |
| Spare cells | 1% to 3% of placed cells, every logic cell within 30 um of an island | 1,584 (2.92% at placement, 2.86% at the final layout) in 44 islands; worst logic cell 26.6 um | `make check-spares` |
| Rebuild of release 1.2's change from spares near `u_regs` and `u_cdc` | 2 flops, 32 gates (40 of the mix) | islands i03, i10, i16 and i37, twice the need | `make check-spares` |
| Revision in metal | a moved bit reads in the ID | bit 0 moved: ID 0x464D4503; unchanged netlist 0x464D4502 | `make revision-sim` |
| Abstract of release 1.2 | pins, shapes, order and outline equal | 702 pins and 898 shapes equal | `make check-pins` |
| Placed cells | about 50,000 estimated; limit 100,000 | 55,356 (1,864 spare, tie and revision cells among them) | sign-off report |
| Outline | 3:1, die 44,250 to 44,300 um2 | core 358.02 x 119.34 um, die 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Final utilization | 50% at the start | 53.1% | sign-off report |
| SLVT share | at most 25% | 6.1% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 290 ps latency, 15.3 ps skew, 7.2 ps at port registers | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.22% VDD, 0.22% VSS (fed over the M7 straps) | sign-off ir |
| Power, workload at TT | reported | 59.6 mW (46.5 mW in the macros) | sign-off power |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Equivalence | equivalent | to the synthesized netlist proved by sign-off and by the equivalence checker; to the RTL, outputs, clocks, resets and macro inputs proved, 8,928 of 9,953 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl; `make equivalence` |
| Scan chains | 8, by location, of the recorded lengths | 8 of 8 shift correctly (1,334 to 1,335 `core_clk` flops, 611 `ahb_hclk` flops); 88 spare flops off the chains | `make scan-shift` |
| Shapes above M7 | none | none | `make gds-layers` |
| Flow timing against sign-off | within a few ps | worst 100 register endpoints of each set within 0.13 ps, ports within 1.5 ps with the spread added back | `make timing-compare` |
| Timing views against sign-off | every port group within 5 ps | every port group within 1.0 ps at SS and FF, each scan port of the shift views within 0.8 ps | `make check-views` |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates. `runs/12_release_1_3.rst` gives the islands, the closure of
the new base and its figures against release 1.2's.

### Open items

- No ECO has been made on this base yet. The metal-only change is argued
  in specification 8.8 and shown in a gate-level read (`make
  revision-sim`), not by a layout drill, and a used spare flop's leaf and
  chain are left to the ECO that uses it.
- The flow's own ECO method reroutes neighbours and may take a patch up to
  M7 (release 1.2's did); an ECO that must keep masks holds the other
  wiring fixed (specification 8.8).
- Hold repair on routed wires puts the keypoint inputs' delay cells beside
  their pins; the density screen under the pin field keeps room for them,
  and any growth of those inputs needs it again.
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
- The setup repairs time gate inputs that carry one signal as switching
  together, which reads some paths up to 27 ps slower than sign-off.
- The repairs at the tree and at global route take any buffer as a hold
  cell.
- LIST_DROP misses an overflowed frame whose status snapshot is replaced
  before it is sent (specification 7.4); the testbench does not make that
  case.
- Sign-off's RTL check proves 8,928 of 9,953 next states, and compares the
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
| `signoff/` | sign-off configuration (`fme.toml`) with its planted faults, locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | generators of the bad inputs of the project's own checks (`cases/`), the planted faults (`cases/faults/`), the four-state reset testbench (`xcheck/`) and the revision read (`revision/`) |
| `handoff/` | LEF abstract, Liberty views and the list of spare and revision cells of the final layout (generated by `make views handoff`); `release_1_2/fme.lef`, release 1.2's abstract, which the pins are placed from and checked against |

## Building and checking

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make place` | synthesis, stack derivation, floorplan, grid, scan, placement and ECO islands into `build/fme/` |
| `make equivalence` | equivalence of the placed scan netlist with the RTL |
| `make check-floorplan check-spares scan-shift vt-share xcheck unit` | the project's own checks and the unit testbenches |
| `make revision-sim` | the final netlist with revision bit 0 moved to its other cell, read as 0x464D4503 at gate level |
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
| `make signoff` | every stage to the GDS and views, the whole sign-off and the own checks on the final layout |
| `signoff run signoff/fme.toml` | the whole sign-off alone |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/` holds the LEF abstract on the seven-layer stack (every layer up
to M7 blocked, supply pins on the M7 straps, which run from edge to edge;
its pins equal release 1.2's), the Liberty timing views at SS and FF for
the functional mode and for scan shift, and the list of spare, tie and
revision cells with their places and islands (`fme_spares.tsv`). Each
timing view is written in a session with only its own corner loaded, from
the mode's SDC without its driving cells, on the hand-off SPEF. Sign-off
holds the committed files equal to those of the layout that it checks
(`rebuilt`). `make handoff` gathers them with the GDS, the scan netlist,
the SPEF, the SDC of each mode, the stack derivation script and the
derived technology LEF in `build/fme/handoff/`. The SDCs are written by the
layout tool on the final layout with every port budget resolved to a value
and a reference pin, so they need no other file. The SPEF is extracted from
the final DEF as sign-off extracts it, with the stack's rules. The GDS,
netlist and SPEF are not committed because of their size.
`doc/integration.rst` gives the abstract, the timing, resets, power and
test of the block for integration, and what release 1.3 changed for the
chip.
