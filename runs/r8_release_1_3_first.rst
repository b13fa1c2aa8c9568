First builds of release 1.3: R8 and D5
======================================

Runs R8 (block) and D5 (compact outline) are the first whole builds of release 1.3's changes, commit 8bab1c9: spare
groups, the version field's tie pairs and branch buffers under far clock leaves (record K2 gives the trials, S1 the
spare plan). Each ran as ``make signoff`` from a fresh clone of the commit, side by side. R8's first run was stopped
in its ECO stage by the kernel's out-of-memory killer, with three detailed routers on the machine at once (R8, D5 and
a third trial, about 18 GB each of 47 GB). The third was stopped, and ``make signoff`` ran again in R8's clone from
the ECO stage, every earlier stage's stamp unchanged.

Neither run is signed off:

::

    SIGNOFF FAIL kohuhu_ref (not signed off): 27 passed; failed: clocks, goals, record
    SIGNOFF FAIL kohuhu_ref-compact (not signed off): 28 passed; failed: goals, record

- R8's port registers are not within 5% of the period of clk's mean: 61 of 257 lie over 44.45 ps from it at SS, at
  worst g_lane[1].u_lane.l1_square[111]_reg at 90.4 ps. Its clock passes the tree builder's buffer at the south
  edge (81.3, 2.7 um), two repeaters and a branch of the block's far-sink branches to the lane-1 L1 gate at (67.6,
  116.6 um), then the gate's driver, a repeater, a branch and a leaf to the register at (58.3, 170.6 um). The tree
  builder had balanced its trees before these five branch buffers were added. Trial K19 (record K2) kept the far
  leaves of port registers on their drivers and still left the worst at 63.8 ps at the tree stage, so the far-sink
  branch in front of the gate is the larger part. D5, which has no far-sink branches, passed at 33.6 ps.
- Power at the workload is 53.026 mW (R8) against the goal of 53.0 mW, and 54.761 mW (D5) against 54.7 mW. The clock
  network drew 5.245 and 6.113 mW against release 1.2's 4.90 and 5.74 mW, the spare flops' clock pins 0.109 and
  0.117 mW.
- The recorded figures are release 1.2's, and the spare cells and branches take the cell area 2.3% (R8) and 2.4%
  (D5) over them, past the record's 2%. D5's wire length is 2.1% over too.

Every other check passed, the structure, equiv, rtl and constrained checks with the spares in and no [[allow]] entry
for them. Sign-off's frozen check held the spare cells, version ties, macros, taps and slice registers at their
places from 6_fixed.def.

========================================  ==============  ==============  ==============  ==============
Figure                                    R7 (1.2)        R8              D4 (1.2)        D5
========================================  ==============  ==============  ==============  ==============
setup slack at SS, func (ps)              +28.8           +20.1           +15.7           +21.7
hold slack at FF (ps)                     +10.0           +9.8            +9.9            +9.8
hold slack at SS (ps)                     +22.2           +30.6           +22.3           +23.8
power at the workload (mW)                52.48           53.03           54.19           54.76
clock network power (mW)                  4.90            5.25            5.74            6.11
clk insertion at SS (ps)                  247.3           254.0           248.8           273.0
clk skew at SS (ps)                       68.9            131.2           97.5            138.1
port-register skew at SS (ps)             35.4            90.4            32.4            33.6
clock-pin slew (ps)                       21.0            23.5            26.9            22.8
static IR drop                            1.97%           2.02%           1.79%           1.68%
routed cells                              60,128          61,898          62,615          64,293
cell area (um2)                           7,714           7,892           7,906           8,097
hold buffers (power report)               3,031           3,929           5,231           5,661
========================================  ==============  ==============  ==============  ==============

Clock trees
-----------

The project's clock check, now with the transition of every input inside the trees at TT, on the final databases
with the finishing stage's SPEF:

::

    R8  func  tree   850 pins  worst  63.4 ps  limit 60.0  over 11  gate_clock_47_leaf_17_buffer/A
    R8  func  sink  5947 pins  worst  31.1 ps  limit 54.0  over  0
    D5  func  tree  1034 pins  worst 158.4 ps  limit 60.0  over 44  clk_ungated_3_gate_buffer/A
    D5  func  sink  5945 pins  worst  33.9 ps  limit 54.0  over  0

Release 1.2 had 116 (R7) and 255 (D4) tree pins over the bar, at worst 111.6 and 218.2 ps. In R8 the 11 left are
leaf-buffer inputs on drivers that keep up to 20 leaves within the 45 um reach, at 60 to 63.4 ps, which the tree
stage's estimates had put under the bar (4 pins at 61.5 ps at worst). In D5 every pin over the bar is a gate or
stand-in that the tree builder reaches from its last buffers, up to 140 um away; the far-sink branches of K14 were
left out of the compact outline for the insertion limit. The clock check counts the tree builder's dummy loads
(clkload*) among the sinks.

Worst setup paths
-----------------

``make trace-paths CHECK_STAGE=6_final CHECK_SPEF=build/flow/11_finish.spef`` (and the same with VARIANT=compact)
traced the five worst func paths at SS of each outline, one for each endpoint. Cell delay is the sum over the
stages, wire delay the sum of the nets between them; the clocks are the latencies at the launching and capturing
clock pins.

