# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer. The chip carries sixteen instances.

The same RTL is built in two outlines. The block's outline is 140.346 x 182.25 um, one site narrower than release 1.0's since
the macro clock gates changed the synthesized area that sizes the core. The compact derivative fits 129.276 x
167.670 um, 15.3% less die area, with the swath buffers two by two.

| Block outline, run R7 | Compact derivative, run D4 |
|---|---|
| ![routed layout](runs/routed.png) | ![routed layout of the compact derivative](runs/compact_routed.png) |

The pictures are the routed designs of release 1.2: on the left the swath-buffer columns on the west with the
channel between them, the mask buffer against the second column and the two lanes east of it. On the right the swath
buffers stand two by two at the north-west with a channel each for four dies, the mask buffer at the west and both
lanes under the swath buffers. The placed pictures are runs/placed.png and runs/compact_placed.png.

## Releases

| Release | Commit | Build | Digest of the final DEF (SHA-256) |
|---|---|---|---|
| 1.0 | e1cefc4 | `make signoff` | block 74cbca044614b4e425508b84454cf01e423318b4092929c8ad1422c31c895486 |
| 1.1 | 463d96c | `make signoff` and `make signoff VARIANT=compact` | block as 1.0; compact a347e7f286eb6797dfe61a3e271bfd582844d1db423ce470892f8d2e3903d77b |
| 1.2 | c215b54 | `make signoff` and `make signoff VARIANT=compact` | block d9a9f518da1abd41b49704f09c15bbf871f7bb17ba37c8803a7eb78a1bf7c252; compact 04b329e210c9d14eeb06d12b144da71acd467745075cd00abb4b76a0dd22805b |

Each release builds from a checkout of its commit. A digest is that of the DEF written afresh from the final
database, as `make check-layout` writes it. The commits after a release add its records, pictures and documents,
and for 1.2 the recorded figures (runs/signoff.csv) and make handoff-figures. Release 1.2's first build, commit
83bef9a (runs R6 and D3, final digests 43c361e3 and d6f27c49), missed its hold target at FF and is superseded by
c215b54, which adds the hold stage; every stage up to the tree stage builds the same layout in both.

## Status

Release 1.2 gates the macro clocks with their chip enables, builds new clock trees, times hold at every data input
without a driver, and adds a hold stage after the ECO stage. Its figures come from one clean checkout of commit
c215b54, in which `make signoff` and `make signoff VARIANT=compact` ran side by side, bringing nothing forward in
place ([record](runs/r7_release_1_2_hold.rst)). Every target of the requirements and of release 1.2 is met in both
outlines.

- Sign-off gave SIGNOFF PASS with 29 checks passed in both outlines in `make signoff`, and every own check passed
  (18 of 18 in each), the layout digests of all four stages included. The `--record` runs on those builds wrote
  release 1.2's figures to runs/signoff.csv, and the release runs (`signoff run signoff/kohuhu_ref.toml --release`
  and the same for kohuhu_ref-compact.toml, with the empty pending list of c215b54) then gave SIGNOFF PASS with 29 checks passed in both
  outlines, mutants 29 of 30 and 17 of 20.
- Power at the workload fell by 24.7% (block, 52.5 mW) and 23.1% (compact, 54.2 mW), against the goals of 5%, and the
  clock network's by 38.1% and 30.9%. Most of the saving is the macro clock pins, which drew their full energy at
  every edge while the swath buffers are enabled 54% of cycles and the mask buffer 5%
  ([analysis](runs/a1_power_analysis.rst)).
- clk insertion at SS fell from 343.8 to 247.3 ps (block) and from 335.1 to 248.8 ps (compact), against 275 ps, with
  every gated register two buffers below its gate ([trials](runs/k1_clock_tree_trials.rst)).
- Hold at FF is +10.0 ps (block) and +9.9 ps (compact), against +7.9 and +8.9 ps in releases 1.0 and 1.1. The ECO
  stage's full routing round had left +7.5 and +7.6 ps in release 1.2's first build; the hold stage buffers the
  endpoints under the 10 ps margin and routes only their nets.
