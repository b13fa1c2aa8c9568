Integration notes
=================

The block
---------

kohuhu_ref builds the reference image for one sensor tap. It takes the same 32 x 32 tile from eight dies on a
64-bit AXI4-Stream, sends a sigma-clipped mean and variance for every position on a 96-bit AXI4-Stream, and holds
its recipe in an AXI4-Lite register file.

The chip carries sixteen instances of one hard macro in ASAP7, timed at 889 ps (1.125 GHz) at the SS corner. The
outline is a rectangle of 140.346 x 182.25 um with the core 0.54 um inside each edge. The abstract blocks M1 to M9
over the whole outline, so nothing of the chip is routed across an instance. A compact derivative of the same block
fits an outline of 129.330 x 167.670 um, and the last section describes it.

Measured figures in these notes come from runs R11 (block) and D8 (compact derivative) unless they name another
run. R11 and D8 are the layouts that commit 8e419aa builds, with the final DEF digests 3f0102b8... and
ded80f6f..., and they differ from release 1.3's layouts only in the buffers of the hold stage. Release 1.3 is
released at commit dba0c2d, and its release builds R10 and D7 repeat the final databases of runs R9 and D6 of
commit 77d3697 exactly (final DEF digests 56eb3b7c... and d4bc4a17...). Other runs named are R8 and D5, the first
builds of release 1.3's changes (commit 8bab1c9), and R7 and D4, the builds of release 1.2 (commit c215b54). Each
figure stands in one place with its run named.

The hand-off set holds the abstract LEF, Liberty timing models at three corners, the netlist, the SPEF, the
constraints and the GDS. Each corner has a late and an early model. They carry the same setup and hold arcs, and
differ in the clock-to-output delays, which are the latest in the late model and the earliest in the early one. The
chip reads both for a corner, the late model with read_liberty -max and the early one with -min, because one
Liberty file holds one delay for both setup and hold.

==========================  ==========================  ======================
Late model (-max)           Early model (-min)          Corner
==========================  ==========================  ======================
kohuhu_ref_slow             kohuhu_ref_slow_early       SS, 0.63 V, 100 C
kohuhu_ref_typical          kohuhu_ref_typical_early    TT, 0.70 V, 25 C
kohuhu_ref_fast             kohuhu_ref_fast_early       FF, 0.77 V, 0 C
==========================  ==========================  ======================

Pins
~~~~

Every signal pin is 0.2 um deep from the edge, 0.032 um wide on M6 and 0.024 um wide on M4 and M5. Positions are
pin centres in block coordinates, y along the west and east edges and x along the south and north edges. A bus runs
bit 0 first, from south to north or from west to east. The table is printed by scripts/pin_table.tcl from the final
database of run R11.

=====  =====  ======================================  =====================  =========================
Edge   Layer  Pins, in order                          Position (um)          Pitch (um)
=====  =====  ======================================  =====================  =========================
west   M6     s_tile_tdata[0] to [63]                 19.344 to 156.432      2.176
west   M6     s_tile_tlast                            158.608
west   M6     s_tile_tready                           160.784
west   M6     s_tile_tvalid                           162.960
east   M4     m_res_tdata[0] to [95]                  18.972 to 158.892      1.44 or 1.488, M4 tracks
east   M4     m_res_tlast                             160.332
east   M4     m_res_tready                            161.820
east   M4     m_res_tvalid                            163.308
south  M5     s_axil_araddr[0] to [7]                 14.604 to 22.380       about 1.1 on this edge
south  M5     s_axil_arready                          23.484
south  M5     s_axil_arvalid                          24.588
south  M5     s_axil_awaddr[0] to [7]                 25.692 to 33.468
south  M5     s_axil_awready                          34.620
south  M5     s_axil_awvalid                          35.724
south  M5     s_axil_bready                           36.828
south  M5     s_axil_bresp[0] to [1]                  37.932 to 39.036
south  M5     s_axil_bvalid                           40.140
south  M5     s_axil_rdata[0] to [31]                 41.292 to 75.708
south  M5     s_axil_rready                           76.860
south  M5     s_axil_rresp[0] to [1]                  77.964 to 79.068
south  M5     s_axil_rvalid                           80.172
south  M5     s_axil_wdata[0] to [31]                 81.276 to 115.740
south  M5     s_axil_wready                           116.844
south  M5     s_axil_wstrb[0] to [3]                  117.996 to 121.308
south  M5     s_axil_wvalid                           122.412
south  M5     irq                                     123.516
south  M5     axil_clk                                124.620
south  M5     axil_rst_n                              125.772
north  M5     clk                                     15.660                 about 3.2 on this edge
north  M5     rst_n                                   18.828
north  M5     scan_en                                 22.044
north  M5     scan_in[0] to [15]                      25.260 to 73.404
north  M5     scan_out[0] to [15]                     76.572 to 124.716
=====  =====  ======================================  =====================  =========================

The 302 signal pins and the two supply nets are every pin of the abstract. VDD and VSS are described under Power.

Neighbours and port timing
--------------------------

The die aligner abuts the west edge, and the defect detector sits across a channel on the east side. The control
fabric reaches the register interface on the south edge. The clocks enter on opposite edges, clk from the north
and axil_clk from the south.

Every output comes from a register, and every input reaches its first register through at most the logic of a
skid. The block's sign-off leaves the following budget to the outside of each port group.

