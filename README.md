# kohuhu-ref

kohuhu-ref is the sigma-clipped multi-die reference builder of one sensor tap of a patterned-wafer inspection
processor. It takes 32 x 32 tiles of eight dies on a 64-bit AXI4-Stream, clips outlying dies at every pixel position
over two or three passes, and sends the mean, variance, die count and mask of each position to the defect detector
on a 96-bit AXI4-Stream. It is one hard macro in ASAP7 at 1.125 GHz (889 ps), with two statistics lanes, eight
fakeram_256x64 swath buffers and one fakeram7_64x256 mask buffer.

![placed layout](runs/placed.png)

The picture is the placed design of run P2 (commit d3ddf85): the swath-buffer columns on the west, the mask buffer
against the second column, and the two lanes' bit-slice columns east of it.

## Status

The design is not signed off. The RTL, the bench, the constraints and the flow through detailed placement have
landed, and the clock trees, routing and GDS stages are being brought up. The last figures are in the table below
and in [runs/runs.rst](runs/runs.rst). Open items stand in [signoff/pending](signoff/pending).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile cycles at two passes | 1,024 | 1,024 | bench workload, commit 5be7627 |
| Tile cycles at three passes | 1,536 | 1,536 | bench three_pass, commit 5be7627 |
| Pass latency | 24 cycles | 20 cycles, worst position | scripts/pass_latency.sh, commit 40cddf0 |
| Setup slack, func, SS, placed | -45 ps | -2.5 ps (TNS -12.3 ps) | P2, commit d3ddf85 |
| Hold slack, func, SS, placed | 0 | +7.8 ps | P2, commit d3ddf85 |
| Setup and hold, scan_shift, SS, placed | 0 | +5,565 ps, +41.5 ps | P2, commit d3ddf85 |
| Utilization at the floorplan | 56% | 55.98% | P2, commit d3ddf85 |
| Outline | about 1.3:1 | 140.40 x 182.25 um die, 139.32 x 181.17 um core, 1.300 | P2, commit d3ddf85 |
| Placed cells (planned) | about 50,000 | 56,077 cells, 7,342 um2, with 3,584 taps apart | P2, commit d3ddf85 |
| SLVT share | 35% | 0.0% placed | scripts/check_vt.tcl on P2 |
| Bench coverage | 90% lines, branches | 100% of 508 lines, 100% of 205 branches | sign-off coverage, commit 5be7627 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants, commit 5be7627 |
| Setup, hold, routed, every mode and corner | 0 | not yet routed | |
| Static IR drop | 3% | not yet measured | |
| DRC, LVS | clean | not yet run | |
| Slice registers displaced after routing | 0 | 0 at placement | scripts/check_slices.tcl on P2 |

Figures that rest on the fakeram views are estimates, since those views are typical only.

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

The flow stages are `make synth floorplan pdn scan slices global_place place`. Each stage writes a database under
build/flow/ and reruns only when the content of one of its inputs changes. The flow uses seven threads, pinned in
the Makefile.

Tools: the `signoff` command (the project's sign-off, only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GCC and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
$FLOW_HOME/platforms/asap7.
