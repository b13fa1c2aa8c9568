# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer. The chip carries sixteen instances.

The same RTL is built in two outlines. The block keeps release 1.0's outline of 140.40 x 182.25 um. The compact
derivative fits 129.384 x 167.940 um, 15.1% less die area, with the swath buffers two by two.

| Release 1.0 outline, run R5 | Compact derivative, run D2 |
|---|---|
| ![routed layout](runs/routed.png) | ![routed layout of the compact derivative](runs/compact_routed.png) |

The pictures are the routed designs: on the left the swath-buffer columns on the west with the channel between them,
the mask buffer against the second column and the two lanes east of it. On the right the swath buffers stand two by two
at the north-west with a channel each for four dies, the mask buffer at the west and both lanes under the swath
buffers. The placed pictures are runs/placed.png and runs/compact_placed.png.

## Status

Release 1.1 builds the same RTL in two outlines with one flow, and both are signed off. Its flow, checks and
configurations are those of commit 463d96c, and the commits after it add the compact derivative's recorded figures
(runs/signoff.csv), the run records, the pictures and the documents.

- The block at release 1.0's outline (run R5, [record](runs/r5_release_rebuild.rst)): `make signoff` gave SIGNOFF
  PASS with 29 checks passed and five not applicable, and every own check passed. Its layout is release 1.0's to the
  byte: the DEFs of its placed, detail-placed and final databases equal run R4's, and `make check-layout` holds them
  to those digests in CI and in `make signoff`. Every figure equals R4's. The release run
  (`signoff run signoff/kohuhu_ref.toml --release`) on that build gave SIGNOFF PASS.
- The compact derivative (run D2, [record](runs/d2_compact_signoff.rst)): a die of 21,729 um2 against the goal of
  22,500 um2, 15.1% under release 1.0. `make signoff VARIANT=compact` passed every own check and every sign-off
  check but the record, which needs the derivative's figures recorded first. After `--record` wrote them to
  runs/signoff.csv, the release run (`signoff run signoff/kohuhu_ref-compact.toml --release`) on that build gave
  SIGNOFF PASS with 29 checks passed. The [trials](runs/c1_compact_trials.rst) give the floorplans that were judged
  and why this one won.
- The hand-off timing models of both now agree with the block. Release 1.0's were written without the block's OCV
  derates and read 10 to 32 ps more favourably than the block. The models are now measured on the routed block with
  its derates, one corner a session, as a late and an early model for each corner, and `make check-views` compares
  every arc with the block's own timing at each corner (within 0.43 ps in both runs, against a tolerance of 1 ps).

Both runs were made in fresh clones and brought to the release commit in place: R5 started at f7a9e16 and D2 at
f0ad81d, both were pulled to b7da62a while they routed, and both were run again at 463d96c, where the content stamps
reran only the stages whose inputs had changed (R5's finishing and views, D2's new port ECO and everything after it).
No single `make signoff` of commit 463d96c from a clean checkout was run.

Open, and not hidden by the pending list, which is empty:

- Without a driver, the register interface misses hold at FF by 4.8 ps in the block (s_axil_bready) and 2.4 ps in
  the derivative (s_axil_arvalid). The models say so in their hold arcs, and the integration notes state the
  BUFx2_ASAP7_75t_L that sign-off assumed. The derivative does not carry that delay itself.
- The arcs are timed with a 0 ps edge at the clock ports. The integration notes list what a slower edge adds, for the
  chip to apply.
- The derivative's margins that remain small: clock-pin slew at TT (58.3 ps against 60 ps), the trees' offset at
  the crossing registers (26.6 ps against 30 ps) and the result stream's setup arc at SS (29.9 ps of margin).
- An outline smaller than the derivative's 66% utilization was not tried.

### Release 1.0 outline (run R5)

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | R5, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | R5, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0 | +10.8 ps func, +5,546 ps scan_shift | R5, sign-off slack |
| Hold slack, SS and FF, both modes | 0 | +12.7 ps SS, +7.9 ps FF | R5, sign-off slack |
| Clock-pin slew at TT | 60 ps | 52.3 ps | R5, sign-off clocks |
| Port register skew | 44.45 ps | 38.1 ps at worst | R5, sign-off clocks |
| Data slew, capacitance, fanout | Liberty's | within limits | R5, sign-off electrical |
| Outline (die area goal 25,588 um2) | about 1.3:1 | 140.40 x 182.25 um die (25,588 um2), 139.32 x 181.17 um core, 55.99% at the floorplan | R5, sign-off goals |
| Placed cells (planned) | about 50,000 | 61,818 routed, 7,942 um2, taps and fill apart (55,555 at synthesis) | R5, sign-off placement |
| SLVT share | 35% | 0.64% | R5, scripts/check_vt.tcl |
| Static IR drop at the chip's bumps | 3% | 2.80% (19.6 mV), VSS in the swath channel (estimate) | R5, sign-off ir |
| Power, workload | none | 69.7 mW, 42.4 mW of it in the macros (estimate) | R5, sign-off power |
| DRC, LVS, routing | clean | clean | R5, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing and after the ECO | R5, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | R5, scripts/scan_shift.sh |
| Trees' offset at crossing registers | 30 ps | 17.9 ps SS, 5.4 ps FF | R5, scripts/check_clocks.tcl |
| Hand-off models against the block | 1 ps | within 0.36 ps at every arc and corner | R5, make check-views |
| Released layout | unchanged | same DEF digests as R4 at placement and after routing | R5, make check-layout |
| Bench coverage | 90% lines, branches | 100%, 100% | R5, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | R5, sign-off mutants |

