# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer. The chip carries sixteen instances.

The same RTL is built in two outlines. The block's outline is 140.346 x 182.25 um, one site narrower than release 1.0's since
the macro clock gates changed the synthesized area that sizes the core. The compact derivative fits 129.330 x
167.670 um, 15.2% less die area, with the swath buffers two by two.

| Block outline, run R11 | Compact derivative, run D8 |
|---|---|
| ![routed layout](runs/routed.png) | ![routed layout of the compact derivative](runs/compact_routed.png) |
| ![fixed cells and spare groups](runs/spares.png) | ![fixed cells and spare groups of the compact derivative](runs/compact_spares.png) |

The routed pictures are runs R11 and D8 (commit 8e419aa), the layouts that the flow now builds. The lower ones are
release 1.3's first builds (R8 and D5, commit 8bab1c9), which fix every cell in the same place. In the block the swath-buffer columns stand on the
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
| 1.3 | dba0c2d | `make signoff` and `make signoff VARIANT=compact` | block 56eb3b7c5b6b4dbac6cb439932e730f57b5249246d513e3af6b11519804e1c79; compact d4bc4a177170730cba4fe077d09a52776d8950352d29be38e35a0a951db4565e |

Each release builds from a checkout of its commit. A digest is that of the DEF written afresh from the final
database, as `make check-layout` writes it. The commits after a release add its records, pictures and documents,
and for 1.2 the recorded figures (runs/signoff.csv) and make handoff-figures; for 1.3 they add trial K26, which
the flow keeps off, and the clock check's reading of the global route's estimates. From commit 8e419aa the flow
builds the layouts of runs R11 and D8, which differ from release 1.3's only in the hold stage's buffers (below), and
`make check-layout` holds those. Release 1.2's first build, commit
83bef9a (runs R6 and D3, final digests 43c361e3 and d6f27c49), missed its hold target at FF and is superseded by
c215b54, which adds the hold stage; every stage up to the tree stage builds the same layout in both.

## Status

