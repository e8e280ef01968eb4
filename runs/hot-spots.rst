Hot spots of the static drop
============================

``make hot-spots`` (``scripts/hot_spots.py``) lists the grid windows and
clock cells of each level above the thresholds that ``doc/floorplan.rst``
derives: a window above half its level's drop limit (2.1 mV in the tile's
5.4 um windows, 6.3 mV in the top's 10 um windows), and a clock cell whose
VDD drop and VSS rise together pass 1.85% of the supply in the tile and
0.95% in the top, where the slower clock path would use a quarter of the
8 ps hold uncertainty. A tile counts at the top as a clock cell at its pin
node's drop, because its own tree runs from that supply.

Before
------

On the layouts of ``runs/signoff-runs.rst`` (both levels over the
reordered chains, commit bee00ab) the finder gave::

    tile VDD    worst 2.97 mV, 20 windows above 2.10 mV
    tile VSS    worst 3.99 mV, 22 windows above 2.10 mV
    tile clock  worst cell 5.1 mV, none above 12.95 mV
    top VDD     worst 7.44 mV at u_tile_1, windows over every tile's pins
    top VSS     worst 7.61 mV at u_tile_6
    top clock   61 of 170 clock cells and 8 of 8 tiles above 6.65 mV

The tile's hot windows lie in the switch-network band across its middle
and along its south edge. The current of their rows runs along the M1 and
M2 rails to M5 straps 5.4 um apart, and in the third tile run's maps the
rails took 1.5 mV of the worst node's 2.63 mV and the vias from M2 to M6
about 0.9 mV. At the top, the M8 and M9 straps (1.6 um every 10 um) took
more than half of the drop, and the M6 of each tile from its centre to
the nearest M7 strap about a third, because the tile column pitch
(111.024 um) is no multiple of the 5.4 um M7 pitch.

Top
---

``flow/fabric/pdn.tcl`` now lays M9 3.2 um wide, M8 in pairs every 5 um
(1.5 um wide, since the kit allows M8 2 um at most), and M7 at a 24th of
the column pitch, with one pair straddling each tile's centre line. The M9
centres do not move, so the bump map is unchanged. A run of the power, IR,
grid, routing, slack, electrical and clock checks on the rebuilt top gave::

    SIGNOFF PARTIAL fabric (not signed off): 7 passed
    ir   0.54386 % (at most 1.8), 3.81 mV at u_tile_1 (191.595, 106.749)
         0.57029 % (at most 1.8), 3.99 mV at u_tile_3 (413.643, 106.365)

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
top drop, VDD / VSS                    7.44 / 7.61 mV  3.81 / 3.99 mV
hot grid windows                       every tile pin  0
hot clock cells                        61 of 170       0 of 157
tiles above the clock threshold        8 of 8          5 of 8 (7.44 mV
                                                       at most)
setup / hold, flow's final (ps)        +66.5 / +10.2   +68.9 / +9.9
setup / hold, sign-off (ps)            +66.6 / +6.3    +73.3 / +9.6
power on the virus                     73.51 mW        73.81 mW
=====================================  ==============  ==============

Five tiles stay above the top's clock threshold, by up to 0.8 mV. The
threshold counts the whole clock path at the cell's drop and the other
register of a check at none, so it is an upper bound.

Tile
----

The tile's hot windows were not cleared. Denser M5 straps shorten the
rails' path, and side builds from the same netlist gave:

=================  ===================  ======================================
M5 pitch           drop VDD / VSS       global route and repair
=================  ===================  ======================================
5.4 um (kept)      2.97 / 3.99 mV       clean; 591 + 217 hold buffers
4.5 um             not analysed         2 M4 edges two tracks over; 917 + 249
3.6 um             1.59 / 1.42 mV       3 M4 edges three tracks over; 901 + 234
2.7 um             1.34 / 1.40 mV       one M4 edge one track over
=================  ===================  ======================================

The via stacks of denser straps take M4 tracks in the switch-network band,
which is already short of them, and the new placement under the denser
grid needed about 300 more hold buffers, taking the routed utilisation
further over the floorplan check's ceiling. The tile's worst drop, 0.57%
against its 0.6% limit, is within sign-off, and its clock cells are far
below their threshold, so the 5.4 um pitch stays and the hot windows stay
listed as open.

Second round
------------

The tile's 42 hot windows were read again on the release 1.0 layout. The
analysis of that sign-off run was repeated in OpenROAD with one group of
layers at a resistance near zero, to see where the drop of the worst VSS
node (3.99 mV) sits:

===============================  =====================
Taken as ideal                   worst VSS node
===============================  =====================
nothing                          3.99 mV
M1 and M2 rails                  1.13 mV
vias from M2 to M5               2.19 mV
M5, V5 and M6                    3.79 mV
===============================  =====================

