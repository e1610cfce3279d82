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

The picture is the final layout of release 1.2 (north up), drawn from its
DEF by `make eco-layout-picture`: SRAM macros in dark grey, the Hamming
slices in light blue beside their banks, the ingest in orange, match select
and position store in green, match list and sampler in yellow, the solver
in vermilion, the scorer in pink, the output in blue, the configuration
logic in lavender, and cells that carry no unit's name (flattened glue,
repair and hold buffers) in mid grey. The 34 cells of the release 1.2 ECO
are drawn in white, framed together, beside the configuration registers.

## Release 1.2

Release 1.2 adds STATUS[2] LIST_DROP (set by a status snapshot whose
dropped-record count is not zero, write 1 to clear), CTRL[2] DROP_IRQ_EN,
their term in `irq` and the ID 0x464D4502 (sections 7.2 and 9 of
`doc/specification.rst`). It was made as an ECO on the final routed
database of release 1.1 (`runs/11_release_1_2.rst`). The frozen RTL,
testbench and stage scripts are unchanged, and `make` still rebuilds
release 1.1's final DEF byte for byte. The change is `eco/rtl.patch` and
`eco/tb.patch`, which make applies to a copy, and the ECO stage
(`eco/edit.tcl`, `eco/repair.tcl`, `eco/final.tcl`) adds 34 cells (two scan
flops on the fabric chain and leaf, 32 gates) to release 1.1's layout,
moves no cell and reroutes 91 nets. Its own configuration,
`signoff/fme_eco.toml`, has the same limits, holds release 1.1's ports,
pins, pin order, outline, placement and clock tree frozen, and sets the
ECO's targets.

The ECO layout was built from commit `28d16f5` (final DEF SHA-256
`704b6852c66d...`), and its whole sign-off with `--record` (recorded in
`df21357`) gave

    SIGNOFF PASS fme_eco: 31 passed; not applicable: antenna, levels, record

with its frozen items unchanged and its own targets met (`cells_added` 34
of at most 150, `nets_rerouted` 91 of at most 400, no cell moved, resized
or removed). Release 1.1's own configuration, `signoff/fme.toml`, still
judges release 1.1's layout, and `make signoff` runs both.

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of `822994f` with an
empty build folder and an empty home folder rebuilt every stage of release
1.1 and the ECO, wrote release 1.1's final DEF byte for byte (SHA-256
`1b28bb229573...`) and the ECO's final DEF of the recorded run byte for
byte (`704b6852c66d...`), and gave

    SIGNOFF PASS fme: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels

with every own check of both releases passing, in 6,720 s (release 1.1's
flow and views 21 minutes, the ECO 10 minutes, each sign-off about 30
minutes, and the own checks the rest). In that clone sign-off found no
locked files to compare, so `lock` was not applicable; in the working
checkout it passed. Release 1.2 is tagged
`v1.2` at `822994f` (`runs/11_release_1_2.rst`).

