Spare cells and the version field
=================================

Release 1.3 makes the base layers ready for metal-only changes. Each outline gets groups of spare cells, and ID[15:8]
comes from tie cells instead of a constant. The integration notes (sections Spare cells, Version field and
Metal-only changes) give the arrangement. This record gives how it was chosen and what it costs, from the builds of
commit 8bab1c9, run R8 (block) and D5 (compact).

Groups
------

A group holds two INVx1, one BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, two SDFHx1 and the
TIELOx1 that ties their data inputs, 13 cells in four rows, 1.836 x 1.08 um. The four-row shape keeps a group within
about 2 um, so its cells can be wired together by one ECO without long detours, and it fits the 4 um strip left in
the middle of each swath channel.

The requirement is every register and clock gate within 20 um, Manhattan, of a complete group. A lattice with rows
18 um apart, groups 36 um apart along a row and alternate rows offset by 18 um tiles the plane with diamonds of
radius 18 um, the fewest groups for that reach. The placement samples every fourth row every 2 um, and adds a group
next to any sample more than 18.8 um from one, which leaves 1.2 um for the sampling.

Groups are kept out of these areas:

- the slice columns and 1 um either side, so that the lanes' logic keeps its place between the columns
- the macros' halos and 1 um beyond
- the pin areas, 3 um into the core along each side's span of pins, where the port buffers and first routes go
- 4 um next to each channel's macro edges, where the macro pins are reached
- the soft blockages at the channel mouths

A first try with a 5 um pin depth left a strip of the south edge under the channel and set B without a group within
reach (up to 22.9 um), since the macro halo and the pin area met there. 3 um cleared it.

=================================  ==============  ==============
Figure                             Block (R8)      Compact (D5)
=================================  ==============  ==============
Groups                             48              46
Spare cells                        624             598
Lattice targets                    42              38
Row samples, furthest from group   18.7 um         18.8 um
=================================  ==============  ==============

Spare flops
-----------

A spare flop's clock pin is on clk from placement to the tree stage, and then on the nearest leaf net of clk, gated or
not (see the clock edge trials, record K2). A flop with a tied clock is unclocked, and sign-off's constraint check
failed an early run that had the clock pins open: 96 register clock pins without a clock in each mode.

Cost
----

A group's cells take 1.75 um2, so the spares take 84.0 um2 in the block (1.1% of R8's 7,892 um2 of cells) and
80.5 um2 in the compact outline (1.0% of D5's 8,097 um2). At TT they leak 0.65 uW (R8) and 0.62 uW (D5) in all, from
sign-off's power report. Their flops' clock pins draw 0.109 mW (R8) and 0.117 mW (D5) of internal power at the
workload, counted with the registers, and add about 1 fF each to their leaf nets; in the second builds R9 and D6,
whose placement is R8's and D5's, 0.109 and 0.116 mW.

The coverage on the final databases, from ``make check-spares``:

::

    R8  coverage: 5921 flip-flops and clock gates, furthest u_mask_unit.read_word[73]_reg at 18.79 um, 0 beyond 20.0 um
    D5  coverage: 5921 flip-flops and clock gates, furthest g_lane[1].u_lane.l9_square[6]_reg at 18.41 um, 0 beyond 20.0 um

With CHECK_SPARES_PLANT=1 the check moved g_lane[0].u_lane.l0_sample[0]_reg, in its session only, to the core's
point furthest from any group, and failed, on the tree stage's database of a trial build:

::

    coverage: 5921 flip-flops and clock gates, furthest g_lane\[0\].u_lane.l0_sample\[0\]_reg at 34.74 um from group 1, 1 beyond 20.0 um
    FAIL: g_lane\[0\].u_lane.l0_sample\[0\]_reg lies 34.74 um from the nearest complete group, g1