### Compact derivative (run D2)

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Die area (the derivative's goal) | 22,500 um2, 1.25 to 1.35:1 | 21,729 um2: die 129.384 x 167.940 um, core 128.304 x 166.860 um, 66% at the floorplan | D2, sign-off goals |
| Tile cycles at two and three passes | 1,024 and 1,536 | 1,024 and 1,536 | D2, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | D2, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0 | +8.6 ps func, +5,531 ps scan_shift | D2, sign-off slack |
| Hold slack, SS and FF, both modes | 0 | +17.7 ps SS, +8.9 ps FF | D2, sign-off slack |
| Clock-pin slew at TT | 60 ps | 58.3 ps | D2, sign-off clocks |
| Port register skew | 44.45 ps | 31.3 ps at worst | D2, sign-off clocks |
| Data slew, capacitance, fanout | Liberty's | within limits | D2, sign-off electrical |
| Placed cells (planned) | about 50,000 | 62,636 routed, 8,008 um2, 71.4% utilization after routing | D2, sign-off placement |
| SLVT share | 35% | 0.70% | D2, scripts/check_vt.tcl |
| Static IR drop at the chip's bumps | 3% | 2.06% (14.4 mV) VSS, 1.69% VDD, at the top of the west channel (estimate) | D2, sign-off ir |
| Power, workload | none | 70.4 mW, 42.4 mW of it in the macros (estimate) | D2, sign-off power |
| DRC, LVS, routing | clean | clean | D2, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing and after the ECOs | D2, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | D2, scripts/scan_shift.sh |
| Trees' offset at crossing registers | 30 ps | 26.6 ps SS, 11.5 ps FF | D2, scripts/check_clocks.tcl |
| Hand-off models against the block | 1 ps | within 0.43 ps at every arc and corner | D2, make check-views |
| Bench coverage | 90% lines, branches | 100%, 100% | D2, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | D2, sign-off mutants |

Figures that rest on the fakeram views (macro timing, power, IR drop) are estimates, since those views are typical
only. The IR drop is fed at the points where the chip's bump array lands on the block's M9 straps, as the
integration notes state. The four surviving mutants change nothing at a port or a named register, and the test plan
says why. Every run that decided something is in the [run table](runs/runs.rst).

## Building, views and sign-off

The flow stages are `make synth floorplan pdn scan slices global_place place cts global_route detail_route eco
finish views`. Each writes a database under build/flow and reruns only when the content of one of its inputs
changes. The flow runs at seven threads, pinned in the Makefile, so that runs repeat exactly. `VARIANT=compact`
builds the compact derivative the same way into build/compact, from the settings in flow/variants/compact.tcl, with
one more stage (`make ports`) between the ECO and finishing, which buffers bare inputs and delays early port
registers on the routed database. The released block does not run it, so that its layout stays as released.

`make views` builds, from the final routed database, the hand-off set in build/flow/views (or build/compact/views):
the abstract LEF, a late and an early Liberty model at SS, TT and FF (each corner written in a session of its own),
the netlist, the SPEF and one stand-alone SDC for each mode. The models are measured on the routed block with its
derates, and `make check-views` times the block again at each corner and fails on any arc more favourable than the
block by over 1 ps.

`make signoff` (or `make signoff VARIANT=compact`) builds every stage, runs the whole sign-off under
signoff/kohuhu_ref.toml (or signoff/kohuhu_ref-compact.toml) and the project's own checks (scan shift, four-state
simulation, slice placement, pass latency, SLVT share, floorplan, clock trees, feed points and the hand-off views),
in about two hours. For the block it also runs `make check-layout`, which holds the DEFs of the placed, detail-placed
and final databases to the digests of release 1.0 in flow/release_layout.sha256, so that a change to the shared
flow cannot move the released layout unnoticed.

The test command is `make ci`: the model checks, sign-off's function checks (lock, design, bench, coverage, mutants),
the pass-latency measurement, the four-state simulation, and for both outlines the flow through global placement with
its floorplan and slice checks and sign-off's early run. For the block it also compares the global placement with the
released digest.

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
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GCC, GNU make, jq and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in $FLOW_HOME/platforms/asap7.