=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======
Run    Start                                      End                                        Slack   Stages  Cells  Wires   Launch   Capture
=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======
R8     g_lane[1] l12_variance_reciprocal[1]       g_lane[1] l13_variance_part0[18]/D         +20.1   21      760.3  53.2    253.0    224.0
R8     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[29]/D               +26.6   21      771.5  21.8    259.8    217.8
R8     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[25]/D               +26.8   21      771.7  21.3    259.8    217.7
R8     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[30]/D               +27.3   21      771.3  21.4    259.8    217.7
R8     g_lane[0] l12_variance_reciprocal[1]       g_lane[0] l13_variance_part0[18]/D         +32.8   18      678.5  76.0    286.5    213.3
D5     g_lane[1] l5_count[0]                      g_lane[1] l6_deviation[58]/D               +21.7   19      786.3  53.4    237.7    250.0
D5     g_lane[0] l12_variance_reciprocal[1]       g_lane[0] l13_variance_part0[18]/D         +24.2   22      712.1  54.0    364.5    296.5
D5     g_lane[1] l5_count[3]                      g_lane[1] l6_deviation[9]/D                +25.8   21      754.6  53.1    237.4    208.0
D5     g_lane[0] l12_variance_reciprocal[1]       g_lane[0] l13_variance_part1[24]/D         +27.0   22      704.0  56.9    364.5    295.2
D5     u_tile_sequencer.stall                     g_swath[6] fakeram addr_in[0]              +27.5   16      592.0  33.1    303.5    144.0
=====  =========================================  =========================================  ======  ======  =====  ======  =======  =======

Times in ps. Two arithmetic stages bound the clock: L13's variance products, which multiply L12's reciprocal (a
chain of XOR2x2 and MAJx2 cells after a BUFx6f with 22 loads), and L6's deviation, which subtracts the count-scaled
mean that L5 holds. Cells take 90 to 97% of each path. In eight of the ten paths the launching register's clock
comes 29 to 73 ps after the capturing one's (160 ps at the fakeram, whose clock leads on purpose), since the launch
lies on a far leaf or a later branch. For a faster clock we
would first bring those launching registers' leaves level with their captures (one branch level, not a repeater
chain), then swap the XOR and MAJ chain of L13's products to SLVT (SLVT is 1.3% of the cells), and last split L13's
product over two stages, which the RTL freeze rules out in this release.

The compact outline's result-stream arc, traced on D2 in release 1.1 at 30.5 ps, has 47.8 ps of slack in D5
(``TRACE_PORTS='m_res_*'``): m_res_tready, its input buffer, two NOR2 cells and a BUFx2 that fans out to 32 pop
multiplexers (49.0 ps and 32.5 ps of wire), then OA211x2 and AO21x1 into m_res_tdata[0]_reg. The input's 400 ps budget
and the capture register's 242.6 ps of clock latency bound it; the fanout buffer is the next thing to upsize.

Clock latency after the hold stage
----------------------------------

``make clock-parasitics`` compares the ECO and hold stages' databases and extractions. The hold stage changes no
clock net's pins, cells or masters, and routes again only the nets of its buffers, yet the router rewired 7 clock
nets in R8 (8 in D5): the roots clk_root, axil_clk_root and clk_macro, the first nets of the tree builder's trees
(clknet_0_*) and, in D5, one leaf. These rewired nets move clk's mean latency by -0.205 ps (R8) and +0.914 ps (D5)
of the -0.203 and +0.915 ps measured. Coupling to the new hold wires changes the capacitance of 93 other clock nets
in R8 (89 in D5) by up to 0.12 fF, which moves the latency by 0.002 ps. Reading the ECO stage's extraction on the
hold stage's database moves nothing, so the move is the router's, not the netlist's:

::

    database   SPEF     clk (ps)  axil_clk  offset
    10_hold    10_hold  253.99    275.97    -10.42
    10_hold    10_eco   254.19    275.88    -10.19
    10_eco     10_eco   254.19    275.88    -10.19

Metal-only trial
----------------

``make metal-flip`` on a copy of R8's final database moved u_register_file.version[0] (ID[8]) from the tie-high
cell of its pair to the tie-low cell, destroyed the two nets' wires and routed them again with the detailed router.
The router finished with 0 violations, and the GDS was written from the copy. ``signoff run
signoff/kohuhu_ref-metal_flip.toml --only frozen,routing,drc`` with its own --out then gave:

::

    PASS  frozen       4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL kohuhu_ref-metal_flip (not signed off): 3 passed

Frozen counted 0 cells added, removed, resized or moved and 9 nets rerouted: the bit's net, the tie-high cell's new
open net and 7 neighbours whose wiring the router changed, as it changes clock roots in the hold stage. The drc deck
ran on 57 of the die's 285 windows, as in every sign-off run of this block.

Own checks
----------

The own checks of ``make signoff`` passed 15 of 17 in both outlines (D5's were run by hand, the same steps, after its
``make signoff`` shell had been stopped during sign-off). Both failed the clock check on the tree edges above and the
layout digests, which still held release 1.2's. Scan shift (16 chains, 5,841 flops, no spare on a chain), the
four-state simulations, the slice checks after routing, the ECO, the hold stage and on the final database (0 of
2,192 displaced), the spare check, pass latency, Vt mix, floorplan, feed points, hand-off views, input hold and the
power breakdown passed in both.

Layout digests
--------------

The digests in flow/release_layout.sha256 and flow/release_layout_compact.sha256 are R8's and D5's, recorded with
``make record-layout`` on their builds. With spare_channel_pitch set to 26 um
in FLOW_OVERRIDES, the compact outline's global placement differs from them and the check fails:

::

    FAIL 6_global_place: DEF digest 4568d30a... differs from the released flow/release_layout_compact.sha256 entry b349f99a...
    layout_digest: 1 of 1 stages differ from the released layout

Open
----

R8 needs the port registers of far leaves brought back within 44.45 ps of the mean, and both outlines need their
power back under the goals, before a release build. The record's figures are release 1.2's until the release build
records 1.3's.
