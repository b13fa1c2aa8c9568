T1 and T2 closure trials
========================

Run R2 left three misses, all in signoff/pending: data slew at SS on the loads of one net, clock-pin slew at TT on
the swath-channel registers, and the skew of four port registers at SS. Trial T1 carried a fix for each and
changed the repair margins. It ran the flow of commit 6cc5032 from synthesis to global routing, then the ECO and
finishing of commit 6030443, in its own build folder, and the whole sign-off on its database. Trial T2 tested one
more change on T1's placed database, through the tree and global routing.

Data slew
---------

net1335 was the output of place1336, a BUFx6f that placement's repair_design put on u_read_unit.align_index[0]
(its QN drives the wide select of the alignment multiplexer). It had 116 loads, 104 of them AO21 inputs. Neither
Liberty nor the SDC limits fanout, and the placement estimate of its slew lay under 320 ps, so repair had no reason
to split it. After routing it read 339 ps. The flow now repairs with a fanout limit of 32 and with 20% slew and 10%
capacitance margins in placement and after global routing, and the ECO repeats it on the extracted parasitics::

    R2  [INFO RSZ-0038] Inserted 19 buffers in 10 nets.
    T1  [INFO RSZ-0035] Found 107 fanout violations.
    T1  [INFO RSZ-0038] Inserted 258 buffers in 131 nets.

T1's sign-off found no slew, capacitance or fanout miss.

Channel registers
-----------------

The clock tree script now hangs every ungated register between the two swath buffer columns on a leaf buffer
(BUFx4f) of its own, driven from the tree buffer whose arrival brings the registers to the mean clk arrival at SS,
in the same way as the macro clock pins. Clock gates keep their place in the tree, since their registers lie
further down. In T1 one tap took the five channel registers (the rst_n and s_tile_tready port registers and the
write unit's three valid flags) at 365.7 ps against a target of 378.0 ps at SS::

    round 2 u_write_unit.write_valid_reg/CLK: target 378.0 ps at slow, tap delaybuf_23_clk/Y, clock 365.7 ps at SS,
    227.2 ps at FF

A first version also moved two clock gates in the channel. It made their registers 107 ps late against the mean
at SS, on estimates, so clock gates were then left out.

Long leaf wires
---------------

T1's sign-off failed the clock-pin slew at TT on 11 registers of lane 1's entry column, at 60.1 to 60.9 ps against
60 ps. They sit on two gated leaf nets 64 to 81 um from their BUFx12. In R2 they read just under the limit, and
the larger T1 netlist pushed them over. The tree script now gives registers more than 60 um from their leaf
buffer a BUFx4f of their own on the same net, one for each group within the 20 um cluster diameter. T2 placed six
such buffers for 27 registers. The clock-pin slew at TT, measured with the typical Liberty on each stage's
database (placement estimates at the tree stage, the finishing stage's SPEF after routing):

====================================  ==================  ==================  ==================
Stage                                 R2                  T1                  T2
====================================  ==================  ==================  ==================
tree, worst register clock pin        112.7 ps            82.3 ps             53.0 ps
tree, pins over 60 ps                 31                  21                  0
routed, worst register clock pin      112.4 ps            60.9 ps             not routed
====================================  ==================  ==================  ==================

Margins
-------

repair_timing now works to a setup margin of 5 ps and a hold margin of 10 ps, where R2 used 0 and 5. Sign-off
extracts the layout afresh, and hold inside a block can read a few picoseconds worse in the chip's flat timing than
alone. The ECO also gives the endpoints that repair_timing leaves (RSZ-0064) one hold buffer for every 10 ps that
they miss the margin by, where R2 served only negative slack. The hold buffers rose from 2,124 to 3,330 at the tree
stage.

The first ECO of T1 stopped with signal 11 in get_property on a path end: the setup slack query of the first
leftover endpoint freed the later path objects. The ECO now reads every endpoint's name and slack first.

======================================  ==================  ==================
Figure                                  R2                  T1
======================================  ==================  ==================
placed, setup WNS, TNS (func, SS)       -2.0, -2.2 ps       -2.7, -4.9 ps
global route, setup WNS (func, SS)      -11.3 ps            -2.4 ps
global route, hold WNS (FF)             +1.7 ps             +8.1 ps
sign-off setup slack (func, SS)         +1.0 ps             +7.9 ps
sign-off hold slack (FF)                +3.4 ps             +8.2 ps
cells, cell area                        60,180, 7,800 um2   61,840, 7,943 um2
port register skew                      45.8 ps             37.7 ps
power, IR drop at the feed points       69.4 mW, 2.72%      69.6 mW, 2.78%
======================================  ==================  ==================

R2's IR figure is from a later run of the ir check on its database with the feed points of commit 05a62f4. T1's
sign-off gave SIGNOFF FAIL with 27 checks passed. Beyond the slew at TT, the electrical and clocks checks failed only
on pending rows that nothing failed under any more.

What was scan_en worth
----------------------

The flow times scan_en as a free input at 889 ps. Setup repair runs in the functional view with scan_en at 0, so it
never works on the scan_en paths that miss there. Hold repair runs in the flow's view, where the only paths beyond
the two sign-off modes are those from scan_en itself. On R2's final database the scan_en tree holds 213 buffers and
30.5 um2, all from repair_design and port buffering (it drives 5,841 SE pins and 71 clock gates), and no hold or
setup repair cell. The cost is nothing that sign-off would not also need, so the flow's view stays as it is.

The empty area among the lanes
------------------------------

The placed picture shows an empty area east of the mask buffer, between the lane bands. On T1's placed database a
10 um grid of cell area puts it at x 110 to 130 um and y 70 to 110 um, with under 5% of the area in cells, next to
the mask unit's logic at x 80 to 110 um. Nothing in the data flow belongs there. Each lane's logic stays in its band,
since the slice columns fix its registers there, and the lanes meet only at the mask unit (west, at the mask
buffer's pins), the result unit (along the east pins) and the sequencer (along the south edge). The placer spreads the cells to
its target density of 0.60, and the whitespace that this leaves gathers where no net pulls cells.
