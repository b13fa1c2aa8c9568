Clock tree trials K1 to K8
==========================

Release 1.2 must take the clk insertion at SS to 275 ps or less and the clock network's power 30% under release
1.0's, in both outlines. The analysis of R4 and D2 (record A1) put R4's 344 ps into 65 ps of port trunk, 94 ps of top
tree, 76 ps of delay buffers, 23 ps of clock gate and 84 ps of gated subtree, and 6.1 mW of the 7.9 mW clock network
below the 30 lane gates, which the workload never closes. Every trial below ran at 7 threads from the same RTL, with
the macro clock gates of commit 6182cd1 in it, and was judged at the tree stage and at global routing. Arrivals are
the tree stage's estimates at SS (placement parasitics, clock wires as M5), which read 9% (R4) and 13% (D2) above the
routed figures in release 1.0 and 1.1. The power figures in this record are report_power at SS with a flat input
activity of 0.1, for comparison only.

Tree builder settings
---------------------

We first kept the structure and changed only the tree builder's settings, on one placed database (trial K1's) with
the macro gates taken off the tree.

=====  ===============================================  ==========  ==========  ==============
Try    Settings                                         Buffers     Mean (ps)   Clock (mW)
=====  ===============================================  ==========  ==========  ==============
A      as release 1.0 (BUFx12, 12 sinks within 20 um)   848         390.4       7.25
B      30 sinks within 40 um                            751         397.4       6.65
C      as B with SLVT BUFx12                            746         360.4       8.55
D      SLVT, 24 within 40 um, BUFx6f sink buffers       762         344.6       8.31
E      as A without the insertion delay of the gates    787         323.5       7.3
F      BUFx6f tree                                      848         382.4       6.22
G      BUFx4f, BUFx6f and BUFx12 offered                848         390.4       7.31
H      BUFx6f tree, 20 within 30 um, no dummy loads     720         388.6       5.50
I      one level of sink clustering                     848         390.4       7.25
=====  ===============================================  ==========  ==========  ==============

Every setting left each gate an H-tree of its own, two to four buffers deep by its register count, and delay buffers
padding the shallower branches to the deepest (45 in A). E took those out and spread the registers from 193 to
414 ps. Smaller buffers cut power but not depth, and SLVT cut depth but cost power. No setting reached the target,
so the tree below the gates had to change.

Gated trees
-----------

From K1 on, cts.tcl builds the trees below the gates itself. Each gate drives one BUFx12 beside it, and that driver
drives one leaf buffer for each group of at most 16 registers within a 20 um square (20 and 24 um in K1). Every
gated register is exactly two buffers below its gate, so the tree builder only builds the clk and axil_clk trees to
the gates, and no branch needs padding. The 57 ungated registers get the same two levels behind a BUFx4f that stands
in for a gate.

=====  =====================================================  ===========  ============  ===========  ==========
Trial  Change                                                 Mean (ps)    Macro lead    GR setup     Cells
=====  =====================================================  ===========  ============  ===========  ==========
K1     gated trees, macro gates on a trunk tap                299.4        met           -3.4 ps      60,176
K2     clk pin on the south edge beside axil_clk              318.7        late          not run      61,183
K3     as K2 with a clock buffer at each clock pin            343.9        late          not run      not saved
K4     as K3 with a separate, unbuffered macro branch         not saved    75 ps late    not run      not saved
K5     as K4, macro branch built by the tree builder          319.0        20-65 late    not run      61,624
K6     as K5 with the pin buffers held in place               283.9        20-65 late    not run      62,225
K7     clk back at the north-west corner, pin buffers held,   303.8        met           not run      59,634
       a BUFx12 after each macro gate
K8     as K7 with SLVT tree buffers                           270.0        met           -0.2 ps      59,912
=====  =====================================================  ===========  ============  ===========  ==========

- K1 halved the clock power estimate (3.64 mW against R4's 7.71 mW at the tree stage by the same method) and took
  the mean from 378 to 299 ps. Its port trunk still took 128 ps to the tree root: the port's own BUFx2 driver, two
  repair buffers and a root buffer slowed by the macro gates' wires on the trunk.
- K2 moved clk to the south edge, 108 um from the tree root instead of 182 um. The BUFx2 driver then carried the
  whole trunk (69 ps, 128 ps edge).
- K3 put a BUFx12 at each clock pin. The macro gates, hung on the nearest early tap, loaded the trunk from the far
  corner and the mean rose to 344 ps.
- K4 gave the macro gates a branch of their own from the pin. Unbuffered over 210 um it brought the macros 50 to
  80 ps after their targets (60 ps ahead of their input registers at FF).
- K5 let the tree builder buffer that branch. The trace showed why the macros stayed late: an ICGx2 driving a
  fakeram clock pin (25 fF) takes 96 ps with a 161 ps edge. The tree builder had also moved both pin buffers to the
  middle of their trees.
- K6 held the pin buffers at the pins (FIRM) and gave the best mean so far, 283.9 ps, but from the south edge the
  macros stayed 20 to 65 ps late. The tree stage ended with about 2,600 more cells than K1, most likely hold buffers
  at the macro inputs (not counted by kind).
- K7 returned clk to the north-west corner, beside the swath buffers, kept the held pin buffers and put a BUFx12
  after each macro gate. The macros then led their targets, and the cell count fell below R4's.
- K8 made every tree buffer SLVT (BUFx12 and BUFx6f). The mean fell by 11%, from 303.8 to 270.0 ps, and the mask
  buffer's clock came 13 ps after its target, about 47 ps ahead of its input registers at FF, which hold repair
  covers. K8 is commit 8e9b76c's flow.

K8 at the tree stage and at global routing, against the release runs at the same stages (slow setup and fast hold
of the flow's functional view, ps):

==========================  ================  ================  ================  ================
Stage                       R4 (block)        K8 block          D2 (compact)      K8 compact
==========================  ================  ================  ================  ================
tree stage, mean clk at SS  378.1             270.0             386.4             274.3
tree stage, setup / hold    +4.4 / +5.1       +5.1 / +3.9       +5.0 / +9.0       -18.3 / +6.9
global route, setup / hold  -2.4 / +7.2       -0.2 / +9.0       -11.0 / +6.1      +4.1 / +8.8
global route, cells         61,569            59,912            62,326            62,168
overflow                    0                 0                 0                 0
==========================  ================  ================  ================  ================

The compact outline's tree stage left one endpoint at -18.3 ps, the clock gate of the result unit's counters, whose
enable comes from m_res_tready through six cells. The gate's clock runs about 128 ps ahead of the registers' mean,
against which the port budget counts, so a gate's enable from an input has that much less time than a register's
data. Repair at global routing met it.

Not done: the K trials were not routed, and the clock power estimates use a flat activity, not the workload's.
