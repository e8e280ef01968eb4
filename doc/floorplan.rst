Floorplan and clocking
======================

The floorplan follows the data flow. Frames enter at the west edge of the
fabric, run east along a spine between the two tile rows, and turn north
into the tiles at their south edges. Fabric links cross the channels
between neighbouring tiles, and the user I/O registers sit in a strip along
the north edge. The scripts in ``flow/tile/`` and ``flow/fabric/`` find
every object by query and derive every size below from the synthesised
netlist and the tile's abstract, so a change of ``W`` or of the RTL moves
the outlines without edits.

Tile
----

Outline
~~~~~~~

The tile is a rectangle 1.6 times as wide as it is tall, with its standard
cells at 54% of the core. ``flow/tile/floorplan.tcl`` reads the cell area
of the netlist, counting each flop at the size of its scan twin because the
flops are swapped after the floorplan, and sets

* core area = cell area / 0.54,
* core height = sqrt(core area / 1.6), core width = 1.6 x core height,

each rounded up to the placement grid, with a 1.08 um margin on every side
for the pins and the end caps.

=====================  ==================  ==================
Figure                 ``W`` = 64          ``W`` = 80
=====================  ==================  ==================
die                    96.606 x 60.480 um  101.142 x 63.180 um
aspect ratio           1.597               1.601
utilisation at the     53.9%               54.0%
floorplan
=====================  ==================  ==================

The outline is frozen with the RTL. Its die area of 6,390.15 um2 is a
sign-off goal on ``die_area_um2`` in ``signoff/tile.limits.toml``, bounded
from 6,330 to 6,400 um2, so a tile that grows past the frozen outline fails
sign-off. The check in
``scripts/check_floorplan.tcl`` holds the placed tile to the ratio and to
a utilisation from 53.5% to 58%, which leaves room for the buffers that
repair and the clock tree add after the floorplan.

Placement
~~~~~~~~~

The 128 frame bit lines are the widest nets of the tile: each runs north
from its input register at the south edge, with one load in every frame
slot. The configuration bit map puts each cluster's fields in one quarter
of the frame bits (see :doc:`plan`), so the four clusters stand side by
side from west to east, each in a strip with its own bit lines and its
configuration flops. The switch network sits in a band across the middle
of the tile, where its channel wires reach all four crossbars with the
shortest wires. Link input registers sit beside their own edge.

Pins
~~~~

==========  ========================================================
Edge        Pins
==========  ========================================================
south       frame bus, swap strobes, ``region_id``, resets, scan,
            ``link_*_s``, and the two clocks at the centre of the edge
north       ``link_in_n``, ``link_out_n``
east        ``link_in_e``, ``link_out_e``
west        ``link_in_w``, ``link_out_w``
==========  ========================================================

East pin k and west pin k share a y position and have opposite
directions, so ``link_out_e[k]`` of a tile faces ``link_in_w[k]`` of its
east neighbour across the channel.

Power
~~~~~

The tile's grid has M1 and M2 rails under the rows, M5 straps every 4.5 um
and M6 straps every 5.4 um, each a VDD and VSS pair. Its supply pins are
the M6 straps, on which the top's M7 straps land. Signals route on M2 to
M6.

Hot spots
^^^^^^^^^

Sign-off holds only the worst node of each rail to the limit. Run
``make hot-spots`` to see where the drop of sign-off's maps comes close to
it. ``scripts/hot_spots.py`` reads the maps of both levels and their
routed DEFs, lists the hot spots of the grid and of the clock tree for VDD
and VSS in ``build/checks_final/hot_spots/hot_spots.txt``, and fails when
it finds one.

A window of the grid is a hot spot when its worst node drops more than half
of the level's limit. In the tile a window is 5.4 um square, the pitch of
the M6 straps of each supply, so that one window is one mesh that a change
of the straps can reach. Past half the limit a window has used more than
it has left, and the next repair buffers or a denser placement there can
take it over.

