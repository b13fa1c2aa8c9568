# FLOORPLAN
set core_utilization 0.66
set swath_arrangement pairs
set mask_position west_middle

# POWER GRID
# The drop is worst at the swath channels' north ends, about 40 um along the M9 strap from the nearest bump of the
# rail. M8 and M9 are widened to the deck's 2 um limit, and M7 straps are twice as dense.
set strap_m7 {width 0.544 spacing 0.544 pitch 5.4 offset 2.0}
set strap_m8 {width 2.0 spacing 1.6 pitch 21.6 offset 4.0}
set strap_m9 {width 2.0 spacing 1.6 pitch 21.6 offset 4.0}

# PINS
set pin_spans {west {0.52 0.98}}

# SLICES
# Both lanes lie under the swath buffers, so the tallest stages, L1 and L9, split their sample and square registers
# into two columns.
set slice_stages [concat {*}[lmap stage $slice_stages {
  expr {[lindex $stage 0] in {l1_sample l9_sample} ? [lmap register $stage { list $register }] : [list $stage]}
}]]
set slice_ceiling swath
set slice_edge_gap 4.32

# CLOCK TREE
# Branches for the tree builder's far sinks took the mean clk arrival at the tree stage from 291.3 to 301.7 ps here
# (trial K14), too close to the 275 ps insertion limit after routing. Fed from the tree buffer that meets the
# registers' mean (K22), the write unit's registers at the west edge came 49 ps after the mean at the tree stage,
# where run D5's port registers stood up to 60 ps before it and passed routed. So the far gates keep their direct
# wires.
set clock_far_sink_branches 0
