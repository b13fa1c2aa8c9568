kohuhu-ref specification
========================

kohuhu-ref builds the reference image for one sensor tap of a patterned-wafer inspection processor. For every
32 x 32 tile it receives the same tile from eight dies, computes a sigma-clipped mean and variance over the dies at
each of the 1,024 positions, and sends the results to the defect detector. The processor carries sixteen copies, so
the block is one hard macro in ASAP7, closed at 1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C) with 5% OCV,
and for hold also at FF. The ports and registers are specified in the interface note.

Data flow
---------

The tile stream enters on the west edge. The write unit stores a tile in one set of four swath buffers while the
lanes read the other set, so input and processing overlap. Each tile is read two or three times, once per pass. In
every pass each lane takes one position per cycle, lane 0 the even positions and lane 1 the odd ones, and computes
the statistics below over the eight dies. The new masks go to the mask buffer for the next pass. The last pass
sends its results east, two positions per beat.

=================  ===================================================================  ========  ==============
Module             Job                                                                  Clock     Cells (plan)
=================  ===================================================================  ========  ==============
kohuhu_ref         top, port registers, reset trees                                     both      800
write_unit         input skid, beat and die count, framing, swath write address         clk       700
swath_buffer (8)   wrapper of fakeram_256x64                                            clk       macro
read_unit          read schedule, word capture, die alignment, pixel pairs              clk       3,000
mask_unit          wrapper of fakeram7_64x256, mask read, gather and write registers    clk       2,800
lane (2)           statistics pipeline                                                  clk       14,000 each
result_unit        beat packing, output skid, stall from skid occupancy                 clk       1,500
tile_sequencer     set states, pass and position counters, recipe latch per set         clk       900
register_file      AXI4-Lite slave, recipe with commit, status, interrupt               axil_clk  1,500
clock_gate         wrapper of the ASAP7 integrated clock gate                           -         -
=================  ===================================================================  ========  ==============

Throughput is LANES/passes positions per cycle. With two lanes a tile takes 1,024 cycles at two passes, which
matches the input stream of 1,024 beats a tile, and 1,536 cycles at three passes, where the input is throttled.
LANES is 2. The first synthesis of the whole design at LANES = 2 gave 55,564 cells and 6,851 um2 of cells, and
the placed design 56,077 cells (P2). One lane takes about 25,000 cells, so LANES = 1 would place near 31,000. Two
lanes come nearer the planned 50,000 and are the only count that meets the tile-cycle limits. The RTL also runs at
LANES = 1 with the same read schedule, which the datapath's own simulations exercised.

Statistics
----------

A mask bit is 1 for a kept sample, and before pass 1 all eight are kept. For each position, with samples x[d] of
dies d = 0 to 7 and the previous pass's mask m, a pass with factor K does the following:

#. S = sum of m[d] x[d], Q = sum of m[d] x[d]^2 and c = sum of m[d].
#. V = c Q - S^2 and D[d] = c x[d] - S.
#. Sample d fails when m[d] = 1 and 256 D[d]^2 > K V. This is the test (x - S/c)^2 > (K/256) V/c^2 without a
   division.
#. The new mask is n[d] = m[d] and not (c >= 3 and fail[d]). A clipped sample stays clipped, and nothing is clipped
   when fewer than three samples are left.
#. S', Q' and c' are summed again over n.

K is the pass's factor k^2 in unsigned 8.8. Clipping needs K < 256 (c - 1), so at c = 8 nothing is clipped once K
is 1,792 or more, and c' = 0 can occur only for K < 256.

After the last pass the result of a position is:

- mean = round(16 S'/c'), unsigned 8.4, 12 bits
- variance = round(16 (c' Q' - S'^2)/c'^2), unsigned 14.4, 18 bits
- c' and the final mask n
- mean and variance 0 when c' = 0

Neither quotient falls on a half for c' from 1 to 8. For c' a power of two the divisor divides 16, for odd c' half
a divisor is not an integer, and at c' = 6 the remainder of 16 S' is even while half of 6 is odd. At c' = 6 and 8
the same holds for the variance because 8 Q' - S'^2 is never 2 modulo 4. Round to nearest therefore needs no tie
rule. The lanes divide by multiplying with a reciprocal for each c', wide enough to give the exact rounded quotient
for every reachable S' and V'.

Widths follow from eight 8-bit samples:

=======================  ============================  =====================
Quantity                 Largest magnitude             Bits
=======================  ============================  =====================
x                        255                           8
S, S'                    2,040                         11
Q, Q'                    520,200                       19
c, c'                    8                             4
c Q, S^2                 4,161,600                     22
V = c Q - S^2            1,040,400                     20
D = c x - S              2,040                         12, signed
256 D^2                  1,065,369,600                 30
K V                      68,182,614,000                36
mean                     4,080                         12
variance                 260,100                       18
=======================  ============================  =====================

The compare therefore needs 36 bits. The bound of 39 bits in the requirements is an upper bound that we do not use.

Pipeline
--------

Each lane is a pipeline of registers L0 to L14, and the result unit's packing register is L15. All stages move
together, since one stall reaches every pipeline register through the clock gates.

=========  =============================================================================
Stage      Work
=========  =============================================================================
L0         entry: one sample of every die, mask bits, K, tag
L1         masked samples and squares, c
L2-L3      sum trees for S and Q
L4-L5      c Q, S^2 and c x per die, then V and D per die
L6-L7      K V once per lane and 256 D^2 per die, K V registered before the compares
L8         eight compares, new mask, mask bits to the gather register
L9-L10     re-sum over the new mask, S', Q', c'
L11        c' Q', S'^2, then V'
L12-L13    mean and variance by multiplication with the reciprocal of c' (and c'^2), rounded
L14        c' = 0 case, result fields
L15        beat packing into the port register
=========  =============================================================================

Each pair of positions carries a tag down the pipeline: its swath set, pass number, last-pass flag, mask-buffer half,
pair index and tile-start flag. K comes from the recipe latched for the set, so passes and tiles overlap in the
pipeline without bubbles.

Read schedule and pass latency
------------------------------

Swath buffer j of set s holds dies 2j and 2j+1. Die d, beat b is stored at address (d mod 2) 128 + b of macro
4s + d/2, and position 8b+i lies in bits [8i+7:8i]. A set is only written or only read at a time, so each single port
serves one side.

Every swath buffer of the read set is read in every cycle, alternating between its two dies, so a die's word is read
again every two cycles while it still holds the positions in use. A word holds four pairs and each read serves at
most two of them. The later die of each buffer is read one cycle after the earlier one, and the read unit delays the
earlier die's word by one cycle to align them. While the pipeline is stalled the read addresses stand still and the
reads go on, so the captured words are refreshed and nothing has to be held. The fakeram model drives unknown data
after a cycle without a read, which this schedule never leaves.

The pass latency is counted for each position from the earliest swath read whose data it uses to the first clock
edge at which its result can be sampled on the result port. The detector's matching delay line fixes the bound at
24 cycles.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
read to capture register (macro access, 218 ps typical)     1
capture to alignment register                               1
alignment to lane entry L0                                  1
second pair of a read waits one cycle                       1
L0 to the port register (L1 to L15)                         15
port register to the first edge that samples it             1
total for the worst pair                                    20
==========================================================  ======

That leaves four cycles for stages added in timing closure. The scripted latency measurement reports every position
at two and three passes.

A set changes hands without a lost cycle. At two passes the reads of a set take 1,024 cycles, exactly the time the
other set needs to take its tile. The reads of a set start in the cycle after its last write, and its next write
starts in the cycle after its last read, so the input stream never waits.

Memories
--------

Nine macros from the kit's fakeram set, every pin on the west edge on M4:

==================  =====  ==============  ===============  ====================================
Macro               Count  Words x bits    Size (um)        Use
==================  =====  ==============  ===============  ====================================
fakeram_256x64      8      256 x 64        16.72 x 42.0     swath buffers, two sets of four
fakeram7_64x256     1      64 x 256        33.25 x 46.8     mask buffer
==================  =====  ==============  ===============  ====================================

