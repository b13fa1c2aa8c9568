Interface
=========

kohuhu_ref takes tiles of eight dies on a 64-bit AXI4-Stream, computes a sigma-clipped mean and variance at every
pixel position, and sends the results on a 96-bit AXI4-Stream. An AXI4-Lite slave holds the recipe, the status and
the interrupt. This note gives what is seen at the ports and registers, fully enough to verify from. Sizes and
timing budgets are derived in the specification.

Ports
-----

All outputs come from registers. Every input reaches its first register through at most the logic of a skid.

============================  ======  ========  ==========================================================
Port                          Dir     Clock     Use
============================  ======  ========  ==========================================================
clk                           in      -         core clock, 889 ps
rst_n                         in      clk       core reset, synchronous, active low
axil_clk                      in      -         register clock, 1,778 ps, clk divided by two outside
axil_rst_n                    in      axil_clk  register reset, synchronous, active low
s_tile_tvalid                 in      clk       tile stream valid
s_tile_tready                 out     clk       tile stream ready
s_tile_tdata[63:0]            in      clk       eight pixels, pixel i in [8i+7:8i]
s_tile_tlast                  in      clk       last beat of a tile (beat 1,023)
m_res_tvalid                  out     clk       result stream valid
m_res_tready                  in      clk       result stream ready
m_res_tdata[95:0]             out     clk       two positions, see Result stream
m_res_tlast                   out     clk       last beat of a tile (beat 511)
s_axil_awvalid, awready       in/out  axil_clk  write address handshake
s_axil_awaddr[7:0]            in      axil_clk  byte address, bits [1:0] ignored
s_axil_wvalid, wready         in/out  axil_clk  write data handshake
s_axil_wdata[31:0]            in      axil_clk  write data
s_axil_wstrb[3:0]             in      axil_clk  ignored, every write writes the whole register
s_axil_bvalid, bready         out/in  axil_clk  write response handshake
s_axil_bresp[1:0]             out     axil_clk  always OKAY (0)
s_axil_arvalid, arready       in/out  axil_clk  read address handshake
s_axil_araddr[7:0]            in      axil_clk  byte address, bits [1:0] ignored
s_axil_rvalid, rready         out/in  axil_clk  read data handshake
s_axil_rdata[31:0]            out     axil_clk  read data
s_axil_rresp[1:0]             out     axil_clk  always OKAY (0)
irq                           out     axil_clk  interrupt, active high, level
scan_en                       in      -         scan shift enable, 0 in functional mode
scan_in[15:0]                 in      -         scan chain inputs
scan_out[15:0]                out     -         scan chain outputs, 0 until the chains are stitched
============================  ======  ========  ==========================================================

The AXI4-Lite ports carry no protection signals. The streams carry no tkeep, tstrb or tuser.

Clocks and resets
-----------------

clk and axil_clk come from one source. Every rising edge of axil_clk coincides with a rising edge of clk, and either
phase of clk may be the one that axil_clk shares. axil_clk may change phase only while axil_rst_n is low. The two
ports may differ in arrival by at most 15 ps at integration, so the crossings are timed with that much more
uncertainty. Both ports carry the 100 MHz scan clock in scan shift.

Both resets are synchronous and active low. Each is sampled by a port register. In the clk domain the port register
drives the stream handshake registers and a two-stage tree of registers for the rest of the core. In the axil_clk
domain it drives the register file directly. Every clock gate of a domain is held open while the domain is in reset.

=============  =====================  ============================================================================
Reset          Minimum length         What it does alone
=============  =====================  ============================================================================
rst_n          5 clk cycles           Clears the core. s_tile_tready and m_res_tvalid fall, the tiles in the input
                                      skid, the swath buffers, the pipeline and the result skid are discarded, the
                                      latched recipes and the counters TILES_DONE and TILES_DISCARDED clear, and the
                                      write unit restarts at die 0, beat 0. The register file keeps every value.
axil_rst_n     5 axil_clk cycles      Returns every register to its default, drops the AXI4-Lite ready and valid
                                      outputs and irq, and abandons a transaction in progress. A tile already
                                      running completes with the recipe latched at its start.
=============  =====================  ============================================================================

The minimum length covers the port register, the two tree stages, the clock gate's enable latch and one edge of
the clk domain, and the same with margin in the axil_clk domain.

- s_tile_tready and m_res_tvalid are low from the second clk edge at which rst_n is sampled low. Handshakes at
  that edge and the ones before are accepted and then discarded with the rest of the tile. A TILE_DONE or
  TILE_DISCARDED event from a handshake at the first two low edges may be missing from IRQ_STATUS.
- m_res_tvalid may fall while a beat waits for m_res_tready. The detector must then drop its unfinished tile,
  which it can also see from the tile-start bit of the next tile's first beat.