A clock cell is a buffer, inverter or clock gate with an input and an
output on the clock nets that the routed DEF marks. It is a hot spot when
the VDD drop and the VSS rise at its pins, added because its delay follows
the voltage between the rails, would slow the clock path through it by
more than a quarter of the hold uncertainty or a quarter of the worst
setup slack. The whole path from the clock pin to the registers counts at
the cell's own drop and the other register of the check at none, since the
two registers of a check can part at the root of the tree and the cells of
a hot row share its drop. The hold uncertainty is the margin for what the
timing runs do not model, and the drop on the clock is one such effect
beside crosstalk on the clock nets and the difference between the flow's
extraction and sign-off's, so the drop is given a quarter of it. The setup
slack is shared the same way.

The delay change comes from ngspice runs of the kit's extracted BUFx4f
and BUFx12f netlists (LVT), with the kit's BSIM-CMG models of each corner,
driven through two kit inverters into 8 fF and 20 fF, at the nominal
supply and at 2 to 20 mV below it. The two buffers agree within 0.01:

=============  =========  ============  ==============================
Corner         Supply     Delay         Delay change for each 1% of
                                        supply lost
=============  =========  ============  ==============================
SS, 100 C      0.63 V     27.2-27.9 ps  1.22 to 1.29%
TT, 25 C       0.70 V     19.0-19.1 ps  1.03 to 1.10%
FF, 0 C        0.77 V     14.2-14.5 ps  0.79 to 0.83%
=============  =========  ============  ==============================

Hold is checked at FF, where the delay grows 0.8% for each 1% of supply
lost, and setup at SS, where it grows 1.25%. A static drop follows the
load current, which follows the supply, so its share of the supply is
taken as the same at FF and SS as in sign-off's typical analysis. The
tile's clock insertion is taken from cfg_clk, the slower of its two trees,
in ``runs/tile-routing.rst`` (133 ps at FF, 230 ps at SS), and its setup
slack from its sign-off run of release 1.1 in ``runs/signoff.csv``
(36.9 ps). The tile's thresholds are:

============  ====================================  ==================
Hot spot      Threshold                             In mV at 0.7 V
============  ====================================  ==================
grid window   0.6% / 2 = 0.3% on one rail           2.1
clock, hold   2 ps / (0.8 x 133 ps) = 1.88%         13.2
clock, setup  9.2 ps / (1.25 x 230 ps) = 3.2%       22
============  ====================================  ==================

Hold sets the clock threshold of the tile. Rounded down, it is 1.85%
(13.0 mV) of VDD drop and VSS rise together.

With M5 straps 5.4 um apart, the tile of release 1.0 held 20 hot windows
on VDD and 22 on VSS, the worst at 2.97 and 3.99 mV, in the switch-network
band across the middle and along the south edge. Their worst cells are
repeaters that repair added (``rebuffer`` cells), and the current of their
rows runs along the M1 and M2 rails to the via stacks under the M5 straps.
The rails carry most of that drop: with M1 and M2 taken as ideal, the worst
VSS node of that run falls from 3.99 to 1.13 mV, with the vias from M2 to M5
ideal to 2.19 mV, and with M5 and M6 ideal only to 3.79 mV. The M5 straps
therefore stand 4.5 um apart, which shortens the rails' runs to the stacks
by a sixth. On the tile of release 1.1 (``runs/signoff-runs.rst``) no
window is hot, the worst at 1.91 mV (VDD) and 1.82 mV (VSS), and the worst
clock cell is at 2.8 mV, a fifth of its threshold (``runs/hot-spots.rst``).

Top level
---------

==============  ==================================================
Region          Contents
==============  ==================================================
west strip      controller, register port, swap controller, reset
                synchronisers, clock and reset entry, 30 um wide
tile array      4 columns x 2 rows, north row in R0, south row in
                MX, so that both rows' south edges face the spine
spine channel   frame bus, sequencers and identifier copies beside
                each tile, clock trunks, south links
column          east and west links between columns
channels
north strip     user I/O registers
==============  ==================================================

No channel between tiles may be wider than 10 um, because fabric area
counts eight times in die cost. ``flow/fabric/tiles.tcl`` aims each
channel just under 10 um, since the macro placer snaps each tile to the
routing tracks, and stops with an error if a channel comes out wider.

At ``W`` = 64 the top measured 448.1 x 140.9 um with column channels of
9.86 to 9.91 um and a spine of 9.72 um. At ``W`` = 80 the same scripts
give 466.2 x 146.3 um.

