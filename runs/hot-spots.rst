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
