Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported faults that they could show. A second reading of the plan against the
requirements added DR-15 to DR-17. The plan was fixed for every row, and each row names the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Pass latency over 24 cycles. A word read once served four pairs over four cycles, and the fourth pair of
       the earlier die reached the port 25 cycles after its read (26 to the first sampling edge).
     - serious
     - Every swath buffer is read in every cycle, alternating its two dies, so a read serves at most two pairs.
       The port register loads at most 19 cycles after lane entry, and the pipeline uses 15.
     - scripts/pass_latency.sh: worst position 20 cycles at two and three passes (also at LANES = 1), passes
   * - DR-2
     - Mask read register overwritten while in use. Reading a mask word 16 cycles ahead into one register gave
       positions 4 to 31 of pass 2 the masks of positions 36 to 63.
     - serious
     - A word is read with the swath read of its first pair, the halves swap every pass, and the gather register
       is written whole at a phase of the word period that never meets a read.
     - bench run stalls with cases edges and mask_words, where pass 1 clips a different die at p and p + 32 across
       every word boundary: passes
   * - DR-3
     - Synchronous reset blocked by closed clock gates. With the register file idle axil_rst_n changed nothing,
       and with m_res_tready low rst_n left m_res_tvalid high on a stale beat.
     - serious
     - Every gate is open while its domain is in reset, the stall copies reset to run, and the minimum reset
       length covers the port register, the tree, the gate and one edge.
     - bench runs core_reset and register_reset, each reset alone at five cycles while idle and with the result
       port stalled; scripts/four_state.sh on the RTL and the placed netlist: all pass
   * - DR-4
     - No way back into frame after rst_n or a framing error. rst_n at beat 441 restarted the count at 0 while
       the aligner went on at 441.
     - serious
     - An early tlast discards the partial tile, a beat 1,023 without tlast discards up to the next tlast, and a
       counter records discarded tiles. After rst_n the write unit starts at die 0, beat 0 (DR-17).
     - bench runs framing (early, late and missing tlast) and core_reset (rst_n in mid-tile), each followed by good
       tiles: pass
   * - DR-5
     - Single-cycle events lost or doubled between clk and axil_clk.
     - serious
     - A register in the axil_clk domain that inverts at every edge tells the clk domain which edges are
       axil_clk edges. Core events stay pending until taken, and commands act once.
     - bench runs interrupts in both clock phases, counting interrupts, W1C clears and tiles: pass
   * - DR-6
     - A stall derived from tready deadlocks a receiver that waits for tvalid.
     - serious
     - The stall comes from the output skid's occupancy, and m_res_tready feeds only the skid's pop logic.
     - bench runs stalls (tvalid-first receiver, random tready) and workload (1,024 cycles a tile): pass
   * - DR-7
     - Hold at the macro inputs not budgeted. About 4,300 delay buffers would have filled the channel.
     - serious
     - The macro clock pins go on an earlier tap of the register tree, about 60 ps ahead at FF.
     - run R4: hold +7.9 ps at FF and +12.7 ps at SS after routing; the clock report puts the macro clock pins 50 to
       73 ps ahead of their input registers at FF. The swath channel holds 519 of the block's 3,726 hold buffers,
       in 2,401 cells that fill 12.7% of its area
   * - DR-8
     - Pass and tile mixed in the pipeline at a pass change.
     - minor
     - Each pair carries a tag (set, pass, last-pass flag, mask half), and K comes from the set's latched recipe.
     - bench run stalls with the recipes case, back-to-back tiles with different recipes: passes
   * - DR-9
     - Torn recipe when a tile starts between the writes of its registers.
     - minor
     - Staging registers, a commit write, and a latch at the first read of pass 1. Pass counts other than 2 and 3
       are refused.
     - bench runs stalls (commits while tiles stream, refused commits) and registers (24 commits swept around the
       latch): pass
   * - DR-10
     - Throughput limits cannot be met at LANES = 1.
     - minor
     - No change. Two lanes are built.
     - the bench's tile-cycle figures, 1,024 and 1,536 with two lanes
   * - DR-11
     - scan_en held in the flow leaves the shift paths untimed.
     - minor
     - The flow leaves scan_en free. Sign-off's func mode holds scan_en at 0, and scan_shift holds the scan flops'
       SE pins at 1, so that the clock gates pass the scan clock to every register.
     - run R11: sign-off timing in scan_shift, setup +5,244.9 ps at SS, hold +15.2 ps at SS and +10.0 ps at FF;
       make check-constraints finds no endpoint without a clock or a check in either mode
   * - DR-12
     - Set A cannot be crossed on M5 or M7, so the tile pins cannot sit on M4 behind it.
     - minor
     - West pins on M6, with M6 tracks kept over the macro columns.
     - floorplan check (pin sides and layers) passes; global route of run R4 has no overflow
   * - DR-13
     - No M7 straps, so the mesh reached the lower straps only through sparse stacked vias.
     - minor
     - Paired M7 straps join M6 to M8.
     - run R4: sign-off grid passes and the static IR drop is 2.80%, fed at the chip's bump points that the
       integration notes state
   * - DR-14
     - Two clock trees with different insertion delays cost each crossing about 200 ps.
     - minor
     - The axil_clk tree is built to the clk tree's insertion delay.
     - run R4: the clock report gives the trees 17.9 ps apart at SS and 5.4 ps at FF at the crossing registers
   * - DR-15
     - Hold between clk and axil_clk signed off with no allowance for skew between the two clock ports. If
       axil_clk arrives 30 ps after clk, a crossing with 5 ps of hold slack at FF fails by 25 ps.
     - serious
     - The integration notes limit the arrival difference of the two ports to 15 ps, and the SDC adds it to the
       setup and hold uncertainty between the clocks.
     - the SDC's inter-clock uncertainty, held by sign-off's sdc check; run R4 meets setup and hold between the
       clocks with it
   * - DR-16
     - A reset by rst_n alone joins a partial result tile to the next one, since the withdrawn tile never gets
       tlast.
     - serious
     - Beat 0 of every tile carries a tile-start bit, and the interface states that rst_n may withdraw a waiting
       beat and that the detector drops an unfinished tile on the tile-start bit.
     - bench run core_reset, rst_n while the result port is stalled mid-tile, with the bench's detector model
       dropping the unfinished tile and checking the tile-start bit: passes
   * - DR-17
     - The first complete tile after a reset is dropped when the aligner is between tiles, and tile 0 at
       power-up, if the write unit discards up to the next tlast after reset.
     - serious
     - The write unit starts at die 0, beat 0 after reset, and the early-tlast rule discards the shorter remainder
       of an interrupted tile.
     - bench run core_reset_sweep, rst_n at eight offsets around a tile's end, and tile 0 after power-up in every
       run, each matching the model: pass
