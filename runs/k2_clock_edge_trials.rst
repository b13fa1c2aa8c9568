Clock edge trials K9 to K26
===========================

Release 1.3 must keep every input inside both clock trees (tree buffers and clock gates) at 60 ps or less at TT.
Release 1.2 left 116 such pins over the bar in R7 and 255 in D4, at worst 111.6 and 218.2 ps with the routed
parasitics. All of them were leaf-buffer inputs on the net of a gate's driver, a BUFx12 beside the gate that drove
17 to 25 leaf buffers spread up to 94 um (R7) and 132 um (D4) away. The gates stand near their enable logic, which
for the lane stages lies far from the registers they clock.

Every trial below started from the same placed databases of each outline (spare cells and version ties in, the
working tree just before commit 8bab1c9) and was judged at the tree stage. Edges are the placement estimates at TT
with clock wires as M5, from the same query as the clock check's new tree figure. Power is report_power at TT with
propagated clocks and the default activity, for comparison only; it counts every gated tree as always enabled. The
mean is clk's arrival at its registers at SS on the tree stage's estimates, which read about 24 ps above sign-off's
routed figure in R7.

=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========
Trial  Tree below the gates                                        Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)
=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========
K9     release 1.2's: driver beside the gate drives every leaf     264.5      +5.4         +23.4/+6.5   59,906  131 (113.0)      6.10
K10    BUFx12 branches under every leaf of a far tree, one         275.4      +7.7         +20.5/+7.3   60,257  10 (73.0)        not run
       stand-in for the ungated registers
K11    as K10, a stand-in for each 50 um square of ungated         276.6      +5.1         +20.8/+7.0   60,377  5 (67.2)         6.93
       registers
K12    BUFx6f branches for the far leaves only, repeaters every    273.0      +5.1         +27.3/+7.2   60,473  5 (67.2)         6.39
       45 um on the way
K13    as K12, every leaf of a far tree under a branch             276.7      +5.2         +21.6/+7.4   60,369  5 (67.2)         6.57
K14    as K12, and branches for the tree builder's far sinks       274.0      +5.1         +18.4/+7.5   60,887  0 (59.7)         6.41
K15    as K14 with BUFx4f LVT branches and repeaters               281.2      +5.0         +10.5/+7.3   61,522  0 (59.7)         6.23
=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========

Compact outline:

=====  =========  ===========  ===========  ======  ===============  ==========
Trial  Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)
=====  =========  ===========  ===========  ======  ===============  ==========
K11    291.4      +4.4         +16.0/+7.1   61,851  84 (126.6)       7.36
K12    291.3      +4.4         +15.7/+7.3   61,850  42 (126.6)       6.99
K13    293.5      +4.4         +16.9/+6.2   61,868  42 (126.6)       7.18
K14    301.7      +3.1         +22.8/+7.1   61,423  1 (81.1)         7.14
K15    305.7      +4.7         +15.5/+6.7   62,253  42 (126.6)       6.67
=====  =========  ===========  ===========  ======  ===============  ==========

K15 in the compact outline is K12 with BUFx4f LVT branches and repeaters. Two more trials of the compact outline ran
on the placement of its first 1.3 build (D5, commit 8bab1c9), whose tree stage is the reference here:

=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========
Trial  Tree builder's far sinks                                    Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)
=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========
D5     as K12, left on the tree builder's wires                    293.5      +5.0         +17.5/+6.3   63,223  45 (149.6)       7.01
K16    tree builder told to buffer every 40 um                     292.8      +5.0         +15.9/+3.4   63,126  45 (149.5)       7.01
K17    one BUFx12 at each group of far sinks, no repeaters         294.8      +5.0         +16.1/+6.3   61,866  15 (103.4)       7.11
=====  ==========================================================  =========  ===========  ===========  ======  ===============  ==========

Setup is the worst func slack at SS after the tree stage's repair, hold the worst at SS and FF.

Leaves
------

