Tile grid at 983.04 MHz: the area of the denser M5 straps
==========================================================

The grade's tile fills more of its core with M5 straps 3.0 um apart than
with straps 4.0 um apart (finding G5 in ``doc/design_review.rst``). To find
out why, the tile was laid out from release 1.5's grade netlist
(``build/tile983/synth/efpga_tile.v``, copied into each build folder so
that synthesis was skipped) with the settings of
``flow/tile/config_983.mk``, once with ``TILE_M5_PITCH`` at 4.0 and once
at 3.0, and nothing else changed. Every layout ran ``make final-tile`` on 4
threads with its own build folder and ``TILE_CONFIG``, and all but the two
of the spare cells' table below had the scan stitch as the only hook after
the first global placement. The
flow is deterministic. The 3.0 um layout reproduced release 1.5's
``6_final.def`` and ``6_final.v`` byte for byte, and ``PNR_SEED`` 2 gave both
layouts the same cells and slacks, because the flow starts global
placement with every cell at the centre of its region.

``scripts/grid_cost.tcl`` writes each stage's cells, routed wires by layer
and net, the routing tracks that the grid covers, the straps and the
placement regions, and ``scripts/grid_cost.py`` compares the layouts. The
tables below are its output, cut to the rows that matter.

===========================  ================  ================
Layout (one netlist)         M5 straps 4.0 um  M5 straps 3.0 um
===========================  ================  ================
routed cells in the core     57.68%            58.49%
cells at ``6_final``         23,761            24,362
setup / hold, flow's final   +16.9 / +7.5 ps   +15.7 / +4.8 ps
===========================  ================  ================

Where the area is added
-----------------------

Almost all of the 49 um2 (0.81 points) is added by the repair behind the
clock tree. Area change by step, in um2, fillers left out:

================================  =======  =======  ==========
Step                              4.0 um   3.0 um   Difference
================================  =======  =======  ==========
global placement and its repair   +88.5    +96.6    +8.1
clock tree and its repair         +88.9    +137.5   +48.6
global route repair               +39.2    +30.6    -8.6
routed ECO                        -19.0    -18.2    +0.8
all steps                         +197.5   +246.5   +49.0
================================  =======  =======  ==========

Behind the clock tree, by class (cells added / removed, area in um2):

==============================  ===================  ===================
Class                           4.0 um               3.0 um
==============================  ===================  ===================
rebuilt logic                   267 / 0, +28.1       1,163 / 0, +112.9
synthesis cells it replaced     0 / 522, -37.8       0 / 955, -87.1
setup buffers                   561 / 408, +10.8     660 / 408, +18.1
hold buffers                    485 / 0, +41.3       522 / 0, +44.6
clock tree                      308 / 0, +51.7       346 / 0, +54.0
resized cells                   1,580, -5.2          2,379, -4.8
==============================  ===================  ===================

Rebuilt logic accounts for 35 um2 of the difference, setup buffers for 7,
hold buffers for 3 and the clock tree for 2. The repair at global route
added no rebuilt logic in the 3.0 um layout and 10 um2 of it in the 4.0 um
layout, and the routed ECO sized both about equally. The repair behind the
clock tree started from a worse placement: setup at -32.5 ps with 39
failing ends at 3.0 um, against -12.0 ps and 5 ends at 4.0 um.

Placement
---------

The two layouts part in global placement. Its routability check looks at
the global router's estimate of the placement twice. At 4.0 um both looks
left the target density at 0.62. At 3.0 um the second look swelled the
cells and raised the target density to 0.673, which spread them out:

==================================  ========  ========
Figure                              4.0 um    3.0 um
==================================  ========  ========
target density after the check      0.62      0.673
half-perimeter wire, placed         113,699   121,311
setup after placement (fabric_clk)  +31.3 ps  +1.9 ps
setup, start of the tree's repair   -12.0 ps  -32.5 ps
==================================  ========  ========

The extra cells land where the swollen placement stretched the paths. Of
the 49 um2, 25 um2 stand in the switch network's band across the middle
of the tile, 18 um2 in the four cluster strips of
``flow/tile/guides.tcl`` and 4 um2 in the link registers' boxes. In 5 um
bins, the routed 3.0 um layout holds 15 bins above 70% and one above 80%
(0.821), against 7 and none (0.748) at 4.0 um.

Measured against the straps, the extra area spreads evenly. Cell area
over the room within a band of distance from the nearest M5 strap pair,
at ``3_place`` and ``6_final``:

==================  ===============  ===============
Distance            4.0 um           3.0 um
==================  ===============  ===============
0 to 0.3 um         0.509 / 0.523    0.532 / 0.555
0.3 to 0.6 um       0.556 / 0.575    0.563 / 0.587
0.6 to 0.9 um       0.562 / 0.582    0.565 / 0.592
0.9 to 1.2 um       0.575 / 0.590    0.576 / 0.599
1.2 to 1.5 um       0.568 / 0.586    0.570 / 0.597
==================  ===============  ===============

