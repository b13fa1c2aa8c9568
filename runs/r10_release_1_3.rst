Release 1.3: R10 and D7
=======================

Runs R10 (block) and D7 (compact outline) are the release build of release 1.3, commit dba0c2d. Both ran as ``make
signoff`` and ``make signoff VARIANT=compact`` from one clean clone of that commit, side by side, started at the
beginning of a session with an empty build folder and nothing brought in. The flow of dba0c2d is that of commit
77d3697, whose second builds were R9 and D6.

Layout
------

``make check-layout``, run by ``make signoff`` in each outline, found every judged stage (global placement, detailed
placement, the tree stage and the final database) equal to the digests in flow/release_layout.sha256 and
flow/release_layout_compact.sha256, which are R9's and D6's:

::

    R10  6_final: same as released (56eb3b7c5b6b4dbac6cb439932e730f57b5249246d513e3af6b11519804e1c79)
    D7   6_final: same as released (d4bc4a177170730cba4fe077d09a52776d8950352d29be38e35a0a951db4565e)

R10's and D7's final databases are therefore R9's and D6's, and so are their pictures, worst paths, result-stream
arc and metal-only trial (record of R9 and D6); those were not run again on the release build.

Sign-off
--------

``make signoff`` ran the whole sign-off of each outline (signoff/kohuhu_ref.toml and
signoff/kohuhu_ref-compact.toml):

::

    SIGNOFF PASS kohuhu_ref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then, on the same two builds in the same clone, ``signoff run signoff/kohuhu_ref.toml --record -j 8`` and the
same for the compact outline, side by side, and after them both ``--release`` runs, also side by side:

::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kohuhu_ref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--record`` runs wrote 14 figures of each outline into runs/signoff.csv, which came out unchanged: the figures
recorded from R9 and D6.

The build took 6,667 s (R10) and 6,976 s (D7) to the hand-off views, and sign-off 882 s and 815 s, the two runs
sharing the machine.

Figures
-------

Every figure of sign-off, of the power breakdown (scripts/power_report.tcl) and of the clock, spare and input-hold
checks equals R9's and D6's; the logs of those steps differ only in their run times.

========================================  ==============  ==============  ==============  ==============
Figure                                    R7 (1.2)        R10 (1.3)       D4 (1.2)        D7 (1.3)
========================================  ==============  ==============  ==============  ==============
setup slack at SS, func (ps)              +28.8           +28.1           +15.7           +25.5
hold slack at FF (ps)                     +10.0           +10.0           +9.9            +9.7
hold slack at SS (ps)                     +22.2           +15.2           +22.3           +25.8
power at the workload (mW)                52.48           52.02           54.19           53.90
clock network power (mW)                  4.90            4.40            5.74            5.27
clk insertion at SS (ps)                  247.3           242.8           248.8           269.2
port-register skew at SS (ps)             35.4            39.2            32.4            34.6
clock-pin slew (ps)                       21.0            31.3            26.9            34.8
tree-pin transition at TT (ps)            111.6           61.3            218.2           133.5
tree pins over 60 ps at TT                116             3               255             44
static IR drop                            1.97%           1.97%           1.79%           1.67%
routed cells                              60,128          60,732          62,615          64,143
cell area (um2)                           7,714           7,787           7,906           8,065
wire length (um)                          219,088         220,937         251,461         256,442
spare groups, worst distance (um)         none            48, 18.79       none            46, 18.41
slice registers displaced                 0 of 2,192      0 of 2,192      0 of 2,192      0 of 2,192
========================================  ==============  ==============  ==============  ==============

Slice registers are counted by ``make check-slices`` after detailed routing, the ECO, the hold stage and on the
final database.

Own checks
----------

18 of 19 steps of ``make signoff`` passed in each outline: scan shift, the four-state simulations, the slice checks
after routing, the ECO, the hold stage and on the final database, the spare check, pass latency, Vt mix, floorplan,
feed points, hand-off views, input hold, the layout digests and the power breakdown. The clock check failed on the
inputs inside the trees, as in R9 and D6:

::

    R10  func  tree   783 pins  worst  61.3 ps  limit 60.0  over  3  gate_clock_27_leaf_10_buffer/A
    D7   func  tree   943 pins  worst 133.5 ps  limit 60.0  over 44  clk_ungated_3_gate_buffer/A

Both stay open in signoff/pending. For the block, trial K26 (record K2) shares a gate's near leaves among drivers.
Built to GDS and signed off later in the same session from commit aec6a53 with that setting, it passed sign-off and
left no tree pin over 60 ps (44.2 ps at worst). It came after this build had started and is kept off in the flow,
so that release 1.3's layouts stand.
