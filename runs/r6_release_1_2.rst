R6 and D3, release 1.2 from one clean checkout
==============================================

This is the record of release 1.2's first build. Its hold at FF fell short of releases 1.0 and 1.1, and release 1.2
was built again with a hold stage at commit c215b54: see the record of H1, H2, R7 and D4.

Runs R6 (block outline) and D3 (compact derivative) are ``make signoff`` and ``make signoff VARIANT=compact``
started together from one fresh clone of commit 83bef9a with an empty build folder, at seven threads each. Nothing
was brought forward in place. Release 1.2 gates the macro clocks (commit 6182cd1), builds the clock trees of record
K1 (trial K8), times hold at the data inputs without a driver in the flow, and folds the derivative's port ECO into
the ECO stage of both outlines.

First pass
----------

The first clean build, of commit 8e9b76c, built both outlines in 4,003 s (block) and 4,159 s (compact). Every own
check of the block passed, and the compact outline's clock report failed. Sign-off failed both outlines on the same
five checks besides the record::

    fail taps: 2 cells lie on a well with no tap cell (LEF class CORE WELLTAP): clk_macro_buffer at (15.606, 180.9),
         clk_root_buffer at (15.606, 181.44)
    error drop/VDD: VDD is not in one piece; see the check grid
    fail driver/func: axil_rst_n, m_res_tready, rst_n and 115 more: no set_driving_cell for both edges, min and max

and in the compact outline's clock report::

    slow     149    236.3    69    268.9    -32.5     30.0
    FAIL: trees 32.5 ps apart at slow

- The clk pin buffers were placed by script in the rows above the north-west swath buffer, inside its halo, where
  the rows have no tap and no rail to the grid. Placement, grid, IR and LVS all failed on those two cells. They are
  now legalised with the rest of the design before they are held (commit c2e99b9).
- Sign-off wants a driving cell on both edges of every input. The flow's sessions keep timing hold at the data
  inputs with no driver, and sign-off now times it behind a BUFx24 with a 0 ps input edge (c2e99b9).
- The axil_clk balance matched whole-domain means, while the clk registers on paths with axil_clk lay 12 ps ahead
  of clk's mean, and axil_clk's chain of delay buffers came out 16 to 19 ps later against clk's tree after routing
  than on the estimates. The balance now matches the crossing registers' means, with axil_clk 10 ps ahead on the
  estimates (14d11cc).
- The compact outline's clock report also showed a 255 ps edge at one leaf buffer's input, behind a gate driver far
  from its leaves. Moving gates and drivers to their leaves (14d11cc) cost up to 9.2 ps of setup at the gates'
  enables and 10 ps of clk insertion at the tree stage of a trial, and was undone (83bef9a). Such edges stay (217 ps
  at worst in D3, 116 ps in R6), and every register clock pin stays under 27 ps of slew.

The first pass already met the power and insertion targets: 52.5 mW and 4.89 mW of clock network in the block,
54.2 mW and 5.79 mW in the compact outline, and clk insertion at SS of 245.6 and 248.7 ps. Its hold at FF was
+8.0 ps (block) and +6.7 ps (compact), and input hold with no driver at any input at least +11.4 ps at FF.

Release runs
------------