The mirror keeps x, so an upper ``link_out_s[i]`` faces the lower tile's
``link_out_s[i]``. Each south link jogs one pin pitch in the spine channel
to reach its partner.

Power and bumps
~~~~~~~~~~~~~~~

The top's grid adds M7 straps that land on the tiles' M6 straps, M8, and
M9 under the bumps. The bumps form one 50 um grid over the whole fabric
with VDD and VSS alternating as a checkerboard. ``flow/fabric/bumps.tcl``
searches the grid's offset so that every tile has a bump of each supply
fully above it, and writes each bump as source points on the M9 straps
under its pad for the IR analysis.

The static drop limit of 3% at 1.25 times the virus power is 2.4% at the
virus power. The drops of the two levels add, so it is shared as 0.6% for
the tile, fed at its M6 pins, and 1.8% for the top, fed at the bumps.

Hot spots
^^^^^^^^^

The top's hot spots follow the tile's definitions (see the tile's Power
section). A window is 10 um square, the pitch of the M9 straps of each
supply. The top balances its registers to the tiles' registers, so
its clock insertion is that of the whole fabric, 255 ps at FF and 405 ps
at SS on cfg_clk (the mean register arrival in the clock report,
``fabric_clocks_6_final.txt``, of the layout of the top's second sign-off
run). Its setup slack after the threshold recovery is 35.2 ps
(``runs/signoff.csv``).

============  ====================================  ==================
Hot spot      Threshold                             In mV at 0.7 V
============  ====================================  ==================
grid window   1.8% / 2 = 0.9% on one rail           6.3
clock, hold   2 ps / (0.8 x 255 ps) = 0.98%         6.9
clock, setup  8.8 ps / (1.25 x 405 ps) = 1.7%       12
============  ====================================  ==================

Rounded down, the clock threshold of the top is 0.95% (6.65 mV) of VDD
drop and VSS rise together. The top's map gives each tile one node at its
pins. A tile is listed beside the clock cells at that node's drop, because
its own tree runs from that supply.

On the top of the second sign-off run in ``runs/signoff-runs.rst`` every
tile's pins were a hot spot, the worst in columns 1 and 2, and 85 of 225
clock cells of the north strip and the spine passed 6.65 mV. The
analysis draws each tile's current at the middle of each of its twelve M6
pin straps, so the M6 between that point and the nearest M7 strap of the
supply carried a third of the top's current-weighted drop, and M8 and M9
more than half. The top's M9 straps are therefore 3.2 um wide, its M8
straps come in pairs every 5 um, and its M7 straps stand at a 24th of the
tile column pitch with one pair straddling each tile's centre line. That
halved the top's drop, to 3.81 mV on VDD and 3.99 mV on VSS, and left no
hot window and no hot clock cell, but five tiles up to 0.8 mV above the
clock threshold. The current then ran from the tiles' centres along M8 to
the M9 straps under the pads, and M8 carried about two thirds of the drop
(the analysis repeated with M8 at a resistance near zero fell from 3.77 to
1.36 mV). M8 is therefore at its widest, 2 um every 6 um for each pair,
and M9 3.9 um wide. On the top of release 1.1 (``runs/signoff-runs.rst``)
the drop is 3.17 mV on VDD and 3.48 mV on VSS, the worst tile stands at
6.12 mV, and no window, clock cell or tile is a hot spot
(``runs/hot-spots.rst``).

Tile grid and utilisation at 983.04 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade's tile draws 9.3 to 10.2 mW on the virus at TT, against release
1.4's 7.96 mW, because the clock is 14% faster and the grade's layouts
carry more SLVT and more repair buffers. On release 1.4's grid (M5 straps
every 4.5 um) and at 4.0 um, the switch-network band across the middle of
the tile and the rows along the south edge held windows of 2.2 to 3.1 mV,
above the grid threshold of 2.1 mV. As in release 1.0, the current of the
band's repeaters runs along the M1 and M2 rails to the via stacks under
the M5 straps, and the drop follows the rails' run between stacks and the
stacks' cuts. The rails cannot be widened, since the kit's M2 widths above
18 nm are 90 nm and more, which broke the router's rules in 4,333 places.
Release 1.5's grade therefore had M5 straps 3.0 um apart at the release's
width, 0.216 um. Narrower straps (0.12 um) at the same pitch left windows
of 2.7 and 3.1 mV.