The mask buffer has two halves of 32 words, and a word holds the 8-bit masks of 32 positions. Each pass reads one
half and writes the other, and the halves swap every pass, so no word is read and rewritten in the same pass. Pass 1
reads nothing and the last pass writes nothing. A word is read in the cycle of the swath read for its first pair. The
gather register collects 16 bits a cycle and is written whole in the cycle after its last slot loads. That phase of
the 16-cycle word period never meets a read, and the mask unit refuses to elaborate with a lane latency that would
make them meet. The plan's separate write register would have cost 256 flip-flops for no gain, so it was left out.

The kit's fakeram_256x64 model ORs a write into the old word, and fakeram7_64x256 ships an empty model. The project
simulates both with its own single-port models, which replace the word on a write. Both Liberty views are typical
only and carry a 10% derate, so every figure that rests on them is an estimate. Each macro input needs about 50 ps of
hold, so the macro clock pins are moved to an earlier tap of the register tree after clock tree synthesis, about
60 ps ahead of the registers that drive them at FF.

Clocks, resets and modes
------------------------

=========  =========  =========  ==========================================================
Clock      Port       Period     Source
=========  =========  =========  ==========================================================
clk        clk        889 ps     core clock
axil_clk   axil_clk   1,778 ps   clk divided by two outside the block, rising edges aligned
                                 with every other clk edge
=========  =========  =========  ==========================================================

The two clocks are timed together as synchronous. The axil_clk tree is built to the insertion delay of the clk tree,
so that crossings lose neither setup nor hold. The clock ports can differ in arrival at integration, because axil_clk
is divided outside and enters from the south while clk enters from the north. We allow 15 ps between them and add it
to the uncertainty of every path between the two clocks, giving 42 ps for setup and 23 ps for hold there. The
integration notes state the limit.

The core learns which clk edges are axil_clk edges from a register in the axil_clk domain that inverts at every
axil_clk edge, which the clk domain compares with its own copy. Every core event stays pending until an axil_clk edge
has taken it. The committed recipe, the status and the counters cross as plain synchronous paths.

Resets are synchronous and active low. Each is registered at its port. In the clk domain the port register resets
the two stream handshake registers, so that s_tile_tready and m_res_tvalid fall at the second edge, and feeds two
stages of registers whose leaves reset the units. The register file has about 160 flip-flops, so its port register
drives it directly and its ready and valid outputs also fall at the second edge. Every clock gate is open while its
domain is in reset, since a synchronous reset needs an edge. The minimum length of five cycles of the reset's own
clock covers the port register, the two tree stages, the gate's enable latch and one edge. The stall copies reset to "run", so a stalled result port cannot hold the pipeline through a reset.

After rst_n the write unit starts at die 0, beat 0. A tile that the aligner was sending when the reset came is then
shorter than 1,024 beats and ends with tlast, so the early-tlast rule discards it. The same rule gives tile 0 at
power-up and a tile sent right after a reset between tiles. The first result beat of every tile carries the
tile-start bit, so the detector can drop a tile whose remainder the reset withdrew.

Modes are func (scan_en = 0) and scan_shift (scan_en = 1). Both have 27 ps of setup and 8 ps of hold uncertainty.
In scan shift both clock ports carry the 100 MHz scan clock.

Backpressure and clock gating
-----------------------------

m_res_tready goes straight into the pop logic of the output skid within its 400 ps budget. The stall is raised from
the skid's occupancy when its free entries can no longer take the beats already in the stall path, so m_res_tready
low alone stalls nothing, and a receiver that waits for m_res_tvalid cannot deadlock the block. The stall is
registered in one copy per stage group and lane, and each copy drives that group's clock gates, so the enable fans
out to a few dozen gates and never to the registers directly.

The skid holds two beats. The stall request cannot see m_res_tready, so it must assume that the beat arriving at the
edge for which it is computed stays in the skid, and the lanes stop one edge after the request, so one more beat
arrives after that.

