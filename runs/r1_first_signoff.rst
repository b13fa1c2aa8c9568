R1 first routed database and whole sign-off run
===============================================

The clock-tree, routing and finishing stages were run while still being written, on P1's placement, and the whole
sign-off ran on the GDS and database they left. That database is not reproducible from one commit, so the run is
a trial. Its figures set the work for the rebuild.

The tree stage gave setup +1.4 ps at SS and hold +2.7 ps at FF with estimated parasitics, 59,390 cells. Global
routing had no overflow (M2 23%, M3 31%, M4 to M7 under 8%) and setup -4.1 ps. Detailed routing took about 20
minutes at seven threads and 18 GB, and ended with no router violation.

Sign-off (signoff 1.6d, 13 minutes at six cores) passed lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals, and failed these::

    FAIL  structure    24 constant outputs not listed ... 24 unread inputs not listed
    FAIL  electrical   13 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        hold/func/FF: -0.012979 ns, u_read_unit.aligned_earlier[96]_reg/QN to
                       u_tile_sequencer.tiles_held[1]_reg/SI; 6 of 12607 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.049827 ns (at most 0.04445), core_port_rst_reg/CLK
                       slew/func/TT: 114.42 ps (at most 60), core_port_rst_reg/CLK; 31 of 5841 pins over
    ERROR record       runs/signoff.csv has no row for kohuhu_ref

=============================  ============================
Figure                         R1
=============================  ============================
setup slack, every corner      +9.6 ps
hold slack, FF                 -13.0 ps
utilization after routing      59.7%
power, workload                69.5 mW (42.4 mW in macros)
static IR drop                 1.13% (7.9 mV)
wire length                    225,819 um
DRC                            0 markers beyond stock
=============================  ============================

Causes and fixes:

- The constant outputs and unread inputs are the ones the interface note fixes, and are now listed with their
  reason.
- Scan stitching had removed the scan outputs' port buffers. The stitching now puts a buffer at each scan output.
- The hold misses run from scan-chain neighbours into SI pins, a few picoseconds each, and go to the ECO stage.
- The clock pin of the rst_n port register is 49.8 ps after the clk mean at SS and has 114 ps of slew at TT, with
  30 more clock pins over 60 ps. The tree's drive of these pins has not been read yet, so the cause is open.

The power and IR figures rest on the fakeram views, which are typical only, and are estimates.