======================  ==========  ==========  ===============  ==============
M5 straps               Power       Worst VDD   Worst VSS        Hot windows
======================  ==========  ==========  ===============  ==============
4.0 um, 0.216 um        9.31 mW     2.00 mV     2.76 mV          5
3.5 um, 0.216 um        9.70 mW     2.13 mV     2.11 mV          3
3.0 um, 0.120 um        9.53 mW     2.68 mV     3.09 mV          at least 4
3.0 um, 0.216 um        10.24 mW    1.64 mV     1.56 mV          0
======================  ==========  ==========  ===============  ==============

Those layouts filled 58.35% to 58.83% of the core with straps 3.0 um
apart, about 0.8 points more than at 4.0 um, and release 1.5 allowed the
grade 59.3%. The cause is not in the straps (``runs/tile-983-grid.rst``).
The placer's routability check swelled the cells in four of eight layouts
at 3.0 um and in two of eight at 4.0 um, because the via stacks under the
denser straps take more of the M3, M4 and M5 capacity that it estimates.
Each swelling spread the cells, cost setup that repair behind the clock
tree then bought back with area, and cost about 0.27 points of the core.
Without it the 4.0, 3.0 and 2.5 um grids fill the same share, 57.47% to
57.81%. Narrower via stacks remove the capacity loss but break the drop
limit, so the grid keeps them.

The grade therefore places by density and timing alone
(``GPL_ROUTABILITY_DRIVEN = 0`` in ``flow/tile/config_983.mk``). The
swelling had also spread the switch network's band, and without it the
band's rails drop more, so the M5 straps stand 2.5 um apart (20% of M5),
where the layouts at 3.0 um ran hot at three densities of five. The
tile's floorplan check holds the grade to the release's 58% again. Its
pin script keeps the M5 pins clear of the denser straps, so 85 of the
tile's 241 pins move along their own edges and layers against release
1.5's grade tile, and the top is laid out again over it (see
:doc:`integration`).

The top's grid at the grade (``runs/fabric-983.rst``) gives the worst
tile's clock node 6.45 mV at 9.44 mW a tile, in proportion to the tile's
power. Against the grade's top threshold of 7.0 mV (below), that is a
budget of about 10.2 mW of virus power a tile. The layout of ``make
routed-tile-983`` draws 9.74 mW in its power run.

Hot spots at 983.04 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The speed grade (see :doc:`plan`) keeps the rule and its definitions, and
takes its terms again from the layouts that release 1.6 hands off: the
grade's tile with spare cells and ECO 2's top. A grid window is hot above
half of its level's limit, as before. The clock terms use the insertion on
``cfg_clk``, the slower tree, from the clock reports of those layouts
(``clocks_6_final.txt`` of the tile, 111.0 ps at FF and 192.3 ps at SS;
``fabric_clocks_6_final.txt`` of the top, whose tree ECO 2 does not touch,
238.5 ps at FF and 380.3 ps at SS), and the setup slack of their sign-off
runs in ``make signoff`` at commit 61194ac: +33.4 ps for ``tile-983`` and
+40.4 ps for ``fabric-983-eco2``.

==========================  ============================================  ==================
Hot spot                    Threshold                                     In mV at 0.7 V
==========================  ============================================  ==================
tile, grid window           0.6% / 2 = 0.3% on one rail                   2.1
tile, clock, hold           2 ps / (0.8 x 111.0 ps) = 2.25%               15.8
tile, clock, setup          8.35 ps / (1.25 x 192.3 ps) = 3.5%             24.3
top, grid window            1.8% / 2 = 0.9% on one rail                   6.3
top, clock, hold            2 ps / (0.8 x 238.5 ps) = 1.05%               7.3
top, clock, setup           10.1 ps / (1.25 x 380.3 ps) = 2.1%            14.9
==========================  ============================================  ==================

Hold sets both clock thresholds. Rounded down to a step of 0.05%, they are
2.25% (15.75 mV) in the tile and 1.00% (7.0 mV) at the top, the values
that release 1.5 derived, where release 1.4 has 1.85% and 0.95%: the
grade's trees are shorter, so the same drop slows them by less. The setup
term falls below the hold term once the grade closes with less than about
22 ps of setup in the tile (0.0225 x 1.25 x 192.3 ps x 4) or 19 ps at the
top (0.0100 x 1.25 x 380.3 ps x 4), and the threshold must then be
derived again from that slack.

