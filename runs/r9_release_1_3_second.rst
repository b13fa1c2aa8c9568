Second builds of release 1.3: R9 and D6
=======================================

Runs R9 (block) and D6 (compact outline) are the second whole builds of release 1.3's changes, commit 77d3697: the
clock trees of trials K24 (block) and K25 (compact outline) of record K2 on R8's and D5's flow. Each ran as ``make
signoff`` from a fresh clone of the commit, side by side; every stage up to detailed placement gave the digests of
R8 and D5, and the tree stages gave the trials' cell counts and slacks exactly.

::

    SIGNOFF FAIL kohuhu_ref (not signed off): 27 passed; failed: clocks, goals, record
    SIGNOFF FAIL kohuhu_ref-compact (not signed off): 28 passed; failed: goals; open: record

Every item of every check passed in R9. The three failures are the pending rows that commit 77d3697 still listed
for R8's failures (port registers, power and record), each reported as ``nothing fails under the pending row ...:
remove the row``. In D6 the same holds for the power row; its record stayed open under its pending row, with the
cell area 8,065.4 um2 against release 1.2's recorded 7,905.9 um2, 2.02% over (the bar is 2%). The rows of R8's
failures and the compact power row are removed from signoff/pending.

With the compact record row removed as well, ``signoff run signoff/kohuhu_ref.toml --record -j 8`` and the same for
the compact outline ran on R9's and D6's builds (each clone at commit b9e91b3, the compact one with that row taken
out), side by side, and wrote R9's and D6's figures into runs/signoff.csv:

