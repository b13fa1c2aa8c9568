# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer.

![routed layout](runs/routed.png)

The picture is the routed design of run R2 (commit bb0a9cd): the swath-buffer columns on the west, the mask buffer
against the second column, and the two lanes east of it. The placed picture of run P2 is runs/placed.png.

## Status

The design is not signed off. `make signoff` ran once from a clean checkout of commit bb0a9cd (run R2) and gave
SIGNOFF FAIL: 25 checks passed, DRC, LVS, timing slack at every corner and mode, IR drop, gate-level simulation and
equivalence among them. Three misses remain, each in [signoff/pending](signoff/pending) with its figure and cause:
data slew on one high-fanout net (86 pins, 339 ps against 320 ps at SS), clock-pin slew at TT (10 pins, 112 ps
against 60 ps) and the clock skew of four port registers (45.8 ps against 44.45 ps), the last two from one long
clock net into the swath channel. The project's own checks all passed on that run. Details are in
[runs/runs.rst](runs/runs.rst).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile cycles at two passes | 1,024 | 1,024 | R2, sign-off bench |
| Tile cycles at three passes | 1,536 | 1,536 | R2, sign-off bench |
| Pass latency | 24 cycles | 20 cycles, worst position | R2, scripts/pass_latency.sh |
| Setup slack, SS, func and scan_shift | 0 | +1.0 ps func, +5,536 ps scan_shift | R2, sign-off slack |
| Hold slack, SS and FF, both modes | 0 | +7.6 ps SS, +3.4 ps FF | R2, sign-off slack |
| Setup slack, placed, func, SS | -45 ps | -2.0 ps (TNS -2.2 ps) | R2, detailed placement stage |
| Clock-pin slew at TT | 60 ps | 112.4 ps, 10 pins over (open) | R2, sign-off clocks |
| Port register skew at SS | 44.45 ps | 45.8 ps, 4 of 257 over (open) | R2, sign-off clocks |
| Data slew at SS | 320 ps | 339 ps, 86 pins over (open) | R2, sign-off electrical |
| Utilization at the floorplan | 56% | 55.99% | R2, scripts/check_floorplan.tcl |
| Outline | about 1.3:1 | 140.40 x 182.25 um die, 139.32 x 181.17 um core, 1.300 | R2 |
| Placed cells (planned) | about 50,000 | 60,180 routed, 7,800 um2, taps and fill apart | R2, sign-off placement |
| SLVT share | 35% | 0.59% | R2, scripts/check_vt.tcl |
| Static IR drop | 3% | 1.18% (estimate) | R2, sign-off ir |
| Power, workload | none | 69.4 mW (estimate) | R2, sign-off power |
| DRC, LVS, routing | clean | clean | R2, sign-off drc, lvs, routing |
| Slice registers displaced | 0 | 0 of 2,192 after routing and after the ECO | R2, scripts/check_slices.tcl |
| Scan chains | 16, clocks unmixed | 16 chains, 5,841 flops, all shift | R2, scripts/scan_shift.sh |
| Trees' offset at crossing registers | 30 ps | 5.1 ps SS, 19.8 ps FF | R2, scripts/check_clocks.tcl |
| Bench coverage | 90% lines, branches | 100%, 100% | R2, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | R2, sign-off mutants |

Figures that rest on the fakeram views (macro timing, power, IR drop) are estimates, since those views are typical
only. The IR drop is fed over the block's M9 pins, since the chip's feed points are not yet stated.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module per file |
| tb/ | the top-level testbench and the simulation models of the two macros and the clock gate |
| model/ | the C reference model and the generator of the vector cases |
| tests/cases/ | generated vectors (tiles, recipes, expected results), committed with their generator |
| constraints/ | the SDC for func and scan_shift |
| flow/ | the implementation flow: settings, shared procedures, one script per stage |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table, records of the runs that decided something, the layout picture |

## Building and testing

The test command is `make ci`. It runs the model checks, sign-off's function checks (lock, design, bench, coverage,
mutants, goals), the pass-latency measurement, the four-state simulation, the flow through global placement with its
checks, the floorplan and slice checks, and sign-off's early run on the placed database.

The flow stages are `make synth floorplan pdn scan slices global_place place cts global_route detail_route eco
finish views`, and `make signoff` runs them all, the whole sign-off and the project's own checks, in about two hours. Each stage writes a database under
build/flow/ and reruns only when the content of one of its inputs changes. The flow uses seven threads, pinned in
the Makefile.

Tools: the `signoff` command (the project's sign-off, only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GCC and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
$FLOW_HOME/platforms/asap7.