Global placement puts as much area under a strap pair as elsewhere
(0.55 at 3.0 um). Detailed placement leaves the 0.3 um under a pair about
8% emptier in both grids. The 3.0 um grid, with 33 pairs against 25, has
about 4.8 um more of the core's width in such strips, a small effect
beside the swelling.

Wires and tracks
----------------

Each M2 rail meets each M5 strap of its supply in a via stack. The stack's
M3 pads (0.198 um wide) span the strap, so a wire on any of the seven M3
tracks under a strap is cut every 0.54 um. Its M4 pads (0.216 um) each
touch two M4 tracks for a quarter of a micron. Track length that a wire of
the layer's width cannot use, at the floorplan:

=====  ==========================  ==========================
Layer  4.0 um                      3.0 um
=====  ==========================  ==========================
M3     2,768 um, 350 tracks cut    3,654 um, 462 tracks cut
       to runs under 1.08 um       to runs under 1.08 um
       (12.7%)                     (16.8%)
M4     2,798 um (2.2%)             3,694 um (2.9%)
M5     18,236 um (14.5%)           22,126 um (17.6%)
=====  ==========================  ==========================

The global router counts these shapes in its capacity, and the routes
that it then makes are no longer:

=======================================  ==========  ==========
Figure                                   4.0 um      3.0 um
=======================================  ==========  ==========
global route capacity, M3                201,242     196,773
global route capacity, M4                181,174     177,242
global route capacity, M5                141,542     133,334
global route usage, M3                   46.5%       50.1%
global route usage, M4                   35.8%       37.7%
global route usage, M5                   43.7%       46.8%
global route wire                        225,097 um  232,414 um
routed wire at ``5_route``, M2           25,993 um   27,041 um
routed wire at ``5_route``, M3           49,746 um   51,282 um
routed wire at ``5_route``, M4           35,215 um   36,637 um
routed wire at ``5_route``, M5           40,217 um   41,662 um
routed wire at ``5_route``, M6           23,431 um   23,873 um
routed wire over pin box half-perimeter  1.298       1.278
nets routed over twice their pin box     193         133
=======================================  ==========  ==========

Detours count nets whose pin box is 2 um or more. At ``5_route``, the
3.0 um layout's wire grows 3.4% with its pin boxes (5.0%), on every layer
alike, and it has fewer detours than the 4.0 um layout, not more. The
straps cost wire only through the placement.

Spread between layouts
----------------------

One pair of layouts shows one draw of the swelling. The pair was therefore
laid out again at seven values of ``PLACE_DENSITY`` around the grade's
0.62, and once with the pins of both grids placed clear of the straps of
both (a copy of the pin script, so that only the grid differed):

==========================  =============  =============  ==========
Layout                      4.0 um         3.0 um         Difference
==========================  =============  =============  ==========
density 0.605               58.11%         58.04% (s)     -0.07
density 0.61                58.15%         58.39% (s)     +0.24
density 0.615               58.01% (s)     58.12%         +0.11
density 0.62, the grade's   57.68%         58.49% (s)     +0.81
density 0.625               57.93%         58.17%         +0.24
density 0.63                57.91%         57.81%         -0.10
density 0.635               58.36% (s)     58.27% (s)     -0.09
density 0.62, same pins     57.78%         58.02%         +0.24
mean                        57.99%         58.16%         +0.17
==========================  =============  =============  ==========

(s) marks the layouts whose routability check swelled the cells. It did so
in four of eight at 3.0 um and two of eight at 4.0 um, and it cost 0.26
and 0.27 points: 58.19% against 57.93% at 4.0 um, 58.30% against 58.03%
at 3.0 um. Without it the grid costs about 0.1 point. The pair of 0.81
points, which is the grade's own layout against a 4.0 um layout, is one
draw in which the 3.0 um layout swelled and the 4.0 um layout did not.
The earlier layouts behind the 0.78 points of ``doc/floorplan.rst`` were
not kept, so whether they swelled is not known. With the swelling in the
flow, the grade's tile averages about 58.0% at 4.0 um too, so no grid
alone takes it under the release's 58%.

What was tried
--------------