So the rails between the via stacks under the M5 straps carry the drop,
and the stacks next. Denser M5 straps shorten both. The first attempt at
3.6 um had overflowed global route, and this round found why it also cost
area: over the denser straps the tree builder made 478 clock buffers in
place of 309 and a tree 40 ps longer. Side builds from one netlist, each
routed and judged with an own estimate of the drop (the release run's cell
powers, and the mean power of its cells of the same kind for new cells):

=======================================  ===========  ===============  ======================
Tile grid, tree and M4 reserve           cells (um2)  drop VDD / VSS   hot windows VDD / VSS
=======================================  ===========  ===============  ======================
M5 5.4 um, skew 25 ps, 15% (release)     3,533        2.97 / 3.99 mV   20 / 22
M5 3.6 um, skew 25 ps, 15% (*)           3,561        1.82 / 1.72 mV   0 / 0
M5 3.6 um 0.12 um wide, 25 ps, 15%       3,514        2.53 / 3.04 mV   11 / 10
M5 3.6 um, skew 30 ps, 15%               3,516        2.17 / 2.60 mV   2 / 2
M5 3.6 um, skew 30 ps, 12%               3,516        1.42 / 1.47 mV   0 / 0
M5 4.5 um, skew 25 ps, 12%               3,535        2.34 / 2.50 mV   3 / 2
M5 4.5 um, skew 30 ps, 15%               3,508        2.13 / 1.67 mV   2 / 0
M5 4.5 um, skew 30 ps, 12% (kept)        3,505        1.58 / 1.55 mV   0 / 0
=======================================  ===========  ===============  ======================

The release laid its chains with the old step model, the row marked (*)
with the fitted one at 9 ps a step, and the others at 15 ps a step
(``runs/scan-hold.rst``). The M4 reserve changes only global route and
what repair does there, yet it moves the hot windows, because the
repeaters that repair adds in the band draw the worst currents.

Narrow straps gave the stacks too few cuts. At a skew bound of 30 ps the
tree stays at 329 buffers. Global route then left one edge a track over
the M4 capacity that its adjustments leave, with free tracks beside it
(GRT-9010); the build now accepts that case, and detailed routing left no
violation.

The sign-off run of the new tile (commit b74b5f9 and later, see
``runs/signoff-runs.rst``) gave:

=====================================  ==============  ==============
Tile figure                            release 1.0     now
=====================================  ==============  ==============
drop VDD / VSS                         2.97 / 3.99 mV  2.01 / 1.93 mV
                                       0.424 / 0.570%  0.287 / 0.275%
hot grid windows                       42              0
worst clock cell, VDD and VSS          5.1 mV          2.8 mV
power on the virus                     8.50 mW         8.30 mW
setup / hold at sign-off               +51.0 / +5.4 ps +51.3 / +6.3 ps
cells                                  3,533 um2       3,505 um2
=====================================  ==============  ==============

At the top, five tiles stood up to 0.74 mV above the clock threshold of
6.65 mV (VDD drop and VSS rise together at the tile's pin node). The
release's analysis repeated with groups of the top's layers near zero
resistance put the worst VDD node (3.77 mV) mostly on M8:

===============================  =====================
Taken as ideal                   worst VDD node
===============================  =====================
nothing                          3.77 mV
M8                               1.36 mV
M9 and V8                        2.36 mV
M8, M9 and V8                    1.16 mV
M7, V6 and V7                    2.17 mV
M6 (the tiles' pins)             1.66 mV
===============================  =====================

Moving the bump grid does not help much: the best offset of the 50 um grid
brings the farthest tile centre from 39.7 to 37.2 um of its nearest pad of
a supply. M8 and M9 carry no signals, so ``flow/fabric/pdn.tcl`` now lays
M8 at the kit's widest, 2 um in pairs every 6 um (from 1.5 um every 5 um),
and M9 3.9 um wide (from 3.2 um), with the 1 um spacing that the deck asks
of long wide wires on both. Built over the new tile, the top's sign-off run
gave:

=====================================  ==============  ==============
Top figure                             release 1.0     now
=====================================  ==============  ==============
drop VDD / VSS                         3.77 / 3.95 mV  3.30 / 3.21 mV
                                       0.539 / 0.564%  0.471 / 0.459%
worst tile, VDD drop and VSS rise      7.39 mV         6.40 mV
tiles above 6.65 mV                    5 of 8          0 of 8
worst clock cell of the top            5.37 mV         4.52 mV
=====================================  ==============  ==============

``make hot-spots`` on the two sign-off runs finds no hot spot at either
level.

Release 1.1 added the area recovery of the routed ECO in the tile and 18 ps
of hold margin in the top (``runs/signoff-runs.rst``). Its sign-off runs
give the tile 1.91 mV (VDD) and 1.82 mV (VSS) at the worst, the top 3.17
and 3.48 mV, the worst tile 6.12 mV and the top's worst clock cell 4.50 mV,
and ``make hot-spots`` again finds no hot spot at either level.
