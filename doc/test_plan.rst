Test plan
=========

kohuhu_ref is verified at its ports. The testbench, kohuhu_ref_tb, stands in for the aligner on the tile stream,
the detector on the result stream and the host on the AXI4-Lite slave. It judges only what the interface note
gives at the ports and in the registers, and never looks inside the design. Sign-off builds the bench with
Verilator and runs it once for each entry of the bench's plusargs in design.json. Its coverage and mutants checks
reuse the same runs. Three scripts of our own test what the bench cannot see from the ports.

Stimulus and reference
----------------------

The tiles come from six case sets in tests/cases (workload, three_pass, recipes, edges, mask_words and wide). The
C model's case generator writes each set with its recipes and the model's results. A tile can also be sent with
every pair of neighbouring pixels swapped, so that each position goes through the other lane. Its expected results
are the model's with the two position words of each beat swapped.

The driver sends whole tiles, tiles with an early tlast, tiles with beat 1,023 lacking tlast, and idle stretches,
with or without random gaps. The receiver keeps tready high, sets it at random, raises it only after tvalid, or holds
it low, and some runs change between these modes at random. The AXI4-Lite master runs one transaction at a time with
fixed or random channel order and response delay.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Plusargs
     - What the run drives
   * - +test=workload
     - Eight workload tiles back to back at two passes, result stream always ready
   * - +test=three_pass +axil_phase=1
     - Six tiles back to back at three passes
   * - +test=stalls +cases=recipes,wide +seed=1
     - Input gaps, every receiver mode, random AXI4-Lite timing, a commit for each tile and two refused
       commits, swapped-lane tiles, two-pass tiles again at three passes with a pass that clips nothing
   * - +test=stalls +cases=edges,mask_words +seed=2 +axil_phase=1 +no_clip_half=1
     - The same with the other cases and the other half of the non-clipping K values
   * - +test=framing
     - Early and missing tlast between good tiles, STATUS.BUSY and DISCARDING, interrupt routine
   * - +test=registers
     - Reset values, unmapped and read-only addresses, writable widths, ignored address bits and strobes,
       commits, channel orders, commits at edges around the recipe latch
   * - +test=interrupts +axil_phase=0
     - Event and clear latency, W1C at edges around the event, interrupt count over a stream
   * - +test=interrupts +axil_phase=1
     - The same with axil_clk on the other clk edges
   * - +test=core_reset
     - rst_n in mid-tile with a counter read, with a result beat stalled, and during a commit
   * - +test=register_reset +axil_phase=1
     - axil_rst_n when idle, with a tile running and responses waiting, and with the result port stalled
   * - +test=register_reset_sweep
     - axil_rst_n at successive clk edges around TILE_DONE
   * - +test=core_reset_sweep +seed=3
     - rst_n at successive edges around a tile's end with a commit near it, then both resets from random states

Every run ends with BENCH PASS only when no check failed, and a watchdog ends a run that hangs. The twelve runs
take about 2.3 s of simulation together.

Checks
------

These hold in every run.

===================  ==============================================================================================
Check                What must hold
===================  ==============================================================================================
Model comparison     Every result beat of every whole tile equals the model's, bit for bit and in order. Each
                     tile opens with the tile-start bit, and m_res_tlast is high on beat 511 only.
Result handshake     m_res_tvalid, m_res_tdata and m_res_tlast stay unchanged until the beat is taken.
Core reset           s_tile_tready and m_res_tvalid are low from the second edge at which rst_n is sampled low.
                     A result tile cut by the reset is dropped, and the next one opens with the tile-start bit.
Set hand-over        Outside reset, once s_tile_tready has risen, it is low only while at least two whole tiles
                     are held (last beat accepted, last result beat not yet taken).
Progress             A wait fails after a stretch in which no beat moves on either stream.
===================  ==============================================================================================

The runs add their own checks of the counters, STATUS, IRQ_STATUS, irq and the recipe registers after each step,
as the table of runs lists. The throughput checks are made in two runs:

- workload prints FIGURE tile_cycles_2pass, the mean spacing of the last result beats, and fails above 1,024
  cycles. It also fails if the tile stream stalls for a single cycle.