==================  ====================================  =====  ========  ================================  ========
Group               Ports                                 Edge   Clock     Outside the block, max            min
==================  ====================================  =====  ========  ================================  ========
tile stream         s_tile_*                              west   clk       355 ps of 889 ps, in and out      0
result stream       m_res_*                               east   clk       400 ps of 889 ps, in and out      0
AXI4-Lite, irq      s_axil_*, irq, axil_rst_n             south  axil_clk  980 ps of 1,778 ps, in and out    0
core reset          rst_n                                 north  clk       490 ps of 889 ps                  0
scan, func mode     scan_en, scan_in, scan_out            north  clk       444.5 ps of 889 ps, in and out    0
scan shift          every port                            all    both      4 ns of 10 ns, in and out         0
==================  ====================================  =====  ========  ================================  ========

The budgets count from the mean clock arrival at the block's registers, not from the clock port. For an input, the
neighbour's data must reach the pin no later than the budget after the clock edge as the block's registers see it,
and must not change before that edge. For an output, the wire and the neighbour's setup must fit in the budget
before the next edge at the block's registers, and the neighbour's hold must be met with the output changing at
that edge.

The chip's own timing must show, at SS and at FF, that every port meets its budget with the chip's drivers, wires
and loads, and the block's Liberty views give the arcs inside the block from and to its clock ports. Sign-off took
a BUFx2_ASAP7_75t_L at every input for setup and a BUFx24_ASAP7_75t_L with a 0 ps input edge at every data input
for hold, and make check-input-hold times hold at every input with no driver at all. Sign-off loaded s_tile_tready
with 4 fF and every other output with 10 fF. Hold at every input is therefore met whatever drives it, a stronger
cell or a register abutting the pin included, and the chip's driver adds only margin. The views were written
without any driving cell, so the chip's drivers apply. A driver weaker than a BUFx2 or a heavier load is timed by
the views but lies outside what the block's electrical checks covered.

The budgets assume that a neighbour's register is clocked together with the block's registers, at the clock port
arrival plus the block's insertion delay (see Clocks). Any difference counts against the budget of that port group.
The sign-off holds every register on a port path within 5% of its clock's period of that clock's mean arrival, at
every corner, which is 44.45 ps for clk. In run R11 the worst port register lay 39.2 ps from clk's mean at SS.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDCs stand alone and use plain numbers only. The block's own constraints count each port budget from
the register nearest the mean clock arrival. In the hand-off SDCs the port delays count from the clock ports
instead, so every budget carries that register's clock arrival. The -max delays use its late arrival at SS and the
-min delays its early arrival at FF, so the figures hold for setup at SS and hold at FF. The arrivals below are
run R11's, and each SDC names its reference registers in its header.

========  ===========  ============  ===================================================
Clock     SS late, ps  FF early, ps  Effect on the func port delays
========  ===========  ============  ===================================================
clk       262.7        150.4         s_tile_* inputs -max 617.7, m_res_* outputs -max 137.3
axil_clk  280.3        148.7         s_axil_* inputs -max 1,260.3, outputs -max 699.7
========  ===========  ============  ===================================================

At another corner the reference arrival differs, and the hand-off delays are then pessimistic at the inputs and
optimistic at the outputs. Read at SS, for example, the func SDC of run R2 gave a hold slack of -125.9 ps at axil_rst_n,
which the block meets with its own constraints. Each SDC states the reference arrivals in its header, so the
delays can be shifted for another corner.

Every hand-off SDC was read back on the routed block at SS and FF next to the block's own constraints (the views
stage does this and keeps an SDC only if it agrees). In run R11 the arrival at every input, the required time at
every output, the worst slack at every port, the clocks and all other constraints agreed to within 0.001 ps.

Timing views
~~~~~~~~~~~~

The models are measured on the routed block with its own constraints, one corner a session, as sign-off times it
but without the port drivers and port delays. Every arc therefore carries the SDC's derates (5% on cells and nets,
10% on the fakeram macros) and the extracted parasitics, and every arc counts from the bare pin and the clock port.

- A setup or hold arc is tabled against the transition at the input pin, from 0 to 160 ps.
- A clock-to-output arc is tabled against the load, and the index holds the SDC loads of 4 and 10 fF.
- The clock ports are timed with a 0 ps transition.
- Clock uncertainty is not in the arcs. The chip applies its own, and the hand-off SDCs carry the block's.

scripts/check_views.py times the block again at each corner and fails if any arc of a late or early model is more
favourable than the block by more than 1 ps, the allowance for interpolation between index points.

The table gives the worst arc of each port group in the SS and FF late models against the group's budget outside
the block. The inside time is counted from the same reference register as the budget. For setup it is the model's
setup time plus the register's late clock arrival, for hold the model's hold time less its early arrival, and for
clock to output the model's delay at the SDC load (10 fF, 4 fF on s_tile_tready) less its late arrival. These
arrivals are measured as the model is written, without port drivers, and are 249.3 and 213.1 ps for clk and 273.4
and 237.2 ps for axil_clk at SS, 166.9 and 145.2 ps for clk and 166.7 and 146.0 ps for axil_clk at FF (run R11,
late and early). Setup and hold are read at an input transition of 0 ps.

The margin is the period less the budget, the inside time and the setup uncertainty of 27 ps. For hold the budget
outside is 0 ps and the margin is the negative inside time less the hold uncertainty of 8 ps. All times are in ps.

