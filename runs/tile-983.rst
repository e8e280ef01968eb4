Tile at 983.04 MHz
==================

The grade's tile (``tile-983``) is the released tile RTL laid out again at
a fabric period of 1017.25 ps, in the release's outline, with
``make routed-tile-983`` (``flow/grade.mk``, ``flow/tile/config_983.mk``).
Release 1.4's worst tile path keeps +36.9 ps in sign-off, so at the grade
it must gain about 108 ps (``doc/plan.rst``). The layouts below were laid
out on 8 threads, about two minutes each, and judged with the flow's
timing reports, ``make path-classes-tile`` (worst setup at SS and hold at
FF of each class of path, on the flow's extraction) and sign-off runs of
single groups (``--only timing``, ``--only power,ir``). Sign-off reads the
tile's setup about 10 to 17 ps better than the flow
(``runs/timing-correlation.rst``).

First trial: the release's flow
-------------------------------

The first trial took the release's flow as it stands, with the grade's
constraints, and synthesis at the grade's period. Synthesis gave 22,002
cells (release 21,544) and 33 um2 more area, and the floorplan script,
which sizes the outline from the synthesised area, drew a larger die
(101.628 x 63.450 um). In sign-off's timing the trial kept +35.5 ps setup
at SS and +7.2 ps hold at FF, so the 108 ps were taken by synthesis and
repair at the faster clock, not by layout alone: release 1.4's routed
ECO had given that slack back for power. The trial failed elsewhere::

    FAIL  goals   fail die_area_um2/max: 6448.3 (at most 6400)
    hot_spots: FAIL  tile VSS region of 2 windows, worst 2.300 mV (0.329%) at 84.73, 31.32 (rebuffer2137)
    hot_spots: FAIL  6 hot spots, windows and clock cells together

Its cells would have filled about 58.2% of the frozen core, and at the
grade's virus power (9.44 mW against release 1.4's 7.96 mW) release 1.4's
grid held six windows above half the tile's drop limit (2.10 mV).

Outline and area
----------------

The grade now keeps the release's outline (``TILE_DIE_SIZE``). In it, the
release's flow with synthesis at the grade's period filled 58.66% to 58.73%
of the core against the floorplan check's 58%. Two causes were found in
the logs:

- Synthesis at the grade's period added 458 cells and 33 um2 ahead of
  layout, most of which repair at the faster clock would have added anyway
  only on the paths that need it.
- The routed ECO's area and power recovery was never kept. It sizes about
  2,100 cells in one last step, lands a few ps below its margin, and is
  then taken back whole (one such try left +8.46 ps and saved 0.6% of the
  area). Probes of one routed layout at margins from 2 to 30 ps were all
  taken back but one (see "Routed recovery" below).