- three_pass prints FIGURE tile_cycles_3pass and fails above 1,536 cycles.

The set hand-over check follows the rule of the interface note (section Tile stream) that s_tile_tready is low only
in reset and while both swath sets hold tiles whose reads have not finished. Reads cannot be seen at the ports, but
a tile whose reads have not finished has not given its last result beat, so the bench demands two such tiles. The
check is therefore one-sided. It catches a set released late, once the tile has left the result port, and cannot see
one released early. +handover_tiles=3 demands one tile more than the rule, which must make three_pass and both
stalls runs fail.

Own scripts
-----------

==========================  ============================================================================================
Script                      What it tests
==========================  ============================================================================================
scripts/pass_latency.sh     Poisons one swath-buffer read at a time and measures every position's pass latency at two
                            and three passes against the limit of 24 cycles (RESULT_DELAY=n must make it fail).
scripts/four_state.sh       Runs one tile in Icarus from an unknown state through both resets, on the RTL or a
                            netlist, and fails on any unknown control output (RESET_CYCLES=0 must make it fail).
scripts/scan_shift.sh       Shifts through every chain of the stitched netlist, as traced by OpenROAD, and checks each
                            chain's length and inversion (SCAN_DROP=n must make it fail).
==========================  ============================================================================================

Mutants
-------

At the default draw the bench catches 29 of the 30 mutants over all modules and 17 or 18 of the 20 in control
logic. Mutant 91 of the control draw captures mask words in pass 1 as well, where no mask is used. The mutants check
proved it equivalent in run R3, set it aside by rule and drew another in R4's release run (18 of 20), and left it
undecided in R4's make signoff run, which counted it as a survivor (17 of 20). Mutants 8, 90 and 98 survive every run. None of the four changes a port or a register of the interface note,
so no check of the bench can catch them, and they are left as they are.

======  =========================================================  ===============================================
Mutant  Change                                                     Why nothing at the ports changes
======  =========================================================  ===============================================
8       read_set stuck at 0 in the read enable of swath buffer 0,  The read unit takes buffer 0's data only for
        so buffer 0 is also read while set 1 is read               reads of set 0. In a cycle in which buffer 0
                                                                   is also written, the write takes the address
                                                                   and the port as before. The extra reads change
                                                                   only the macro's read data, which nothing uses.
90      final_read stuck at 1 in the release of set 0, so set 0    Masked by the write unit's read-side rule,
        is released in every unstalled cycle whose next read is    see below.
        of set 0
98      the set compare stuck at 1 in the release of set 0, so     Masked by the write unit's read-side rule,
        set 0 is also released at the last read of set 1           see below.
91      the pass compare stuck at 1 in the mask unit's read        The lane entry takes all ones in place of the
        capture, so mask words are also captured in pass 1         read word in pass 1. The mutants check proved
                                                                   the mutant equivalent in run R3.
======  =========================================================  ===============================================

Mutants 90 and 98 clear set 0's full flag early. Two places read the flag:

- The sequencer starts a set's tile from the flag. Both mutants clear it at the earliest at the edge that starts
  set 0's tile, so no start is lost or delayed.
- The write unit writes a set only while its flag is clear and the read presented at that edge is of the other set.
  From a tile's first read to its last, every presented read is of set 0. A stall presents the current read again,
  which is also of set 0, except in the cycle right after the start, where it is still the read before the start.
  In that cycle the write unit's next write is for set 1, because the sets take tiles in turn and set 0's tile was
  the last one written.

The early release is therefore always covered by the read-side rule, and the flag and the rule are redundant for
that stretch. No write reaches set 0 sooner than in the RTL, and the ports show nothing. These reasons are argued
from the RTL. The mutants check tried to prove mutants 8, 90 and 98 equivalent and could not decide them.

Limits
------

- The bench sees only the ports, so the read schedule of the swath buffers is judged only through the results and
  by the pass-latency script.
- The set hand-over check is one-sided, as above.
- At three passes the input is throttled, and only the mean tile spacing is checked there, not the cycle in which
  each set changes hands.
