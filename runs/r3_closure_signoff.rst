R3 make signoff with the closure fixes
======================================

make signoff ran in a fresh clone of commit 6cc5032 with an empty build folder. The ECO of trial T1 had stopped on a
fault of the ECO script, so the clone was moved to commit 6030443, which mends it, before its ECO stage began. The
stages up to detailed routing are the same in both commits. Each stage repeated trial T1's figures exactly at seven
threads. The build to GDS and views took 4,747 s and the whole sign-off 706 s at eight cores (signoff 1.6d).

The verdict was SIGNOFF FAIL with 27 checks passed. The one real miss is the clock-pin slew at TT on 11 registers of
lane 1's entry column, which trial T2 mends. The electrical and clocks checks also failed on the pending rows of run
R2, which nothing failed under any more::

    FAIL  clocks       slew/func/TT: 60.883 ps (at most 60), g_lane[1].u_lane.l0_sample[19]_reg/CLK; 11 of 5841 pins over
    FAIL  clocks       pending/port_skew/*: nothing fails under the pending row kohuhu_ref:clocks:port_skew/*
    FAIL  electrical   pending/slew/*: nothing fails under the pending row kohuhu_ref:electrical:slew/*

Every own check passed: scan shift through the 16 chains, the four-state run on the RTL and the final netlist, the
slice check after routing and after the ECO (0 of 2,192 displaced), pass latency 20 cycles, SLVT 0.64%, the
floorplan check, the clock report and the feed points.

=================================  ============================  ============================
Figure                             R2                            R3
=================================  ============================  ============================
setup slack (func, SS)             +1.0 ps                       +7.9 ps
hold slack (FF, SS)                +3.4 ps, +7.6 ps              +8.2 ps, +14.7 ps
data slew at SS                    339.3 ps, 86 pins over        within limits
clock-pin slew at TT               112.4 ps, 10 pins over        60.9 ps, 11 pins over
port register skew                 45.8 ps                       37.7 ps
cells, cell area                   60,180, 7,800 um2             61,840, 7,943 um2
utilization after routing          59.7%                         60.3%
power, workload                    69.4 mW                       69.6 mW (42.4 mW in macros)
IR drop at the feed points         2.72% (VSS)                   2.78%
=================================  ============================  ============================

Clock trees as built
--------------------

From the clock report on the final database with its SPEF. The clk tree has 6 to 14 cells from the port to a
register clock pin (buffers, the gating cells and the taps), the axil_clk tree 18, which includes its balancing
delay buffers. The trees hold 1,141 buffers and inverters.

======  =========  ===========  ===========  =====
Corner  Clock      Mean (ps)    Range (ps)   Skew
======  =========  ===========  ===========  =====
SS      clk        344.1        298.3-387.9  89.6
SS      axil_clk   369.2        365.3-372.9  7.7
TT      clk        260.6        224.6-291.7  67.1
FF      clk        213.5        183.3-237.1  53.9
FF      axil_clk   213.4        211.2-215.8  4.6
======  =========  ===========  ===========  =====

At the crossing registers the trees are 16.9 ps apart at SS and 5.8 ps at FF (limit 30 ps). The macro clock pins
lead the registers that drive their inputs by 51.1 to 73.9 ps at FF (the plan asks about 60 ps) and 89.0 to
128.6 ps at SS. The swath channel holds 518 of the block's hold buffers, in 2,400 cells that fill 12.7% of its
area (trial T1's database, the same as this run's).

Where the last picoseconds went
-------------------------------

Setup at SS read -2.7 ps after placement and -2.4 ps after global routing, both on two lane 0 paths from the L12
reciprocal registers into L13's multipliers. Detailed routing brought it to +5.8 ps with extracted parasitics, and
the ECO's repair to its 5 ps margin left +7.9 ps. Hold at FF read -5.4 ps after detailed routing. repair_timing
brought it to +5.3 ps (RSZ-0064 on one scan input), and the ECO's own buffers to +7.9 ps in the flow's view, which
sign-off read as +8.2 ps.