Clocking
--------

Both clocks enter the top at its west edge and reach each tile at the
centre of its south edge. Inside the tile each tree starts at its clock pin
and feeds the clock gates of the planes and the ungated registers. The
top's tree balances its own registers to the tile's clock-pin latency as
the tile's timing view gives it, so that paths between the top and the
tiles see little skew.

Spare cells
-----------

The 983.04 MHz grade carries spare cells at both levels, so that a later
fix to either layout changes the metal masks only. Release 1.4's layouts
have none. The spares are added in the hook after the first global
placement, ahead of the scan stitch, so that the spare flops join the
chains and the scan-enable tree like every other flop. From then on every
spare keeps its site, its master and its orientation to the final layout.

Each spare instance is named ``spare<NN>_<kind>_<i>``, with the cluster
number NN in two digits from 00, the kind and an index from 0 (for example
``spare03_nand2_1``). The tie nets of a cluster are ``spare<NN>_tie_lo``
and ``spare<NN>_tie_hi``. To use a gate in an ECO, you take it off the tie
nets, connect its inputs and its output, and leave the rest of the cluster
tied.

Cluster contents
~~~~~~~~~~~~~~~~

A cluster holds twelve gates and flops and the two tie cells that hold
their inputs. Every cell is LVT at the smallest size that the layout may
use, since the xp and x1p sizes are barred.

=======  ===========================  =====  ==========
Kind     Cell                         Count  Area, um2
=======  ===========================  =====  ==========
nand2    ``NAND2x1_ASAP7_75t_L``      2      0.175
nor2     ``NOR2x1_ASAP7_75t_L``       2      0.175
inv      ``INVx1_ASAP7_75t_L``        2      0.087
aoi22    ``AOI22x1_ASAP7_75t_L``      1      0.146
oai21    ``OAI21x1_ASAP7_75t_L``      1      0.117
ao21     ``AO21x1_ASAP7_75t_L``       1      0.087
xor2     ``XOR2x1_ASAP7_75t_L``       1      0.175
buf      ``BUFx2_ASAP7_75t_L``        1      0.073
flop     ``SDFHx1_ASAP7_75t_L``       1      0.365
tielo    ``TIELOx1_ASAP7_75t_L``      1      0.044
tiehi    ``TIEHIx1_ASAP7_75t_L``      1      0.044
total                                 14     1.487
=======  ===========================  =====  ==========

The inputs of the NOR2, OAI21, INV and BUF cells are tied high and those
of the other gates low, so that both tie cells have loads and every output
holds a level. Outputs are left open. Gates and tie cells are placed FIRM
and marked dont_touch, which holds them against repair and detailed
placement. The flop is placed FIRM but not marked dont_touch, because the
clock tree builder must move its clock pin to a leaf and the scan reorder
after the tree reconnects its scan pins. Its D is tied low and its SE is on
``scan_en``. It takes the clock of the scan flops that stand nearest the
cluster, from the clock port's net ahead of any clock gate, so the stitch
puts it into that clock's chains.

Checking the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_spares.tcl`` holds a placed layout of either level to its
plan. For the grade's tile, run ``make check-spares-tile-983``, with
``TILE_STAGE`` naming the stage as for the floorplan check (``3_place`` by
default). The check prints a ``check_spares: pass`` or
``check_spares: FAIL`` line for each item, and exits 1 on any miss and on a
layout or setting that it cannot read. It checks that:

* every spare name gives a planned cluster, and every cluster holds the
  planned count of each kind
* every master is of its kind, LVT and not barred
* each tie cell drives its own cluster's tie net
* every gate has its inputs on its cluster's tie nets and its output open,
  or has its output connected, when it is listed as used
* gates and tie cells are FIRM and dont_touch, and flops FIRM and not
  dont_touch
* every spare flop is clocked from a port, has D and SE connected, and lies
  on a chain that runs back to a ``scan_in`` port
* every spare cell stands on a row's sites in the row's orientation, on no
  fixed cell and on no other spare
* every placed standard cell with a signal pin in the level's area lies
  within the level's bound of the nearest cluster's centre