- Hold at every input is met at FF and SS with no driver, so the integration notes put no condition on the chip's
  driver for hold.
- The layout repeats exactly: the tree stage of the first clean build equalled trial K8's, and the third clean build
  (c215b54) gave the committed digests of all four stages in both outlines, the final ones taken from trials on
  release 1.2's first build.

Open, and not in the pending list (which is empty):

- A few leaf buffers see a slow edge at their input (at worst 217 ps in D4 and 116 ps in R7), behind a gate's driver
  far from its leaves. Register clock pins stay under 27 ps. It also costs power: the derivative's 518 leaf buffers
  draw 2.52 mW of internal power against the block's 507 at 1.94 mW, most of the 0.84 mW by which its clock network
  exceeds the block's (input slews not tabulated).
- The arcs are timed with a 0 ps edge at the clock ports. The integration notes give what a slower edge adds (up to
  10.3 ps at 40 ps, run R7), for the chip to apply.
- The derivative's result-stream setup arc keeps 30.5 ps of margin at SS, bound by the m_res_tready wire to the pop
  logic and its enable tree (traced on D2).
- The macro savings rest on the fakeram views, which charge a clock pin whatever its chip enable does.

### Block outline (run R7)

| Target (the specification's, and release 1.2's) | Limit | Measured | Run |
|---|---|---|---|
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | R7, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | R7, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0, and release 1.0's +10.8 ps | +28.8 ps func, +5,542 ps scan_shift | R7, sign-off slack |
| Hold slack, SS and FF, both modes | 0, and release 1.0's +7.9 ps at FF | +22.2 ps SS, +10.0 ps FF | R7, sign-off slack |
| Hold at every input, FF and SS, BUFx2 and no driver | 0 | +11.8 ps FF and +22.7 ps SS with no driver, +12.9 and +23.2 ps behind BUFx2 | R7, make check-input-hold |
| clk insertion at SS | 275 ps | 247.3 ps (TT 196.8, FF 169.6) | R7, sign-off clocks |
| Clock skew | reported | 68.9 ps SS | R7, sign-off clocks |
| Clock-pin slew at TT | 60 ps, 10% margin | 21.0 ps | R7, sign-off clocks |
| Port register skew | 44.45 ps, 10% margin | 35.4 ps at worst | R7, sign-off clocks |
| Trees' offset at crossing registers | 30 ps, 10% margin | 15.0 ps SS, 9.1 ps FF | R7, scripts/check_clocks.tcl |
| Power, workload (goal) | 66.1 mW | 52.5 mW, 28.5 mW of it in the macros (estimate) | R7, sign-off power |
| Clock network power | 5.55 mW (30% under 7.92) | 4.90 mW | R7, sign-off power |
| Static IR drop at the chip's bumps | 3%, and release 1.0's 2.80% | 1.97% (13.8 mV) (estimate) | R7, sign-off ir |
| Data slew, capacitance, fanout | Liberty's | within limits | R7, sign-off electrical |
| Outline | about 1.3:1 | 140.346 x 182.25 um die (25,578 um2) | R7, sign-off goals |
| Placed cells (planned) | about 50,000 | 60,128 routed, 7,714 um2, taps and fill apart | R7, sign-off placement |
| Vt mix | SLVT 35%, LVT and SLVT only | 1.48% SLVT (891 cells), the rest LVT | R7, scripts/check_vt.tcl |
| DRC, LVS, routing | clean | clean | R7, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing, the ECO and the hold stage | R7, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | R7, scripts/scan_shift.sh |
| Hand-off models against the block | 1 ps | within 0.30 ps at every arc and corner | R7, make check-views |
| Bench coverage | 90% lines, branches | 100%, 100% | R7, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | R7, sign-off mutants |

### Compact derivative (run D4)

