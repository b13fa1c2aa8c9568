R2 make signoff from a clean checkout
=====================================

make signoff ran in a fresh clone of commit bb0a9cd with an empty build folder. The build from synthesis to GDS and
views took 5,323 s at seven threads, detailed routing and the ECO's second routing about 30 minutes each, and the
whole sign-off 690 s at eight cores (signoff 1.6d).

The verdict was SIGNOFF FAIL with 25 checks passed, slack and electrical failed, clocks and record open. The slack
failure is only a pending row for hold that nothing failed under any more::

    FAIL  electrical   slew/func/SS: 86 pins over; worst _101189_/A2 0.3393 ns (at most 0.32)
    FAIL  slack        pending/hold/*: nothing fails under the pending row kohuhu_ref:slack:hold/*: remove the row
    OPEN  clocks       port_skew/func/SS/clk: 0.045822 ns (at most 0.04445), core_port_rst_reg/CLK at 0.3918, mean 0.346
                       slew/func/TT: 112.4 ps (at most 60), core_port_rst_reg/CLK; 10 of 5841 pins over
    OPEN  record       runs/signoff.csv has no row for kohuhu_ref

=================================  =======================  ============================
Figure                             R1 (trial)               R2
=================================  =======================  ============================
setup slack, worst mode, corner    +9.6 ps                  +1.0 ps (func, SS)
hold slack, worst                  -13.0 ps (FF)            +3.4 ps (FF)
placed cells, cell area            59,941, 7,786 um2        60,180, 7,800 um2
utilization after routing          59.7%                    59.7%
clock-pin slew at TT, pins over    114.4 ps, 31             112.4 ps, 10
port register skew at SS           49.8 ps                  45.8 ps
power, workload                    69.5 mW                  69.4 mW (42.4 mW in macros)
static IR drop                     1.13%                    1.18%
SLVT share                         not measured             0.59%
=================================  =======================  ============================

The own checks passed: scan shift through all 16 chains of the final netlist (5,841 flops), the four-state run on
the RTL and the final netlist, the slice check after routing and after the ECO (0 of 2,192 registers displaced),
the pass latency (20 cycles), the SLVT share and the clock report. The clock report gave trees 5.1 ps apart at SS and
19.8 ps at FF at the crossing registers (limit 30 ps), and the macro clock pins 96 to 123 ps ahead of the registers
that drive them at SS and 56 to 67 ps at FF (DR-7 asks for about 60 ps at FF).

The floorplan check failed, with 145,658 lines of the form ``FAIL net _000000_ has a route guide on M1``. The global
router leaves guides on M1 for pin access where no wire is drawn, so guides say nothing about the signal layers.
The check now judges the drawn wires and pins only, and on this database it reports clean.

Causes read and fixes for the next run:

- The 86 slew misses are all loads of net1335, a BUFx6f that placement's repair left with 117 loads. The ECO
  repairs timing on the extracted parasitics but not slew. repair_design belongs in the ECO stage.
- The clock-pin slew misses and the port-register skew share one cause: the registers in the swath channel hang on
  a level-2 tree net about 110 um from its BUFx12. On the tree database, repair_clock_nets -max_wire_length 60
  brought every clock pin under 60 ps at TT (worst 54.6 ps, placement estimates), but moved the rst_n port register
  later, from 40.0 to 45.4 ps after the mean. Those registers need a leaf buffer of their own at a tap near the mean
  arrival, as the macro clock pins have.

None of these fixes has been run yet.