- After rst_n rises, the first beat accepted is taken as die 0, beat 0 of a new tile. If the aligner was in the
  middle of a tile, its remainder is shorter than 1,024 beats and ends with s_tile_tlast, so the framing rule below
  discards it and counts it once.
- The AXI4-Lite outputs awready, wready, arready, bvalid, rvalid and irq are low from the second axil_clk edge at
  which axil_rst_n is sampled low.
- No port accepts a transfer while the logic behind it is in reset. An access may start in the first cycle after
  either reset ends, and is accepted once the ready output rises. s_tile_tready rises at the third clk edge after
  the first at which rst_n is sampled high, and awready, wready and arready at the first axil_clk edge after the
  first at which axil_rst_n is sampled high.
- With both resets together the block starts as at power-up.

Tile stream
-----------

A tile is 1,024 beats: die 0 beats 0 to 127, then die 1, and so on to die 7. Beat b of a die carries positions 8b
to 8b+7 of the 32 x 32 tile, position 8b+i in bits [8i+7:8i]. s_tile_tlast must be high on beat 1,023 and only
there. The handshake follows AXI4-Stream, and s_tile_tready does not depend on s_tile_tvalid.

Framing:

- A beat with s_tile_tlast before beat 1,023 ends the tile early. The partial tile is discarded, TILES_DISCARDED
  counts one, and the next beat starts a new tile.
- Beat 1,023 without s_tile_tlast discards the tile, which is counted in TILES_DISCARDED and raises TILE_DISCARDED
  at that beat. Beats are then dropped up to and including the next beat with s_tile_tlast, and the next beat
  starts a new tile.
- A discarded tile raises the TILE_DISCARDED event once. STATUS.DISCARDING is high while beats are being dropped.

Two swath-buffer sets take turns. s_tile_tready is low only in reset and while both sets hold tiles whose reads have
not finished. While both sets hold tiles, up to three beats are taken into the input skid before s_tile_tready
falls. A discard among them is counted, raises TILE_DISCARDED and starts DISCARDING once a set frees. A set changes
hands without losing a cycle, so at two passes, with the result stream always ready, the input runs at one beat per
cycle.

Result stream
-------------

A tile gives 512 beats, two positions a beat, position 2j in bits [47:0] and 2j+1 in [95:48] of beat j.
m_res_tlast is high on beat 511.

