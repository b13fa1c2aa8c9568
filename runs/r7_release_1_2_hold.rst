R7 and D4, release 1.2 with the hold stage, from one clean checkout
=================================================================

Release 1.2's first builds (runs R6 and D3, commit 83bef9a) met every target of release 1.2 but hold at FF: +7.5 ps
in the block and +7.6 ps in the derivative, against +7.9 ps and +8.9 ps in releases 1.0 and 1.1. This record gives
the cause, the hold stage that answers it, its trials, and runs R7 (block outline) and D4 (compact derivative), which
are ``make signoff`` and ``make signoff VARIANT=compact`` started together from one fresh clone of commit c215b54 with
an empty build folder, at seven threads each. Nothing was brought forward in place.

Cause
-----

The ECO stage repairs hold to a 10 ps margin on the extracted database and then routes every net again from its
guides. The new routes move each net's parasitics, and with them hold at FF: endpoints that the repair had left at
the margin or above came out as low as +7.5 ps. A functional-mode session on R6's and D3's ECO databases, one SPEF
read for each corner, counted the endpoints left under the margin at FF:

==============================  ==========  ==========
Endpoints at FF                 R6 (block)  D3 (compact)
==============================  ==========  ==========
under 9 ps                      2           10
under 10 ps                     12          24
under 11 ps                     149         156
worst                           +7.50 ps    +7.57 ps
==============================  ==========  ==========

The worst endpoints were write_address[1] of the write unit (D pin) in the block and scan inputs of lane 0's
l6_deviation register in the derivative. Every one of them had over 290 ps of setup slack. A second full routing
round would move the parasitics again, so the endpoints need buffers and a routing step that leaves the other nets'
wires in place.

Hold stage
----------

Stage 10_hold (flow/scripts/hold.tcl, commit d207818) opens the ECO database with its SPEF for both corners, takes
every endpoint under the 10 ps margin at FF in the functional and the scan-shift mode, and gives each a BUFx2 on its
own pin for every 10 ps that it misses the margin by, where its setup slack allows. The new cells are legalised with
every other cell locked. Only the nets of the new cells lose their wires, and the router routes them beside the
wiring that stays.

Trials H1 and H2 ran the stage on R6's and D3's ECO databases:

- H1, compact: 24 endpoints, 24 buffers. Detailed routing kept every other wire and ended with no violation (26
  violations after the first pass, 0 after the fourth). Hold at FF +9.9 ps (u_mask_unit.u_ram/wd_in[243], an
  endpoint that had +10.0 ps before), setup at SS +15.7 ps as before, 62,589 cells.
- H1, block: 12 endpoints, 12 buffers. The router stopped ten minutes in with DRT-1231 (a pin without an access
  point) on the SE pin of g_lane[0].u_lane.l13_variance_part0[6]_reg, whose net no edit had touched and which stands
  nowhere near a new buffer. Destroying that net's wires and calling the router again in the same session routed,
  but left 28 violations (metal spacing between the clock root nets and the rails near the clock pin buffers, and
  shorts at a new buffer) that 60 iterations did not clear.
- H2, block: the same stage in a fresh session, with the recorded pin's net unrouted from the start: no violation
  after the fourth pass. Hold at FF +10.0 ps, setup at SS +28.8 ps as before, 60,102 cells.

The stage now records each such pin in 10_hold.access and stops with code 3, and the Makefile runs it again, at most
three times in all, with those nets unrouted too. The final DEF digests of H1 (compact) and H2 (block) were committed in
d207818, before the release builds.

Release runs
------------

Commit c215b54 is d207818 with the clock check's work folder moved under each outline's build folder: it had been
shared by both outlines, which make signoff runs side by side. The first clean build of d207818 was stopped two
minutes in for it, and the fresh clone of c215b54 then built the block in 7,028 s and the compact outline in 6,634 s.
The block's hold stage stopped once on the same pin as in H1 (DRT-1231 on the SE pin of
g_lane[0].u_lane.l13_variance_part0[6]_reg) and its second run routed with no violation; the compact outline's ran
once. Both hold stages took the same endpoints, and gave the same figures, as the trials.

``make signoff`` gave SIGNOFF PASS in both outlines, the record included, and every own check passed::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 18 passed, 0 failed      (own checks, each outline)