Every register bank with an enable sits behind a clock_gate instance: each stage group of each lane, the word, mask
and gather registers and the register file. The gate's test enable is scan_en. The flow leaves scan_en free so that
shift paths are timed and repaired. Sign-off's functional mode holds scan_en at 0. Scan shift holds the scan flops'
SE pins at 1 and leaves the gates' test enable free, because the timer passes no clock through a gate whose test
enable is held at 1.

Clock trees
-----------

The trees are built by the clock script from the gates outward, so that every register of a clock lies the same
number of buffers below its port:

- A BUFx12 at each clock pin, held in place, drives the trunk, and the tree builder builds only the trees from those
  buffers to the clock gates, from BUFx12 buffers sized for M5 wires in clusters of at most 12 sinks within 20 um.
- Each clock gate drives one BUFx12 beside it, and that driver one BUFx4f leaf for each group of at most 16
  registers within a 20 um square. Leaves more than 45 um from the driver hang, up to eight from a 40 um square, on
  a BUFx6f branch placed as near the driver as its own 45 um reach allows, with BUFx6f repeaters on the way where it
  still lies beyond the driver's reach. A gated register is two buffers below its gate, or three or more behind a
  branch.
- The registers on the clock ports themselves get the same levels behind a BUFx4f that stands in for a gate, one
  for each 50 um square of them.
- In the block, a gate or stand-in that the tree builder reaches from more than 45 um away hangs on a branch of its
  own, fed from the tree buffer that brings its registers to the clock's mean arrival at SS. The compact outline
  keeps the tree builder's wires to those sinks.
- Each macro has a clock gate at its clock pin, opened by the macro's chip enable, with a BUFx12 after it, since the
  gate alone is too weak for the 25 fF pin. The nine gates hang on a tree of their own from a second BUFx12 at the
  clk pin, about 60 ps ahead of the registers that drive the macro inputs at FF, so that those inputs meet their
  50 ps of hold. If that tree runs early, delay buffers at its root make it later.
- The ungated registers in the swath channels (the rst_n and s_tile_tready port registers and the write unit's
  valid flags) get a BUFx4f in the channel at the mean clk arrival at SS.

The tree buffers are SLVT. The axil_clk tree is far smaller, and BUFx4f delay buffers at its root bring its mean
arrival up to clk's at SS. Without its own tree below each gate, the tree builder gave every gate an H-tree two to
four buffers deep and padded the shallower branches with delay buffers (record K1).

As built in run R7 (from the clock report on the extracted final database), the trees hold 627 buffers and
inverters and 80 clock gates. A clk register sits 5 to 8 cells below its port, counting buffers and clock gates, and
an axil_clk register 13.

======  =========  ==============  ================  =========
Corner  Clock      Mean arrival    Range             Skew
======  =========  ==============  ================  =========
SS      clk        247.3 ps        215.4-284.3 ps    68.9 ps
SS      axil_clk   258.2 ps        250.2-261.8 ps    11.6 ps
TT      clk        196.8 ps        170.1-228.3 ps    58.2 ps
TT      axil_clk   194.7 ps        188.4-197.7 ps    9.2 ps
FF      clk        169.6 ps        145.3-201.4 ps    56.1 ps
FF      axil_clk   158.1 ps        152.9-160.9 ps    8.0 ps
======  =========  ==============  ================  =========

The registers at the crossings between the clocks are 15.0 ps apart at SS and 9.1 ps at FF. The macro clock pins
lead their input registers by 47 to 77 ps at FF. The port registers lie within 35.4 ps of the mean, against 5% of
the period (44.45 ps), and the worst register clock pin reads 21.0 ps of slew against 60 ps. Release 1.0's trees
(run R4) held 1,147 buffers and inverters with 343.8 ps of mean clk arrival at SS.

Margins
-------

