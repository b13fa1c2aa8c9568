Power and clock trees of runs R4 and D2
=======================================

The next revision of kohuhu_ref must cut the workload's power by 5% and the clock network's power by 30%, and bring
the clk insertion delay at SS down to 275 ps. We measured where the power and the clock delay go in the two routed
builds, release 1.0 (run R4, block outline) and the compact derivative (run D2). Nothing was rebuilt. Every figure
below comes from the build's sign-off folder and its final database:

- Power is sign-off's instance table at TT with the workload's activity, broken down by scripts/power_report.tcl.
- The trees were traced on the final database from the clk and axil_clk ports to every clock pin.
- Clock arrivals are at SS, with the slow Liberty, the SS SPEF of the sign-off folder and the project SDC in the
  functional mode, clocks propagated. An arrival is the midpoint of the early and late arrival of the rising edge,
  as in sign-off's clock_arrival figures, and the mean over the clk registers equals sign-off's 343.8 ps (R4) and
  335.1 ps (D2) exactly.
- Enable duties are from the workload's activity annotation (duty is the fraction of time high).

Power by group
--------------

Sign-off's groups add up to its total. Leakage, internal and switching power are a second split of the same total,
without the fixed macro power.

=====================================  =========  =========
Group (mW)                             R4         D2
=====================================  =========  =========
macros, with the fixed 14.0 mW         42.435     42.446
clock network                          7.922      8.304
registers                              9.208      9.209
combinational                          10.087     10.463
total                                  69.652     70.423
leakage                                1.238      1.239
internal                               44.702     44.879
switching                              9.713      10.305
=====================================  =========  =========

The specification (section Power) adds 1.5 mW for each swath buffer and 2.0 mW for the mask buffer to the Liberty
power, 14.0 mW in all. The instance table holds the Liberty part only, so its total is 55.652 mW (R4) and 56.423 mW
(D2). The kinds of cell below add up to that total, and regrouped they give sign-off's four groups to within
0.001 mW in both builds.

=====================================  ===============  ===============
Kind of cell (cells, mW)               R4               D2
=====================================  ===============  ===============
macros, Liberty part                   9, 28.435        9, 28.446
clock tree buffers and inverters       1,147, 7.811     1,189, 8.205
clock gates                            71, 0.111        71, 0.099
registers                              5,841, 9.208     5,841, 9.209
hold buffers                           3,726, 0.520     4,278, 0.596
other repair buffers                   2,319, 1.398     2,541, 1.510
port buffers                           236, 0.057       237, 0.062
combinational logic                    48,478, 8.113    48,479, 8.294
fill, decap and taps                   82,968, 0.000    67,355, 0.000
=====================================  ===============  ===============

Of the 28.4 mW of Liberty macro power, 27.2 mW is the internal energy of the nine clock pins and 1.16 mW is the
macros' leakage. In R4 the macro clock pins (27.2 mW), the clock network (7.9 mW) and the lane registers' clock pins
(about 5.7 mW) make up about 41 mW of the 69.7 mW.

Registers and clock gates by unit
---------------------------------

==================  ===============  ===============  =============  =============
Unit                Registers R4     Registers D2     Gates R4       Gates D2
==================  ===============  ===============  =============  =============
top level           121, 0.095       121, 0.094       0              0
g_lane[0]           2,125, 4.257     2,125, 4.228     15, 0.037      15, 0.035
g_lane[1]           1,957, 3.955     1,957, 3.986     15, 0.040      15, 0.034
u_mask_unit         520, 0.039       520, 0.039       18, 0.010      18, 0.010
u_read_unit         413, 0.470       413, 0.467       3, 0.009       3, 0.006
u_register_file     138, 0.010       138, 0.010       8, 0.002       8, 0.002
u_result_unit       194, 0.031       194, 0.031       4, 0.003       4, 0.003
u_tile_sequencer    152, 0.060       152, 0.060       4, 0.005       4, 0.004
u_write_unit        221, 0.293       221, 0.293       4, 0.007       4, 0.007
==================  ===============  ===============  =============  =============

Figures are cells and mW. The two lanes hold 70% of the registers and 89% of the register power. A lane register
costs 2.0 uW on average, of which about 1.4 uW is its clock pin (a group_stall register, clocked every cycle with
no data activity, takes 1.41 uW).

Clock network
-------------