==========  ======================================================================================
Bits        Field (position word, 48 bits)
==========  ======================================================================================
[11:0]      mean, round(16 S'/c'), unsigned 8.4, 0 when c' = 0
[29:12]     variance, round(16 (c'Q' - S'^2)/c'^2), unsigned 14.4, 0 when c' = 0
[33:30]     c', the number of dies kept after the last pass
[41:34]     final mask, bit 34+d for die d, 1 = kept
[42]        tile start, 1 in the even position of beat 0 of every tile, else 0
[47:43]     zero
==========  ======================================================================================

S', Q' and c' are the sum, the sum of squares and the count over the dies kept by the last pass. The computation
is given in the specification, section Statistics, and the C model is its reference. Results are bit-exact to it.

The handshake follows AXI4-Stream. m_res_tready may be low at any time and for any length, and may wait for
m_res_tvalid. m_res_tvalid, once high, stays high with the same data until the beat is taken, except in reset.
Nothing is lost or repeated under any pattern of m_res_tready.

Throughput and latency:

- With the result stream always ready and tiles back to back, consecutive tiles' last result beats are 1,024
  cycles apart at two passes and 1,536 at three.
- With no tile in the lanes, the first read of a tile's pass 1 comes at the third clk edge after the handshake of
  its last beat, and each later pass 512 cycles after the one before.
- The pass latency, from the earliest swath-buffer read that a position uses to the first clk edge at which its
  result can be sampled on m_res_tdata, is at most 24 cycles while m_res_tready is high.

Register file
-------------

The AXI4-Lite slave takes one write and one read at a time. awready and wready are independent: each is high while
its holding register is empty, the write happens at the first axil_clk edge at which both address and data are held
and no write response is waiting, and bvalid rises at that edge and stays high until bready. arready is high while
no read is in progress. rvalid rises at the axil_clk edge after the one that takes the address, with rdata as
sampled at that edge, and stays high until rready. Unmapped addresses read 0 and ignore writes, and every response
is OKAY.

=======  ===============  ======  ==========  ===================================================================
Offset   Register         Access  Reset       Fields
=======  ===============  ======  ==========  ===================================================================
0x00     ID               RO      0x4B520102  [31:16] 0x4B52, [15:8] version 1, [7:0] LANES
0x04     STATUS           RO      0           [0] BUSY, a tile is being received, held, in the pipeline or in
                                              the result skid, not counting beats being dropped;
                                              [1] DISCARDING, beats are being dropped by the framing rule
0x08     IRQ_STATUS       RW1C    0           [0] TILE_DONE, [1] TILE_DISCARDED, [2] COMMIT_REFUSED
0x0C     IRQ_ENABLE       RW      0           [2:0] one enable per IRQ_STATUS bit
0x10     STAGE_PASSES     RW      2           [1:0] pass count for the next commit
0x14     STAGE_K1         RW      0x0400      [15:0] K of pass 1, unsigned 8.8
0x18     STAGE_K2         RW      0x0400      [15:0] K of pass 2
0x1C     STAGE_K3         RW      0x0400      [15:0] K of pass 3, unused at two passes
0x20     COMMIT           WO      -           a write with [0] = 1 commits the staged recipe; reads 0
0x24     RECIPE_PASSES    RO      2           [1:0] committed pass count
0x28     RECIPE_K1        RO      0x0400      [15:0] committed K1
0x2C     RECIPE_K2        RO      0x0400      [15:0] committed K2
0x30     RECIPE_K3        RO      0x0400      [15:0] committed K3
0x34     TILES_DONE       RO      0           [15:0] tiles whose last result beat was taken, wraps
0x38     TILES_DISCARDED  RO      0           [15:0] tiles discarded by the framing rule, wraps
=======  ===============  ======  ==========  ===================================================================

Unlisted bits read 0. STATUS, TILES_DONE and TILES_DISCARDED belong to the core: rst_n clears them and
axil_rst_n does not.

Recipe. A commit copies STAGE_PASSES and STAGE_K1 to STAGE_K3 into the committed recipe in one axil_clk edge. A
commit with STAGE_PASSES other than 2 or 3 is refused: the committed recipe stays as it was and COMMIT_REFUSED is
set at the edge at which the commit's write happens. The sequencer latches the committed recipe for a tile at the
first read of the tile's pass 1, which comes after the tile's last beat has been accepted. A recipe whose commit has
its write response before the handshake of a tile's last beat therefore applies to that tile, and a commit whose
response comes after the tile's first result beat applies to a later tile at the earliest. A commit whose response
comes between the two applies to that tile or to a later one.

Interrupt. irq is high while any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit, one axil_clk cycle after
either register changes. TILE_DONE is set when the last result beat of a tile is taken, TILE_DISCARDED when the
framing rule discards a tile, COMMIT_REFUSED when a commit is refused. Each event of the core stays pending in the
clk domain until an axil_clk edge has taken it, so none is lost or counted twice. The first axil_clk edge after the
clk edge that raises a core event takes it. That clk edge is the handshake of the last result beat for TILE_DONE,
and for TILE_DISCARDED the clk edge after the handshake of the discarding beat, unless that beat waits in the input
skid. Events that the core raises while axil_rst_n is low, or within four axil_clk cycles after it rises, may be
missing from IRQ_STATUS, and the counters still count them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - A read and a write of one register whose handshakes complete at the same axil_clk edge
     - The read returns the value before the write.
   * - A read whose address is taken at the edge at which a write of the same register happens
     - The read returns the new value.
   * - A W1C write to IRQ_STATUS at the edge an event sets the same bit
     - The bit stays set.
   * - A W1C write and an event of another bit at one edge
     - Each bit follows its own request.
   * - A commit at the edge at which the sequencer latches the recipe for a tile
     - The tile takes the recipe committed before that edge.
   * - Several commits before a tile's latch
     - The last one applies.
   * - A commit while a tile is processed
     - The tile keeps its latched recipe to the end.
   * - A write to a staging register while a commit is waiting
     - Cannot happen, since writes are taken one at a time.
   * - Two events of one kind before an axil_clk edge takes them
     - IRQ_STATUS sets once, and the counters count both.
   * - rst_n while a register read of a core counter is in progress
     - The read completes and returns the value sampled at the edge after its address was taken, before or after
       the clear.
   * - axil_rst_n while a core event is pending
     - The event may be dropped from IRQ_STATUS, as above.
   * - rst_n alone while beats of a tile are pending on m_res_tdata
     - The beats are withdrawn, the tile is never finished, and the next tile starts with the tile-start bit.
   * - rst_n alone while a commit is in progress
     - The commit completes in the register file, and the next tile after reset latches it.
   * - Both resets together, from any state
     - As at power-up.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains from scan_in[i] to scan_out[i]. The axil_clk registers form
their own chains, and no chain mixes the two clocks. scan_en is 0 in functional mode and 1 in scan shift, where
both clock ports carry the scan clock. The chains are stitched by the flow, so in the RTL scan_out is tied low and
scan_in is unused.