The SDC's scan shift mode holds the SE pins of the chained scan flops at 1 and leaves the clock gates' test enable
free, so the scan clock reaches every register through its gate. Holding the scan_en port at 1, as before commit
8e419aa, made OpenSTA pass no clock through any gate, so the flow's hold stage, the clock check and the scan_shift
port budgets' reference arrival saw only the 73 ungated chained flops ([record](runs/r11_scan_shift.rst)).
`make signoff` and `make signoff VARIANT=compact` from one clean clone of 8e419aa (runs R11 and D8) rebuilt both
layouts. Every stage up to the tree stage came out equal to release 1.3's, and the hold stage placed one buffer fewer
in the block and four fewer in the compact outline. Sign-off failed there on its record check alone (2 exceptions
against the recorded 1, the new case analysis). `signoff run --record` on both builds then wrote the new figures into runs/signoff.csv, and the whole sign-off run
after it gave SIGNOFF PASS in both outlines (30 passed). In scan_shift sign-off reads setup +5,244.9 ps
(block) and +5,358.0 ps (compact) at SS and hold +10.0 and +9.7 ps at FF, equal to func's hold. `make
check-constraints` (the SDC in the flow's view and in both sign-off modes, failing on any endpoint without a clock or
a check) passes on both final databases in both modes, and fails in scan_shift on the SDC before the change. Of the
20 steps of `make signoff`, 17 passed in each outline. Besides sign-off's record, the clock check failed on the tree
pins (open, below) and the layout check on the final digest, which the rebuilt hold stage changed. `make
record-layout` then recorded R11's and D8's digests, which `make check-layout` now holds. Every other figure of the
tables below equals release 1.3's. `make ci` on a fresh clone of 1ac69c0 passed 16 of 16.

Release 1.3 adds spare cells and a metal-programmable version field in both outlines, and reworks the clock trees
under far gates and leaves. It is released at commit dba0c2d ([record](runs/r10_release_1_3.rst)): `make signoff`
and `make signoff VARIANT=compact` from one clean clone of that commit, started at the beginning of a session (runs
R10 and D7), gave SIGNOFF PASS in both outlines (30 checks passed), and so did `signoff run --record` and both
`signoff run --release` runs on those builds. Every stage that `make check-layout` judges, the final database
included, came out equal to the second builds R9 and D6 of commit 77d3697 (same DEF digests), so every figure of
R10 and D7 is R9's and D6's, and the pictures, worst paths and metal-only trial of R9 and D6
([record](runs/r9_release_1_3_second.rst)) stand for the release. The tables below give release 1.2's figures (R7
and D4, commit c215b54) beside each. Of the project's own checks, 18 of 19 passed in each outline; the clock check
failed on the inputs inside the trees (open, below). `make ci` on a fresh clone of aec6a53 passed 16 of 16.

Closed in release 1.3 (R10 and D7):

- 48 spare groups in the block and 46 in the compact outline (624 and 598 cells, about 1% of the cells), each of two
  INV, one BUF, two NAND2, two NOR2, AOI22, OAI22, XOR2 and two scan flops, tied off by their own TIELO. Every
  register and clock gate lies within 20 um of a complete group (at worst 18.8 um in R9 and 18.4 um in D6,
  `make check-spares`), and sign-off's frozen check held every spare where the flow placed it
  ([spare plan](runs/s1_spare_cells.rst)).
- ID[15:8] comes from eight tie pairs by the register file and still reads 0x4B520102 in the testbench. The metal-only
  trial flipped ID[8] on copies of R8's and R9's final databases: no cell added, removed, resized or moved, 9 and 8
  nets rerouted with no violation, and sign-off's frozen, routing and drc checks passed on both.
- Port registers within 39.2 ps (block) and 34.6 ps (compact) of clk's mean at SS, against 44.45 ps: the block's far
  gates are now fed from the tree buffer that brings their registers to the mean, where R8's lay up to 90.4 ps off.
- Power at the workload 52.02 mW (block) and 53.90 mW (compact), under the goals of 53.0 and 54.7 mW and under
  release 1.2's 52.48 and 54.19 mW; the clock networks draw 4.40 and 5.27 mW, under release 1.2's 4.90 and 5.74 mW,
  with BUFx4f leaves and branches placed toward their feed ([trials K21 to K25](runs/k2_clock_edge_trials.rst)).
- Setup at SS (+28.1 and +25.5 ps), hold at FF (+10.0 and +9.7 ps), clk insertion at SS (242.8 and 269.2 ps) and the
  static IR drop (1.97% and 1.67%) meet the targets.
- The worst setup paths and the derivative's result-stream arc are traced on R9 and D6, and the 0.2 to 0.9 ps move of
  the clock latency after the hold stage is the router rewiring the clock roots, not coupling (the record of R8 and
  D5 says how).

Open, each in signoff/pending with its figure:

- Inputs inside the trees over 60 ps at TT: 3 in the block (leaf buffers on one gate's driver, at most 61.3 ps, none
  over on the tree stage's estimate) and 44 in the compact outline (at most 133.5 ps), all gates and stand-ins that
  the tree builder reaches from its last buffers at the west edge. Four trials of the compact outline's far sinks
  (K14, K16, K17, K22) each left pins over or moved clk or its port registers too far. For the block, trial K26
  shares the near leaves of a gate with more than 12 among drivers side by side on the gate's net. Built with
  `make signoff FLOW_OVERRIDES='clock_driver_leaves 12'` from a clean clone of aec6a53, it gave SIGNOFF PASS and no
  tree pin over 60 ps (44.2 ps at worst), with setup +28.2 ps, hold at FF +10.0 ps, 52.03 mW, 4.42 mW in the clock
  network and port registers within 36.7 ps. It came after the release build had started, so the flow keeps it off
  (clock_driver_leaves 0, which builds the released layout) until a release turns it on
  ([trials K9 to K26](runs/k2_clock_edge_trials.rst)).

### Block outline (run R11, release 1.3's R10 beside it)

| Target (the specification's, and release 1.3's) | Limit | R11 | R10 |
|---|---|---|---|
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | 1,024 and 1,536 |
| Setup slack, SS, func | +15 ps | +28.1 ps | +28.1 ps |
| Setup slack, SS, scan_shift | 0 | +5,244.9 ps | not recorded |
| Hold slack at FF, both modes | +9.5 ps | +10.0 ps | +10.0 ps |
| Hold slack at SS, both modes | 0 | +15.2 ps | +15.2 ps |
| clk insertion at SS | 275 ps | 242.8 ps | 242.8 ps |
| Port register skew at SS | 44.45 ps | 39.2 ps | 39.2 ps |
| Clock-pin slew at TT | 60 ps, 10% margin | 31.3 ps | 31.3 ps |
| Tree-pin transition at TT | 60 ps | 61.3 ps, 3 pins over (not met) | 61.3 ps, 3 pins over (not met) |
| Power, workload (goal) | 53.0 mW | 52.02 mW | 52.02 mW |
| Clock network power | 4.90 mW | 4.40 mW | 4.40 mW |
| Static IR drop | 2.2% | 1.97% | 1.97% |
| Spare groups, coverage | 20 um | 48 groups, 18.8 um at worst | 48 groups, 18.8 um at worst |
| Routed cells, cell area | about 50,000 | 60,731, 7,787 um2 | 60,732, 7,787 um2 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| DRC, LVS, routing | clean | clean | clean |

### Compact derivative (run D8, release 1.3's D7 beside it)

| Target (the specification's, and release 1.3's) | Limit | D8 | D7 |
|---|---|---|---|
| Die area (the derivative's goal) | 22,500 um2 | 21,685 um2 | 21,685 um2 |
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | 1,024 and 1,536 |
| Setup slack, SS, func | +15 ps | +25.5 ps | +25.5 ps |
| Setup slack, SS, scan_shift | 0 | +5,358.0 ps | not recorded |
| Hold slack at FF, both modes | +9.5 ps | +9.7 ps | +9.7 ps |
| Hold slack at SS, both modes | 0 | +25.8 ps | +25.8 ps |
| clk insertion at SS | 275 ps | 269.2 ps | 269.2 ps |
| Port register skew at SS | 44.45 ps | 34.6 ps | 34.6 ps |
| Clock-pin slew at TT | 60 ps, 10% margin | 34.8 ps | 34.8 ps |
| Tree-pin transition at TT | 60 ps | 133.5 ps, 44 pins over (not met) | 133.5 ps, 44 pins over (not met) |
| Power, workload (goal) | 54.7 mW | 53.90 mW | 53.90 mW |
| Clock network power | 5.74 mW | 5.27 mW | 5.27 mW |
| Static IR drop | 2.2% | 1.67% | 1.67% |
| Spare groups, coverage | 20 um | 46 groups, 18.4 um at worst | 46 groups, 18.4 um at worst |
| Routed cells, cell area | about 50,000 | 64,139, 8,065 um2 | 64,143, 8,065 um2 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| DRC, LVS, routing | clean | clean | clean |

### Power

Sign-off's power at the workload (TT), in mW, by its groups, from scripts/power_report.tcl on each run's sign-off
folder.

| Group | Release 1.0 (R4) | 1.2 block (R7) | 1.3 block (R10) | Release 1.1 compact (D2) | 1.2 compact (D4) | 1.3 compact (D7) |
|---|---|---|---|---|---|---|
| Macros, with the specification's 14.0 mW | 42.43 | 28.48 | 28.48 | 42.45 | 28.49 | 28.49 |
| Clock network | 7.92 | 4.90 | 4.40 | 8.30 | 5.74 | 5.27 |
| Registers, spare flops included | 9.21 | 9.21 | 9.34 | 9.21 | 9.21 | 9.31 |
| Combinational | 10.09 | 9.89 | 9.80 | 10.46 | 10.75 | 10.84 |
| Total | 69.65 | 52.48 | 52.02 | 70.42 | 54.19 | 53.90 |
| Leakage, within the groups | 1.24 | 1.25 | 1.25 | 1.24 | 1.25 | 1.25 |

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
simulation, slice placement, pass latency, Vt mix, floorplan, the constraints in both sign-off modes, clock trees,
feed points, the hand-off views, hold at every input behind the stated BUFx2 and behind no driver, the spare cells,
the layout digests and the power breakdown). In run R11 the build took 10,558 s, sign-off 1,229 s and the own checks
about 30 minutes, beside D8 on the same machine. Both can run at once from one checkout.
`make check-spares` counts the spare cells by kind, checks their ties and clock pins, and measures the 20 um
coverage of every register and clock gate. `make metal-flip` makes the metal-only trial on a copy of the block's
final database and runs sign-off's frozen, routing and drc checks on it with signoff/kohuhu_ref-metal_flip.toml. It
is outside the build and CI, and ran on the final databases of R8 (commit 8bab1c9) and R9 (commit 77d3697), not on
R11's. Trial K26 stays in the tree stage's script behind clock_driver_leaves, which the flow keeps at 0. It is
outside CI and runs as `make signoff FLOW_OVERRIDES='clock_driver_leaves 12'` at commit aec6a53, where it was signed
off; it was not built on R11's flow.
`make trace-paths` traces the worst setup paths, `make slice-table` prints the integration notes' slice columns,
`make clock-parasitics` compares the clock nets, their extraction and the clock latency of two stages, and
`make fixed-picture` draws the cells fixed before detailed placement, the spare groups among them.
`make check-layout` holds the DEFs of an outline's placed, detail-placed, tree-stage and final databases to the
digests recorded from runs R11 and D8 (`make record-layout`) in flow/layout.sha256 or flow/layout_compact.sha256, so
that a change to the shared flow cannot move the layout unnoticed. scripts/power_report.tcl splits a sign-off run's power by
sign-off's groups, by kind of cell and by unit. `make handoff-figures` measures on an outline's final database what
the timing models cannot carry: how far a slower edge at the clock ports moves the clock arrival, and whether any
port's worst path passes a fakeram macro.

The test command is `make ci`: the model checks, sign-off's function checks (lock, design, bench, coverage, mutants),
the pass-latency measurement, the four-state simulation, and for both outlines the flow through global placement with
its recorded digest, the constraint check in the flow's view and both sign-off modes, its floorplan, slice and spare
checks and sign-off's early run.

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