Both trees were built the same way. clkbuf_0_clk feeds a two-level top tree (clkbuf_1_*, then the sixteen
clkbuf_leaf_*_clk), which drives the clock gates, each through 0 to 6 delay buffers (delaybuf_*), and each gate
drives a tree of its own, two to four BUFx12 levels deep in R4 and two or three in D2. The 38 ungated clk registers
hang on a separate tree (clkbuf_regs_0_clk) behind a chain of up to nine delay buffers in R4 and five in D2. Every
tree buffer is a BUFx12_ASAP7_75t_L apart from the flow's BUFx4f leaf and delay buffers and, in R4 only, two SLVT
repair buffers on the clk port net (wire2324, wire2323). The tree builder also placed dummy loads (clkload*),
inverters whose outputs are left open.

=======================================  ===============  ===============
Clock network power (cells, mW)          R4               D2
=======================================  ===============  ===============
gated subtrees of clk                    752, 6.578       752, 6.935
of which below the 30 lane gates         521, 5.860       537, 6.309
delay buffers of clk (delaybuf)          42, 0.406        38, 0.404
top tree of clk                          19, 0.244        19, 0.244
leaf buffers added by the flow           16, 0.209        34, 0.263
dummy loads of clk                       254, 0.195       285, 0.183
clock gates of clk                       63, 0.109        63, 0.097
ungated register tree of clk             6, 0.082         8, 0.107
clk port net repair buffers              2, 0.027         0
all of axil_clk                          64, 0.073        61, 0.072
total                                    1,218, 7.922     1,260, 8.304
=======================================  ===============  ===============

The clock nets carry 7,383 fF in R4 and 7,938 fF in D2 at TT. Register clock pins take 2,871 fF in both, wire 2,444
and 2,985 fF, tree buffer inputs 1,105 and 1,117 fF, and the dummy loads 576 and 579 fF (7.8% and 7.3%). Counting
their own 0.195 mW and their share of the clock switching power, the dummy loads cost about 0.45 mW in R4.

The clk tree of R4 by level, counted in cells from the port. Fanout counts the dummy loads and is 1 for every clock
gate. Wire is the routed length of the nets the level drives. The port net itself is 13 um long in R4 and 139 um in
D2, where clkbuf_0_clk and a delay buffer hang on it directly.

=====  ===========================================  ==========  =======  ===========  ==============
Level  Driving cells                                Dummies     Fanout   Wire (um)    Sinks on these
=====  ===========================================  ==========  =======  ===========  ==============
1      1 BUFx10_SL (wire2324)                       0           1        83
2      1 BUFx12f_SL (wire2323)                      0           2        69
3      2 BUFx12                                     0           1-2      62
4      3 BUFx12                                     0           1-3      72
5      5 BUFx12                                     1           1-6      284
6      10 BUFx12, 3 ICG                             0           1-6      414          4 macros
7      17 BUFx12, 1 ICG                             0           1-5      466          4 macros
8      22 BUFx12, 11 ICG                            0           1-13     858          1 macro
9      79 BUFx12, 16 ICG                            2           1-12     2,337        456 registers
10     104 BUFx12, 2 BUFx4f, 16 ICG                 2           1-18     3,011        344 registers
11     247 BUFx12, 4 BUFx4f, 13 ICG                 24          1-21     4,152        1,692 registers
12     299 BUFx12, 3 ICG                            84          1-24     4,898        2,898 registers
13     30 BUFx12                                    124         2-9      271          208 registers
14     10 BUFx12                                    13          6-12     366          80 registers
15     1 BUFx4f                                     4           1        0            1 register
=====  ===========================================  ==========  =======  ===========  ==============

The mean fanout of the levels that drive registers is 6.1, 5.2, 7.9, 10.1, 7.7 and 8.5 in R4. The same table for D2
has ten levels and no port buffers. It reaches its registers at levels 6 to 10 (1, 1,844, 2,927, 811 and 96
registers), with 2,537, 5,491, 7,673, 1,244 and 123 um of wire on those levels and mean fanouts of 4.4 to 9.2. In
length, the clk nets come to 17,357 um in R4 and 19,247 um in D2, and the axil_clk nets to 487 and 574 um.

=====================  ====================  ====================
Clock cells by master  R4                    D2
=====================  ====================  ====================
BUFx12_ASAP7_75t_L     864 (1 a dummy load)  861
BUFx4f_ASAP7_75t_L     20                    38
BUFx10, BUFx12f SLVT   1, 1                  0
ICGx2_ASAP7_75t_L      71                    71
dummy inverters        261 (172 SLVT)        290 (175 SLVT)
=====================  ====================  ====================

axil_clk runs through the thirteen BUFx4f delay buffers at its root that balance it to clk at SS, then five more
levels to its 162 registers at level 18 in both builds.

Insertion delay at SS
---------------------