The clean checkout of 83bef9a built the block in 4,350 s and the compact outline in 4,610 s. Detailed routing ended
with no violation in both, and the ECO stage then met hold in the flow's view. Sign-off passed every check in both
outlines but the record, which compares with the figures of release 1.0 and 1.1::

    fail power_mw: 52.479, recorded as 69.652 (within 1.39)
    SIGNOFF FAIL kohuhu_ref (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
         levels, faults
    fail power_mw: 54.184, recorded as 70.423 (within 1.41)
    SIGNOFF FAIL kohuhu_ref-compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
         rebuilt, levels, faults

``signoff run ... --record`` on the same builds gave SIGNOFF PASS (28 passed, the record not compared) and wrote
release 1.2's figures to runs/signoff.csv. The release runs (``--release``, with the empty pending list of 83bef9a)
then gave SIGNOFF PASS with 29 checks passed in both outlines, mutants 29 of 30 and 17 of 20::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hold figures below fall short of release 1.0's and 1.1's, which is release 1.2's own target, not sign-off's, and
they were put in signoff/pending afterwards.

==========================================  ==============  ==============  ==============  ==============
Figure                                      R4 (1.0)        R6 (1.2)        D2 (1.1)        D3 (1.2)
==========================================  ==============  ==============  ==============  ==============
power at the workload (mW)                  69.65           52.48           70.42           54.18
clock network power (mW)                    7.92            4.90            8.30            5.74
macro power, with the fixed 14.0 mW         42.43           28.48           42.45           28.49
clk insertion at SS (ps)                    343.8           246.8           335.1           248.8
clk skew at SS (ps)                         104.2           68.9            140.6           97.5
clock-tree cells                            1,147           627             1,189           645
setup slack at SS (ps)                      +10.8           +28.8           +8.6            +15.7
hold slack at FF (ps)                       +7.9            +7.5            +8.9            +7.6
port-register skew at SS (ps)               38.1            35.4            31.3            32.4
clock-pin slew (ps)                         52.3            21.0            58.3            26.9
static IR drop                              2.80%           1.97%           2.06%           1.79%
routed cells                                61,818          60,116          62,636          62,591
hold buffers                                3,726           3,019           4,278           5,207
==========================================  ==============  ==============  ==============  ==============

The macro clock gates took the Liberty power of the nine macros from 28.44 to 14.48 mW in both outlines, within
0.03 mW of the estimate in record A1. The clock network lost 520 of its 1,147 cells in the block. The derivative's
clock network came out 30.9% under D2's, just over the 30% asked; why it keeps 0.84 mW more than the block's was
not traced.

Hold at FF is the one figure worse than before: +7.5 ps in the block (write_address[1] of the write unit) and
+7.6 ps in the derivative (scan inputs in lane 0), where the ECO's repair left a few endpoints under its 10 ps
margin. Both stand in signoff/pending.

Own checks
----------

``make signoff`` ran the own checks on both builds. Every one passed in both outlines but the layout step, and in
the block:

====================  ============================================================================================
Check                 R6 (D3 where it differs)
====================  ============================================================================================
scan shift            16 chains, 5,841 flops, all shift
four-state            no control output unknown after reset, RTL and final netlist
slices                0 of 2,192 scripted registers displaced after routing and after the ECO
pass latency          20 cycles at the worst position, against 24
Vt mix                1.48% SLVT, 891 cells (D3 1.65%, 1,034), no other flavour than LVT and SLVT
clocks                the tables above; crossings 15.5 ps apart at SS and 8.7 ps at FF (D3 2.1 and 16.0 ps)
feed points           the committed list matches the built grid
views                 every arc within 0.30 ps of the block (D3 0.44 ps); smallest hold margin at FF 10.3 ps
input hold            no driver: +10.3 ps FF, +22.6 ps SS; BUFx2: +12.6 ps FF, +23.1 ps SS (D3: +11.3, +21.2, +12.9 and +37.4 ps)
layout                failed on the tree stage, as described below
power                 the breakdown of the table above
====================  ============================================================================================

The Vt check of commit f96e7d9, which also fails on any RVT cell, and ``make check-layout`` with the recorded
digests were run on both builds afterwards and passed.

Determinism and the layout digests
----------------------------------

- optimize_mirroring settled ties between stacked buffers differently from one session to the next, at the end of
  the placement and tree stages, and detailed placement in the global routing stage returned every cell to its row's
  orientation anyway. It is gone. The first pass's tree stage (8e9b76c) then equalled trial K8's from the same
  placed database, in both outlines (digests 92e7c8bd and b584ad24).
- The release run's layout step compared the tree stage with those digests, taken before the last two changes to
  cts.tcl, and failed on it in both outlines. Global and detailed placement equalled the committed digests. The four
  stages' digests of R6 and D3 were then recorded, and ``make check-layout`` passes on both builds.
- The digest check was seen to fail on a changed setting: global placement at place_density 0.61 gave a DEF digest
  of b8776ad0 against the committed 42754594, while the same stage at the committed settings, at one thread instead
  of seven, gave the committed digest.

The derivative's result-stream arc
----------------------------------

The 29.9 ps setup margin of D2's result-stream arc is the input m_res_tready, which feeds the skid's pop logic and
the load enable of 98 port registers. In D2 its path ran 343 ps from the pin to the D pin of m_res_tdata[12]_reg:
31.5 ps from the pin and a 59 um wire to the pop logic, 66.8 ps of pop logic, 145 ps of enable tree whose last
buffer, a BUFx2, drove 32 loads with a 189 ps edge, and 86 ps of wire and AO21 to D. The slow edge also raised that
register's setup time from 19 to 31 ps. The clock port's BUFx2 driver, unbuffered over D2's 139 um clock net, added
about 10 ps. Release 1.2 buffers the clock pins, yet the arc's margin is 30.4 ps in D3 (59.7 ps in R6), so the enable tree
and the wire to the pop logic still bound it.

Not done
--------

- No hold ECO was tried for the two hold figures in signoff/pending.
- The clock-edge figures of the integration notes were measured on R6's final database with sign-off's SS and FF
  extraction by a scratch OpenROAD session (the model constraints, then set_input_transition of 0, 10, 20 and 40 ps on
  the clock ports), which is not part of the repository. The compact outline's were not measured.
- The fakeram path trace of the ports' worst paths and the slice column tables of the integration notes were not
  repeated on release 1.2's databases.
