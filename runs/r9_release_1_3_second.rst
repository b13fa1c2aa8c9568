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
cell area 8,065.4 um2 against release 1.2's recorded 7,905.9 um2, 2.02% over (the bar is 2%). Both rows of R8's
failures and the compact power row are removed from signoff/pending; the compact record row stays until the release
build records 1.3's figures.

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