Setup is closed at SS with 27 ps of uncertainty and hold at FF with 8 ps, with 5% OCV on cells and wires and 10% on
the typical-only fakeram views. Paths between the clocks carry 15 ps more each way (42 and 23 ps) for the arrival
difference of the two clock ports at integration. The flow repairs to 5 ps of setup and 10 ps of hold beyond that,
since sign-off extracts the layout afresh, and hold inside a block reads a few picoseconds worse in the chip's flat
timing than alone. The ECO stage routes every net again, which took endpoints repaired to the 10 ps margin down to
+7.5 ps at FF, so a hold stage after it buffers each endpoint left under the margin at FF in either mode and routes
only the nets that its buffers touch. Electrical repair works to 20% under the Liberty slew limit, 10% under the
capacitance limit and a fanout of 32, because placement estimates read a long net's slew several percent under its
extracted value.

Scan
----

Every flip-flop becomes a scan flip-flop (SDFH, whose only output is QN) in 16 chains, scan_in[15:0] to
scan_out[15:0]. No chain mixes the two clocks, and the axil_clk registers form their own chain. The scan ports stand
in the RTL with the outputs tied low, and the flow stitches the chains by location after global placement.

Ports and budgets
-----------------

All outputs come from registers at the block edge, and every input reaches its first register through at most the
logic of a skid. Budgets count from the mean clock arrival at the port registers.

==================  =====  ========  ===========================================  ====================================
Interface           Edge   Clock     Ports                                        Budget outside the block (func)
==================  =====  ========  ===========================================  ====================================
tile stream         west   clk       s_tile_*                                     355 ps in and out, the aligner abuts
result stream       east   clk       m_res_*                                      400 ps in and out, across a channel
AXI4-Lite, irq      south  axil_clk  s_axil_*, irq, axil_rst_n                    980 ps of 1,778 ps
core reset          north  clk       rst_n                                        490 ps, 55% of the period
scan                north  both      scan_en, scan_in[15:0], scan_out[15:0]       4 ns of 10 ns in scan_shift
==================  =====  ========  ===========================================  ====================================

Inputs are driven by BUFx2_ASAP7_75t_L. Output loads are 4 fF on the west edge and 10 fF elsewhere. The west pins are
on M6, because only M6 runs west to east over the macro columns, M4 lies under the macro obstructions and M8 carries
power.

Floorplan
---------

The block is flat, one level named kohuhu_ref. The outline is a rectangle of about 1.3:1, taller than wide, at 56%
utilization (cells, taps and macros over the core), fixed at RTL freeze from the measured area.

The synthesized cells take 6,851 um2 and the nine macros 7,174 um2, and 3,584 taps come with the rows. At 56% and
1.3:1 this gives a core of 139.32 x 181.17 um inside a die of 140.40 x 182.25 um, at 55.98% (P2). The core is
taller than 176 um, so the swath buffers stand in two columns of four.

::

    north: clk, rst_n, scan
    +---------------------------------------------------+
    | A3 | ch | B3 |           lane 1 band             |
    | A2 | ch | B2 | mask  |  stage columns west->east | east:
    | A1 | ch | B1 | buffer|           lane 0 band     | result
    | A0 | ch | B0 |         stage columns west->east  | stream
    |  sequencer, register file                         |
    +---------------------------------------------------+
    west: tile stream         south: AXI4-Lite, irq, axil_clk, axil_rst_n

- Set A (swath buffers 0 to 3) is a column against the west edge, mirrored so its pins face east. Set B (4 to 7) is a
  column with its pins facing west. The channel of about 12 um between them holds the write fan-out, the word
  capture registers and the set select, so the 1,024 macro data pins stay local and only 128 bits a cycle leave it.
- The mask buffer sits against set B's back, centred between the lane bands, mirrored so its pins face east, with
  its read, gather and write registers at its pin edge.
- Lane 0 takes the south band and lane 1 the north band. In each band the sample, square and sum registers of a
  stage form one column, bit 0 at the south, one register per row, and the columns step east with the stage. The
  slice script places and fixes them before global placement.
- The result unit sits at the east edge, centred. The sequencer and register file sit along the south edge.
- Macro halos are 2 um, and the channel mouths carry soft blockages.