Only SIGNOFF PASS from the installed `signoff` command counts as signed
off. The hand-off views of release 1.2 are built by `make handoff` (or
`make eco-handoff`) into `build/fme_eco/handoff/` with their SHA-256 sums: GDS, LEF abstract (its
pins equal to release 1.1's), Liberty at SS and FF for the functional mode
and for scan shift, the scan-inserted netlist, SPEF, the SDC of each mode
with every port budget resolved, the stack derivation script and the
derived technology LEF. The LEF and Liberty are also committed in
`handoff/eco/`. What changed for the chip, and how to place, supply, time
and test the block, is in `doc/integration.rst`.

The releases are listed below.

| Release | Layout | Commit | Setup, SS | Hold, FF | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | run 7 | `5c71e78` | +22.7 ps | +3.3 ps | 52,902 | `runs/08_release.rst` |
| 1.1 | run 11 | `8b310cf` | +21.0 ps | +5.1 ps | 52,861 | `runs/10_release.rst` |
| 1.2 | run 12, ECO on run 11 | `822994f` | +21.0 ps | +5.1 ps | 52,895 | `runs/11_release_1_2.rst` |

Release 1.0 was signed off with the kit's extraction rules read on the
seven-metal technology, which read 4.1% less capacitance than the layout
has (section 3.1 of `doc/integration.rst`). Its figures in the table are
those of that reading. Releases 1.0 and 1.1 are built again by checking out
their commits; the current checkout builds release 1.1 with `make` and
release 1.2 with `make eco-layout`.

### Release 1.1

Release 1.1 is the layout of run 11. It keeps the RTL and netlist of
release 1.0 and changes its hand-off: the extraction rules of the
seven-layer stack are those of sign-off, the flow and the hand-off views,
every bus stands in index order along its edge, and the hold cells of the
keypoint inputs are chosen on routed wires (`runs/09_release_1_1.rst`).
Its whole sign-off gave `SIGNOFF PASS fme: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, and the release run in a fresh
clone of `8b310cf` rebuilt the same final DEF byte for byte (SHA-256
`1b28bb229573...`) and gave `SIGNOFF PASS fme: 30 passed` with every own
check passing (`runs/10_release.rst`).

### Checks that did not apply

Sign-off reported these checks as not applicable:

| Check | Configuration | Reason |
|---|---|---|
| `antenna` | both | the ASAP7 kit has no antenna rules |
| `levels` | both | no macro is a hardened block with a GDS and no netlist, so there is one level |
| `frozen` | `fme.toml` | release 1.1's configuration freezes no file; the ECO's holds release 1.1 frozen |
| `faults` | `fme.toml` | no fault is listed for release 1.1; the ECO's configuration plants seven, and the project's own checks are held to their bad inputs by `make check-faults` |

In a recording run `record` is not applicable too, because that run writes
`runs/signoff.csv` instead of comparing with it.

## Status

The block is **signed off** and released as release 1.2. The whole
sign-off of the ECO layout gave `SIGNOFF PASS` with an empty
`signoff/pending`, recorded in `runs/signoff.csv`. The RTL is frozen at its
state of commit `95cdb11`, release 1.2's change is the patch in `eco/`,
and the outline is fixed in the Makefile.

The table gives the targets against the measured results of the ECO layout
of release 1.2; the source column names the report.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +21.0 ps worst slack (register to register), +34.1 ps at the ports | sign-off slack |
| Hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +5.1 ps worst (FF, scan input), +22.2 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns | met in both modes; the new logic's worst, 0.61 ns in scan shift (`status_copy[29]` to `hrdata[2]`) | sign-off slack |
| Scan shift mode, setup and hold | 0 ps | +608 ps setup, +5.1 ps hold | sign-off slack |
| Sustained keypoint interval | at most 5.0 cycles | 4.998 cycles | sign-off bench, workload |
| Beat to match record, uncontended | at most 20 cycles | 17 cycles | sign-off bench, all runs |
| ECO: cells added, nets rerouted | at most 150 and 400, set from the patch's estimate | 34 cells (2 flops, 32 gates, no repair cell), 91 nets | sign-off frozen, goals |
| ECO: cells moved, resized, removed | 0 | 0, 0, 0 (159 fill cells gave way under new cells) | sign-off frozen, goals |
| ECO: ports, pins, pin order, outline, placement, clock tree of release 1.1 | unchanged | 0 changes each (the two new flops listed as sinks of one leaf) | sign-off frozen |
| Placed cells | about 50,000 estimated; limit 100,000 | 52,895 (release 1.1's 52,861 and the ECO's 34) | sign-off report |
| Outline | 3:1, die 44,250 to 44,300 um2 | core 358.02 x 119.34 um, die 364.50 x 121.50 um (44,287 um2) | sign-off report |
| Final utilization | 50% at the start | 52.6% | sign-off report |
| SLVT share | at most 25% | 5.9% of the final cells | `make vt-share` |
| Clock latency and skew, core_clk at SS | port registers within 55.6 ps | 297 ps latency, 24.1 ps skew, 6.9 ps at port registers | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.22% VDD, 0.28% VSS (fed over the M7 straps) | sign-off ir |
| Power, workload at TT | reported | 59.6 mW (46.5 mW in the macros) | sign-off power |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Faults planted in the new lines | each fails the bench | 7 of 7 | sign-off faults |
| Equivalence of the ECO netlist | equivalent | proved to the resynthesized patched RTL by sign-off and by the equivalence checker (from reset); to the RTL, outputs, clocks, resets and macro inputs proved, 8,926 of 9,953 next states proved and the rest compared in 64 random runs | sign-off equiv, rtl; `make eco-equivalence` |
| Scan chains | 8, by location, of the recorded lengths | 8 of 8 shift correctly, the fabric chain of 611 flops | `make scan-shift` on the ECO netlist |
| Shapes above M7 | none | none | `make gds-layers` |
| Pins of the abstract | equal to release 1.1's | 702 pins and 898 shapes equal | `make eco-check-pins` |
| Flow timing against sign-off | within a few ps | worst 100 register endpoints within 0.38 ps, ports within 0.61 ps with the spread added back | `make timing-compare` on the ECO layout |

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates. `runs/09_release_1_1.rst` explains the extraction rules, the
flow's timing against sign-off, the pin order and the hold cells, and
`runs/11_release_1_2.rst` the ECO.

### Open items

- The proof of the ECO netlist against the patched RTL itself, rather than
  its synthesis, ended undecided after 1,077 s in the equivalence checker,
  so `make eco-equivalence` proves it against the synthesis only.
- The kit has one set of extraction rules, so the slow and fast corners read
  the same wire parasitics.
- The extractor reads M7 wires as the top metal of the seven-metal
  technology, which changes the capacitance of about 1,970 nets by up to
  3.8% against the kit's rules on the kit's own technology (-0.04% in all).
- The router's timer charges the spread between early and late clock
  arrival at a port's reference register on port paths (45.8 ps at SS),
  which sign-off's timer does not. The flow's own port slack reads that much
  lower, and `make timing-compare` adds it back.
- The setup repairs time gate inputs that carry one signal as switching
  together, which reads some paths up to 27 ps slower than sign-off.
- The repairs at the tree and at global route take any buffer as a hold
  cell (77 buffers, 27 of them BUFx4).
- LIST_DROP misses an overflowed frame whose status snapshot is replaced
  before it is sent (specification 7.4); the testbench does not make that
  case.
- Sign-off's RTL check proves 8,926 of 9,953 next states, and compares the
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
| `eco/` | release 1.2: the patches of the RTL and testbench, the design description of the patched copy, and the ECO stage's scripts and make include |
| `signoff/` | sign-off configurations of release 1.1 (`fme.toml`) and of the ECO (`fme_eco.toml`), locked limits and pending items |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | generators of the bad inputs of the project's own checks (`cases/`), the faults planted in release 1.2's lines (`cases/eco_faults/`), and the four-state reset testbench (`xcheck/`) |
| `handoff/` | LEF abstract and Liberty views of release 1.1's layout (generated by `make views handoff`), and of release 1.2's in `handoff/eco/` (generated by `make eco-handoff`) |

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
| `make handoff` | every hand-off view of release 1.1 in `build/fme/handoff/` and of release 1.2 in `build/fme_eco/handoff/`, each with SHA256SUMS; `make update-handoff` renews release 1.1's committed LEF and Liberty |
| `make check-handoff-sdc` | hand-off SDC read with only Liberty, netlist and SPEF, against the mode's SDC and sign-off's port timing |
| `make check-views` | Liberty views read as a chip-level check reads them, every port group against sign-off's port timing |
| `make check-stack-rc` | the final DEF extracted with the stack's rules against the kit's rules on the kit's technology |
| `make hold-census timing-compare ir-drop` | hold cells by endpoint class, endpoint timing and static drop beside sign-off's |
| `make gds-layers clock-tree` | layers of the GDS, clock tree report of the final layout |
| `make layout-picture` | the unit map above, from the final DEF |
| `make eco-src eco-synth` | the patched copy of RTL, model and testbench in `build/fme_eco/src/`, and its synthesis |
| `make eco-layout` | the ECO stage on release 1.1's final layout: edit, placement and routing of the new cells, setup and hold repair, fill and GDS, into `build/fme_eco/` |
| `make eco-equivalence` | equivalence of the ECO netlist with the resynthesized patched RTL |
| `make eco-handoff eco-update-handoff eco-check-pins` | the ECO's hand-off views, the committed copies in `handoff/eco/`, and its LEF pins against release 1.1's |
| `make eco-signoff` | the ECO's whole sign-off and the project's own checks on the ECO layout |
| `make signoff` | every stage of release 1.1 to the GDS and views, its whole sign-off and own checks, then the same for release 1.2 (`eco-signoff`) |
| `signoff run signoff/fme.toml` | release 1.1's whole sign-off alone; `signoff/fme_eco.toml` for release 1.2 |
| `bash .ci/run` | what continuous integration runs |

`build/` is best a link to a folder outside the checkout.

## Hand-off views

`handoff/eco/` holds release 1.2's LEF abstract on the seven-layer stack
(every layer up to M7 blocked, supply pins on the M7 straps, which run from
edge to edge; its pins equal release 1.1's) and its Liberty timing views at
SS and FF, for the functional mode and for scan shift. Each is written in a
session with only its own corner loaded, from the mode's SDC without its
driving cells, on the hand-off SPEF. The ECO's sign-off holds them equal to
the views of the layout that it checks (`rebuilt`), and `handoff/` keeps
release 1.1's, which its own configuration holds. `make eco-handoff`
gathers them with the GDS, the scan netlist, the SPEF, the SDC of each mode,
the stack derivation script and the derived technology LEF in
`build/fme_eco/handoff/`. The SDCs are written by the layout tool on the
final layout with every port budget resolved to a value and a reference
pin, so they need no other file. The SPEF is extracted from the final DEF
as sign-off extracts it, with the stack's rules. The GDS, netlist and SPEF
are not committed because of their size. `doc/integration.rst` gives the
abstract, the timing, resets, power and test of the block for integration,
and what release 1.2 changed.