Synthesis therefore maps the grade's tile against the release's
constraints, and layout closes the grade from that netlist (its
synthesised netlist equals the release's). The routed ECO tries its
margins from 30 ps down and keeps the first recovery that the repair keeps,
then sizes up once more on the routed wires where less than 15 ps is left
(``ECO_RECOVER_SETUP``, ``ECO_SETUP_LEAST``). With M5 straps 4.0 um apart
this gave 57.59% and 57.97%, +21.9 ps setup and +5.5 ps hold in sign-off,
but the grid still held five hot windows (2.76 mV on VSS).

Grid
----

The drop follows the M1 and M2 rails' run between the via stacks under
the M5 straps. The kit's M2 widths jump from 18 to 90 nm, and 90 nm rails
left 4,333 routing violations, so the M5 straps moved closer.
``doc/floorplan.rst`` gives the table of pitches and widths. M5 straps
3.0 um apart at the release's width cleared every window, with the worst
node at 1.64 mV, but filled 58.35% to 58.83% of the core, about 0.8
points more than at 4.0 um. The grade's floorplan check therefore allows
59.3% (``TILE_UTILISATION_CEILING``), as derived in ``doc/floorplan.rst``.
A first derivation asked for 59%, and its review (G4 in
``doc/design_review.rst``) showed that figure to be fitted to the worst
run; 59.3% adds the measured spread between runs.

Routed recovery
---------------

The routed ECO gives back size and threshold with ``repair_timing
-recover_power 100`` at a setup margin. The repair times its moves and its
result on one timer: the extraction of the routed wires that the stage
made before it, with each net of a changed cell kept on its old extracted
wires. The incremental global route plays no part. On release 1.5's
routed grade tile, ``make recovery-probe-tile-983``
(``scripts/recovery_probe.tcl``) at a margin of 26 ps gave the same table
to the last digit with and without ``global_route -start_incremental``,
and with the estimates made with and without the extraction rules. Its
finishing step sized 2,525 cells and landed at +21.08 ps, and the repair
was taken back (the log lines are in ``tools/logs/recovery_probe.txt``).

The landing below the margin is made inside the repair, by its finishing
step (row ``3f``), which sizes 2,200 to 2,600 cells at once. Each move is
judged against the slack that the step started from, so the paths through
several sized cells lose the sum of their moves. Starting from +28.1 ps,
the step landed 0.1 to 6.6 ps below margins of 30 to 19 ps, and the
repair took each result back whole, as it must when its own timer shows
less than the margin. At 18 ps it landed at +18.10 ps and was kept
(+18.09 ps at the row ``final``). The cause is in the repair's step and
not in the project's scripts, so the flow keeps trying its margins from 30
ps down (``ECO_RECOVER_SETUP``). Leaving out the repair's last-gasp moves
still ran the step (+22.85 ps at 26 ps), and limiting the repair to steps
of a few cells recovered nothing.

The slack that the kept recovery leaves is then lost on new wires. The
stage routes again every net of a changed cell (6,696 nets), and setup fell
from +18.09 to -0.2 ps, which the second sizing brought back to +15.7 ps.
Keeping the wires of the 1,893 cells whose sizes changed only their
threshold, whose pins are the same shapes in the kit's LEFs, routed 2,054
nets and gave -5.4 ps, so the stage still routes all of them. These
figures come from a copy of ``flow/tile/eco.tcl`` run on the same routed
tile, whose result was not written.

Result of release 1.5
---------------------

The layout of ``make routed-tile-983`` at commit dc1487c. Per class, in ps, on the flow's extraction:

==================================  ===============  ===============  ===========  ===========
Class                               Release 1.4      Grade            Release 1.4  Grade
                                    setup SS         setup SS         hold FF      hold FF
==================================  ===============  ===============  ===========  ===========
crossbar and LUT into a LUT flop    +20.0            +15.9            +21.5        +25.9
flop through a channel to link out  +26.2            +15.7            +48.8        +58.1
link in to its register             +87.2            +54.4            +10.1        +12.5
swap strobes and fabric reset       +171.5           +119.1           +14.8        +21.6
shadow to live plane (bound)        +941.6           +852.6           +6.5         +5.8
frame ports on cfg_clk              +388.4           +360.6           +16.4        +13.6
==================================  ===============  ===============  ===========  ===========

=====================================  ============  ============
Figure                                 Release 1.4   Grade
=====================================  ============  ============
cells, routed                          23,351        23,568
SLVT share                             2.6%          5.5%
routed cells in the core               57.68%        58.49%
setup at SS, flow                      +20.0 ps      +15.7 ps
hold at FF, flow                       +6.5 ps       +4.8 ps
=====================================  ============  ============

Global route ends with one edge one track over its adjusted capacity,
with free tracks, and detailed routing is clean. The tile's pin script
keeps its M5 pins clear of the M5 straps, so 54 of the pins on the north
and south edges (frame data, region identifier, some links, ``cfg_clk``)
stand up to 0.384 um from where release 1.4 has them, on the same edges
and layers. The power run gives 9.74 mW on the virus at TT, and the IR
run 1.45 mV (VDD) and 1.38 mV (VSS) at the worst node, with no window
above 2.10 mV and no clock cell above the grade's threshold.

Spare cells and the grid of release 1.6
---------------------------------------

Release 1.6 lays the grade's tile out again with eight spare clusters
(``doc/floorplan.rst``), made in the global-placement hook ahead of the
scan stitch. The first layout with them, on release 1.5's grid, filled
58.05% of the core. The grid study (``runs/tile-983-grid.rst``) then
showed that the denser grid's cost came from the placer's routability
swelling, so the grade now places by density and timing alone with M5
straps 2.5 um apart, and its floorplan check is the release's 58% again.

That layout kept +1.4 ps of hold at FF in sign-off, on a scan path of the
shadow plane (``bit_q`` of bit 174 to the scan input of bit 283 in column
3). The routed ECO had left +4.8 ps before its recovery, and the recovery
and the nets it routed again took that to +1.2 ps in the flow's timing,
since the stage repaired hold only ahead of them. A last hold repair after
the recovery (``ECO_HOLD_AGAIN``, set for the grade only) added 149
buffers and left +5.4 ps. Release 1.4's tile does not set it, and its
layout is unchanged.

=====================================  ==================  ==================
Figure, flow's final report            Release 1.5 grade   Release 1.6 grade
=====================================  ==================  ==================
spare cells                            none                8 clusters, 112
                                                           cells, 11.90 um2
M5 straps                              3.0 um              2.5 um
routability swelling in placement      on                  off
cells, routed                          23,568              23,143
routed cells in the core               58.49%              57.91%
SLVT share                             5.5%                7.1%
setup at SS, fabric_clk                +15.7 ps            +19.9 ps
hold at FF, worst clock                +4.8 ps             +5.4 ps
=====================================  ==================  ==================

The sign-off figures of release 1.6's grade tile are in
``runs/signoff-runs.rst`` and ``README.md``. The spare flops sit in the
chains (542 to 543 flops on each ``fabric_clk`` chain, 558 on each
``cfg_clk`` chain, 4,401 scan flops in all), and every cell of the core
stands within 19.47 um of a cluster's centre, under the bound of 20 um.

Not checked
-----------

Three early layouts of the grid and area study were rebuilt by a check
run that named the release's constraints, and their figures were left out
of this record. The copy of ``flow/tile/eco.tcl`` that kept the wires of
threshold swaps is not committed.