A cluster's centre is the mean of its cells' centres, and distances are
straight lines from a cell's centre. The check reads its plan from these
variables:

==================  ============================================  ==========
Variable            Meaning                                       Tile
==================  ============================================  ==========
``SPARE_LEVEL``     name of the level in the messages             ``tile``
``SPARE_AREA``      ``core`` for every placed standard cell of    ``core``
                    the core, ``outside_blocks`` for every one
                    outside the block instances
``SPARE_BOUND``     bound in um                                   20
``SPARE_CLUSTERS``  number of clusters, from 00                   8
``SPARE_MIX``       kind and count of each cell of a cluster      the table
                                                                  above
``SPARE_NO_FLOP``   clusters planned without the flop             none
==================  ============================================  ==========

``make test-check-spares-983`` runs the check on the placed tile with
cluster 05 removed (``tests/cases/spares_cluster_removed.tcl``), and
passes only when the check fails on the distance bound.

Tile
~~~~

The placement guides cut the tile's core into four column strips, one for
each logic cluster with its columns of both planes, and the switch
network's band cuts each strip into a south and a north half (see
Placement). A fix is cheapest with a spare in the same strip and half as
the logic it changes, because its new wires then neither cross the band of
channel wires nor run through another column's bit lines. A cluster at the
centre of each of these eight rectangles reaches every point of it within
half the rectangle's diagonal. With the core 98.982 um wide (W) and
61.020 um tall (H)::

    bound = 1/2 x sqrt((W / 4)^2 + (H / 2)^2)
          = 1/2 x sqrt(24.75^2 + 30.51^2) = 19.64 um

The tile's bound is therefore 20 um, and the cluster count follows from it.
Of the grids over the core, four columns by two rows is the smallest that
holds 20 um:

=======  ========  ==================  ===============
Grid     Clusters  Rectangle, um       Half diagonal
=======  ========  ==================  ===============
2 x 2    4         49.49 x 30.51       29.07 um
3 x 2    6         32.99 x 30.51       22.47 um
4 x 2    8         24.75 x 30.51       19.64 um
5 x 2    10        19.80 x 30.51       18.18 um
4 x 3    12        24.75 x 20.34       16.02 um
=======  ========  ==================  ===============

The grid and the bound are ``SPARE_GRID`` and ``SPARE_BOUND`` in
``flow/tile/config_983.mk``, whose ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
(``flow/spares/tile_place_hook.tcl``) runs the first global placement,
``flow/spares/tile_spares.tcl`` and then the scan stitch.
``tile_spares.tcl`` starts each cluster at the centre of its rectangle and
moves it toward the nearest of the fixed logic that a fix is most likely to
touch: the planes' write enables (the slot clock gates and the decode cells
that drive their enables), the frame index and valid registers, and the
swap control registers. It moves a cluster only as far as every corner of
its rectangle stays within the bound less one row (0.27 um), which is kept
for the spread of the cells about their target. The half diagonal leaves
0.36 um of the bound, so a cluster moves by at most 0.14 um and stands, in
effect, at the centre of its rectangle. The fixed logic belongs to no
placement guide, so it stands in the bands along the edges and across the
middle, at least 12 um above or below the nearest centre. No cluster stands
on it, and it lies within the bound of a cluster like every other cell of
the core.

The script then places the cells, largest first, each on the free sites of
a core row nearest the cluster's target, in the row's orientation and clear
of taps, blockages and the spares placed before it. It stops with an error
if a cluster's own centre leaves a corner of its rectangle beyond the
bound. Eight clusters of 14 cells take 11.90 um2, which is 0.20% of the
core's 6,039.9 um2, so the spares alone add 0.20 points to the routed
cells' share of the core.

Top level
~~~~~~~~~

The top's cells stand in long, narrow areas around the tiles, so its bound
follows from their widths and from the tile column pitch of 111.0 um, not
from the cell area. Where clusters stand on the middle line of an area
``w`` wide, ``p`` apart, the farthest row is sqrt((p/2)^2 + (w/2)^2) from
one. The spine and the north strip carry logic at every tile column. With a
cluster beside each column's sequencers and one where each channel crosses
the spine, clusters stand half a column pitch (55.5 um) apart, and the
farthest row of the spine is::

    sqrt(27.8^2 + 3.8^2) = 28.0 um

