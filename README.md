# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer. The chip carries sixteen instances.

The same RTL is built in two outlines. The block's outline is 140.346 x 182.25 um, one site narrower than release 1.0's since
the macro clock gates changed the synthesized area that sizes the core. The compact derivative fits 129.330 x
167.670 um, 15.2% less die area, with the swath buffers two by two.

| Block outline, run R8 | Compact derivative, run D5 |
|---|---|
| ![routed layout](runs/routed.png) | ![routed layout of the compact derivative](runs/compact_routed.png) |
| ![fixed cells and spare groups](runs/spares.png) | ![fixed cells and spare groups of the compact derivative](runs/compact_spares.png) |

The pictures are the first builds of release 1.3 (commit 8bab1c9). In the block the swath-buffer columns stand on the
west with the channel between them, the mask buffer against the second column and the two lanes east of it. In the
compact derivative the swath buffers stand two by two at the north-west with a channel each for four dies, the mask
buffer at the west and both lanes under the swath buffers. The lower pictures show only the cells fixed before
detailed placement: the macros, the slice columns, the spare groups (the small blocks spread over the core and down
each channel) and the version field's tie pairs by the register file at the south edge. The placed pictures are
runs/placed.png and runs/compact_placed.png.

## Releases

| Release | Commit | Build | Digest of the final DEF (SHA-256) |
|---|---|---|---|
| 1.0 | e1cefc4 | `make signoff` | block 74cbca044614b4e425508b84454cf01e423318b4092929c8ad1422c31c895486 |
| 1.1 | 463d96c | `make signoff` and `make signoff VARIANT=compact` | block as 1.0; compact a347e7f286eb6797dfe61a3e271bfd582844d1db423ce470892f8d2e3903d77b |
| 1.2 | c215b54 | `make signoff` and `make signoff VARIANT=compact` | block d9a9f518da1abd41b49704f09c15bbf871f7bb17ba37c8803a7eb78a1bf7c252; compact 04b329e210c9d14eeb06d12b144da71acd467745075cd00abb4b76a0dd22805b |
| 1.3 | not released | | |

Each release builds from a checkout of its commit. A digest is that of the DEF written afresh from the final
database, as `make check-layout` writes it. The commits after a release add its records, pictures and documents,
and for 1.2 the recorded figures (runs/signoff.csv) and make handoff-figures. Release 1.2's first build, commit
83bef9a (runs R6 and D3, final digests 43c361e3 and d6f27c49), missed its hold target at FF and is superseded by
c215b54, which adds the hold stage; every stage up to the tree stage builds the same layout in both.

## Status

Release 1.3 adds spare cells and a metal-programmable version field in both outlines, and branch buffers under the
clock leaves that lie far from their gate's driver. It is not released. Its first builds, runs R8 and D5 of commit
8bab1c9 ([record](runs/r8_release_1_3_first.rst)), give SIGNOFF FAIL in both outlines, and the release build from a
clean checkout at the start of a session has not been made. The figures below are R8's and D5's, beside release
1.2's (R7 and D4, commit c215b54). The layout digests in flow/release_layout.sha256 and
flow/release_layout_compact.sha256 are R8's and D5's, and the release build must repeat them or record its own.

Closed in R8 and D5:

- 48 spare groups in the block and 46 in the compact outline (624 and 598 cells, about 1% of the cells), each of two
  INV, one BUF, two NAND2, two NOR2, AOI22, OAI22, XOR2 and two scan flops, tied off by their own TIELO. Every
  register and clock gate lies within 20 um of a complete group (at worst 18.8 um in R8 and 18.4 um in D5,
  `make check-spares`), and sign-off's frozen check held every spare where the flow placed it
  ([spare plan](runs/s1_spare_cells.rst)).
- ID[15:8] comes from eight tie pairs by the register file and still reads 0x4B520102 in the testbench. The metal-only
  trial flipped ID[8] on a copy of R8's final database: no cell added, removed, resized or moved, 9 nets rerouted
  with no violation, and sign-off's frozen, routing and drc checks passed on it.
- The leaf-buffer inputs that saw edges of up to 112 and 218 ps at TT behind far drivers in release 1.2 are under
  60 ps in the compact outline and at most 63.4 ps in the block ([trials](runs/k2_clock_edge_trials.rst)).
- Setup at SS (+20.1 and +21.7 ps), hold at FF (+9.8 ps in both), clk insertion at SS (254.0 and 273.0 ps) and the
  static IR drop (2.02% and 1.68%) meet the targets.
- The worst setup paths and the derivative's result-stream arc are traced, and the 0.2 to 0.9 ps move of the clock
  latency after the hold stage is the router rewiring the clock roots, not coupling (the record says how).

Open, each in signoff/pending with its figure:

- R8's port registers lie up to 90.4 ps from clk's mean at SS, against 44.45 ps (61 of 257), lane-1 L1 registers.
  Their gate hangs 114 um from the tree builder's buffer that feeds it, behind a far-sink branch and two repeaters,
  and the registers 63 um from the gate behind another repeater and branch. Keeping their leaves on the gate's
  driver (trial K19) brought the worst to 63.8 ps at the tree stage, and leaving out the far-sink branches (K20)
  left 7 over at 79.5 ps. No fix has been built.
- Power at the workload is 53.03 mW (block) and 54.76 mW (compact) against the goals of 53.0 and 54.7 mW. The clock
  network draws 5.25 and 6.11 mW, more than release 1.2's 4.90 and 5.74 mW.
- Inputs inside the trees over 60 ps at TT: 11 in the block (leaf buffers near their driver, at most 63.4 ps) and
  44 in the compact outline, all gates and stand-ins on the tree builder's last buffers, since the branches that
  clear them (trial K14) cost 10 ps of clk insertion, too much against 273.0 of 275 ps.
- The record holds release 1.2's figures, and the cell area of both outlines lies more than 2% over them.

### Block outline (run R8, release 1.2's R7 beside it)

| Target (the specification's, and release 1.3's) | Limit | R8 | R7 |
|---|---|---|---|
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | 1,024 and 1,536 |
| Setup slack, SS, func | +15 ps | +20.1 ps | +28.8 ps |
| Hold slack at FF, both modes | +9.5 ps | +9.8 ps | +10.0 ps |
| Hold slack at SS | 0 | +30.6 ps | +22.2 ps |
| clk insertion at SS | 275 ps | 254.0 ps | 247.3 ps |
| Port register skew at SS | 44.45 ps | 90.4 ps (not met) | 35.4 ps |
| Clock-pin slew at TT | 60 ps, 10% margin | 23.5 ps | 21.0 ps |
| Tree-pin transition at TT | 60 ps | 63.4 ps, 11 pins over (not met) | 111.6 ps, 116 pins over |
| Power, workload (goal) | 53.0 mW | 53.03 mW (not met) | 52.48 mW |
| Clock network power | 4.90 mW | 5.25 mW (not met) | 4.90 mW |
| Static IR drop | 2.2% | 2.02% | 1.97% |
| Spare groups, coverage | 20 um | 48 groups, 18.8 um at worst | none |
| Routed cells, cell area | about 50,000 | 61,898, 7,892 um2 | 60,128, 7,714 um2 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| DRC, LVS, routing | clean | clean | clean |

### Compact derivative (run D5, release 1.2's D4 beside it)