``signoff run ... --record`` on the same builds gave SIGNOFF PASS (28 passed, the record not compared) and wrote
release 1.2's figures to runs/signoff.csv. The release runs (``--release``, with the empty pending list of c215b54)
then gave SIGNOFF PASS with 29 checks passed in both outlines, the record compared with the new figures, mutants 29
of 30 and 17 of 20::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ==============  ==============  ==============  ==============
Figure                                      R6 (1.2 first)  R7 (1.2)        D3 (1.2 first)  D4 (1.2)
==========================================  ==============  ==============  ==============  ==============
hold slack at FF (ps)                       +7.5            +10.0           +7.6            +9.9
hold slack at SS (ps)                       +22.0           +22.2           +22.3           +22.3
setup slack at SS (ps)                      +28.8           +28.8           +15.7           +15.7
power at the workload (mW)                  52.48           52.48           54.18           54.19
clock network power (mW)                    4.90            4.90            5.74            5.74
clk insertion at SS (ps)                    246.8           247.3           248.8           248.8
clk skew at SS (ps)                         68.9            68.9            97.5            97.5
port-register skew at SS (ps)               35.4            35.4            32.4            32.4
clock-pin slew (ps)                         21.0            21.0            26.9            26.9
crossing offset, SS and FF (ps)             15.5, 8.7       15.0, 9.1       2.1, 16.0       2.1, 16.1
static IR drop                              1.97%           1.97%           1.79%           1.79%
input hold, no driver, FF (ps)              +10.3           +11.8           +11.3           +11.3
routed cells                                60,116          60,128          62,591          62,615
hold buffers (power report)                 3,019           3,031           5,207           5,231
==========================================  ==============  ==============  ==============  ==============

Release 1.0 and 1.1 gave +7.9 ps (R4) and +8.9 ps (D2) of hold at FF, so release 1.2 now meets that target in both
outlines, and signoff/pending is empty. In the block, clk insertion rose by 0.5 ps and the crossing offsets moved by
0.4 to 0.5 ps, although no clock net was touched; coupling to the rerouted nets is the likely cause, not traced. The
other clock figures moved by at most 0.1 ps. The input hold without a driver rose in the block
because one of the twelve endpoints, spare_data[5] of the write unit, is s_tile_tdata[5]'s register.

Own checks
----------

====================  ============================================================================================
Check                 R7 (D4 where it differs)
====================  ============================================================================================
scan shift            16 chains, 5,841 flops, all shift
four-state            no control output unknown after reset, RTL and final netlist
slices                0 of 2,192 scripted registers displaced after routing, the ECO stage, the hold stage and in
                      the final database
pass latency          20 cycles at the worst position, against 24
Vt mix                1.48% SLVT, 891 cells (D4 1.65%, 1,034), no other flavour than LVT and SLVT
clocks                crossings 15.0 ps apart at SS and 9.1 ps at FF (D4 2.1 and 16.1 ps)
feed points           the committed list matches the built grid
views                 every arc within 0.30 ps of the block (D4 0.44 ps)
input hold            no driver: +11.8 ps FF, +22.7 ps SS; BUFx2: +12.9 ps FF, +23.2 ps SS (D4: +11.3, +21.2, +12.9
                      and +37.4 ps)
layout                all four stages equal the committed digests, the final ones from H2 (block) and H1 (compact)
power                 the figures above
====================  ============================================================================================

The layout digests show the flow repeating exactly at seven threads: the placement and tree stages of this third
clean build equal those of R6 and D3 and of the first build, and the final databases equal the trials', which ran
the hold stage on R6's and D3's ECO databases.

Hand-off figures
----------------

``make handoff-figures`` (commit 6ead1e4) on both final databases gave the clock-edge table of the integration notes
and traced the worst setup path at SS and the worst hold path at FF of every timed data port::

    R7:  clock edge   SS clk  SS axil_clk  FF clk  FF axil_clk
         10 ps        2.3 ps  2.8 ps       1.8 ps  2.5 ps
         20 ps        4.7 ps  5.8 ps       3.6 ps  4.3 ps
         40 ps        9.3 ps  10.3 ps      6.3 ps  6.4 ps
         setup at slow: 219 port paths, 0 through a fakeram macro
         hold at fast: 219 port paths, 0 through a fakeram macro
    D4:  40 ps        9.1 ps  10.3 ps      6.1 ps  6.4 ps (10 and 20 ps as R7)
         setup at slow: 219 port paths, 0 through a fakeram macro
         hold at fast: 219 port paths, 0 through a fakeram macro

The same script on R6's database gave R6's earlier table within 0.1 ps.

Compact clock network
---------------------

The derivative's clock network draws 5.74 mW against the block's 4.90 mW. By kind of cell (scripts/power_report.tcl
and the instance table of the power check), its 518 BUFx6f leaf buffers take 2.52 mW of internal power against
1.94 mW for the block's 507, 27% more a buffer, and their switching power differs by 0.05 mW. Internal power grows
with the input edge, and the derivative has the slower leaf edges (up to 217 ps against 116 ps), behind gate drivers
farther from their leaves. The leaf input slews themselves were not tabulated.

Not done
--------

- The slow edges at a few leaf buffer inputs stay (217.4 ps in D4, 115.9 ps in R7, at gate_clock_11_leaf_7_buffer
  and gate_clock_48_leaf_17_buffer); register clock pins stay under 27 ps.
- The derivative's result-stream setup arc keeps 30.5 ps at SS; it was traced on D2 only.
- The slice column tables of the integration notes are older runs' (R2 and D2).