The mean clk arrival split along each register's own path, averaged over the 5,679 clk registers. Each row holds
the cells of that part and the wire into them.

==================================================  ============  ============
Part of the path (ps)                               R4            D2
==================================================  ============  ============
port to the input of the first tree buffer          64.8          57.3
top tree (3 cells)                                  93.6          127.4
delay buffers (2.68 a path in R4, 1.06 in D2)       75.5          39.2
clock gate                                          22.9          21.2
gated subtree (2.7 to 2.8 cells)                    84.2          86.7
leaf buffers and the ungated tree                   0.7           1.5
last wire to the clock pin                          2.3           1.8
mean arrival                                        343.8         335.1
==================================================  ============  ============

In R4 the port to the tree root takes 64.8 ps, 41.2 ps of it in the two repair buffers wire2324 and wire2323. D2
has no buffer there, and the 139 um port net alone takes 57.3 ps. Its slow edge also makes clkbuf_0_clk take
49.1 ps against 30.7 ps in R4, about half of the difference in the top tree. The delay buffers only pad the shorter
branches. Without them the mean would fall but the latest register would not, and the skew would grow. A tree
buffer takes 25 to
35 ps and the clock gate 18 to 21 ps, and the wire between cells adds little (17 ps in R4 and 22 ps in D2, outside
the port net).

The clk arrival grows with the number of cells on the path:

=====  ===========================  ===========================
Depth  R4, registers and mean (ps)  D2, registers and mean (ps)
=====  ===========================  ===========================
6      none                         1, 265.3
7      none                         1,844, 315.2
8      none                         2,927, 340.9
9      456, 320.6                   811, 355.1
10     344, 328.8                   96, 371.5
11     1,692, 337.6                 none
12     2,898, 350.3                 none
13     208, 366.3                   none
14     80, 379.3                    none
15     1, 401.9                     none
=====  ===========================  ===========================

The R4 depths include the two port buffers. A register of R4 at the mean (g_lane[1].u_lane.l9_square[82]_reg,
343.8 ps) is reached through these cells:

============================================  ==========  ===========  ===========================
Cell                                          Cell (ps)   Wire (ps)    Arrival at its output (ps)
============================================  ==========  ===========  ===========================
wire2324 (BUFx10_SL, 83 um on its output)     21.9        7.2          29.1
wire2323 (BUFx12f_SL, 69 um)                  19.2        9.2          57.6
clkbuf_0_clk                                  30.7        7.1          95.5
clkbuf_1_1__f_clk                             27.4        2.1          125.0
delaybuf_17_clk                               30.1        1.8          156.9
delaybuf_16_clk                               33.1        1.5          191.6
clkbuf_leaf_7_clk                             30.6        6.0          228.2
delaybuf_4_clk                                25.5        0.6          254.3
g_lane[1].u_lane.g_stage_gate[9] clock gate   17.7        0.9          272.9
clkbuf_0__053577_ (fanout 16)                 31.7        0.1          304.7
clkbuf_4_11_0__053577_ (fanout 19)            34.1        4.8          343.6
register clock pin                                        0.2          343.8
============================================  ==========  ===========  ===========================

The first wire includes the port's driving cell. The late capture path of the same register, from report_checks
with full_clock_expanded::

    889.0  889.0   clock clk (rise edge)
      6.4  895.4 ^ clk (in)
     20.6  916.0 ^ wire2324/Y (BUFx10_ASAP7_75t_SL)
     18.1  942.6 ^ wire2323/Y (BUFx12f_ASAP7_75t_SL)
     28.8  978.0 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
     16.3 1143.4 ^ g_lane[1].u_lane.g_stage_gate[9].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     28.9 1172.5 ^ clkbuf_0__053577_/Y (BUFx12_ASAP7_75t_L)
     31.1 1207.6 ^ clkbuf_4_11_0__053577_/Y (BUFx12_ASAP7_75t_L)
      0.2 1207.8 ^ g_lane[1].u_lane.l9_square[82]_reg/CLK (SDFHx1_ASAP7_75t_L)

In D2 the register at the mean (g_lane[1].u_lane.l4_scaled_square_sum[16]_reg, 335.1 ps) is reached through
clkbuf_0_clk (57.4 ps of port wire, 49.1 ps in the cell), clkbuf_1_1__f_clk, one delay buffer, clkbuf_leaf_5_clk,
its stage gate at 247.7 ps and three subtree buffers (87.4 ps).

