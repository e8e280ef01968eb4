Timing correlation of the flow with sign-off
============================================

The flow times its layouts in the layout tool, on the layout tool's own
extraction, while sign-off extracts with OpenROAD's extractor and times in
OpenROAD. On the release 1.4 layouts in ``build/`` the two disagree by
17 ps of setup at the tile and 21 ps on ECO 1's new capture path at the
top, with the flow the more pessimistic. This record splits that gap into
its terms on the worst 20 endpoints of each level and derives the repair
margins that the faster speed grade (1017.25 ps) needs.

The figures of ``runs/tile-routing.rst`` (+68.0 ps in the flow against
+79.3 ps in sign-off) belong to an earlier tile. The released tile reads
+20.0 ps in the flow (``timing_6_final.txt``) and +36.9 ps in sign-off, on
the same endpoint.

Method
------

``make timing-correlation`` (``scripts/correlation.mk``) runs
``scripts/timing_correlation.tcl`` once for each case below, for both
levels in functional mode, setup at SS and hold at FF. The first case
reproduces sign-off and chooses its 20 worst endpoints. Each later case
changes one input, and every case times the same endpoints, so that the
steps from one case to the next add up exactly to the gap. The top is the
ECO's (``build/fabric/orfs/results/asap7/fabric/eco1``) with the tile's
timing views, as in both timers.

==========  =========  ==================  ===========================  ============================
Case        Timer      Libraries           Constraints                  Parasitics
==========  =========  ==================  ===========================  ============================
signoff     OpenROAD   sign-off's          mode SDC, sourced behind     sign-off's SPEF
                                           the built tree
liberty     OpenROAD   the flow's          same                         same
sdc         OpenROAD   the flow's          the flow's ``6_final.sdc``   same
caps        OpenROAD   the flow's          the flow's                   sign-off's, each net scaled
                                                                        to the flow's total C
spef        OpenROAD   the flow's          the flow's                   the flow's ``6_final.spef``
flow        layout     the flow's          the flow's                   the flow's own: extraction
            tool                                                        at the tile, SPEF at the top
==========  =========  ==================  ===========================  ============================

Two more cases are checks outside the chain: the layout tool on sign-off's
SPEF (``timer_so``), and sign-off's case with clock reconvergence
pessimism removal off (``no_crpr``). The ``signoff`` case reproduces
sign-off's worst setup exactly (+36.94 ps at the tile, +30.89 ps at the
top) and the ``flow`` case reproduces the flow's reports (+20.02 ps and
+10.13 ps; hold at FF +6.45 ps at the tile). The results are in
``build/correlation/LEVEL/summary.CHECK.txt``, with one table of
endpoints and path parts for each case.

The ``caps`` case keeps sign-off's resistors and its spread of the load
along each net, so that the step from ``sdc`` to ``caps`` is the flow's
capacitance alone, and the step from ``caps`` to ``spef`` the flow's
resistance with its own spread of the load.

Setup at SS
-----------

Slack in ps. The gap is the flow less sign-off, so a negative gap is
pessimism of the flow.