As built (run R4), the channel between the columns is 12.01 um wide and holds 2,401 cells, 12.7% of its area, of
which 519 are hold buffers. Utilization rises from 55.99% at the floorplan to 60.3% after routing. An area of about
20 x 40 um east of the mask unit's logic, between the lane bands, stays almost empty. Each lane's logic is held in
its band by the slice columns, and the lanes meet only at the mask unit, the result unit and the sequencer, so no
logic is drawn there and the placer's whitespace gathers in it.

The routed design of run R4 has 61,818 cells against the planned 50,000. Synthesis gave 55,555, because each lane took about
25,000 cells against the plan's 14,000 once its multipliers and compares were mapped to the kit's small cells. Layout
added 3,726 hold buffers, about 2,400 repair and port buffers and 1,150 clock tree cells, and repair removed about
1,000 of the synthesized buffers.

Power
-----

M1 and M2 carry the standard-cell rails. Narrow straps on M5 and M6 bring the current down to them, joined to paired
M7 straps, which join the M8 and M9 mesh. M8 and M9 carry nothing else, and the block's VDD and VSS pins are on M9.
Signals use M2 to M7. The static IR drop is at most 3% of the supply on each rail, with 1.5 mW for each swath buffer
and 2.0 mW for the mask buffer added to the workload's power. The grid is fed at points on the M9 straps where the
chip's grid lands, and the integration notes state them.

============  ===========  ============  =================  ==========================================
Layer         Direction    Width (um)    Pitch (um)         Joins
============  ===========  ============  =================  ==========================================
M1, M2        horizontal   0.018         0.54 (rails)       cell rails
M5            vertical     0.12          5.4, VDD and VSS   M2 rails, the macros' M4 supply pins
M6            horizontal   0.288         5.4, VDD and VSS   M5, vias at a cut pitch of 0.34 x 0.08
M7            vertical     0.544         10.8, pairs        M6 and M8
M8            horizontal   1.6           21.6, VDD and VSS  M7 and M9, vias at a cut pitch of 0.114
M9            vertical     1.6           21.6, VDD and VSS  the block's supply pins, seven a rail
============  ===========  ============  =================  ==========================================

Each rail is fed from a bump array of 43.2 um pitch, twice a rail's M9 strap pitch, with the VSS array offset by
one strap pair and half a pitch. Each bump's 16 um pad lands on its strap. That gives 16 VDD and 12 VSS bumps over
the block, which sign-off takes as points every 2 um along the strap under each pad. In run R4 the worst static drop
was 2.80% (19.6 mV of 0.7 V at TT, on VSS), at the clock buffers in the swath channel, where the nearest bump of the rail is
about 17 um away and only the M5 and M6 straps pass between the macro columns. With the macro clocks gated the
workload draws 52.5 mW instead of 69.7 mW, and run R7's worst drop was 1.97% (13.8 mV).

Compact derivative
------------------

The compact derivative is the same RTL, netlist function and testbench in a smaller outline, because the chip pays
for every square micron of the block sixteen times. It meets every target of this specification except the
outline, whose die area is held to 22,500 um2, 12% under release 1.0's. It is built by ``make VARIANT=compact``
into build/compact from the settings in flow/variants/compact.tcl, and signs off under its own configuration,
signoff/kohuhu_ref-compact.toml.

At 66% utilization and 1.3:1 the core is 128.304 x 166.860 um inside a die of 129.384 x 167.940 um (21,729 um2),
15.1% under release 1.0. Once their origins sit on rows and on M4 tracks, four stacked swath buffers take 171.6 um
from the north edge, which no core of this area provides, so the four pairs stand two by two with a channel each
for four dies. The record of trials C1 to C3 gives the candidates and why this one was chosen.

