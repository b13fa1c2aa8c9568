Scan shift with every register clocked: R11 and D8
==================================================

Runs R11 (block) and D8 (compact outline) are ``make signoff`` and ``make signoff VARIANT=compact`` from one clean
clone of commit 8e419aa, side by side, with an empty build folder. They rebuild both layouts after the SDC's scan
shift mode was changed.

Cause
-----

Sign-off's scan_shift mode held the scan_en port at 1 by case analysis. scan_en is also the test enable of every
clock gate, and the kit's SEQ views condition the ICG's CLK to GCLK arc on ``(ENA) + (!ENA * SE)``. OpenSTA
disables that arc once SE is held at 1, so in every OpenSTA session that read the SDC in scan_shift, the registers
behind a gate had no clock. The flow's hold stage collects the endpoints under its margin in both sign-off modes,
so its scan_shift pass saw only the 73 chained flops on the bare clock nets. The clock check measured latency in
func alone for the same reason, the input-hold check read copies of the SEQ views without the arc's condition, and
the scan_shift port budgets counted from the mean arrival of the ungated registers only.

The constraint check (``make check-constraints``, new in this change) shows it. On the block's global placement,
built by the flow of 88dfdb9, the SDC of 88dfdb9 gives::

    ci_checks 6_global_place flow: clean
    ci_checks 6_global_place func: clean
    FAIL scan_shift: check_setup: Warning: There are 11994 unconstrained endpoints.
    ci_checks 6_global_place scan_shift: 1 failures

Of the 11,994 endpoints, 5,768 are SI pins and 5,333 D pins of gated scan flops. The project SDC of 8e419aa is
clean in all three views on the same database, and in ``sta`` as well.

Fix
---

Scan shift now holds the SE pins of the 5,841 chained scan flops at 1 and leaves the gates' test enable free, so the
gates pass the scan clock. The spare flops keep their tied-off SE, and func still holds scan_en at 0. The flow's
scripts drop both kinds of case analysis when they return from a sign-off mode to the flow's view, the hold stage
between its two modes too. The clock check measures latency, crossings and macros in both modes, and the
input-hold check reads the kit's SEQ views as they are.

The flow's func view and its free scan_en are unchanged, so every stage up to the ECO builds the same database as
release 1.3 (``make check-layout``: global placement, detailed placement and the tree stage equal to R9's and D6's
digests). The hold stage is the first to differ. On the ECO stage's database it now reads, at FF:

=================================  ============  ============  ============  ============
Endpoints under the 10 ps margin   block, old    block, new    compact, old  compact, new
=================================  ============  ============  ============  ============
scan_shift                         1             18            4             42
func                               18            18            42            42
=================================  ============  ============  ============  ============

The old scan_shift pass added endpoints that func does not have: axil_port_rst_reg/D in the block (9.2 ps), and
s_axil_bvalid_reg/D, s_axil_awready_reg/D, s_tile_tready_reg/D and core_rst[3]_reg/SI (3.7 ps) in the compact
outline. All are registers on the bare clock nets. Their hold most likely differed from func's because the
scan_shift port budgets counted from the old reference arrival, and the new reference is the func mode's. The hold stage therefore placed one buffer fewer in the block and four fewer in the compact
outline. Every other endpoint is a func endpoint as well, because the scan flops' SI hold check is not conditioned
on SE, so func has timed every shift path's hold all along.

Sign-off
--------