::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run ... --release -j 8`` on the same builds, the clones then at commit 1a74511 (runs/signoff.csv with
these figures, the pending list holding only the two rows of the project's own clock check), one outline after the
other:

::

    SIGNOFF PASS kohuhu_ref-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ci`` on a fresh clone of 1a74511 passed 16 of 16 steps, both outlines' global placements equal to the
digests.

These are the second builds, not the release build: release 1.3 still wants ``make signoff`` of both outlines from
one clean checkout of its release commit at the start of a session, with ``--record`` and both ``--release`` runs
from those builds.

========================================  ==============  ==============  ==============  ==============
Figure                                    R7 (1.2)        R9              D4 (1.2)        D6
========================================  ==============  ==============  ==============  ==============
setup slack at SS, func (ps)              +28.8           +28.1           +15.7           +25.5
hold slack at FF (ps)                     +10.0           +10.0           +9.9            +9.7
hold slack at SS (ps)                     +22.2           +15.2           +22.3           +25.8
power at the workload (mW)                52.48           52.02           54.19           53.90
clock network power (mW)                  4.90            4.40            5.74            5.27
clk insertion at SS (ps)                  247.3           242.8           248.8           269.2
clk skew at SS (ps)                       68.9            72.8            97.5            130.9
port-register skew at SS (ps)             35.4            39.2            32.4            34.6
clock-pin slew (ps)                       21.0            31.3            26.9            34.8
static IR drop                            1.97%           1.97%           1.79%           1.67%
routed cells                              60,128          60,732          62,615          64,143
cell area (um2)                           7,714           7,787           7,906           8,065
wire length (um)                          219,088         220,937         251,461         256,442
hold buffers (power report)               3,031           2,826           5,231           5,600
========================================  ==============  ==============  ==============  ==============

Against R8 and D5, the block's clock network draws 0.84 mW less (4.40 against 5.25 mW) and the compact outline's
0.84 mW less (5.27 against 6.11 mW): the BUFx4f leaves and 51 (block) and 68 (compact) fewer repeaters. The block
needs 1,103 fewer hold buffers than R8, with clk's skew at SS down from 131.2 to 72.8 ps. Its worst port register,
u_read_unit.aligned_later[125]_reg, lies 39.2 ps after clk's mean at SS, where R8's lay 90.4 ps after it.

Power by kind of cell (scripts/power_report.tcl, mW at the workload):

=====================================  ===============  ===============
Kind (cells, mW)                       R9               D6
=====================================  ===============  ===============
clock tree buffers and inverters       704, 4.283       866, 5.132
clock gates                            80, 0.117        80, 0.142
registers                              5,841, 9.232     5,841, 9.190
spare flops                            96, 0.109        92, 0.116
hold buffers                           2,826, 0.345     5,600, 0.975
other repair buffers                   2,011, 1.320     2,508, 1.562
combinational logic                    48,410, 8.079    48,410, 8.240
=====================================  ===============  ===============

Own checks
----------

``make signoff`` ran the own checks after sign-off: 16 of 19 steps passed in each outline. Besides the sign-off step
above, the clock check failed on the tree edges and the layout check on the digests, which held R8's and D5's:

::

    R9  func  tree   783 pins  worst  61.3 ps  limit 60.0  over  3  gate_clock_27_leaf_10_buffer/A
    R9  func  sink  5947 pins  worst  31.5 ps  limit 54.0  over  0
    D6  func  tree   943 pins  worst 133.5 ps  limit 60.0  over 44  clk_ungated_3_gate_buffer/A
    D6  func  sink  5945 pins  worst  35.8 ps  limit 54.0  over  0

The tree stage's estimate of R9 had no tree pin over 60 ps (57.8 ps at worst); routed, three leaf inputs on the
driver of gate_clock_27, which keeps every leaf within its 45 um reach on one net, read up to 61.3 ps. D6's 44 are
the west-edge gates and stand-ins that the compact outline leaves on the tree builder's wires (record K2). Scan
shift, the four-state simulations, the slice checks after routing, the ECO, the hold stage and on the final
database (0 of 2,192 displaced), the spare check (18.79 um and 18.41 um at worst), pass latency, Vt mix, floorplan,
feed points, hand-off views, input hold and the power breakdown passed in both. ``make record-layout`` then wrote
R9's and D6's digests into flow/release_layout.sha256 and flow/release_layout_compact.sha256.

The build took 7,121 s (R9) and 7,435 s (D6) to the hand-off views and sign-off 1,019 s and 928 s, the two runs
sharing the machine.

Worst setup paths
-----------------

``make trace-paths CHECK_STAGE=6_final CHECK_SPEF=build/flow/11_finish.spef`` (and the same with VARIANT=compact)
traced the five worst func paths at SS of each outline on R9's and D6's final databases, one for each endpoint, as
in the record of R8 and D5:

=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======
Run    Start                                      End                                        Slack   Stages  Cells  Wires   Launch   Capture
=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======
R9     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[21]/D               +28.1   23      773.0  21.1    260.9    219.3
R9     g_lane[1] l12_variance_reciprocal[1]       g_lane[1] l13_variance_part0[18]/D         +28.7   21      756.4  47.0    254.2    223.0
R9     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[29]/D               +29.1   21      769.4  22.3    260.9    218.4
R9     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[20]/D               +29.4   23      764.7  21.2    260.9    219.4
R9     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[25]/D               +29.5   21      769.4  21.9    260.9    218.3
D6     g_lane[0] l12_variance_reciprocal[1]       g_lane[0] l13_variance_part1[21]/D         +25.5   23      726.0  35.7    350.1    279.5
D6     g_lane[0] l5_sum[7]                        g_lane[0] l6_deviation[41]/D               +25.6   18      735.7  12.3    363.6    280.2
D6     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[9]/D                +26.1   21      753.8  51.6    240.7    209.1
D6     u_register_file.recipe_k1[12] (axil_clk)   scan_out[15] (output, clk)                 +26.3   8       313.6  35.1    289.7    262.2
D6     g_lane[0] l12_variance_reciprocal[1]       g_lane[0] l13_variance_part2[19]/D         +26.7   21      732.3  28.2    350.1    279.4
=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======

Times in ps. The same two arithmetic stages bound the clock as in R8 and D5: L6's deviation, behind L5's count
(a BUFx10, a BUFx2 and two BUFx12 levels fan l5_count[3] out to 12 and 15 loads, then a chain of seven XOR2x2
cells), and L13's
variance products behind L12's reciprocal. Cells take 94 to 98% of each lane path. The launching registers' clocks
still come 31 to 83 ps after the capturing ones': the launches sit on far leaves and branches, the captures on leaves
beside their gate's driver. In D6 the fourth path is a scan output in func, timed against the output's budget from
an axil_clk register. For a faster clock the order stands as in the record of R8 and D5: bring the launching leaves
level with their captures, then SLVT on the XOR and MAJ chains, then split L6's and L13's arithmetic over two stages,
which the RTL freeze rules out in this release.

The compact outline's result-stream arc (``TRACE_PORTS='m_res_*'``) has 57.4 ps of slack in D6 (47.8 ps in D5,
30.5 ps on D2): m_res_tready through 7 stages (297.2 ps of cells, 55.0 ps of wire) into m_res_tdata[0]_reg, whose
clock arrives 229.7 ps after the port's edge, against the input's 400 ps budget.

Metal-only trial
----------------

``make metal-flip`` on a copy of R9's final database moved ID[8] from the tie-high cell of its pair to the tie-low
cell and routed the two nets again: the router finished with 0 violations. ``signoff run
signoff/kohuhu_ref-metal_flip.toml --only frozen,routing,drc --out build/signoff/metal_flip`` gave:

::

    PASS  frozen       4 of 4 items passed, 155 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  drc          3 of 3 items passed, 580 s
    SIGNOFF PARTIAL kohuhu_ref-metal_flip (not signed off): 3 passed

Frozen counted 0 cells added, removed, resized or moved and 8 nets rerouted (9 on R8), against R9's final database
with the base layers, placement, pins and outline kept.