A driver's reach of 45 um, with the leaves beyond it grouped by 40 um square, at most eight to a branch, cleared the
leaf inputs in both outlines (K10). In K10 the one stand-in for all ungated clk registers sat at their centroid
and drove its branches across the die, with edges of 73 ps. One stand-in for each 50 um square of those registers
cleared it (K11).

BUFx12 branches cost 1.45 mW over 115 buffers in K11, against 0.49 mW saved in the leaf buffers' internal power,
which falls with sharper input edges. K12 keeps the leaves within the reach on the driver, puts only the far ones
under BUFx6f branches, and feeds a branch more than 45 um away through repeaters. It gave the same edges for 0.54 mW
less than K11. K13, with every leaf of a far tree under a branch so that a gate's registers stay one level apart at
most, cost 0.18 mW more and gained nothing at setup or hold.

Tree builder sinks
------------------

The remaining pins over 60 ps are gates and stand-ins that the tree builder reaches from its last buffers over 50
to 100 um: the write unit's gates in the swath channel (67 ps in the block) and, in the compact outline, the write
unit's and mask unit's gates at the west edge (up to 127 ps). K14 gives such sinks the same branches and repeaters.
In the block this cleared every pin for 0.02 mW and 1 ps of mean arrival. In the compact outline it left one pin over
the bar (the tree root's input, 81 ps over the 80 um from the clk pin buffer) and made clk 10 ps later. With the
block's 24 ps between the tree stage's estimate and sign-off's routed insertion, that would be about 278 ps against
the 275 ps limit, so commit 8bab1c9 builds K12 in the compact outline and K14 in the block.

The tree builder's own buffer distance (K16) changed nothing, since the far sinks hang on the last level of its tree.
One BUFx12 at each group of far sinks (K17) cost 1.3 ps of mean arrival but left 15 pins over the bar, up to 103 ps
at the inputs of the new buffers, which lie up to 140 um from the tree builder's buffer that feeds them: the tree
maps the west edge's gates to a buffer in the south-west quarter.

Shared trunks
-------------

K12 feeds each far branch through repeaters of its own, 125 of them in the compact outline. Trial K18 gave the far
leaves of a tree one BUFx12 at their centroid, fed from the driver through repeaters every 45 um, with branches only
for the leaves beyond that buffer's reach. It ran on the placements of R8 and D5, against their own tree stages
(K14 in the block, K12 in the compact outline):

========  =========  ===========  ===========  ======  ===============  ==========
Trial     Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)
========  =========  ===========  ===========  ======  ===============  ==========
R8, K14   281.8      +5.4         +19.7/+7.6   60,944  4 (61.5)         6.51
K18       283.6      +5.3         +10.2/+4.8   61,265  0 (57.0)         6.47
D5, K12   293.5      +5.0         +17.5/+6.3   63,223  45 (149.6)       7.01
K18       298.2      +5.1         +10.6/+7.0   63,606  45 (149.6)       6.63
========  =========  ===========  ===========  ======  ===============  ==========

In the compact outline K18 saves 0.38 mW of clock power on this estimate but makes clk 4.7 ps later. D5's routed clk
insertion is 273.0 ps at SS, 20.5 ps under its tree stage's 293.5 ps, so K18 would put it near 277.7 ps against the
275 ps limit. It was not built further, and the code of K13 and K18 is not kept in the flow.

Port registers
--------------

R8 failed sign-off's port-register skew: 61 of 257 port registers more than 44.45 ps from clk's mean at SS, at worst
g_lane[1].u_lane.l1_square[111]_reg at 90.4 ps. The tree stage's estimate shows the same: a query of the port
registers' clock arrival on R8's tree stage (inputs' fan-out endpoints and outputs' fan-in start points, clock gates
left out) gave 61 over the limit and 93.0 ps at worst, at the same register. Trial K19 kept every leaf that clocks
a port register on its gate's driver, whatever its distance (26 such far leaves in the block):