==================  ==========  ======  ==================  =========  =========  =========  =========
Port group          Budget      Arc     Worst pin           SS inside  SS margin  FF inside  FF margin
==================  ==========  ======  ==================  =========  =========  =========  =========
Tile stream         355 of 889  setup   s_tile_tvalid       339.2      167.8      200.0      307.0
\                               hold    s_tile_tdata[33]    -47.9      39.9       -20.4      12.4
\                               output  s_tile_tready       252.6      254.4      131.5      375.5
Result stream       400 of 889  setup   m_res_tready        388.3      73.7       237.7      224.3
\                               hold    m_res_tready        -90.4      82.4       -54.0      46.0
\                               output  m_res_tvalid        166.4      295.6      89.8       372.2
                                        (SS), tlast (FF)
Register interface  980 of      setup   s_axil_arvalid      234.7      536.3      130.4      640.6
\                   1,778               (SS), wvalid (FF)
\                               hold    axil_rst_n          -41.7      33.7       -20.0      12.0
\                               output  irq                 183.7      587.3      91.5       679.5
Core reset          490 of 889  setup   rst_n               182.9      189.1      114.0      258.0
\                               hold    rst_n               -49.8      41.8       -39.6      31.6
==================  ==========  ======  ==================  =========  =========  =========  =========

The table is run R11's, printed by make check-views. The TT model lies between the two, with its smallest margin of
21.3 ps on the hold of axil_rst_n. The scan ports are not in the table, because they are timed in scan shift and
the models are written in functional mode only. Their arcs are in the models and are checked against the block like
the others. The unread inputs and tied outputs have no arc.

Every hold margin is positive with no driver at the pin, so hold at the block's inputs needs nothing from the chip's
driver or wire. The block's own check (make check-input-hold) times hold from every input at FF and SS in both modes
behind no driver at all and behind the BUFx2_ASAP7_75t_L of the SDC, and found at least +12.0 ps at FF
(axil_rst_n) and +8.6 ps at SS (scan_in[15]) without a driver in run R11. Release 1.0 needed the chip's driver
for hold at s_axil_bready (-4.8 ps at FF without it).

The fakeram views are typical only, so any figure whose path runs through a fakeram macro is an estimate. On the
final databases of runs R11 and D8, the worst setup path at SS and the worst hold path at FF of each of the 219 timed
data ports, with the sign-off constraints in the functional mode, passed through no fakeram macro (make
handoff-figures).

Limits of the timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock ports are timed with a 0 ps transition. A slower clock edge at the pin adds delay in the first buffers
of the block's trees, which makes the late clock-to-output arcs later and the hold arcs larger. On run R11's final
database, timed without the port drivers as the models are, the mean arrival at the registers (midway between early
and late) moves as follows (make handoff-figures). The derivative's figures (run D8) differ by at most 0.2 ps and are
9.1 and 6.1 ps for clk at 40 ps.

==============  ===========  ===========  ===========  ===========
Clock edge      SS clk       SS axil_clk  FF clk       FF axil_clk
==============  ===========  ===========  ===========  ===========
10 ps           2.3 ps       2.8 ps       1.8 ps       2.5 ps
20 ps           4.8 ps       5.8 ps       3.6 ps       4.3 ps
40 ps           9.3 ps       10.3 ps      6.3 ps       6.4 ps
==============  ===========  ===========  ===========  ===========

The chip must add this to the late clock-to-output arcs and to the hold arcs for its clock transition at the
pin. The early clock-to-output arcs and the setup arcs move the other way, so the models stay pessimistic there.

The arcs include the block's derates. A chip that derates the block's arcs again counts them twice, which is
pessimistic.

Clocks
------

=========  =====================  ==========  ===========  =================================================
Clock      Port                   func        scan_shift   Source
=========  =====================  ==========  ===========  =================================================
clk        north, x 15.660 um     889 ps      10 ns        core clock
axil_clk   south, x 124.620 um    1,778 ps    10 ns        clk divided by two outside the block
=========  =====================  ==========  ===========  =================================================

axil_clk is clk divided by two outside the block. Every rising edge of axil_clk must coincide with a rising edge of
clk, and either phase is accepted, so the divider needs no particular start. The phase may change only while
axil_rst_n is low. The interface note (section Clocks and resets) states both rules, and the specification (section
Clocks, resets and modes) gives how the core finds the phase, from a register of the axil_clk domain that inverts at
every edge.

The two clock ports may arrive at most 15 ps apart, at every corner. The block's sign-off adds these 15 ps to the
uncertainty of every path between the two clocks, giving 42 ps for setup and 23 ps for hold, and a larger
difference is not covered. The chip's timing must check this limit itself, because the paths between the two clocks
lie inside the block and are not in the Liberty views.

The insertion delay below is the mean arrival of each clock at the block's registers, from its clock port. It was
measured on the final database of run R11 with the SPEF of the finishing stage by the clock report
(scripts/check_clocks.tcl), one corner's Liberty set a session. It averages, over every register clock pin, the
midpoint of the early and late latency, and leaves out the macros and the clock gates. Sign-off's own means agree
within 0.1 ps. Skew is the latest register less the earliest. The register counts include the 96 spare flops.

