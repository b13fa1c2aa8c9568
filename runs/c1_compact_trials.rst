C1 to C3 compact floorplan trials
=================================

The compact derivative must fit a die of at most 22,500 um2, 12% under release 1.0's 25,588 um2, at about 1.3:1.
We tried three floorplans through the tree and global routing in build folders of their own (commit b4e4f3a's flow,
VARIANT=compact, the differences set by FLOW_OVERRIDES), and judged each by its global-route congestion, its worst
paths and a drop estimate on its grid.

Why the columns had to go
-------------------------

A macro's origin must lie on a row and on an M4 track of its pins, which puts it on a 2.16 um grid in y. Four
stacked swath buffers (42 um each) then take 171.6 um from the north edge, and the release's arrangement needs a
core of at least 173 um with its south strip. At an aspect of 1.35, the top of the allowed range, that is a die of
about 22,520 um2, which already misses the goal, and it cannot shrink further. We did not run it.

The four pairs therefore stand two by two, in two channels. Each channel serves four dies for both sets: buffers 0,
1, 4 and 5 the west channel and 2, 3, 6 and 7 the east one, with set A facing east and set B facing west as before.
A channel then captures the words of its own two read-set buffers and selects between its sets locally, and 64
bits a cycle leave each channel. Splitting by set instead (set A in one channel, set B in the other) would send all
256 read bits of the read set out of one channel each tile and merge the two across the block, so it was not tried.
The two-by-two block is 95 um wide and 85 um tall at the north-west. The west edge's tile-stream pins move beside
it, from 52% to 98% of the edge's length, and everything else lies under it or east of it:

- The mask buffer faces east from the west edge of the lower part, in trial C1 at the south-west corner and in C2
  and C3 centred between the lane bands.
- Both lanes lie under the swath buffers, lane 0 at the south and lane 1 under the block, their columns stepping east
  from the mask buffer's back. The lower part is 82 um tall, so the two tallest stages (L1 and L9, 176 registers)
  split their sample and square registers into two columns, and the tallest column holds 118 registers (31.9 um).
- The result unit, the east part of lane 1 and the output registers fill the 33 um strip east of the block.

Outlines
--------

=====  ===========  ===================  ==================  ===========  ==========  ======
Trial  Utilization  Core (um)            Die (um)            Die (um2)    Mask        Taps
=====  ===========  ===================  ==================  ===========  ==========  ======
C1     64.02%       130.302 x 169.290    131.382 x 170.370   22,383.6     SW corner   3,292
C2     64.02%       130.302 x 169.290    131.382 x 170.370   22,383.6     centred     3,294
C3     65.95%       128.304 x 166.860    129.384 x 167.940   21,729.1     centred     3,252
=====  ===========  ===================  ==================  ===========  ==========  ======

Timing and congestion
---------------------

Slack is func at SS on estimated parasitics (propagated clocks from the tree stage on).

======================================  ===================  ===================  ===================  ===================
Stage                                   Release R4           C1                   C2                   C3
======================================  ===================  ===================  ===================  ===================
global placement, WNS (TNS) ps          -78.0 (-104.6)       -34.6 (-147.9)       -129.4 (-1,682.1)    -129.6 (-1,811.6)
detailed placement, WNS (TNS) ps        -2.7 (-4.9)          -1.9 (-4.3)          -8.6 (-22.5)         -9.3 (-14.4)
tree, setup WNS / hold WNS FF ps        +4.4 / +5.1          +5.0 / +8.2          +6.6 / +8.3          +5.0 / +9.0
global route, setup WNS (TNS) ps        -2.4 (-2.9)          -8.3 (-20.6)         -3.4 (-6.9)          -11.0 (-29.4)
global route, hold WNS at FF ps         +7.2                 +7.0                 +4.6                 +6.1
global route overflow                   0                    0                    0                    0
M2 / M3 usage                           23.2% / 31.8%        30.7% / 41.0%        30.8% / 39.5%        32.2% / 41.7%
wire length                             308,480 um           334,678 um           333,822 um           341,746 um
cells after global route, area          61,569, 7,924 um2    61,969, 7,959 um2    61,879, 7,951 um2    62,326, 7,986 um2
======================================  ===================  ===================  ===================  ===================

Every worst path at global routing in C1 and C2 is inside a lane (l6_deviation, l4_sum_squared, l7_deviation_square
and l6_kv_part1 endpoints), none at a port or a macro, so the floorplans differ there by the placer's scatter in the
lanes rather than by their structure. Both need the router's extra iterations to end at zero overflow, where R4 did
not, and M3 carries about 40% of its capacity against R4's 32%.

Drop estimate
-------------

We estimated the static drop of each grid with OpenROAD's solver on the global-route database, with run R4's
sign-off power of every instance by name (the cell's mean where a name is new), 1.5 mW more on each swath buffer and
2.0 mW on the mask buffer, and the feed points of the bump array on the trial's own grid. The same estimate gives
2.80% on R4's final database, which is R4's sign-off figure.

=========================================  ==========  ==========
Grid                                       VSS         VDD
=========================================  ==========  ==========
release grid on C2                         2.80%       2.19%
M8 and M9 at 2.0 um                        2.56%       not run
M8 and M9 at 2.0 um, M7 at 5.4 um pitch    2.31%       not run
=========================================  ==========  ==========

The worst point on the release grid is the macro clock buffer at the top of the west channel (x 26.7 um, y 169.0 um),
39 um along its M9 strap from the nearest VSS bump. The current comes down the strap, so widening M8 and M9 to the
deck's 2 um limit and doubling the M7 straps, which carry about 1% of the signal wire, took most of it away. The
derivative uses that grid.

Choice
------

C2 and C3 differ only in utilization. C3 has a 2.9% smaller die and lost 7.6 ps more at global routing, still
without overflow, and every worst path stayed inside a lane, so we carried C3 forward as the derivative at 66% (run
D2), with the stronger grid. C2's settings at 64% ran as run D1 to global routing (setup -1.8 ps, TNS -1.9 ps, no
overflow) and into detailed routing as a fallback, and it was stopped there to free its cores for run R5. C3's
numbers in the tables above already include the stronger grid, C1's and C2's the release grid.

C1 placed better than C2 but lost it in repair after the tree. Its mask buffer in the corner also pushes the
register file above it (its registers' centroid at y 46.6 um, against 4.9 um in C3), about 45 um from its pins on
the south edge, so it was not carried on.