::

    north: clk, rst_n, scan
    +---------------------------------------------------+
    | A1 | ch | B1   A3 | ch | B3 |                      |
    |    |    |      |    |       |   result unit,       |
    | A0 | ch | B0   A2 | ch | B2 |   lane 1's east end  | east:
    +------------------------------+                     | result
    |       |   lane 1 band: stage columns west->east    | stream
    | mask  |                                            |
    | buffer|   lane 0 band: stage columns west->east    |
    | register file                                      |
    +---------------------------------------------------+
    west: tile stream, beside the swath buffers     south: AXI4-Lite, irq, axil_clk, axil_rst_n

- The west channel serves pairs 0 and 1 (swath buffers 0, 1, 4 and 5) and the east channel pairs 2 and 3. Each
  channel captures the words of its own two read-set buffers and selects between the sets locally, so 64 bits a
  cycle leave each channel. Set A still faces east and set B west, and each channel mouth opens south with a soft
  blockage.
- The swath buffers form a block 95 um wide and 85 um tall against the north edge from the west edge. The
  tile-stream pins stand on the west edge beside it, from 52% to 98% of the edge's length.
- The mask buffer faces east from the west edge, centred between the lane bands.
- Both lanes lie under the swath buffers, lane 0 from 4.32 um above the south edge and lane 1 ending 4.32 um under
  the swath buffers' halo. Their columns step east from 4 um past the mask buffer's halo. L1 and L9 put their sample
  and square registers in two columns, so a lane has 15 columns and the tallest holds 118 registers.
- The result unit, the output registers and the east end of lane 1 fill the strip east of the swath buffers. The
  register file lies in the south-west corner under the mask buffer, next to its pins.

The grid is the block's with a stronger top. The drop is worst at the north ends of the channels, about 40 um along
the M9 strap from the nearest bump of the rail, so the upper straps change as follows.

============  ===========  ============  =================  ==========================================
Layer         Direction    Width (um)    Pitch (um)         Change from release 1.0
============  ===========  ============  =================  ==========================================
M7            vertical     0.544         5.4, pairs         twice as many straps
M8            horizontal   2.0           21.6, VDD and VSS  1.6 um wide before, 2.0 um is the deck's limit
M9            vertical     2.0           21.6, VDD and VSS  as M8, six straps a rail
============  ===========  ============  =================  ==========================================

The bump arrays follow the same rule as release 1.0's, which gives 12 VDD and 9 VSS bumps over the derivative.

As built (run D5, release 1.3), the die is 129.330 x 167.670 um (21,685 um2), since the version field's tie cells
changed the synthesized area that sizes the core, and utilization reaches 71.9% after routing, with 64,293 cells and
8,097 um2 of them, spare cells included. Run D4 (release 1.2) had 62,615 cells in a die of 129.276 x 167.670 um, and
run D2 (release 1.1) 62,636 cells in a die of 129.384 x 167.940 um.

The clk trees are built as the block's. The ECO stage gives a port register that lies early a delay buffer on its
clock pin and buffers every input that reaches logic without a buffer, in both outlines.

======  =========  ==============  ================  =========
Corner  Clock      Mean arrival    Range             Skew
======  =========  ==============  ================  =========
SS      clk        248.8 ps        204.4-301.9 ps    97.5 ps
SS      axil_clk   234.8 ps        226.2-238.1 ps    11.9 ps
TT      clk        200.3 ps        161.3-251.0 ps    89.8 ps
TT      axil_clk   179.0 ps        172.3-181.6 ps    9.3 ps
FF      clk        174.2 ps        137.2-225.6 ps    88.4 ps
FF      axil_clk   147.0 ps        141.3-149.2 ps    7.9 ps
======  =========  ==============  ================  =========

The trees hold 645 buffers and inverters and 80 clock gates in run D4, and a clk register sits 5 to 8 cells below
its port. The port registers lie within 32.4 ps of the mean at SS against 44.45 ps, and the registers at the
crossings between the clocks are 2.1 ps apart at SS and 16.1 ps at FF against 30 ps. The worst register clock pin
reads 26.9 ps of slew against 60 ps. The static drop was 1.79% (12.5 mV) at a workload power of 54.2 mW. Run D2's
trees held 1,189 buffers and inverters with 335.1 ps of mean clk arrival at SS.