| Target (the specification's, and release 1.2's) | Limit | Measured | Run |
|---|---|---|---|
| Die area (the derivative's goal) | 22,500 um2 | 21,676 um2: die 129.276 x 167.670 um | D4, sign-off goals |
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | D4, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | D4, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0, and release 1.1's +8.6 ps | +15.7 ps func, +5,534 ps scan_shift | D4, sign-off slack |
| Hold slack, SS and FF, both modes | 0, and release 1.1's +8.9 ps at FF | +22.3 ps SS, +9.9 ps FF | D4, sign-off slack |
| Hold at every input, FF and SS, BUFx2 and no driver | 0 | +11.3 ps FF and +21.2 ps SS with no driver, +12.9 and +37.4 ps behind BUFx2 | D4, make check-input-hold |
| clk insertion at SS | 275 ps | 248.8 ps (TT 200.3, FF 174.2) | D4, sign-off clocks |
| Clock skew | reported | 97.5 ps SS | D4, sign-off clocks |
| Clock-pin slew at TT | 60 ps, 10% margin | 26.9 ps | D4, sign-off clocks |
| Port register skew | 44.45 ps, 10% margin | 32.4 ps at worst | D4, sign-off clocks |
| Trees' offset at crossing registers | 30 ps, 10% margin | 2.1 ps SS, 16.1 ps FF | D4, scripts/check_clocks.tcl |
| Power, workload (goal) | 66.9 mW | 54.2 mW, 28.5 mW of it in the macros (estimate) | D4, sign-off power |
| Clock network power | 5.81 mW (30% under 8.30) | 5.74 mW | D4, sign-off power |
| Static IR drop at the chip's bumps | 3%, and release 1.1's 2.06% | 1.79% (12.5 mV) (estimate) | D4, sign-off ir |
| Data slew, capacitance, fanout | Liberty's | within limits | D4, sign-off electrical |
| Placed cells (planned) | about 50,000 | 62,615 routed, 7,906 um2, 71.1% utilization after routing | D4, sign-off placement |
| Vt mix | SLVT 35%, LVT and SLVT only | 1.65% SLVT (1,034 cells), the rest LVT | D4, scripts/check_vt.tcl |
| DRC, LVS, routing | clean | clean | D4, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing, the ECO and the hold stage | D4, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | D4, scripts/scan_shift.sh |
| Hand-off models against the block | 1 ps | within 0.44 ps at every arc and corner | D4, make check-views |
| Bench coverage | 90% lines, branches | 100%, 100% | D4, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | D4, sign-off mutants |

### Power

Sign-off's power at the workload (TT), in mW, by its groups, from scripts/power_report.tcl on each run's sign-off
folder.

| Group | Release 1.0 (R4) | 1.2 block (R7) | Release 1.1 compact (D2) | 1.2 compact (D4) |
|---|---|---|---|---|
| Macros, with the specification's 14.0 mW | 42.43 | 28.48 | 42.45 | 28.49 |
| Clock network | 7.92 | 4.90 | 8.30 | 5.74 |
| Registers | 9.21 | 9.21 | 9.21 | 9.21 |
| Combinational | 10.09 | 9.89 | 10.46 | 10.75 |
| Total | 69.65 | 52.48 | 70.42 | 54.19 |
| Leakage, within the groups | 1.24 | 1.25 | 1.24 | 1.25 |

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
every input behind the stated BUFx2 and behind no driver, the layout digests and the power breakdown). In run R7 the
build took 7,028 s, sign-off 811 s and the own checks about 20 minutes. Both can run at once from one checkout.
`make check-layout` holds the DEFs of an outline's placed, detail-placed, tree-stage and final databases to the
digests of its release build in flow/release_layout.sha256 or flow/release_layout_compact.sha256, so that a change to
the shared flow cannot move a released layout unnoticed. scripts/power_report.tcl splits a sign-off run's power by
sign-off's groups, by kind of cell and by unit. `make handoff-figures` measures on an outline's final database what
the timing models cannot carry: how far a slower edge at the clock ports moves the clock arrival, and whether any
port's worst path passes a fakeram macro.

The test command is `make ci`: the model checks, sign-off's function checks (lock, design, bench, coverage, mutants),
the pass-latency measurement, the four-state simulation, and for both outlines the flow through global placement with
its released digest, its floorplan and slice checks and sign-off's early run.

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