::

    SIGNOFF FAIL kohuhu_ref (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
            fail exceptions: 2, recorded as 1 (within 0.02)
    SIGNOFF FAIL kohuhu_ref-compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
            fail exceptions: 2, recorded as 1 (within 0.02)

The record check failed on the count of exceptions alone, which the second case analysis raises from 1 to 2.
``signoff run --record -j 8`` on each build then wrote its 14 figures into runs/signoff.csv and passed, and a
whole sign-off run after that passed in both outlines, all four on the same builds in the same clone::

    SIGNOFF PASS kohuhu_ref: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kohuhu_ref-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kohuhu_ref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kohuhu_ref-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Besides the exceptions, the record changed in timed endpoints (25,498 to 25,578 in the block), cell area and wire
length (under 0.01%).

Sign-off's figures in scan_shift, read from its report. The old SDC's were measured on the same final databases
with ``signoff run --only slack`` from a copy of the tree holding 88dfdb9's SDC:

=================================  ============  ============  ============  ============
scan_shift (ps)                    R11, old SDC  R11           D8, old SDC   D8
=================================  ============  ============  ============  ============
setup at SS                        +5,552.8      +5,244.9      +5,537.9      +5,358.0
setup at FF                        +5,721.6      +5,547.2      +5,697.7      +5,559.3
hold at SS                         +15.2         +15.2         +25.8         +25.8
hold at FF                         +10.0         +10.0         +9.7          +9.7
clk mean arrival at SS             not read      242.8         not read      269.2
=================================  ============  ============  ============  ============

Sign-off's hold in scan_shift equals func's in both SDCs, and its timed endpoints went from 25,498 to 25,578
(block), 80 more, as many as there are clock gates. Sign-off's own timer therefore already timed the gated
registers in scan_shift, as 'signoff help closing' says of ASAP7's clock gates. What the old SDC moved in sign-off is the scan_shift
port budgets' reference, which now lies at the func mode's mean arrival, so setup in scan_shift reads 140 to 310 ps
less. This was read from sign-off's figures, and its scripts were not examined.

Figures
-------

=========================================  ==============  ==============  ==============  ==============
Figure                                     R10 (1.3)       R11             D7 (1.3)        D8
=========================================  ==============  ==============  ==============  ==============
setup slack at SS, func (ps)               +28.1           +28.1           +25.5           +25.5
hold slack at FF, both modes (ps)          +10.0           +10.0           +9.7            +9.7
hold slack at SS, both modes (ps)          +15.2           +15.2           +25.8           +25.8
power at the workload (mW)                 52.02           52.02           53.90           53.90
clock network power (mW)                   4.40            4.40            5.27            5.27
clk insertion at SS (ps)                   242.8           242.8           269.2           269.2
port-register skew at SS (ps)              39.2            39.2            34.6            34.6
tree pins over 60 ps at TT                 3 (61.3 ps)     3 (61.3 ps)     44 (133.5 ps)   44 (133.5 ps)
static IR drop                             1.97%           1.97%           1.67%           1.67%
routed cells                               60,732          60,731          64,143          64,139
=========================================  ==============  ==============  ==============  ==============

The final DEF digests are 3f0102b88c8ecc497986283f00ae139b0f132b6af8a2502ff6e4da83d7507433 (R11) and
ded80f6f765682bd6f46d83b557b612829a49daf608deb0057302bbd78174199 (D8).

The build took 10,558 s (R11) and 11,042 s (D8), the two runs sharing the machine with short checks of the
new scripts; detailed routing alone took 2,965 s in R11 and 3,106 s in D8. Sign-off took 1,229 s and 1,139 s.

Own checks
----------

17 of 20 steps of ``make signoff`` passed in each outline: scan shift, the four-state simulations, the slice checks
after routing, the ECO, the hold stage and on the final database, the spare check (18.79 and 18.41 um at worst),
pass latency, Vt mix, floorplan, the new constraint check, feed points, hand-off views, input hold and the power
breakdown. The constraint check on the final databases::

    ci_checks 6_final func: clean
    ci_checks 6_final scan_shift: clean

Sign-off failed on its record (above). The clock check failed on the inputs inside the trees, now in both modes
with the same pins as R9 and D6::

    R11  scan_shift  tree   783 pins  worst  61.3 ps  limit 60.0  over  3  gate_clock_27_leaf_10_buffer/A
    D8   scan_shift  tree   943 pins  worst 133.5 ps  limit 60.0  over 44  clk_ungated_3_gate_buffer/A

Its latency, crossing and macro rows are now printed for scan_shift as well and equal func's at every corner
(clk 242.8 ps at SS in R11). The layout check failed on the final database alone, whose digest the hold stage
changed::

    FAIL 6_final: DEF digest 3f0102b8... differs from the released flow/release_layout.sha256 entry 56eb3b7c...
    FAIL 6_final: DEF digest ded80f6f... differs from the released flow/release_layout_compact.sha256 entry d4bc4a17...

``make record-layout`` then wrote R11's and D8's digests into flow/layout.sha256 and flow/layout_compact.sha256
(the files' new names), and ``make check-layout`` passes on both builds against them. The input-hold check found
at least +12.0 ps at FF (axil_rst_n, the input whose first register lost its hold buffer) and +8.6 ps at SS
(scan_in[15]) without a driver in R11, and +11.1 ps at FF (s_axil_wdata[14]) and +21.2 ps at SS (scan_in[15]) in D8.

Not run again on R11 and D8: the metal-only trial, the path traces and the integration notes' hand-off figures
other than those of make signoff.