The latest clk register of R4 is core_tree_rst_reg at 401.9 ps (15 cells), and the earliest is
g_lane[1].u_lane.l1_square[61]_reg at 297.8 ps. In D2 they are g_lane[0].u_lane.l9_valid_reg at 405.9 ps and
g_lane[0].u_lane.l7_threshold[6]_reg at 265.3 ps. The macros' clock pins arrive at 221 to 262 ps in R4 and 235 to
270 ps in D2, ahead of the registers as the tree stage intends.

Leaf buffers added after the tree
---------------------------------

================  ========  ==========  =====================================  ================  ==============
Buffers           Master    R4, D2      They drive                             Power R4, D2      Delay at SS
================  ========  ==========  =====================================  ================  ==============
macro_clock_*     BUFx12    9, 9        one macro clock pin each               0.184, 0.184      36 to 47 ps
channel_clock_*   BUFx4f    1, 4        5 and 14 registers in the channels     0.005, 0.017      21 to 28 ps
leaf_clock_*      BUFx4f    6, 18       27 and 102 registers far from a leaf   0.019, 0.055      22 to 36 ps
axil_clk_delay_*  BUFx4f    13, 13      the next delay buffer, in series       0.022, 0.023      16 to 28 ps
port_clock_*      BUFx4f    0, 3        one port register each                 0, 0.008          16 to 20 ps
================  ========  ==========  =====================================  ================  ==============

Power is in mW. Most of the macro clock buffers' power is switching (0.126 mW), since each drives a 25 fF clock pin.
The leaf_clock buffers serve lane registers (23 in R4, 50 in D2), three read unit registers in R4, and 48 sequencer
and three result unit registers in D2.

Enables under the workload
--------------------------

Every clock gate is an ICGx2 of the RTL's clock_gate module, and no gate sits below another. Both builds have the
same gates, enables and registers below them.

===============================================  =====  ============  =========  ===========  ===========
Gates                                            Count  ENA duty      Registers  Below R4     Below D2
===============================================  =====  ============  =========  ===========  ===========
g_lane[*].u_lane.g_stage_gate[*]                 30     1             4,074      6.056        6.518
u_mask_unit.g_slot[*].u_slot_gate                16     0.0289        256        0.013        0.014
u_mask_unit address and read gates               2      0.0289        262        0.009        0.009
u_read_unit align and capture gates              2      0.4355        384        0.289        0.243
u_read_unit.u_control_gate                       1      1             28         0.034        0.032
u_register_file gates                            8      0.002-0.007   143        0.000        0.000
u_result_unit entry, count gates                 3      0.002-0.003   188        0.001        0.001
u_result_unit.u_port_gate                        1      0.4355        86         0.062        0.064
u_tile_sequencer recipe and count gates          3      0.002         116        0.001        0.001
u_tile_sequencer.u_descriptor_gate               1      1             29         0.059        0.064
u_write_unit framing, main and write gates       3      0.8691        153        0.262        0.221
u_write_unit.u_spare_gate                        1      0.0018        65         0.000        0.000
===============================================  =====  ============  =========  ===========  ===========

The last two columns hold the power of every tree cell below the gates, dummy loads included, in mW. Each gated
clock runs on the same share of its clock's cycles as its ENA is high. 5,784 registers sit below a gate:

- The 32 gates whose ENA stays high for the whole workload clock 4,131 registers every cycle. The lane stage gates
  follow the lanes' stall, which the workload never asserts.
- The other 39 gates spare 1,299 register clocks per cycle on average out of the 1,653 registers below them.
- The 57 ungated registers (38 on clk, 19 on axil_clk) are resets, stalls, valid flags and the AXI4-Lite
  handshake. 28 never change under the workload, 26 toggle at under 1% of their clock's rate and 3 more often.
  They take 0.070 mW.

A lane stage holds valid data on 86.7% of cycles in L0 to L8 and 43.4% in L9 to L14 (read on lane 0's valid
registers, since lane 1 keeps none of its own after synthesis). About 1,030 lane register bits are therefore clocked
each cycle with no valid data behind them, although no enable of theirs is low.

The nine macro clock pins are ungated. clk toggles every cycle, while ce_in is high on 54.21% of cycles for each
swath buffer and 5.42% for the mask buffer. The Liberty of both fakerams gives the clock pin 1.345 pJ on each rising
and each falling edge whatever the slew, 2.69 pJ a cycle, which is 3.026 mW at 1.125 GHz and matches the macros'
internal power in the instance table. Gating each macro clock with its ce would save 3.026 mW x (1 - duty) on
each macro:

=================  =====  ===========  ==============  =================
Macro              Count  ce duty      Clock now (mW)  Saved (mW)
=================  =====  ===========  ==============  =================
fakeram_256x64     8      0.5421       24.21           11.08
fakeram7_64x256    1      0.0542       3.03            2.86
all                9                   27.23           13.95
=================  =====  ===========  ==============  =================