The top's bound is therefore 30 um, which leaves 2 um for the spread of a
cluster's own cells. In the west strip it asks for clusters at most
2 x sqrt(30^2 - 14.5^2) = 52.5 um apart. A channel segment between the
spine and an edge band is about 65 um long, and its middle stands 33.4 um
from the crossings, so each segment needs a cluster of its own. The bands
along the south and east edges are neither strip nor channel, but repair
places repeaters there (97 and 127 cells on release 1.5's grade), so the
bound holds there as well. The count then follows:

==============  ===========================  ========  ==========
Area            Rows, um                     Clusters  With flop
==============  ===========================  ========  ==========
west strip      29.0 wide, 146.3 high        6         6
spine           7.6 high, 436 long           9         4
north strip     7.0 high, 436 long           8         8
south band      1.1 high, 436 long           8         0
channels        7.8 wide, 146.3 high, three  6         0
east band       1.0 wide, 146.3 high         2         0
total                                        39        18
==============  ===========================  ========  ==========

``flow/spares/fabric_spares.tcl`` first puts clusters 00 to 07 at the
centre of the logic that they serve: the read data register of the register
port (``u_register_port.rdata_q``), the frame ingest registers, the CRC
registers, the swap controller and the sequencers of each tile column. It
then walks each area along its length in 1 um steps and tests the rows at
both edges and in the middle. Where a stretch is out of reach, it adds a
cluster at the stretch's centre, or one reach past its start if one cluster
cannot cover it. The walk aims 1 um short of the bound, and the script stops
with an error if any row is left beyond it. It lists every cluster with its
place and flop clock in ``spare_cells.txt`` in the reports folder.

Only the clusters in the west and north strips and beside the sequencers
(00 to 09 and 15 to 22) hold a flop, because the top's registers stand
there and a spare flop then joins a branch that the tree already has. Its
clock is that of the anchor's flops, or else of the eight scan flops
nearest the cluster. With a cfg_clk flop in the spine's other five clusters
as well, the cfg_clk tree's mean insertion at SS rose from 385 to 428 ps
and repair added 2,905 hold buffers instead of 1,983.

The first global placement, where the clusters are made, has no pins and
no port buffers, and the second one moves the west strip's logic about
15 um north, so the script makes clusters 08 and 09 at the ends of the
strip as well. In the final layout of the grade's top, ECO 2's mapping
measures cluster 00 11.8 um from ``rdata_q[2]`` (Manhattan, from the
register's origin to the mean of the cluster's cell origins).

The 18 clusters with a flop take 1.487 um2 each and the 21 without it
1.123 um2, 50.3 um2 in all, 3.8% of the top's own cell area of about
1,324 um2 (taps excluded). The specification's estimate of about 30
clusters and 36 um2 left out the edge bands, which take 10 of them. The
script counts the clusters from the first placement, so a change of the
placement can change the count, and the spare-cell check then fails on
the plan in ``flow/fabric/config_983.mk`` until that is set again. A
top laid out over an earlier build of the grade's tile made 38 clusters,
and the one over the final tile 39.

For the top, ``flow/fabric/config_983.mk`` sets ``SPARE_BOUND`` to 30,
``SPARE_CLUSTERS`` to 39 and ``SPARE_NO_FLOP`` to clusters 10 to 14 and 23
to 38, and ``make check-spares-fabric-983`` runs the check with
``SPARE_LEVEL=top`` and ``SPARE_AREA=outside_blocks`` on the final top
(``SPARES_FABRIC_DB`` names another stage). ``make
test-check-spares-fabric-983`` passes only when the check fails on the
distance bound with cluster 05 removed.

What the spares cost in area, leakage and timing against release 1.5's
grade is recorded in ``runs/tile-983.rst`` and ``runs/fabric-983.rst``. A
first layout of the top with spares, over release 1.5's grade tile, routed
its limiting class (a tile link into a user I/O register) at +28.0 ps, under
the 35 ps at which the threshold recovery gives LVT back, and kept 23.4% of
its cells SLVT. A layout with five more spare flops routed that class at
+48.5 ps and ended at 3.9%, so the SLVT share of the top can swing by that
much between layouts that differ in a few cells.
