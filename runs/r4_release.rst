R4 release 1.0
==============

make signoff ran in a fresh clone of commit e1cefc4 with an empty build folder. It adds the leaf buffers of trial T2
to the flow of run R3, and the hand-off SDCs and the read-back of the views. The build to GDS and views took
5,236 s at seven threads (4,804 s in the stages to GDS, the rest in the views and hand-off SDCs), and the whole sign-off 783 s
at eight cores (signoff 1.6d). Every stage up to the ECO repeated trial T2's figures exactly.

The verdict was SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 13 passed, 0 failed

A run with --record then wrote runs/signoff.csv from this build (SIGNOFF PASS, 28 passed, record not applicable in a
recording run), and the release run followed on the same build, with nothing open in signoff/pending::

    signoff run signoff/kohuhu_ref.toml --release
    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the make signoff run's, except the control mutants (18 of 20, see below).

=================================  ============================  ============================
Figure                             R3                            R4
=================================  ============================  ============================
setup slack (func, SS)             +7.9 ps                       +10.8 ps
setup slack (scan_shift, SS)       +5,543 ps                     +5,546 ps
hold slack (FF, SS)                +8.2 ps, +14.7 ps             +7.9 ps, +12.7 ps
clock-pin slew at TT               60.9 ps, 11 pins over         52.3 ps
port register skew                 37.7 ps                       38.1 ps
cells, cell area                   61,840, 7,943 um2             61,818, 7,942 um2
utilization after routing          60.3%                         60.3%
power, workload                    69.6 mW                       69.7 mW (42.4 mW in macros)
IR drop at the feed points         2.78%                         2.80% (19.6 mV)
SLVT share                         0.64%                         0.64%
mutants caught, all and control    29 of 30, 18 of 20            29 of 30, 17 of 20
=================================  ============================  ============================

Mutant 91 of the control draw, which the mutants check proved equivalent in R3, was left undecided in the make
signoff run and counted as a survivor (17 of 20). The release run set it aside by rule and drew another (18 of 20).
The test plan lists it with the other three.

Clock trees as built
--------------------

The trees hold 1,147 buffers and inverters. A clk register sits 6 to 15 cells below its port, an axil_clk register
18. From the clock report on the final database with its SPEF:

======  =========  ===========  ===========  ======
Corner  Clock      Mean (ps)    Range (ps)   Skew
======  =========  ===========  ===========  ======
SS      clk        343.8        297.8-401.9  104.2
SS      axil_clk   370.1        366.0-374.0  8.0
TT      clk        260.4        224.5-306.8  82.2
TT      axil_clk   271.2        268.3-274.2  5.8
FF      clk        213.4        183.3-252.9  69.6
FF      axil_clk   214.0        211.7-216.5  4.7
======  =========  ===========  ===========  ======

The leaf buffers make the registers they serve later, so the clk skew rose from 89.6 to 104.2 ps at SS, while the
port registers stayed within 38.1 ps of the mean. The registers at the crossings are 17.9 ps apart at SS and 5.4 ps
at FF (limit 30 ps). The macro clock pins lead their input registers by 50.4 to 73.2 ps at FF and 88.0 to 127.5 ps
at SS.

Hand-off views
--------------

The views stage wrote the LEF, the netlist, the SPEF, Liberty at SS, TT and FF in a session each, and the hand-off
SDCs, which read back within 0.0007 ps of the project SDC in both modes. The view check found the LEF at the die's
size with every pin on its planned side and layer, and every Liberty arc within its budget. The smallest margins
were on hold at the register interface, 22.7 ps at SS and 7.7 ps at FF (s_axil_wvalid and s_axil_bready). The
integration notes give the table.

Where the last picoseconds went
-------------------------------

Setup at SS read -2.7 ps after placement and -2.4 ps after global routing, on two lane 0 paths into L13's
multipliers, and +10.7 ps after detailed routing on extracted parasitics. Hold at FF read -2.8 ps after detailed
routing. repair_timing brought it to +5.1 ps (RSZ-0064 on one scan input), and the ECO's own buffer on that pin to
+7.9 ps, which sign-off read the same.

Not checked
-----------

- The fakeram views are typical only, so every timing, power and IR figure that touches a macro is an estimate.
- The DRC deck ran on 57 of the die's 285 windows, as sign-off draws them, with 23,592 markers in 15 rules that
  stock blocks break too.
- The Liberty views read up to 32 ps more favourably than the block's own timing at some ports, measured on run R2's
  database; the integration notes say where.