Nine more ICGx2 at full clock rate cost about 0.02 mW (a lane gate takes 2.5 uW), and the macro clock buffers
behind them would save about 0.09 mW more. The net saving of about 13.9 mW is 20.0% of R4's workload power and 19.7%
of D2's. The fixed 14.0 mW of the specification is not touched. The simulation model of the fakeram makes rd_out
unknown after an edge with ce_in low, so a design that is correct today never uses read data after such an edge and
cannot tell a held output from it.

Hold buffers
------------

Every hold buffer is a BUFx2_ASAP7_75t_L (R4 includes the ECO's hold_pin_buffer1). We followed each one forward
through buffers and logic to the pins it reaches.

==========================================================  ============  ============
Where the hold buffer leads (count, mW)                     R4            D2
==========================================================  ============  ============
scan input (SI) of the next flop only                       1,502, 0.160  1,924, 0.182
data input (D) of internal registers                        1,038, 0.180  1,225, 0.220
both, on a register output shared by logic and the chain    691, 0.097    692, 0.108
port registers, from s_tile_tdata, s_axil_* and others      424, 0.082    379, 0.086
first flop of a chain, from scan_in                         71, 0.000     58, 0.000
macro inputs                                                0             0
total                                                       3,726, 0.520  4,278, 0.596
==========================================================  ============  ============

Hold is repaired in the flow's view, which leaves scan_en free. 1,573 buffers in R4 (1,982 in D2) therefore serve
scan paths only, and 691 (692) sit on register outputs that feed both logic and the chain. Of the buffers on
internal data paths, most start in the lanes (791 in R4, 1,051 in D2) and the read unit (463 and 243). No hold
buffer reaches a macro pin, because the macro clocks lead their input registers. The hold buffers cost 0.75% of the
workload's power in R4.

Threshold voltages
------------------

================================  ===============  ===============
Cells (count, leakage)            R4               D2
================================  ===============  ===============
LVT standard cells (_L)           61,423, 73.5 uW  62,199, 74.5 uW
SLVT standard cells (_SL)         395, 4.0 uW      437, 4.3 uW
SLVT share                        0.64%            0.70%
macros                            9, 1,160.1 uW    9, 1,160.1 uW
================================  ===============  ===============

No RVT cell is used. Fill, decap and tap cells (82,968 in R4, 67,355 in D2) carry no power in the Liberty views.
172 of R4's SLVT cells (175 in D2) are dummy loads of the clock tree, two are the clk port buffers of R4, and the rest
are synthesized logic and repair buffers. An SLVT cell leaks about ten times its LVT twin (INVx1 3.8 against 0.39 nW),
but the standard cells leak only 0.078 mW in all, so the Vt mix barely matters for power. The macros' 1.16 mW is 94%
of the leakage.

Bearing on the targets
----------------------

The targets from R4's figures are 3.48 mW of workload power (5% of 69.65 mW), 2.38 mW of clock network power (30%
of 7.92 mW) and 69 ps of mean clk insertion (60 ps from D2's 335.1 ps). The figures above point to these sources:

- Gating the macro clocks with ce saves about 13.9 mW, four times the power target, but it lands in sign-off's macro
  group and adds nine gates to the clock network.
- The cells below the lane gates take 6.06 mW of the 7.92 mW clock network, clocked every cycle. Gating the lane
  stages on valid data as well as on stall would save about 3.0 mW on the workload (3.2 mW in D2), 1.6 mW of it in
  the clock network (1.75 mW in D2) and the rest in the register clock pins.
- The dummy loads cost about 0.45 mW and the clk delay buffers 0.41 mW.
- For insertion, the port to the tree root costs 57 to 65 ps and the delay buffers 39 to 76 ps on average. Every
  other tree cell costs 25 to 35 ps, so 69 ps is about two levels. axil_clk is padded to clk's mean by its thirteen
  delay buffers (225 ps), which must follow any change to clk.

These are estimates from the annotated activity and the Liberty views, not the result of a rebuilt layout.

Not checked
-----------

- The fakeram views are typical only and charge the clock pin whatever ce_in does. Whether the real macros gate
  their clock internally is not known, so the macro saving holds for these views only.
- The lane estimate scales each stage's clock power by its valid duty and ignores the enable logic it would need.
- Clock arrivals were measured at SS only. Hold was not re-examined at FF.
- D2's hold buffers were classified on its final database, after its port ECO had added 58 of them.
