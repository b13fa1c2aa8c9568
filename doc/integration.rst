Integration notes
=================

kohuhu_ref is delivered as one hard macro for each of the sixteen sensor taps. These notes give what the chip
needs around it. They are a draft until the outline is fixed at RTL freeze.

Placement and neighbours
------------------------

- The die aligner abuts the west edge. The tile stream pins are on M6 along that edge, and the aligner has 355 ps
  of the 889 ps cycle outside the block in both directions.
- The defect detector sits across a channel on the east side and has 400 ps outside the block in both directions.
- The control fabric reaches the AXI4-Lite pins on the south edge, with 980 ps of the 1,778 ps axil_clk cycle
  outside the block.
- clk, rst_n and the scan pins are on the north edge, and axil_clk and axil_rst_n on the south edge.

Clocks
------

- axil_clk is clk divided by two outside the block, with its rising edges on every other rising edge of clk.
  Either phase is accepted.
- The arrival of the two clock ports may differ by at most 15 ps at every corner. The block's sign-off adds this to
  the uncertainty of every path between the two clocks, and a larger difference is not covered.
- In scan shift both clock ports carry the same 100 MHz scan clock.

Resets
------

- rst_n and axil_rst_n are synchronous to their clocks and active low. Each must stay low for at least five
  cycles of its own clock.
- rst_n alone withdraws a result beat that is waiting on m_res_tdata. The detector must drop an unfinished tile on
  reset and whenever a beat arrives with the tile-start bit (bit 42) set.

Power
-----

- VDD and VSS pins are on M9. M8 and M9 carry the block's mesh and nothing else, and signals stay on M2 to M7.
- The static IR drop budget of the block is 3% of the supply on each rail. The drop of the chip's own grid comes on
  top, so the chip must feed the M9 straps at the stated points.

Test
----

- scan_en is 0 in functional mode. Sixteen chains run from scan_in[i] to scan_out[i], and the axil_clk registers
  have chains of their own.