=================  ==========  =============  =================  ===========  ===========
Corner (run R11)   Clock       Mean arrival   Register arrivals  Skew         Registers
=================  ==========  =============  =================  ===========  ===========
SS, 0.63 V, 100 C  clk         242.8 ps       209.4 to 282.2 ps  72.8 ps      5,775
SS, 0.63 V, 100 C  axil_clk    261.8 ps       254.6 to 267.1 ps  12.5 ps      162
TT, 0.70 V, 25 C   clk         190.5 ps       165.1 to 219.7 ps  54.6 ps      5,775
TT, 0.70 V, 25 C   axil_clk    197.2 ps       191.7 to 201.1 ps  9.4 ps       162
FF, 0.77 V, 0 C    clk         162.0 ps       140.5 to 187.6 ps  47.1 ps      5,775
FF, 0.77 V, 0 C    axil_clk    159.9 ps       155.5 to 163.4 ps  8.0 ps       162
=================  ==========  =============  =================  ===========  ===========

In run R11 the registers on paths between the two clocks lie 15.2 ps apart at SS and 3.4 ps at FF. Each macro's
clock is gated by its chip enable inside the block, so a macro sees clock edges only in the cycles in which it is
accessed.

In scan shift both clock ports carry the same 100 MHz scan clock.

Resets
------

Both resets are synchronous and active low, and each is sampled by a port register. Their clocks must run while
they are low, since a synchronous reset acts only at an edge. Each reset is timed against its own clock with the
budgets above, so both of its edges must be synchronous to that clock.

=============  =====  =================  =====================================================================
Reset          Edge   Minimum length     What it does alone
=============  =====  =================  =====================================================================
rst_n          north  5 clk cycles       Clears the core. s_tile_tready and m_res_tvalid fall from the second
                                         clk edge at which rst_n is sampled low. The tiles held in the input
                                         skid, the swath buffers, the pipeline and the result skid are
                                         discarded, the latched recipes and the counters TILES_DONE and
                                         TILES_DISCARDED clear, and the write unit restarts at die 0, beat 0.
                                         The register file keeps every value.
axil_rst_n     south  5 axil_clk cycles  Returns every register to its default, drops the AXI4-Lite ready and
                                         valid outputs and irq from the second axil_clk edge, and abandons a
                                         transaction in progress. A tile already running completes with the
                                         recipe latched at its start.
=============  =====  =================  =====================================================================

Both resets together start the block as at power-up.

After rst_n the first beat accepted is taken as die 0, beat 0 of a new tile. If the aligner was in the middle of a
tile, its remainder is shorter than 1,024 beats and ends with s_tile_tlast, so the block discards it and counts it
once in TILES_DISCARDED. The aligner does not have to restart its tile.

The result stream needs care at the detector. rst_n alone withdraws a result beat that is waiting for
m_res_tready, so m_res_tvalid can fall before the beat is taken, which AXI4-Stream does not otherwise allow. The
tile is never finished, and no m_res_tlast comes for it. Bit 42 of m_res_tdata, the tile-start bit of the even
position, is 1 on beat 0 of every tile and 0 on every other beat, and bit 90 is always 0. The detector must drop
its unfinished tile:

- when m_res_tvalid falls while a beat is waiting, and
- whenever a beat arrives with bit 42 set before the previous tile's m_res_tlast.

An event that the core raises while axil_rst_n is low, or within four axil_clk cycles after it rises, may be missing
from IRQ_STATUS, while the counters still count it. The interface note (sections Clocks and resets, and Where
requests meet) gives every case.

Power
-----

The VDD and VSS pins are the block's M9 straps. M8 and M9 carry the block's power mesh and nothing else, and the
signals stay on M2 to M7.

=====  ============  =========================================  ================  ============
Rail   M9 straps     Strap centres x (um)                       y (um)            Width (um)
=====  ============  =========================================  ================  ============
VSS    7, vertical   4.54 to 134.14, every 21.6                 0.531 to 181.719  1.6
VDD    7, vertical   7.74 to 137.34, every 21.6                 0.531 to 181.719  1.6
=====  ============  =========================================  ================  ============

The chip feeds each rail from a square bump array at a pitch of 43.2 um, twice the block's strap pitch of a rail.
Micro-bump pitches of 40 to 50 um are usual, and this pitch lets one array land on a strap of every instance that
the chip places on the 43.2 um grid. The VDD bumps stand on every second VDD strap starting with the westernmost.
The VSS array is offset by one strap pair in x and by half a pitch in y, so the two arrays interleave. Each bump's
16 um pad lands on its strap over 16 um of the strap's length.

=====  =====  =================================  =================================
Rail   Bumps  Bump centres x (um)                Bump centres y (um)
=====  =====  =================================  =================================
VDD    16     7.74, 50.94, 94.14, 137.34         22.14, 65.34, 108.54, 151.74
VSS    12     26.14, 69.34, 112.54               43.74, 86.94, 130.14, 173.34
=====  =====  =================================  =================================

A bump stands at every pair of an x and a y of its row. The static IR analysis feeds each rail at points every 2 um
along the strap's centre line under each pad, nine points a bump from 8 um below to 8 um above its centre.

Every instance must therefore be placed in R0 with its origin 7.74 um west and 22.14 um south of a VDD bump, that
is, on the 43.2 um grid of the bump arrays. A mirrored or rotated instance puts its straps off the arrays, and its
feed points would differ from those signed off. Two instances side by side are at least 172.8 um apart origin to
origin (32.4 um between them), and two stacked instances 216.0 um (33.75 um between them).

The static IR drop inside the block is held to 3% of the supply on each rail, measured from these feed points. The
drop of the chip's own grid up to the bumps comes on top and is the chip's budget.

In run R11 the worst static drop at the feed points was 1.97% of the supply (13.8 mV at TT).