| Target (the specification's, and release 1.3's) | Limit | D5 | D4 |
|---|---|---|---|
| Die area (the derivative's goal) | 22,500 um2 | 21,685 um2 | 21,676 um2 |
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | 1,024 and 1,536 |
| Setup slack, SS, func | +15 ps | +21.7 ps | +15.7 ps |
| Hold slack at FF, both modes | +9.5 ps | +9.8 ps | +9.9 ps |
| Hold slack at SS | 0 | +23.8 ps | +22.3 ps |
| clk insertion at SS | 275 ps | 273.0 ps | 248.8 ps |
| Port register skew at SS | 44.45 ps | 33.6 ps | 32.4 ps |
| Clock-pin slew at TT | 60 ps, 10% margin | 22.8 ps | 26.9 ps |
| Tree-pin transition at TT | 60 ps | 158.4 ps, 44 pins over (not met) | 218.2 ps, 255 pins over |
| Power, workload (goal) | 54.7 mW | 54.76 mW (not met) | 54.19 mW |
| Clock network power | 5.74 mW | 6.11 mW (not met) | 5.74 mW |
| Static IR drop | 2.2% | 1.68% | 1.79% |
| Spare groups, coverage | 20 um | 46 groups, 18.4 um at worst | none |
| Routed cells, cell area | about 50,000 | 64,293, 8,097 um2 | 62,615, 7,906 um2 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| DRC, LVS, routing | clean | clean | clean |

### Power

Sign-off's power at the workload (TT), in mW, by its groups, from scripts/power_report.tcl on each run's sign-off
folder.

| Group | Release 1.0 (R4) | 1.2 block (R7) | 1.3 block (R8) | Release 1.1 compact (D2) | 1.2 compact (D4) | 1.3 compact (D5) |
|---|---|---|---|---|---|---|
| Macros, with the specification's 14.0 mW | 42.43 | 28.48 | 28.48 | 42.45 | 28.49 | 28.49 |
| Clock network | 7.92 | 4.90 | 5.25 | 8.30 | 5.74 | 6.11 |
| Registers, spare flops included | 9.21 | 9.21 | 9.33 | 9.21 | 9.21 | 9.31 |
| Combinational | 10.09 | 9.89 | 9.97 | 10.46 | 10.75 | 10.85 |
| Total | 69.65 | 52.48 | 53.03 | 70.42 | 54.19 | 54.76 |
| Leakage, within the groups | 1.24 | 1.25 | 1.26 | 1.24 | 1.25 | 1.26 |

The spare flops draw 0.109 mW (R8) and 0.117 mW (D5) of internal power from their clock pins. The spare cells leak
0.65 uW (R8) and 0.62 uW (D5) at TT in all, and their 84 and 80 um2 of cells are about 1.1% and 1.0% of the cell
area.

Figures that rest on the fakeram views (macro timing, power, IR drop) are estimates, since those views are typical
only. The IR drop is fed at the points where the chip's bump array lands on the block's M9 straps, as the
integration notes state. The surviving mutants change nothing at a port or a named register, and the test plan says
why. Every run that decided something is in the [run table](runs/runs.rst).

## Building, views and sign-off

The flow stages are `make synth floorplan pdn scan slices global_place place cts global_route detail_route eco
hold finish views`. Each writes a database under build/flow and reruns only when the content of one of its inputs
changes. The flow runs at seven threads, pinned in the Makefile, so that runs repeat exactly. `VARIANT=compact`
builds the compact derivative the same way into build/compact, from the settings in flow/variants/compact.tcl. The
ECO stage of both outlines repairs on the extracted routed database, buffers bare inputs, delays port registers that
lie early, and routes every net again. The hold stage then buffers each endpoint left under the 10 ps hold margin at
FF in either mode and routes only the nets that its buffers touch; where the router stops on a pin without an access
point (DRT-1231), the stage runs again with that pin's net unrouted too.

`make views` builds, from the final routed database, the hand-off set in build/flow/views (or build/compact/views):
the abstract LEF, a late and an early Liberty model at SS, TT and FF (each corner written in a session of its own),
the netlist, the SPEF and one stand-alone SDC for each mode. The models are measured on the routed block with its
derates, and `make check-views` times the block again at each corner and fails on any arc more favourable than the
block by over 1 ps.

`make signoff` (or `make signoff VARIANT=compact`) builds every stage, runs the whole sign-off under
signoff/kohuhu_ref.toml (or signoff/kohuhu_ref-compact.toml) and the project's own checks (scan shift, four-state
simulation, slice placement, pass latency, Vt mix, floorplan, clock trees, feed points, the hand-off views, hold at
every input behind the stated BUFx2 and behind no driver, the spare cells, the layout digests and the power
breakdown). In run R7 the
build took 7,028 s, sign-off 811 s and the own checks about 20 minutes. Both can run at once from one checkout.
`make check-spares` counts the spare cells by kind, checks their ties and clock pins, and measures the 20 um
coverage of every register and clock gate. `make metal-flip` makes the metal-only trial on a copy of the block's
final database and runs sign-off's frozen, routing and drc checks on it with signoff/kohuhu_ref-metal_flip.toml.
`make trace-paths` traces the worst setup paths, `make slice-table` prints the integration notes' slice columns,
`make clock-parasitics` compares the clock nets, their extraction and the clock latency of two stages, and
`make fixed-picture` draws the cells fixed before detailed placement, the spare groups among them.
`make check-layout` holds the DEFs of an outline's placed, detail-placed, tree-stage and final databases to the
digests of its release build in flow/release_layout.sha256 or flow/release_layout_compact.sha256, so that a change to
the shared flow cannot move a released layout unnoticed. scripts/power_report.tcl splits a sign-off run's power by
sign-off's groups, by kind of cell and by unit. `make handoff-figures` measures on an outline's final database what
the timing models cannot carry: how far a slower edge at the clock ports moves the clock arrival, and whether any
port's worst path passes a fakeram macro.

The test command is `make ci`: the model checks, sign-off's function checks (lock, design, bench, coverage, mutants),
the pass-latency measurement, the four-state simulation, and for both outlines the flow through global placement with
its released digest, its floorplan, slice and spare checks and sign-off's early run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module per file |
| tb/ | the top-level testbench and the simulation models of the two macros and the clock gate |
| model/ | the C reference model and the generator of the vector cases |
| tests/cases/ | generated vectors (tiles, recipes, expected results), committed with their generator |
| constraints/ | the SDC for func and scan_shift |
| flow/ | the implementation flow: settings, the compact variant's settings, shared procedures, one script per stage, the released layout's digests |
| scripts/ | the project's own checks, the hand-off SDC writer and the CI steps |
| signoff/ | the sign-off configurations of both outlines, the specification's limits, the feed points and the pending list |
| doc/ | specification, interface, test plan, design review, integration notes |
| runs/ | the run table, records of the runs that decided something, the layout pictures |

## Tools

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. The flow and checks also need
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GCC, GNU make, jq, Python 3 and tclsh with
tcllib, and the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME/platforms/asap7.
