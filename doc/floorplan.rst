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

The tile's grid has M1 and M2 rails under the rows and M5 and M6 straps.
Its supply pins are the M6 straps, on which the top's M7 straps land.
Signals route on M2 to M6.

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

Clocking
--------

Both clocks enter the top at its west edge and reach each tile at the
centre of its south edge. Inside the tile each tree starts at its clock pin
and feeds the clock gates of the planes and the ungated registers. The
top's tree balances its own registers to the tile's clock-pin latency as
the tile's timing view gives it, so that paths between the top and the
tiles see little skew.
