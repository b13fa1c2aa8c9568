P1 first placement
==================

The first run of the whole design through detailed placement (commit 57d018c). Synthesis gave 55,564 cells and
6,851 um2 of cell area with 5,841 flip-flops and 70 clock gates. The floorplan took a core of 139.32 x 181.17 um at
55.98% utilization, and global placement with scan stitching took 152 to 202 s at seven threads.

The functional setup slack at SS was -80.3 ps with a TNS of -1,557 ps on 31 endpoints, all in lane 1::

    Startpoint: g_lane[1].u_lane.l12_variance[8]_reg
    Endpoint: g_lane[1].u_lane.l13_variance_part1[17]_reg
         6   24.06  310.11  173.87  173.87 ^ g_lane[1].u_lane.l12_variance[8]_reg/QN (SDFHx1_ASAP7_75t_L)
         8   10.79  169.50  133.91  307.78 v _068949_/Y (NOR2x1_ASAP7_75t_L)
    ...
                                  -80.34   slack (VIOLATED)

Lane 0 met on the same logic. The start registers are slice registers, fixed in their column before global
placement, and in lane 1 the multiplier they feed was placed away from the column. The flip-flop is an SDFHx1
driving 24 fF at 310 ps slew, so its clock-to-output alone took 174 ps. The scan flops are dont_use, so the repair
could not widen it, and no timing repair ran at this stage.

The flow's own view, which leaves scan_en free at the core period, missed by 111 ps on scan_en to the scan-enable
pins. Those paths are timed at 10 ns in scan_shift, and sign-off holds scan_en at 0 in func.

A trial global route of this placement had no overflow, with M2 at 22% and M3 at 30% and M4 to M7 under 6%.

Fix: setup repair in the functional view at detailed placement (P2).
