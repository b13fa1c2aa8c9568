P2 setup repair at placement
============================

repair_timing with scan_en held at 0 was added after repair_design at detailed placement (commit d3ddf85). It
buffers the slice registers' outputs toward their loads.

==================================  ==========  ==========
Figure at SS, func                  P1          P2
==================================  ==========  ==========
setup WNS                           -80.3 ps    -2.5 ps
setup TNS                           -1,557 ps   -12.3 ps
hold WNS                            +7.8 ps     +7.8 ps
cells (taps apart)                  56,072      56,077
cell area                           7,341 um2   7,342 um2
==================================  ==========  ==========

In scan_shift the placed design meets with +5,565 ps of setup and +41.5 ps of hold slack. The slice check found
every scripted register in its column, in bit order and on its site. This placement is within the placed-timing bound of
5% of the period, so no RTL change was made for timing. The clock trees and parasitics from routing are not in
these figures.
