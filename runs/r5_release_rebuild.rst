R5 release 1.0 outline in release 1.1
=====================================

Release 1.1 builds the block at release 1.0's outline with the flow that now also builds the compact derivative,
and with hand-off timing models that agree with the block. Run R5 is ``make signoff`` in a fresh clone. It was
started at commit f7a9e16 and pulled to b7da62a while it routed, which changed only the views stage. It passed every
step, and was then run again in the same clone at commit 463d96c, where the content stamps reran the finishing stage
(whose script now takes its input stage from FINISH_FROM), the views and everything after them.

============================  ===================  ===================
make signoff step             f7a9e16 to b7da62a   463d96c
============================  ===================  ===================
build                         5,478 s              612 s (finishing, views)
signoff                       PASS, 736 s          PASS, 690 s
own checks (12 steps)         all pass             all pass
views (make check-views)      PASS, 168 s          PASS, 153 s
layout (make check-layout)    PASS                 PASS
============================  ===================  ===================

Sign-off passed with 29 checks and five not applicable (frozen, antenna, rebuilt, levels, faults), and every figure
equals run R4's: setup +10.8 ps at SS, hold +12.7 ps at SS and +7.9 ps at FF, clock-pin slew 52.3 ps at TT, port
register skew 38.1 ps, IR drop 2.80%, power 69.7 mW, 61,818 cells and 7,942 um2. The control mutants gave 18 of 20
in both passes, where R4's recorded run gave 17 (mutant #91, which the tool left undecided there).

The release run on the same build at 463d96c (``signoff run signoff/kohuhu_ref.toml --release``, nothing in
signoff/pending) gave SIGNOFF PASS with 29 checks passed, mutants 29 of 30 and 18 of 20, and the record check passed
against R4's recorded figures.

The released layout
-------------------

The DEFs of the global placement, the detailed placement and the final database are byte for byte R4's, which
``make check-layout`` compares with the digests in flow/release_layout.sha256 (written by ``make record-layout``
from R4's build). The tree stage's DEF differed from R4's in the orientation of three hold buffers (hold3103,
hold3153 and hold5274). The detailed placement of the global routing stage flips them back, and every stage from
global routing on is identical.

The check fails on a changed setting. A global placement of the released settings with the placement density raised
from 0.60 to 0.61 (FLOW_OVERRIDES="place_density 0.61", build/relchk) printed::

    FAIL 6_global_place: DEF digest 58a6d18952183eba0fac0d05c0776845db1028a5844cbc72374a55391878fdb0 differs from
    the released flow/release_layout.sha256 entry 179809c809969b00f735ac125f8530d5d572cfe205609f5a2b40c6e9265be59e
    layout_digest: 1 of 1 stages differ from the released layout

The timing models
-----------------

Release 1.0's models were written by write_timing_model, which times the block without the SDC's OCV derates. With
the derates set to 1.0 the block gave R4's setup and hold arcs to 0.000 ps, and with them it needed 10 to 32 ps more,
so every constraint arc was more favourable than the block. Each output also had one clock-to-output table for both
setup and hold, up to 32.3 ps earlier than the block's late delay (SS, m_res_tvalid) and 76.6 ps later than its early
one (SS, s_axil_rdata[24]), and the constraint tables were single values at a 0 ps input transition, where the block
needs about 9 ps more setup at 30 ps. Clock uncertainty, CRPR, propagated clocks, the SPEF and the port drivers were
checked and are not part of the difference. On R4's database the hold from s_axil_rready that the block needs without
a driver is 187.8 ps at FF, where the model gave 175.1 ps. The -10.7 ps that the notes quoted from R2's database did
not reproduce on R4's, where the block's own hold at that pin without a driver is +1.3 ps.

The views script now uses write_timing_model for the pin outline only and measures every arc on the routed block,
one corner a session, with the derates and loads and without drivers, port delays or uncertainty: setup and hold
tabled on the input transition from 0 to 160 ps, clock to output on the load, and a late and an early model for each
corner. The check times the block again in one session a corner, at input transitions of 0 and 30 ps and at the SDC
loads, and compares every arc of both models::

    SS     late   result stream       setup     30 ps     2 m_res_tready             41.61     41.97     -0.36
    FF     late   register interface  hold       0 ps    68 s_axil_araddr[3]        173.43    173.43     -0.00
    hold that the chip's driver and wire must add, worst pin of a group: FF s_axil_bready 4.8 ps, TT s_axil_bready 1.3 ps
    check_views: PASS

The largest difference in either direction is 0.36 ps, against a tolerance of 1 ps for interpolation between index
points. The check was seen to fail on a copy of R4's views with one value of the FF late model lowered (the hold of
s_axil_rready at 0 ps, from 187.82 to 180.00 ps)::

    FAIL: FF late: s_axil_rready hold rise at 0: model 180.00 ps, block 187.82 ps, 7.82 ps more favourable

and on R4's original views, with 6,870 failing lines such as::

    SS late: axil_rst_n hold fall at 0: model 237.89 ps, block 261.77 ps, 23.88 ps more favourable

Both failures, and the trace of the ports' worst paths, were run on a copy of R4's final database, which is the same
layout as R5's. The worst setup and hold paths of every port at SS and FF pass through no fakeram macro, as on R2's.

Not checked
-----------

- The arcs are timed with a 0 ps transition at the clock ports. The integration notes give what a slower clock edge
  adds, for the chip to apply.
- The fakeram views are typical only, so macro timing, power and IR drop remain estimates.
