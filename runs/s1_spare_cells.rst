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
Row samples, furthest from a group 18.7 um         18.8 um
=================================  ==============  ==============

Spare flops
-----------

A spare flop's clock pin is on clk from placement to the tree stage, and then on the nearest leaf net of clk, gated or
not (see the clock edge trials, record K2). A flop with a tied clock is unclocked, and sign-off's constraint check
failed an early run that had the clock pins open: 96 register clock pins without a clock in each mode.