=====  =========  ===========  ===========  ======  ===============  ==========  =========================
Trial  Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)  Port registers over 44.45
=====  =========  ===========  ===========  ======  ===============  ==========  =========================
R8     281.8      +5.4         +19.7/+7.6   60,944  4 (61.5)         6.51        61 (93.0 ps)
K19    281.3      +5.0         +10.5/+6.5   61,008  27 (72.3)        6.48        57 (63.8 ps)
K20    280.4      +5.4         +12.0/+4.6   61,132  23 (167.9)       6.43        7 (79.5 ps)
=====  =========  ===========  ===========  ======  ===============  ==========  =========================

K20 is R8's tree without the far-sink branches of K14 (clock_far_sink_branches 0, as in the compact outline).

The far leaves are not the whole cause. The lane-1 L1 gate itself is one of the tree builder's far sinks: its clock
pin hangs 114 um from the buffer that the tree builder gave it, at the south edge, and K14's branch reaches it
through two repeaters, which the tree builder did not balance. Without those branches (K20) only 7 port registers stay over the limit,
the far leaves of K19's kind, but 23 tree pins go back over 60 ps, up to 168 ps at the mask unit's gates. K19 and
K20 are not in the flow. Bringing the port registers within the limit is the first open item of release 1.3. The
next trial would combine K19 with far-sink branches that skip the gates of port registers, or hang late port
registers on earlier taps, as the channel taps already do for the tile stream's registers.

Spare flops
-----------

In K10 the 96 spare flops of the block hung on the twelve ungated leaf nets of clk, up to 50 um from their spares,
and gave those nets 157 ps edges at the registers. From K11 on each spare flop hangs on its nearest leaf net of clk,
gated or not, 7.7 um away on average in the block and 3.9 um in the compact outline.

Power
-----

Every trial draws more clock power than K9 on this estimate, 0.29 mW in K12 and 0.31 mW in K14. The release runs
give sign-off's figures at the workload, in which the gated trees idle part of the time.

Feeds, branch places and leaf buffers (K21 to K25)
--------------------------------------------------

