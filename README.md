# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer. The chip carries sixteen instances.

![routed layout](runs/routed.png)

The picture is the routed design of release 1.0 (run R4, commit e1cefc4): the swath-buffer columns on the west
with the channel between them, the mask buffer against the second column, and the two lanes east of it. The placed
picture is runs/placed.png.

## Status

Release 1.0 is commit e1cefc4, and the block is signed off. `make signoff` from a clean checkout of that commit
(run R4) gave SIGNOFF PASS with 29 checks passed and the five others not applicable, and every one of the project's
own checks passed. The release run (`signoff run signoff/kohuhu_ref.toml --release`) on that build, with nothing
open in [signoff/pending](signoff/pending), gave SIGNOFF PASS as well (29 passed). Every figure below is run R4's, and
the [release record](runs/r4_release.rst) gives it in full.

Nothing is open in the pending list. Commits after e1cefc4 add the run records and documents, and one of them
(cb039e4) folds two repeated blocks of the clock tree script into procedures. The tree stage rerun with it on R4's
placed database gave the same taps, arrivals and figures, but a whole `make signoff` of the latest commit has not been
run. The margins that remain small are hold at FF (+7.9 ps), the static IR drop (2.80% against 3%) and the hold of
the register interface in the Liberty views, which the integration notes ask the chip to check with its own drivers.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile cycles at two passes | 1,024 | 1,024 | R4, sign-off bench |
| Tile cycles at three passes | 1,536 | 1,536 | R4, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | R4, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0 | +10.8 ps func, +5,546 ps scan_shift | R4, sign-off slack |
| Hold slack, SS and FF, both modes | 0 | +12.7 ps SS, +7.9 ps FF | R4, sign-off slack |
| Setup slack, placed, func, SS | -45 ps | -2.7 ps (TNS -4.9 ps) | R4, detailed placement stage |
| Clock-pin slew at TT | 60 ps | 52.3 ps | R4, sign-off clocks |
| Port register skew | 44.45 ps | 38.1 ps at worst | R4, sign-off clocks |
| Data slew, capacitance, fanout | Liberty's | within limits | R4, sign-off electrical |
| Utilization at the floorplan | 56% | 55.99% | R4, scripts/check_floorplan.tcl |
| Outline (die area goal 25,588 um2) | about 1.3:1 | 140.40 x 182.25 um die (25,588 um2), 139.32 x 181.17 um core | R4, sign-off goals |
| Placed cells (planned) | about 50,000 | 61,818 routed, 7,942 um2, taps and fill apart (55,555 at synthesis) | R4, sign-off placement |
| SLVT share | 35% | 0.64% | R4, scripts/check_vt.tcl |
| Static IR drop at the chip's bumps | 3% | 2.80% (19.6 mV), VSS in the swath channel (estimate) | R4, sign-off ir |
| Power, workload | none | 69.7 mW, 42.4 mW of it in the macros (estimate) | R4, sign-off power |
| DRC, LVS, routing | clean | clean | R4, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing and after the ECO | R4, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | R4, scripts/scan_shift.sh |
| Trees' offset at crossing registers | 30 ps | 17.9 ps SS, 5.4 ps FF | R4, scripts/check_clocks.tcl |
| Bench coverage | 90% lines, branches | 100%, 100% | R4, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | R4, sign-off mutants |

Figures that rest on the fakeram views (macro timing, power, IR drop) are estimates, since those views are typical
only. The IR drop is fed at the points where the chip's bump array lands on the block's M9 straps, as the
integration notes state. The four surviving mutants change nothing at a port or a named register, and the test plan
says why. Every run that decided something is in the [run table](runs/runs.rst).

## Building the views and signing off

`make views` builds, from the final routed database, the hand-off set in build/flow/views: the abstract LEF,
Liberty at SS, TT and FF (each written in a session of its own), the netlist, the SPEF and one stand-alone SDC for
each mode. The flow stages are `make synth floorplan pdn scan slices global_place place cts global_route
detail_route eco finish views`. Each writes a database under build/flow and reruns only when the content of one of
its inputs changes. The flow runs at seven threads, pinned in the Makefile, so that runs repeat exactly.

`make signoff` builds every stage from a clean checkout, runs the whole sign-off and the project's own checks (scan
shift, four-state simulation, slice placement, pass latency, SLVT share, floorplan, clock trees, feed points and the
hand-off views), in about two hours. The test command is `make ci`: the model checks, sign-off's function checks
(lock, design, bench, coverage, mutants), the pass-latency measurement, the four-state simulation, the flow through
global placement with its floorplan and slice checks, and sign-off's early run on the placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module per file |
| tb/ | the top-level testbench and the simulation models of the two macros and the clock gate |
| model/ | the C reference model and the generator of the vector cases |
| tests/cases/ | generated vectors (tiles, recipes, expected results), committed with their generator |
| constraints/ | the SDC for func and scan_shift |
| flow/ | the implementation flow: settings, shared procedures, one script per stage |
| scripts/ | the project's own checks, the hand-off SDC writer and the CI steps |
| signoff/ | the sign-off configuration, the specification's limits, the feed points and the pending list |
| doc/ | specification, interface, test plan, design review, integration notes |
| runs/ | the run table, records of the runs that decided something, the layout pictures |

## Tools

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. The flow and checks also need
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GCC, GNU make, jq and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in $FLOW_HOME/platforms/asap7.