Tile, ``fabric_clk`` (sign-off's worst 20):

==  ==========================================================  ========  =====  ======
#   Endpoint                                                    Sign-off  Flow   Gap
==  ==========================================================  ========  =====  ======
1   ``g_cluster[3].u_cluster.g_lut[3].u_lut.flop_q$_DFF_P_/D``  36.94     20.02  -16.93
2   ``g_cluster[3].u_cluster.g_lut[6].u_lut.flop_q$_DFF_P_/D``  42.53     31.44  -11.10
3   ``g_cluster[2].u_cluster.g_lut[6].u_lut.flop_q$_DFF_P_/D``  43.08     32.32  -10.76
4   ``g_cluster[3].u_cluster.g_lut[7].u_lut.flop_q$_DFF_P_/D``  43.91     32.60  -11.31
5   ``g_cluster[1].u_cluster.g_lut[3].u_lut.flop_q$_DFF_P_/D``  45.50     27.97  -17.53
6   ``g_cluster[2].u_cluster.g_lut[7].u_lut.flop_q$_DFF_P_/D``  46.34     32.54  -13.81
7   ``g_cluster[2].u_cluster.g_lut[0].u_lut.flop_q$_DFF_P_/D``  48.46     34.26  -14.20
8   ``g_cluster[0].u_cluster.g_lut[6].u_lut.flop_q$_DFF_P_/D``  48.79     33.83  -14.96
9   ``g_cluster[2].u_cluster.g_lut[4].u_lut.flop_q$_DFF_P_/D``  48.98     29.46  -19.52
10  ``g_cluster[0].u_cluster.g_lut[4].u_lut.flop_q$_DFF_P_/D``  49.43     35.71  -13.72
11  ``g_cluster[3].u_cluster.g_lut[2].u_lut.flop_q$_DFF_P_/D``  50.13     34.37  -15.77
12  ``g_cluster[2].u_cluster.g_lut[3].u_lut.flop_q$_DFF_P_/D``  50.42     31.84  -18.58
13  ``g_cluster[1].u_cluster.g_lut[6].u_lut.flop_q$_DFF_P_/D``  50.73     35.36  -15.37
14  ``g_cluster[0].u_cluster.g_lut[7].u_lut.flop_q$_DFF_P_/D``  50.94     36.43  -14.51
15  ``g_cluster[0].u_cluster.g_lut[0].u_lut.flop_q$_DFF_P_/D``  51.10     41.52  -9.58
16  ``g_cluster[2].u_cluster.g_lut[1].u_lut.flop_q$_DFF_P_/D``  51.17     36.11  -15.06
17  ``g_cluster[1].u_cluster.g_lut[4].u_lut.flop_q$_DFF_P_/D``  51.72     33.72  -18.00
18  ``g_cluster[0].u_cluster.g_lut[3].u_lut.flop_q$_DFF_P_/D``  52.42     41.84  -10.58
19  ``g_cluster[3].u_cluster.g_lut[0].u_lut.flop_q$_DFF_P_/D``  52.53     37.30  -15.23
20  ``g_cluster[2].u_cluster.g_lut[2].u_lut.flop_q$_DFF_P_/D``  52.89     36.43  -16.46
==  ==========================================================  ========  =====  ======

Top after ECO 1 (sign-off's worst 20, ``cfg_clk`` and ``fabric_clk``):

==  ====================================================  ========  =====  ======
#   Endpoint                                              Sign-off  Flow   Gap
==  ====================================================  ========  =====  ======
1   ``u_first_drop.dest_q[1]$_DFFE_PP_/D``                30.89     10.13  -20.76
2   ``u_first_drop.dest_q[4]$_DFFE_PP_/D``                32.89     12.36  -20.54
3   ``u_user_io.user_out_q[50]$_DFF_P_/D``                35.21     38.61  +3.40
4   ``u_user_io.user_out_q[76]$_DFF_P_/D``                38.30     40.88  +2.58
5   ``u_decode.g_counter[1].u_count_gate.u_icg/ENA``      39.34     20.35  -18.98
6   ``u_first_drop.position_q[11]$_SDFFE_PP0P_/D``        39.86     19.36  -20.50
7   ``u_first_drop.position_q[0]$_SDFFE_PP0P_/D``         41.80     21.83  -19.97
8   ``u_user_io.user_out_q[74]$_DFF_P_/D``                42.67     43.44  +0.76
9   ``u_first_drop.position_q[13]$_SDFFE_PP0P_/D``        43.62     24.17  -19.45
10  ``u_first_drop.position_q[9]$_SDFFE_PP0P_/D``         43.74     24.30  -19.45
11  ``u_user_io.user_out_q[77]$_DFF_P_/D``                44.12     45.69  +1.56
12  ``u_first_drop.position_q[7]$_SDFFE_PP0P_/D``         44.25     23.64  -20.61
13  ``u_user_io.user_out_q[53]$_DFF_P_/D``                44.64     46.69  +2.05
14  ``u_decode.g_counter[1].count_q[1]$_SDFFE_PP0P_/D``   45.11     27.02  -18.09
15  ``u_user_io.user_out_q[58]$_DFF_P_/D``                46.01     45.40  -0.60
16  ``u_decode.g_counter[1].count_q[10]$_SDFFE_PP0P_/D``  46.10     27.91  -18.19
17  ``u_user_io.user_out_q[36]$_DFF_P_/D``                46.16     52.07  +5.91
18  ``u_decode.g_counter[1].count_q[6]$_SDFFE_PP0P_/D``   46.32     28.05  -18.26
19  ``u_first_drop.position_q[2]$_SDFFE_PP0P_/D``         47.61     27.23  -20.38
20  ``u_decode.g_counter[1].count_q[18]$_SDFFE_PP0P_/D``  47.94     29.47  -18.47
==  ====================================================  ========  =====  ======

The ``user_out_q`` endpoints start at a tile's link output, so their
launching clock runs to a tile's clock pin across the top. These are the
only endpoints where the flow reads better than sign-off.

Terms
-----

Each term is the change of slack, in ps, from the case before it. The
named path is the first row of each table above, and the spread is over
the 20 endpoints.

==================  ===========  ================  ==========  ================
Term                Tile, named  Tile, spread      Top, named  Top, spread
==================  ===========  ================  ==========  ================
Liberty             0.00         0.00              0.00        0.00
Constraints         0.00         0.00              0.00        0.00
Extraction C        -17.38       -17.38 to -9.56   -19.67      -20.01 to +2.37
Extraction R        +1.33        +0.11 to +2.82    +0.26       +0.22 to +5.59
Timer               -0.88        -7.33 to -0.50    -1.35       -2.02 to +0.07
Derate              0 (same)     0                 0 (same)    0
Gap                 -16.93       -19.52 to -9.58   -20.76      -20.76 to +5.91
==================  ===========  ================  ==========  ================

The same gap, split by where it lands in the path rather than by its
cause (flow less sign-off, as change of slack in ps):

=====================  ===========  ================  ==========  ================
Part of the path       Tile, named  Tile, spread      Top, named  Top, spread
=====================  ===========  ================  ==========  ================
Launch clock latency   -2.55        -15.20 to +4.74   +7.81       +7.81 to +12.53
Data path              -15.89       -22.86 to -0.74   -20.31      -20.31 to +4.93
Capture clock latency  +1.15        +1.11 to +2.91    -7.59       -10.64 to -7.44
CRPR                   +0.09        -13.06 to +0.09   -0.81       -1.16 to -0.81
Setup time             +0.26        -1.33 to +7.25    +0.14       -5.60 to +0.21
=====================  ===========  ================  ==========  ================

The wide ranges of launch latency and CRPR at the tile come from
endpoints whose worst path starts at another register in the layout
tool. On the ECO path the clock latencies move by 7.6 to 7.8 ps each way
and nearly cancel, so the data path carries the whole gap.

Extraction C is the main term at both levels. Both extractions read the
same rules file (``rcx_patterns.rules``) and the same via resistances
(17.2, 11.8, 8.2 and 6.3 ohm a cut, from ``setRC.tcl`` in the flow and set
on the cut layers in sign-off). They differ in how they find coupling: the
flow's extraction writes much less of the load as coupling and more as
ground, and its total is 9% higher at both levels. The caps case reports
the nets of both files (``build/correlation/LEVEL/caps.setup.nets``)::

    tile: Capacitance, pF: sign-off 30.0437 (coupling 15.6461), flow 32.8283 (coupling 7.7511), flow/sign-off 1.0927
    tile: Ratio per net, capacitance over 0.01 fF (23527 nets): 10% 1.0792, median 1.1483, 90% 1.3585
    tile: Ratio per net, resistance over 1 ohm (23534 nets): 10% 0.9726, median 0.9789, 90% 0.9866
    top:  Capacitance, pF: sign-off 23.8671 (coupling 11.7328), flow 26.0850 (coupling 9.7951), flow/sign-off 1.0929
    top:  Ratio per net, capacitance over 0.01 fF (11917 nets): 10% 1.0260, median 1.1368, 90% 1.3203

The flow's resistance is 1% to 2% lower, which gives back 0.1 to 2.8 ps at
the tile. At the top it shortens the long clock wires to the tiles' clock
pins unevenly, which is where the ``user_out_q`` endpoints gain up to
+5.6 ps.

The other terms:

* Liberty: the flow reads the LVT and SLVT libraries of the corner. Sign-off
  also reads RVT, which no cell uses, and its own copies of the sequential
  libraries, which differ from the kit's only in 10 ``when`` conditions of
  the clock gates' arcs. No endpoint moved.
* Constraints: the flow's copy (``6_final.sdc``) holds the same clocks,
  uncertainties, case analysis and 5% early and late derate as the mode SDC
  that sign-off sources. Its port budgets keep the reference pins that the
  flow chose at SS. No setup endpoint moved, and one port endpoint of the
  top moved by -0.53 ps in hold at FF. The copy names the slow library of
  the port drivers, so a fast-corner session must hold both corners, as the
  flow does.
* Derate: 5% early and late on cell and net delay in both, so no term.
* Clock latency: both propagate every clock with no source latency. The
  change of latency that the extraction brings is counted in its terms.
* CRPR: both timers remove it. Its credit is 10.5 to 24.0 ps at the tile
  and 30.8 to 31.7 ps at the top, and differs between the two timers by
  under 1 ps on the same path.
* Timer: on identical inputs the layout tool reads 0.5 to 7.3 ps worse at
  the tile. The larger values (endpoints 5, 8, 9, 12 and 17) start at a
  configuration bit of ``u_live_plane`` that drives two inputs of one
  switch-network gate (``AO33x2``). The layout tool times such inputs as
  switching together, which costs 7.3 ps at ``u_switch_network._0912_``,
  and OpenROAD times them one by one. The other endpoints lose 0.5 to
  2.1 ps, from slew propagation and the port driver's model, which were
  not separated.

The setup time at the endpoint follows the slews of both extractions: it
moves by -1.3 to +7.3 ps at the tile and is counted in the extraction and
timer terms above.

Hold at FF
----------

The flow is slightly optimistic in hold. The worst endpoints are scan
inputs at the tile and input and scan paths at the top.

==================  ===========  ================  ==========  ================
Term                Tile, named  Tile, spread      Top, named  Top, spread
==================  ===========  ================  ==========  ================
Liberty             0.00         0.00              0.00        0.00
Constraints         0.00         0.00              -0.53       -0.53 to 0.00
Extraction C        +0.66        -0.22 to +0.68    +0.78       -0.01 to +1.14
Extraction R        +0.36        -0.10 to +0.36    +0.72       -0.21 to +0.72
Timer               -0.01        -0.04 to +0.03    -0.01       -0.04 to 0.00
Gap                 +1.02        -0.36 to +1.02    +0.96       +0.09 to +1.16
==================  ===========  ================  ==========  ================

Sign-off reads +5.44 ps at the tile and +16.63 ps at the top, and the flow
+6.45 and +16.93 ps on the same endpoints. The flow's own worst hold at the
top is +13.29 ps, at an endpoint outside sign-off's worst 20.

Margins
-------

A repair that closes the flow at a margin ``M`` leaves every endpoint at
``M`` less the flow's optimism in sign-off. The margin must therefore cover
the largest optimism. To cover a path on which the terms combine worse than
on any of the 20, the margin is taken as the sum of each term's largest
optimism over the 20, rounded up to a whole picosecond.

=========================  ================================  ==========  ============
Level and check            Largest optimism by term (ps)     Sum (ps)    Margin (ps)
=========================  ================================  ==========  ============
Tile, setup at SS          R 2.82                            2.82        3
Top, setup at SS           C 2.37, R 5.59, timer 0.07        8.03        9
Tile, hold at FF           C 0.68, R 0.36, timer 0.03        1.07        2
Top, hold at FF            C 1.14, R 0.72                    1.86        2
=========================  ================================  ==========  ============

At the tile, ``SETUP_SLACK_MARGIN = 5`` in ``flow/tile/config.mk`` covers
the 3 ps. The flow is pessimistic on every one of the 20 endpoints by 9.6
to 19.5 ps, so a tile closed at 5 ps in the flow reads at least 14.6 ps in
sign-off on paths of this kind, and 19.7 ps on average. At the top,
``SETUP_SLACK_MARGIN = 5`` in ``flow/fabric/config.mk`` (read by the ECO's
repair too) does not cover the 9 ps that the paths from the tiles' link
outputs need, and should be raised to 9. The hold margins of both levels
(6 ps and 18 ps) are set for the top's flat timing and port budgets, and
already cover the 2 ps that correlation needs.

The terms come from the wires, not from the period, so they carry over to
1017.25 ps as long as the paths are of the same kind. Run
``make timing-correlation`` again on the new grade's layouts (for example
``TILE=build/tile983 CORRELATION_tile_SIGNOFF=`` its sign-off folder), since
new critical paths can bring other nets.

Settings that remove a term
---------------------------

No setting of the flow's extraction that was tried reproduces sign-off's
capacitance net by net. The rules file and the via resistances are
already the same, so the term comes from the extractor itself. It is
removed only if the flow's final timing reads an extraction by OpenROAD's
extractor, as sign-off's does: ``extract_parasitics -ext_model_file
$RCX_RULES`` in OpenROAD with the cut resistances of ``setRC.tcl``,
written with ``write_spef`` and read in place of the flow's own. That is a
change of ``flow/tile/parasitics.tcl`` and ``flow/fabric/stage.tcl`` and
of the tool that runs them, and is left to the flow's owner. The repairs
inside the flow would still see the flow's extraction, so the margins above
stay.

The timer term is the layout tool's model of two inputs on one net
switching together. It is pessimistic and needs no margin. The setting
that turns it off is the layout tool's own and belongs in ``tools/``.

Run by hand
-----------

These sessions were run once while the cases were set up, and are not part
of the make target:

* The flow's extraction with other settings on the tile, worst setup in ps
  against +20.02 with the flow's own: older versions of the extractor
  +20.94, a context of one layer (``-context_depth 1``) +29.94, a coupling
  reach of one track (``-cc_model 1``) +36.57, resistance from the LEF
  +16.17. The one-track reach comes near sign-off's +36.94 in total
  (capacitance 1.6% over sign-off's), but its median net still holds 8%
  more, so it was not taken as a fix.
* The path from ``u_live_plane.g_column[0].g_bit[367]`` to endpoint 9 in
  both timers on sign-off's SPEF: +50.37 ps in OpenROAD, +41.95 ps in the
  layout tool, and +50.33 ps in the layout tool with its joint-input model
  off.

Checks of the script itself: a case whose capacitance comes from a SPEF
of another design stops (``1752 nets take the capacitance of 6_final.spef,
21782 not found there``, ``FAIL  the two SPEF files do not hold the same
nets``), and the summary stops on a missing case (``FAIL  cannot read
build/correlation/fail/signoff.setup.tsv``).

Not done
--------

* The shift mode, the TT corner and setup at FF were not correlated.
* The flat timing of the whole fabric (``scripts/flat_timing.*``, +10.1 ps
  on the same ECO path) was not run again. It reads the flow's SPEF files
  and so carries the same extraction term.
* Only sign-off's 20 worst endpoints of each level and check were split.
  The flow's own worst 20 overlap them in 12 (tile setup), 13 (top setup
  and hold) and 19 (tile hold) endpoints.
* The margins were derived, not tried in a repair. The 1017.25 ps layouts
  were not timed.
* The layout tool reads worse hold than OpenROAD at some top-level
  endpoints outside the 20 (+12.77 against +16.10 ps worst on the same
  inputs), which was not traced.

``make timing-correlation`` took 8 minutes with two sessions of 4 threads
at a time.