K21 to K25 ran on the placements of R8 and D5 (commit df22a6d's flow with the changes named), against those runs'
own tree stages. Power here is report_power at TT with propagated clocks, placement estimates and the workload's
activity from R8's or D5's sign-off run, for comparison only: on R8 and D5 it read a clock network of 5.44 and
6.09 mW where sign-off's routed figure is 5.245 and 6.113 mW. Total is the Liberty part, without the
specification's fixed 14.0 mW. Port registers are a query of the clk registers that an input other than the clock,
scan and test ports reaches, or that reach an output other than scan_out, and their clock arrival at SS against
the mean of all clk registers. It counts 228 of them where sign-off counts 257 (block) and 255 (compact), read 55
over 44.45 ps on R8's tree stage where sign-off counted 61 routed, and 59 on D5's where sign-off counted none
routed (D5's worst routed was 33.6 ps). It ranks trials of one outline and predicts no sign-off figure. Mean is
the same query's mean clk arrival at SS, 0.1 to 0.2 ps off the figures of the tables above.

- K21: each branch buffer stands as far from its group's centroid toward its feed as its 45 um reach still takes
  the farthest pin of the group, so that a branch 45 to 90 um away needs no repeater. The far sinks of the tree
  builder are fed from the tree buffer whose arrival at SS, plus 22 ps for each buffer on the way, meets the
  arrival of the buffer that the tree builder gave them.
- K22: as K21, with the target of each far group the clock's register mean less the delay from the group's sinks
  to their registers, and one more choice of the feed from the measured delays where the first misses by more than
  10 ps. The channel taps choose among taps within the 45 um reach first: in K21 a tap beyond it measured a long
  wire's delay and sent the compact outline's channel taps 71 ps off.
- K23: K22 with the compact outline's far gates left on the tree builder's wires, as in D5.
- K24 and K25: K22 (block) and K23 (compact) with BUFx4f SLVT leaf buffers in place of BUFx6f.

Block, R8's placement:

=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================
Trial  Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)  Total (mW)  Port registers over 44.45
=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================
R8     282.0      +5.4         +19.7/+7.6   60,944  4 (61.5)         5.44        39.2        55 (+76.9 ps)
K21    270.2      +5.4         +27.0/+6.9   59,932  0 (56.3)         5.25        38.9        0 (-30.1 to +24.2 ps)
K22    270.5      +5.4         +24.8/+6.7   59,959  0 (56.3)         5.25        38.9        0 (-30.5 to +21.8 ps)
K24    272.6      +5.2         +25.1/+7.2   60,013  0 (57.8)         4.62        38.3        0 (-31.6 to +25.6 ps)
=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================

Compact outline, D5's placement:

=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================
Trial  Mean (ps)  Setup (ps)   Hold SS/FF   Cells   Pins over 60 ps  Clock (mW)  Total (mW)  Port registers over 44.45
=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================
D5     293.4      +5.0         +17.5/+6.3   63,223  45 (149.6)       6.09        40.6        59 (-59.8 ps)
K21    284.9      +2.8         +14.1/+7.9   61,634  9 (181.5)        5.98        40.3        134 (+71.1 ps)
K22    274.6      +4.7         +25.6/+7.3   61,714  8 (78.6)         5.98        40.3        111 (+48.9 ps)
K23    287.6      +4.3         +13.6/+8.0   62,995  45 (149.6)       5.91        40.4        5 (-54.0 ps)
K25    289.6      +5.0         +10.4/+8.0   63,081  45 (148.9)       5.29        39.8        5 (-54.4 ps)
=====  =========  ===========  ===========  ======  ===============  ==========  ==========  ==========================

Placing the branches toward their feed cut the repeaters under far leaves from 53 to 2 in the block and from 124 to
56 in the compact outline, and with them about 11 ps of the block's mean and 4 to 6 ps of the compact outline's.
In the block the far-sink feeds brought the lane-1 L1 gate and the write unit's gates, which R8 clocked up to 77 ps
after the mean through two repeaters, to within 10 ps of their targets, and no port register stays over the limit
on this query. K21's target, the arrival of the tree builder's buffer, left the write unit's gates 14 ps late;
K22's target from the register mean brought them within 8 ps.

In the compact outline the far-sink feeds leave the tree builder's west-edge gates and stand-ins fed from the root
levels, but their registers then stand up to 49 ps after the mean (K22), where D5's stood up to 60 ps before it and
passed routed: the query cannot say which side routing moves them to, so K23 and K25 keep D5's direct wires, and the
compact outline's far gates stay over the 60 ps bar (45 pins, 148.9 ps at worst in K25).

BUFx4f leaves save 0.62 to 0.63 mW of clock power at the workload on this estimate in either outline and cost 2 ps of mean
arrival; the registers' clock edges are 33.8 ps (K24) and 28.6 ps (K25) at TT at worst, against the 54 ps bar. The
flow of commit 77d3697 builds K24 in the block and K25 in the compact outline; runs R9 and D6 are its first builds.

Shared gate drivers (K26)
-------------------------

R9 left three leaf inputs over 60 ps routed (61.3 ps at worst), all on the net of gate_clock_27's driver: a BUFx12
beside its ICGx2 gate that drives 15 leaf buffers and one branch up to 42.2 um north of it. Six more gates' drivers
take 13 to 18 loads. The edge at the far leaves is the wire's and the loads' (a stronger driver only sharpens its own
output), so K26 shares the near leaves of a gate with more than clock_driver_leaves of them among drivers side by
side on the gate's net, each taking a sector by direction from the gate. Every leaf keeps its level, so the
registers' arrivals move little. It ran on R9's placement (commit 77d3697's flow with the change, clock_driver_leaves
12), against R9's own tree stage and global route. Figures are ``make check-clocks`` on each stage: placement
estimates on the tree stage, the global route's estimates on the global-route stage (the check reads them there since
the commit after release 1.3's), TT for the edges and SS for clk. Setup and hold are the stage reports' func figures
at SS and FF.

=====  ============  ===============  ===============  ==========  ==========  ======  ===========  ======
Trial  Stage         Pins over 60 ps  Worst tree pin   clk mean    clk skew    Setup   Hold SS/FF   Cells
=====  ============  ===============  ===============  ==========  ==========  ======  ===========  ======
R9     tree          0 of 783         57.8 (leaf)      272.7       85.3        +5.2    +25.1/+7.2   60,013
K26    tree          0 of 788         55.2 (gate)      271.9       80.9        +5.0    +24.1/+7.4   60,027
R9     global route  6 of 783         66.9 (leaf)      281.7       87.3        +3.9    +15.4/+10.0  60,473
K26    global route  0 of 788         55.8 (gate)      280.9       82.8        +3.9    +13.5/+9.6   60,468
=====  ============  ===============  ===============  ==========  ==========  ======  ===========  ======

Times in ps; the clk mean and skew are at SS.

Leaf is gate_clock_27_leaf_10_buffer/A, gate the clock input of the mask buffer's macro clock gate
(u_mask_unit.u_ram_gate.u_icg/CLK), which K26 does not touch and which R9 passed routed. K26 adds one driver to
each of seven gates.

K26 came after the release build of commit dba0c2d had started from a clean checkout at the start of its session,
as release 1.3 requires. The flow keeps it off (clock_driver_leaves 0, which builds R9's tree stage with the
released digest, checked on R9's placement), so release 1.3's layouts stand. ``make signoff
FLOW_OVERRIDES='clock_driver_leaves 12'`` from a fresh clone of commit aec6a53 then built it to GDS and signed it
off (run K26 routed, same session). Its global route equalled the trial's (60,468 cells, +3.9 ps, hold +13.5/+9.6).
Routed, every tree pin stays under the bar and sign-off passes with the block's figures kept:

::

    func  tree   788 pins  worst  44.2 ps  limit 60.0  over  0  g_lane[1].u_lane.g_stage_gate[12].u_gate.u_icg/CLK
    SIGNOFF PASS kohuhu_ref: 30 passed; not applicable: antenna, rebuilt, levels, faults

========================================  ==============  ==============
Figure                                    R10 (1.3)       K26 routed
========================================  ==============  ==============
tree pins over 60 ps at TT                3 (61.3 ps)     0 (44.2 ps)
setup slack at SS, func (ps)              +28.1           +28.2
hold slack at FF (ps)                     +10.0           +10.0
hold slack at SS (ps)                     +15.2           +15.7
power at the workload (mW)                52.02           52.03
clock network power (mW)                  4.40            4.42
clk insertion at SS (ps)                  242.8           242.1
clk skew at SS (ps)                       72.8            69.5
port-register skew at SS (ps)             39.2            36.7
clock-pin slew (ps)                       31.3            31.2
static IR drop                            1.97%           1.97%
routed cells                              60,732          60,693
========================================  ==============  ==============

The worst tree pin is now a lane clock gate's input, and the seven extra BUFx12 cost 0.016 mW at the workload.
The build took 6,132 s and sign-off 650 s. Of the own checks 18 of 19 passed, the clock check included (spares at
18.79 um at worst, 0 of 2,192 slice registers displaced). The layout check failed, as it must on a changed setting:
global and detailed placement kept the released digests, and the tree stage (9aaf7e99...) and the final database
(ec468a2b...) differ from release 1.3's.
K26 is the block's fix for the tree edges. It is off in the flow until a release turns it on in the block and
rebuilds from a clean checkout; the compact outline's 44 pins are gates and stand-ins on the tree builder's wires,
not leaf inputs, and K26 does not address them.