===========================================  ===============  ===============  ===============
Power at the workload, typical corner        Run R4 (1.0)     Run R7 (1.2)     Run R9 (1.3)
===========================================  ===============  ===============  ===============
total                                        69.7 mW          52.5 mW          52.0 mW
in the nine macros                           42.4 mW          28.5 mW          28.5 mW
clock network                                7.9 mW           4.9 mW           4.4 mW
registers                                    9.2 mW           9.2 mW           9.3 mW
combinational logic                          10.1 mW          9.9 mW           9.8 mW
===========================================  ===============  ===============  ===============

Release 1.2 gates each macro's clock with its chip enable, which took the macros' clock-pin power from 27.2 to
13.3 mW under the workload, in which the swath buffers are enabled on 54% of cycles and the mask buffer on 5%.

The activity comes from the sign-off workload, a gate-level simulation of the final netlist that runs the
testbench's workload test at the signed-off clock period. The IR analysis adds 1.5 mW for each of the eight swath
buffers and 2.0 mW for the mask buffer, 14.0 mW in all, to that power. The macro figures rest on the memory
views, which are typical only, so the power and the drop are estimates.

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains from scan_in[i] to scan_out[i]. No chain mixes the two
clocks, and the axil_clk registers form chain 15. The clk registers are cut into strips from west to east, one a
chain, and each chain runs down the west half of its strip and back up the east half, so both its ends lie near the
north edge.

=============  ==========  ===========  ============
Chain (R4)     Clock       Flip-flops   Inverting
=============  ==========  ===========  ============
0 to 13        clk         379 each     yes
14             clk         373          yes
15             axil_clk    162          no
total                      5,841
=============  ==========  ===========  ============

The lengths are those printed by the stitching at global placement and match a trace of the chains on the final
database and netlist, which found all 5,841 scan flip-flops on a chain ending at its own scan output. Every scan
flip-flop drives its successor from QN, so a chain of odd length gives the complement of what entered it. The
scan-shift simulation of run R11's final netlist passed through all 16 chains with no bit wrong.

=============  ========  ===================================================================
Mode           scan_en   Clock ports
=============  ========  ===================================================================
func           0         clk at 889 ps, axil_clk at 1,778 ps
scan_shift     1         both carry the same scan clock, 10 ns (100 MHz)
=============  ========  ===================================================================

In functional mode the chip must hold scan_en at 0. scan_en is also the test enable of every clock gate, so a 1
opens every gate as well as shifting the chains. scan_in is not read while scan_en is 0 but must still be driven,
and scan_out toggles with the last register of its chain. No capture mode is timed by the block's sign-off.

Sign-off times scan shift with the SE pins of the scan flops held at 1 and the clock gates passing the scan clock,
so every register and every shift path is timed. Its worst scan-shift setup slack is +5,244.9 ps at SS and
+5,547.2 ps at FF in run R11 (+5,358.0 and +5,559.3 ps in run D8), and its worst hold slack +15.2 ps at SS and
+10.0 ps at FF in run R11 (+25.8 and +9.7 ps in run D8).

Slice placement
---------------

The sample, square and sum registers of each lane stage are placed by script before global placement and fixed
there, so they survive every later step. Each stage forms one column per lane, one register per row with bit 0 at
the south. A column holds its registers in the order of the table, each from bit 0 up, so a bit keeps its row from
stage to stage. Lane 0 starts at y 11.34 um and lane 1 at y 123.39 um, and the x is the same for both lanes. Sites
are the lower-left corners of the cells, in the final database of run R8, printed by ``make slice-table
CHECK_STAGE=6_final``.

=====  ==============================================================  ==========  ==========
Stage  Registers, from the south                                       Per lane    x (um)
=====  ==============================================================  ==========  ==========
L0     l0_sample                                                       64          51.948
L1     l1_sample, l1_square                                            176         58.320
L2     l2_sample, l2_sum, l2_square_sum                                118         64.692
L3     l3_sample, l3_sum, l3_square_sum                                93          71.064
L4     l4_sample, l4_sum, l4_scaled_square_sum, l4_sum_squared         113         77.436
L5     l5_sample, l5_sum                                               75          83.808
L6     l6_sample                                                       64          90.180
L7     l7_sample                                                       64          96.552
L8     l8_sample                                                       64          102.924
L9     l9_sample, l9_square                                            176         109.296
L10    l10_sum, l10_square_sum                                         29          115.668
L11    l11_sum, l11_scaled_square_sum, l11_sum_squared                 49          122.958
L12    l12_sum                                                         11          128.412
=====  ==============================================================  ==========  ==========

The two lanes hold 2,192 registers in all. The columns are spaced evenly from 4 um east of the halo of swath-buffer
set B to a last column whose cells end 10 um inside the core's east edge. A column then steps east by sites until no
tap cell is in its way, which moved L11 in run R8. The sites follow from the floorplan alone
(macros, rows and taps), so the placement and the check compute them the same way, and they stay valid on any database
with the same floorplan.

The placement runs in the flow between scan insertion and global placement (make slices), on the scan database. On a
database after an ECO only the check is rerun. A register that the check reports can be put back at its site from
slice_sites in the flow library and fixed again, after which its neighbours are legalized and rerouted.

The check takes the database of one stage of a build folder and reports a register that has moved out of its
column by any amount, lies more than 1 um from its site, is out of bit order within its column, or is no longer
fixed:

::

    make check-slices CHECK_STAGE=10_eco
    make check-slices FLOW_BUILD=build/my_eco CHECK_STAGE=6_final

CHECK_STAGE defaults to 7_detail_place and FLOW_BUILD to build/flow. On the final database of run R2 it prints:

::

    check_slices: 2192 scripted registers, 0 displaced in 6_final

With one register of lane 1 moved 1.08 um east and left unfixed, in a copy saved as stage 6_displaced, it prints
the register and exits non-zero:

::

    DISPLACED g_lane\[1\].u_lane.l4_sum\[5\]_reg: out of its column by 1.08 um, 1.080 um from its site, no longer fixed
    check_slices: 2192 scripted registers, 1 displaced in 6_displaced

A missing database or a slice register that is not found stops the check with an error. The check finds the registers
by name. A register that an ECO renames drops out of the check and of its count, and a clone is not checked at all, so
the count must read 2192.

Spare cells
-----------

Spare cells let a later revision change the logic by metal and vias alone. They are placed in groups, each of two
INVx1, one BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1 and two SDFHx1 scan flip-flops, all
LVT as the logic is, and one TIELOx1 that drives every data input of the group. Outputs are left open. Every cell
is named spare_g<N>_<kind>_<i> (kind inv, buf, nand2, nor2, aoi22, oai22, xor2, flop or tie), in the netlist, the
DEF and the views alike, and no spare is on a scan chain, since SI and SE are tied low with D.

A group is four rows high and 1.836 um wide:

======  ==============================================
Row     Cells, from the west
======  ==============================================
4       oai22_0, nand2_0, nand2_1, nor2_0, nor2_1
3       xor2_0, aoi22_0, buf_0, tie_0
2       flop_1, inv_1
1       flop_0, inv_0
======  ==============================================