**Narrower via stacks.** ``flow/tile/pdn.tcl`` takes ``TILE_STACK_COLUMNS``,
which caps the cut columns of the vias from M2 to M5 (OpenROAD's
``add_pdn_connect -max_columns``). Unset, the grid is unchanged: release
1.4's tile floorplan, rebuilt in its own folder with the new script, is
byte-identical to ``build/tile``'s (``2_4_floorplan_pdn.odb`` and
``2_floorplan.odb``), and so is the grade's. With two columns the M3 pads
shrink to 0.054 and 0.080 um, the 3.0 um grid cuts 242 M3 tracks (fewer
than the 4.0 um grid's 350) and the global router gains 6.9% of M3. The
tile came out at 58.17% (swollen), 57.94% and 57.81% at densities 0.62,
0.615 and 0.625, and with one column at 58.28% (swollen), 58.13% and
57.87%. The swelling still came at 0.62, and the narrower stacks fail the
grid: at the grade's virus power (9.59 mW) the VSS rails rose to 2.208 mV,
three windows above 2.10 mV in the middle band.

**No routability swelling.** With ``GPL_ROUTABILITY_DRIVEN = 0`` global
placement spreads by density and timing alone. The grid then costs
nothing:

======================  ==========  ==========
Density                 4.0 um      3.0 um
======================  ==========  ==========
0.615                               57.47%
0.62                    57.60%      57.60%
0.625                               57.55%
0.63                    57.61%      57.50%
======================  ==========  ==========

Global route then ends with 14 to 48 gcell edges over their adjusted
capacity (one or two with the swelling), all with free tracks, which the flow's global route target
accepts, and detailed routing and the routed ECO are clean. But the
switch-network band is no longer spread: at 3.0 um and 0.62 the VSS rails
of the middle band rose to 2.233 mV with five hot windows at 9.02 mW. The
swelling had been holding the band's repeaters apart.

**No swelling, and room for the middle band.** Without the swelling, the
hot windows follow how densely the band's repeaters come out, so each
layout below was checked at the grade's virus power:

=================  =========  ==========  ==================  ===========
Layout             Routed     Power, TT   Worst node          Hot windows
                   cells                  VDD / VSS
=================  =========  ==========  ==================  ===========
3.0 um, 0.575      57.53%     9.11 mW     2.076 / 2.176 mV    2 (VSS)
3.0 um, 0.58       57.71%     9.10 mW     1.693 / 1.607 mV    0
3.0 um, 0.585      57.81%     8.88 mW     1.518 / 1.729 mV    0
3.0 um, 0.60       57.55%     8.89 mW     2.234 / 2.395 mV    4
3.0 um, 0.62       57.60%     9.02 mW     1.463 / 2.233 mV    5 (VSS)
2.5 um, 0.615      57.51%     8.98 mW     1.589 / 1.639 mV    0
2.5 um, 0.62       57.49%     9.12 mW     1.348 / 1.393 mV    0
2.5 um, 0.63       57.56%     9.02 mW     1.825 / 1.714 mV    0
=================  =========  ==========  ==================  ===========

Every hot window lies in the middle band (y from 27.0 to 37.8 um), at
repeaters that repair added, and no clock cell came near the grade's
15.75 mV (2.53 mV at most). At 3.0 um two of five densities pass, and not
in order of density, so a pass there is a draw. M5 straps 2.5 um apart pass
at all three densities, 0.28 mV under the threshold at worst, and cost no
area: their straps take 20% of M5, and the global router's M5 capacity
falls to 124,478 (usage 44.0%). Global route at 2.5 um ends with 31 to 39
gcell edges over their adjusted capacity, all with free tracks, and
detailed routing and the routed ECO are clean.

The power and drop figures come from ``signoff run`` with ``--only
power,ir`` on a copy of ``signoff/tile_983.toml`` whose files name each
layout, read by ``scripts/hot_spots.py`` with the grade's tile clock
threshold of 2.25%. The same copies with ``--only timing`` passed all 8
checks of the group on the 3.0 um layout at 0.58 and the 2.5 um layout at
0.62:

=================================  ============  ============  ===============
Figure                             2.5 um, 0.62  3.0 um, 0.58  release 1.5's
                                                               grade tile
=================================  ============  ============  ===============
setup slack, sign-off              +27.2 ps      +29.0 ps      +27.9 ps
hold slack, sign-off               +4.1 ps       +5.8 ps       +4.7 ps
setup / hold, flow's final         +13.1 / +6.1  +20.9 / +6.2  +15.7 / +4.8
pins moved (release 1.5's tile)    85 of 241     none          none
=================================  ============  ============  ===============

Both layouts also passed ``--only layout`` (placement, grid, routing,
power and IR; antenna and macros not applicable) and ``--only decks``
(DRC on 36 of the die's 77 windows, and LVS traced to the cells' pins),
and the floorplan check on ``6_final``.

**With the spare cells.** ``flow/tile/config_983.mk`` now adds spare
cells after the first global placement. A layout with its settings as they
stand, and one with ``GPL_ROUTABILITY_DRIVEN = 0`` and ``TILE_M5_PITCH =
2.5`` added, were made the same way:

=================================  =================  =================
Figure, with spare cells           as configured      2.5 um, no
                                   (3.0 um)           swelling
=================================  =================  =================
routability check                  swelled, 0.676     off
routed cells in the core           58.05%             57.71%
worst node VDD / VSS               not run            2.025 / 1.609 mV
hot windows, hot clock cells       not run            0, 0 of 396
power on the virus, TT             not run            8.96 mW
setup / hold, sign-off             not run            +33.3 / +1.4 ps
setup / hold, flow's final         +19.4 / +5.9 ps    +20.7 / +1.2 ps
=================================  =================  =================

The second layout's hold at FF (on ``cfg_clk``) is below the 4 ps that
``ECO_HOLD_LEAST`` asks for. The routed ECO judged hold at +4.8 ps before
its recovery, which it kept at a 30 ps margin, and ``flow/tile/eco.tcl``
does not judge hold again after the recovery, so the recovery took it to
+1.2 ps. The VDD node stands 0.075 mV under the hot-spot threshold.

Outcome
-------

The area of the denser straps is not in the straps. It is the placer's
routability swelling, which the 3.0 um grid's smaller M3, M4 and M5
capacity draws about twice as often, and which costs about 0.27 points
each time. Without the swelling the 4.0, 3.0 and 2.5 um grids fill the
same share of the core, 57.47% to 57.81%. The via stacks are where the
capacity goes, but stacks narrow enough to matter break the drop limit,
so the cause cannot be removed in ``flow/tile/pdn.tcl``, and
``TILE_STACK_COLUMNS`` stays unset.

It can be removed in placement, and the grid must then hold the middle
band's drop by itself. The settings for ``flow/tile/config_983.mk`` are::

    export GPL_ROUTABILITY_DRIVEN = 0
    export TILE_M5_PITCH          = 2.5

with ``PLACE_DENSITY`` left at 0.62. The grade's layout then fills 57.49%
of its core without spare cells and 57.71% with them, with no hot window,
and sign-off setup of +27.2 and +33.3 ps against release 1.5's +27.9 ps.
Hold needs work first: with the spare cells the recovery of the routed ECO
left +1.4 ps in sign-off, and ``flow/tile/eco.tcl`` should judge hold
again after its recovery. The drop margins are thin on every grid tried
(0.075 mV with spare cells at 2.5 um). The 59.3% ceiling then rests on no
measured cost, and the release's 58% could return. The tile's pin script
keeps the M5 pins clear of the straps, so 85 pins move along their own
edges and layers, and the grade's top must be laid out again over the new
tile, as it must for any new tile layout. The grid table in
``doc/floorplan.rst`` would gain a 2.5 um row.

If the pins must stay, the same switch with ``PLACE_DENSITY`` at 0.58 and
the 3.0 um grid gave 57.71%, no hot window, +29.0 / +5.8 ps in sign-off
and a floorplan byte-identical to release 1.5's. Its neighbours at 0.575
and 0.60 ran hot, so that layout is one good draw and not a margin.

Reproducing the tables
----------------------

From the repository's root, for each layout's folder and stage::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=CONFIG OPENROAD_EXE=LAYOUT_TOOL NUM_CORES=4 \
      run RUN_SCRIPT=scripts/grid_cost.tcl GRID_COST_ODB=FOLDER/results/asap7/efpga_tile/base/STAGE.odb \
      GRID_COST_OUT=FOLDER/grid_cost/STAGE RUN_LOG_NAME_STEM=grid_cost_STAGE
    python3 scripts/grid_cost.py --run 4.0=FOLDER_40 --run 3.0=FOLDER_30
    python3 scripts/grid_cost.py --summary --run NAME=FOLDER ...

where the stages are ``2_floorplan``, ``3_3_place_gp``, ``3_place``,
``4_cts``, ``5_1_grt``, ``5_route`` and ``6_final``, and the layout tool is
the one that ``tools/tools.mk`` names. The comparison fails on a missing
stage, table or log figure (it was seen to fail on a detailed route log
without its M4 line).

Not checked
-----------

No layout of this record went through the whole sign-off; the groups
run are named above. The grade's top was not laid out over the 2.5 um
tile, so its ``frozen`` check and the tile's clock node at the top
(``doc/floorplan.rst`` budgets about 10.2 mW a tile) were not run on it.
Only the two layouts of the spare cells' table held spare cells, and
only the second had the drop and timing checks. The equivalence check, the bench, the mutants and the flat timing
with the top were not run on any new layout. The placer's swelling was
read from its log and seen in its results, but why a given look at the
routes swells the cells and another does not was not found, and the
routability mode's other options were not tried. ``PNR_SEED`` does not
vary the layouts, so the spread was drawn with ``PLACE_DENSITY``, which
also moves the mean. The figures at 4.0 um and with narrower stacks
carry no sign-off timing.