The groups are placed before global placement, after the slice registers, on a lattice whose rows are 18 um apart
with groups 36 um apart along a row and every other row offset by 18 um. No point of that lattice lies more than
18 um (Manhattan) from a group's centre. Each channel between the swath-buffer columns has a column of its own on
its centre line, one group every 24 um. A group keeps 1 um from the slice columns and from the macro halos, stays
out of the pin areas (3 um into the core along each side's pin span) and out of the 4 um next to each channel's
macro edges, where the macro pins are reached. A group that cannot stand at its lattice point goes to the nearest
free spot within 12 um. Where a point of a row is then still more than 18.8 um from a group, another group is placed
next to it. The sites follow from the floorplan alone (macros, rows, taps, slices and pins).

The groups are FIRM and dont_touch from then on, so that no repair, tree, ECO or hold step moves, resizes, buffers
or removes one. Sign-off's frozen check holds them in place: its start is the DEF of the cells fixed before
detailed placement (6_fixed.def of the build), with the macros, taps, slice registers and version ties.

Each spare flop's clock pin is on the nearest leaf net of clk, gated or not, so an ECO can use the flop without
new clock wiring, and moving the pin to another leaf net is itself a metal change. A flop with its clock tied would
be an unclocked register, which sign-off's constraint check rejects.

Version field
~~~~~~~~~~~~~

ID[15:8] holds the design's version and reads 0x01 in this release. Each bit comes from its own pair of tie cells
placed side by side by the read logic, tie-high to the west. The bit's net is on one cell of the pair, and the
other cell's output net is open. The read logic takes the eight nets as signals. The cells of bit N are
u_register_file.g_version[N].u_version_tie.u_tie_high and .u_tie_low, the bit's net is u_register_file.version[N],
and the open net is u_register_file.g_version[N].u_version_tie.low or .high. The sites are the lower-left corner of
the tie-high cell, from the block's run R8 and the compact outline's run D5; the pairs are fixed at global placement,
which runs R11 and D8 repeat with the same layout digest.

=====  ======  ==================  ===============  ================  =================
Bit    ID bit  Bit net on          Open net         Site, block (um)  Site, compact (um)
=====  ======  ==================  ===============  ================  =================
0      8       u_tie_high (1)      .low             59.400, 3.780     8.208, 2.160
1      9       u_tie_low (0)       .high            58.968, 3.780     8.316, 4.590
2      10      u_tie_low (0)       .high            57.240, 3.780     10.044, 2.160
3      11      u_tie_low (0)       .high            66.204, 3.780     11.178, 6.210
4      12      u_tie_low (0)       .high            64.800, 4.860     17.226, 6.210
5      13      u_tie_low (0)       .high            66.528, 3.780     17.334, 4.320
6      14      u_tie_low (0)       .high            66.150, 4.050     14.688, 5.940
7      15      u_tie_low (0)       .high            63.720, 4.590     8.856, 5.940
=====  ======  ==================  ===============  ================  =================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on this base keeps every cell where it is. New logic is built from the spares of the groups nearest to its
signals: a spare's input leaves its tie net for the new signal, and a spare's output joins the nets that it must
drive. A version bit is changed by moving its net to the other cell of its pair and rerouting both nets. Only the
changed nets lose their wiring and are routed again.

``make metal-flip`` makes such a change as a trial on a copy of the block's final database. It flips ID[8], routes
the two nets again and writes metal_flip/ in the build folder with its database, DEF and GDS. Sign-off's frozen,
routing and drc checks then judge the copy against the final database, with base layers, placement, pins and outline
kept (signoff/kohuhu_ref-metal_flip.toml).

Compact derivative
------------------

The compact derivative has the same ports, budgets, resets, modes and behaviour as the block above, and the same
cell name, kohuhu_ref, so one netlist of the chip can take either. Only the outline, the pin positions, the power
straps and the timing views differ, and this section gives them. Its figures come from run D8, except where a
figure names run D2 of release 1.1, run D4 of release 1.2 or run D5, the first build of release 1.3's changes.

The outline is a rectangle of 129.330 x 167.670 um (21,685 um2) with the core 0.54 um inside each edge. The abstract
blocks M1 to M9 over the whole outline. The hand-off set has the same files as the block's, built by
``make views VARIANT=compact`` into build/compact/views.

Pins
~~~~

Pins have the same layers, depths and widths as the block's, in the same order on the same edges. Only the tile
stream's span differs: it lies beside the swath buffers, from 52% to 98% of the west edge's length. The table is
printed by scripts/pin_table.tcl from the final database of run D5.

=====  =====  ======================================  =====================  =========================
Edge   Layer  Pins, in order                          Position (um)          Pitch (um)
=====  =====  ======================================  =====================  =========================
west   M6     s_tile_tdata[0] to [63]                 87.760 to 160.272      1.088 or 1.152
west   M6     s_tile_tlast                            161.424
west   M6     s_tile_tready                           162.576
west   M6     s_tile_tvalid                           163.728
east   M4     m_res_tdata[0] to [95]                  17.436 to 146.172      1.344 or 1.392
east   M4     m_res_tlast                             147.516
east   M4     m_res_tready                            148.860
east   M4     m_res_tvalid                            150.204
south  M5     s_axil_araddr[0] to [7]                 13.452 to 20.604       1.008 or 1.056
south  M5     s_axil_arready                          21.660
south  M5     s_axil_arvalid                          22.668
south  M5     s_axil_awaddr[0] to [7]                 23.676 to 30.876       1.008 or 1.056
south  M5     s_axil_awready                          31.884
south  M5     s_axil_awvalid                          32.892
south  M5     s_axil_bready                           33.948
south  M5     s_axil_bresp[0] to [1]                  34.956 to 35.964       1.008
south  M5     s_axil_bvalid                           37.020
south  M5     s_axil_rdata[0] to [31]                 38.028 to 69.804       1.008 or 1.056
south  M5     s_axil_rready                           70.812
south  M5     s_axil_rresp[0] to [1]                  71.820 to 72.876       1.056
south  M5     s_axil_rvalid                           73.884
south  M5     s_axil_wdata[0] to [31]                 74.892 to 106.668      1.008 or 1.056
south  M5     s_axil_wready                           107.676
south  M5     s_axil_wstrb[0] to [3]                  108.732 to 111.804     1.008 or 1.056
south  M5     s_axil_wvalid                           112.812
south  M5     irq                                     113.820
south  M5     axil_clk                                114.876
south  M5     axil_rst_n                              115.884
north  M5     clk                                     14.412
north  M5     rst_n                                   17.388
north  M5     scan_en                                 20.316
north  M5     scan_in[0] to [15]                      23.292 to 67.644       2.928 or 2.976
north  M5     scan_out[0] to [15]                     70.572 to 114.924      2.928 or 2.976
=====  =====  ======================================  =====================  =========================

Power
~~~~~

The VDD and VSS pins are the M9 straps, 2.0 um wide and 0.531 to 167.139 um in y.

=====  ============  =========================================  ================  ============
Rail   M9 straps     Strap centres x (um)                       y (um)            Width (um)
=====  ============  =========================================  ================  ============
VSS    6, vertical   4.54 to 112.54, every 21.6                 0.531 to 167.139  2.0
VDD    6, vertical   8.14 to 116.14, every 21.6                 0.531 to 167.139  2.0
=====  ============  =========================================  ================  ============

The bump arrays follow the block's rule: a pitch of 43.2 um, VDD bumps on every second VDD strap from the
westernmost, the VSS array offset by one strap pair and half a pitch, and each 16 um pad on its strap.

=====  =====  =================================  =================================
Rail   Bumps  Bump centres x (um)                Bump centres y (um)
=====  =====  =================================  =================================
VDD    12     8.14, 51.34, 94.54                 22.14, 65.34, 108.54, 151.74
VSS    9      26.14, 69.34, 112.54               43.74, 86.94, 130.14
=====  =====  =================================  =================================

An instance is placed in R0 with its origin 8.14 um west and 22.14 um south of a VDD bump. Two instances side by
side are then at least 129.6 um apart origin to origin (0.324 um between them), and two stacked instances 172.8 um
(5.13 um between them).

The drop inside the derivative is held to 3% of the supply on each rail from these feed points, as the block's. In
run D8 the worst static drop was 1.67% (11.7 mV at TT). The power at the workload was 53.9 mW: 28.5 mW in the
macros, 5.3 mW in the clock network, 9.3 mW in the registers and 10.8 mW in the logic, with the same 14.0 mW added to
the macros for the drop. Release 1.1's derivative (run D2) took 70.4 mW and release 1.2's (run D4) 54.2 mW.

Timing views
~~~~~~~~~~~~

The views are measured and checked as the block's are. The table gives the worst arc of each port group in the SS
and FF late models of run D8 against the group's budget, in the same terms as the block's table.

==================  ==========  ======  ==================  =========  =========  =========  =========
Port group          Budget      Arc     Worst pin           SS inside  SS margin  FF inside  FF margin
==================  ==========  ======  ==================  =========  =========  =========  =========
Tile stream         355 of 889  setup   s_tile_tvalid       324.3      182.7      188.3      318.7
\                               hold    s_tile_tdata[25]    -69.3      61.3       -23.0      15.0
\                               output  s_tile_tready       153.6      353.4      81.8       425.2
Result stream       400 of 889  setup   m_res_tready        427.2      34.8       271.4      190.6
\                               hold    m_res_tready        -76.7      68.7       -45.6      37.6
\                               output  m_res_tvalid        198.8      263.2      92.8       369.2
Register interface  980 of      setup   s_axil_wvalid       237.1      533.9      145.3      625.7
\                   1,778       hold    axil_rst_n (SS),    -36.3      28.3       -19.1      11.1
                                        s_axil_wdata[14]
                                        (FF)
\                               output  irq (SS),           223.5      547.5      129.2      641.8
                                        s_axil_wready (FF)
Core reset          490 of 889  setup   rst_n               221.8      150.2      117.9      254.1
\                               hold    rst_n               -82.5      74.5       -33.6      25.6
==================  ==========  ======  ==================  =========  =========  =========  =========

The reference arrivals of run D8, measured as the models are written, are 278.2 and 234.8 ps for clk and 282.3 and
244.5 ps for axil_clk at SS, 192.9 and 164.0 ps for clk and 172.6 and 151.2 ps for axil_clk at FF, late and early.
Every hold margin is positive with no driver at the pin, and make check-input-hold found at least +11.1 ps at FF
(s_axil_wdata[14]) and +21.2 ps at SS (scan_in[15]) without a driver in run D8. The result stream's setup margin at
SS is 34.8 ps in run D8, against 73.7 ps in the block (run R11). The input m_res_tready feeds the skid's pop logic and
the load enable of 98 port registers, and in the derivative the pin lies 59 um from that logic and the last buffer
of the enable tree drives 32 loads (run D2's trace, in the record of R6 and D3). Every arc of the late and early
models at the three corners lies within 0.43 ps of the derivative's own timing (make check-views, run D8).

Clocks
~~~~~~

The clock ports lie at x 14.412 um on the north edge (clk) and x 114.876 um on the south edge (axil_clk). The
insertion delay is measured as the block's is, on the final database of run D8. The register counts include the
92 spare flops.

=================  ==========  =============  =================  ===========  ===========
Corner (run D8)    Clock       Mean arrival   Register arrivals  Skew         Registers
=================  ==========  =============  =================  ===========  ===========
SS, 0.63 V, 100 C  clk         269.2 ps       204.6 to 335.5 ps  130.9 ps     5,771
SS, 0.63 V, 100 C  axil_clk    268.5 ps       259.9 to 274.3 ps  14.4 ps      162
TT, 0.70 V, 25 C   clk         214.4 ps       161.5 to 269.1 ps  107.6 ps     5,771
TT, 0.70 V, 25 C   axil_clk    202.8 ps       196.1 to 207.5 ps  11.5 ps      162
FF, 0.77 V, 0 C    clk         184.8 ps       137.3 to 234.1 ps  96.9 ps      5,771
FF, 0.77 V, 0 C    axil_clk    165.0 ps       159.3 to 169.1 ps  9.9 ps       162
=================  ==========  =============  =================  ===========  ===========

The port registers lie within 34.6 ps of their clock's mean at SS, against 44.45 ps. The registers at the crossings
between the two clocks are 7.8 ps apart at SS and 15.6 ps at FF, against 30 ps. The 15 ps limit between the two
clock ports at the chip is the block's.

Slice placement
~~~~~~~~~~~~~~~

The slice registers follow the block's scheme in 15 columns a lane, with L1 and L9 split into a sample column and a
square column. Lane 0 starts at y 4.86 um and lane 1 at y 41.58 um, and the x is the same for both lanes. The
columns are spaced evenly from 4 um east of the mask buffer's halo to a last column whose cells end 10 um inside the
core's east edge. The table is printed by ``make slice-table VARIANT=compact CHECK_STAGE=6_final`` from the final
database of run D5.

======  ==============================================================  ==========  ==========
Column  Registers, from the south                                       Per lane    x (um)
======  ==============================================================  ==========  ==========
L0      l0_sample                                                       64          39.744
L1      l1_sample                                                       64          45.306
\       l1_square                                                       112         50.868
L2      l2_sample, l2_sum, l2_square_sum                                118         56.376
L3      l3_sample, l3_sum, l3_square_sum                                93          61.938
L4      l4_sample, l4_sum, l4_scaled_square_sum, l4_sum_squared         113         67.500
L5      l5_sample, l5_sum                                               75          73.062
L6      l6_sample                                                       64          78.570
L7      l7_sample                                                       64          84.132
L8      l8_sample                                                       64          89.694
L9      l9_sample                                                       64          95.202
\       l9_square                                                       112         100.764
L10     l10_sum, l10_square_sum                                         29          106.326
L11     l11_sum, l11_scaled_square_sum, l11_sum_squared                 49          111.888
L12     l12_sum                                                         11          117.396
======  ==============================================================  ==========  ==========

Test
~~~~

The chains are stitched as in the block, with the same lengths: 379 flip-flops on chains 0 to 13, 373 on chain 14
and 162 on chain 15, the axil_clk chain, 5,841 in all. The scan-shift simulation of run D8's final netlist passed
through all 16 chains with no bit wrong.
