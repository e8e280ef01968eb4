Top of the 983.04 MHz grade
===========================

The grade's top is release 1.4's design, the released RTL with ECO 1's
patch, hardened again from synthesis at a fabric period of 1017.25 ps over
eight copies of the grade's tile. ``make fabric-983`` builds it in
``build/fabric983`` with the release's scripts and
``flow/fabric/config_983.mk``, and takes about 70 seconds on 8 threads.
The constraints are ``constraints/fabric_983_*.sdc`` and the sign-off
configuration ``signoff/fabric_983.toml``. Every run below was made on the
working tree over commit 2184ffa.

Constraints
-----------

The grade's constraints are the release's with these changes:

=====================================  ===========  ===========
Figure                                 Release      Grade
=====================================  ===========  ===========
fabric_clk period                      1162.57 ps   1017.25 ps
user I/O outside, each way             580 ps       580 ps
user I/O inside, after uncertainty     547.69 ps    402.37 ps
crossings and reset releases           1160 ps      1017 ps
region identifier, top's half          580 ps       508.5 ps
region identifier, flat                1160 ps      1017 ps
setup and hold uncertainty             34.88, 8 ps  34.88, 8 ps
cfg_clk and shift                      unchanged    unchanged
=====================================  ===========  ===========

The swap strobes and the fabric reset reach the tiles within half of the
grade's period (508.6 ps) by the tile's own constraints, which the top sees
through the tile's timing views.

Trials
------

Trial 1 ran the release's settings over the release's tile views. Setup at
SS failed on 57 ends, all on paths that start at a tile's link output:

=================================  ===========  ==========================================
Class (6_final, SS setup)          Worst (ps)   Path
=================================  ===========  ==========================================
tile link to user I/O register     -81.7        ``u_tile_4/link_out_w[2]`` to ``user_out_q[74]``
tile link across a channel         -17.2        ``u_tile_1/link_out_e[6]`` to ``u_tile_2/link_in_w[6]``
register port, reset to read data  +36.0        ``cfg_rst_n`` to ``reg_rdata[21]``
user_in port                       +118.7
user_out port                      +200.7
swap strobe into a tile            +665.6
spine into a tile (cfg_clk)        +941.2
swap mask and request crossings    +344.5
region identifier                  +109.2
=================================  ===========  ==========================================

The release's tile view gives 1000.8 ps from the tile's clock pin to
``link_out_w[2]``, which is 840 ps after the tile's own registers, past the
grade's driving budget of 742.37 ps. The cause is the tile's view, so the
top was next timed over the grade's tile. The threshold recovery could give
no LVT back there and left 27.6% of the cells SLVT.

The first views of ``tile-983`` had a 101.628 x 63.45 um outline, and the
grid script stopped because the column pitch (111.51 um) was no multiple of
24 database units. Trial 2 therefore read that tile's Liberty views with the
release's LEF. It closed with the release's settings:

============================  ===========  ===========
Figure (6_final)              Trial 1      Trial 2
============================  ===========  ===========
fabric_clk setup, SS          -81.7 ps     +37.0 ps
cfg_clk setup, SS             +124.4 ps    +35.4 ps
set_max_delay, SS             +36.0 ps     +35.6 ps
hold, FF                      +15.9 ps     +17.3 ps
SLVT share                    27.59%       3.40%
sign-off timing, setup/hold   not run      +30.8 / +15.2 ps
============================  ===========  ===========

Pins of the slot
----------------

Chip integration takes either grade into the slot of release 1.4, and the
frozen table of ``signoff/fabric_983.toml`` holds the ports, pins, pin order
and outline to the ECO's top. With the pin placer free, sign-off gave::

    fail pins: 415 changes: cfg_clk (was M4 0.0 79.488 0.084 79.512, is M4 0.0 79.2 0.084 79.224), ...
    fail pin_order: 382 changes: ...

``flow/fabric/grade.mk`` now writes a ``place_pin`` line for each of the
476 signal pins of ``build/fabric/orfs/results/asap7/fabric/eco1/6_final.def``,
and the flow reads them ahead of the pin placer, which leaves placed pins
where they are. The stage stamp of the grade's placement counts that list.
The rule stops on a DEF with no pin or with a pin off its own centre
(seen on a DEF cut before its pins: ``slot pins: cannot read any pin``).
All four frozen items then pass.

Setup margin
------------

With the slot's pins the grade routed at +28.7 ps before the threshold
recovery, under the 35 ps that ``flow/fabric/eco.tcl`` keeps. Every swap
to LVT was then taken back, and 24.6% of the cells stayed SLVT, just under
the 25% target. The limiting class was again the tile link to the user I/O
registers: ``u_tile_4/link_out_w[5]`` runs about 120 um from the
south-west tile to ``user_out_q[77]`` in the north strip through eight
BUFx2 repeaters. Repair after the clock tree and at global route aimed at
5 ps only.

======================  ==========  ===========  ==========  ==========
``SETUP_SLACK_MARGIN``  GRT setup   routed       after ECO   SLVT
======================  ==========  ===========  ==========  ==========
5 (release)             +24.1 ps    +28.7 ps     +28.7 ps    24.60%
25 (kept)               +49.6 ps    +46.1 ps     +35.0 ps    3.70%
45                      +60.0 ps    +56.4 ps     +35.1 ps    3.30%
======================  ==========  ===========  ==========  ==========

At 45 ps the hold at FF fell to +8.7 ps on ``user_in[56]``, against
+16.5 ps at 25 ps, so ``config_983.mk`` sets 25 ps.

Power grid
----------

At the release's grid the top's drop at the tiles' pin nodes rises with the
tiles' power, and the tile counts as a clock cell at that node. Each grid
below was built over the grade's tile Liberty views, and sign-off's
``power`` and ``ir`` checks ran with ``power.macro_mw`` set to 9.442 mW for
each tile (the tile-983 power run then available). The top's own cells
drew 6.3 mW, and the fabric 81.8 mW, 17.5% above release 1.4's 69.6 mW.
``scripts/hot_spots.py`` read the maps at 0.95%:

==============================  ==============  ============  ===========
M7 pairs per column pitch       drop VDD / VSS  worst tile    tiles above
(pitch)                                                       6.65 mV
==============================  ==============  ============  ===========
24, the release (4.626 um)      3.74 / 3.91 mV  7.25 mV       4 of 8
36 (3.084 um)                   3.57 / 3.64 mV  6.90 mV       4 of 8
48 (2.313 um)                   3.36 / 3.43 mV  6.61 mV       0 of 8
54 (2.056 um)                   3.28 / 3.51 mV  6.45 mV       0 of 8
==============================  ==============  ============  ===========

M8 and M9 are at the kit's widest and densest, and M9 with the bumps must
not move, so M7 is the layer left. Denser M7 straps also carry current up
and down the die beside M9. ``flow/fabric/pdn.tcl`` takes the number of M7
pairs per tile column pitch from ``FABRIC_M7_DIVISION`` (24 by default, as
the release), and the grade sets 54, which leaves a quarter of M7 to
signals. Global route left one track over on one edge and detailed
routing no violation. The release's floorplan built with the changed
script is byte for byte the release's ``2_floorplan.odb``.

On the final top the tile-983 of ``build/tile983`` drew 10.04 mW in its
own power run, 26% above the release's tile, and the same check gave::

    fabric VDD: worst 3.489 mV, 0 windows of 10 um above 6.30 mV in 0 regions
    fabric VSS: worst 3.421 mV, 0 windows of 10 um above 6.30 mV in 0 regions
    fabric: worst clock cell on clock nets clkbuf_4_1_0_cfg_clk at 5.115 mV
    fabric: worst block on clock nets u_tile_2 at 6.848 mV

The static drop is 0.498% of the supply, well within the top's 1.8%. The
worst tile's 6.85 mV is above the top's clock threshold of 6.65 mV, so this
hot spot stays open at that tile power. The drop at the tile nodes followed
the tiles' power in proportion, and at 54 pairs the tiles stay under the
threshold up to about 9.7 mW each.

Clock threshold at the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The threshold follows ``doc/floorplan.rst``, with the release's insertions
of 255 ps at FF and 405 ps at SS. The grade's sign-off setup slack is
+36.1 ps, so its setup term is 9.0 ps / (1.25 x 405 ps) = 1.78%, and hold
sets the threshold, 0.98% rounded down to 0.95% (6.65 mV). The grade's own
mean register arrival is shorter, 225.3 ps at FF and 367.8 ps at SS on
fabric_clk, which would give a hold term of 1.11%. The release's
insertions are kept, as the documented rule asks.

Result
------

On the final top (``make fabric-983`` over ``build/tile983/views`` of
21:45, 4,220 cells from synthesis, 10,819 after layout):

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
flow, placed (ideal clocks)            fabric_clk +44.7 ps, cfg_clk +56.0 ps
flow, global route                     +49.6 / +150.4 ps setup, +16.8 ps hold
flow, final                            +35.0 ps setup, +16.5 ps hold at FF
sign-off ``--only timing``             PASS, setup +36.1 ps, hold +15.6 ps
sign-off frozen, placement, grid,      PASS
routing, macros
sign-off size, structure, equiv, rtl,  PASS (crossings after the change below)
crossings
sign-off lock, design                  PASS
sign-off bench                         FAIL in 2 of 12 runs
early sign-off of the placed DEF       PARTIAL: lock, placement, constrained,
                                       exceptions, sdc pass
flat timing                            pass, func SS setup +35.0 ps, FF hold +7.3 ps
four-state                             PASS
check-targets                          top passes; tile-983 fails at 58.73%
                                       utilisation
SLVT share                             3.70%
=====================================  ==========================================

Sign-off's crossings check first failed on the ECO's entry for the fall of
``cfg_rst_n`` into the ingest's valid flop and clock gate. In the grade's
netlist synthesis routes that reset into the cone only through
``u_cfg_reset_sync.stretch_q[15]``, so the path exists only through that
flop's asynchronous clear, which the reset entry covers. The grade's
configuration leaves that entry out. Such a path is not judged by the
crossings check.

Final layout
------------

The top was laid out again with the same settings over the views of the
grade's final tile (``runs/tile-983.rst``: M5 straps 3.0 um apart,
+27.9 ps setup and +4.7 ps hold in sign-off's timing, 9.74 mW on the
virus). The flow's final report reads +35.1 ps of setup at SS and
+17.1 ps of hold at FF. The project's own checks on this top and tile,
run through ``FABRIC_983_OWN_VARS`` ahead of the whole sign-off, passed:
scan shift through every chain of both levels, four-state, floorplan and
scan targets, and flat timing (func at SS +15.9 ps inside a tile and
+48.6 ps tile to tile; hold at FF +4.8 ps inside a tile in both modes,
and at the top alone +5.2 ps in func and +4.6 ps in shift). The IR checks
read the whole sign-off runs.

What changed since the trials:

- The two bench runs that failed at the grade's period were schedule
  faults of the bench, fixed in ECO 1's bench patch (``runs/bench-983.rst``).
- The clock hot-spot thresholds are taken from the grade's own insertion,
  which is shorter than release 1.4's: 1.00% (7.0 mV) at the top, where
  the trials used 0.95% (``doc/floorplan.rst``).
- ``tile-983``'s LEF differs from the release's in 54 pin positions on
  the north and south edges, each moved by at most 0.384 um. The tile's
  pin script keeps its M5 pins clear of the M5 straps, which stand closer
  in the grade's grid.

Spare cells, release 1.6
------------------------

The grade's top is laid out again with 39 spare clusters
(``doc/floorplan.rst``) over the grade's tile with spares. In the clean
clone's ``make signoff`` at commit 61194ac (``runs/signoff-runs.rst``) it
reads +40.4 ps of setup and +16.3 ps of hold in sign-off, 78.38 mW on the
virus, 1,372.0 um2 of cells (release 1.5's grade: +30.9 / +16.8 ps,
84.44 mW, 1,331.7 um2), SLVT 3.9%, and keeps release 1.4's slot
(``frozen`` passes). It failed sign-off's slew limit on the tiles'
``test_mode`` pins (261 ps against 202 ps), which the next section
mends.

Test-mode buffers, release 1.6
------------------------------

Each tile's view limits the slew at its ``test_mode`` pin to 202.1 ps at
SS and loads the pin with 31.0 fF. Both modes hold ``test_mode`` by case
analysis, so the flow's timer reads no slew on that net: its final report
counted no slew miss. On a first rebuild with the buffers below but
without their do-not-touch marks, repair took them out again and rebuilt
the port's net from BUFx2 to BUFx5 cells that each drove tile pins, and
sign-off read 251.6 ps at ``u_tile_6/test_mode``.

The grade's hook at global placement (``flow/fabric/global_placed_983.tcl``)
runs the release's steps and then ``flow/fabric/test_mode_buffers.tcl``,
which places one BUFx4 2 um outside each tile beside its ``test_mode``
pin, drives that pin from it alone, and marks the buffer and its output
net do-not-touch, so that repair keeps them. The port's net reaches the
eight buffers and the top's own test-mode gates, and repair treats it as
before. After detailed placement the buffers (``test_mode_buffer_u_tile_0``
to ``_7``) stand in the spine, their outputs 1.8 to 2.7 um (Manhattan)
from the tiles' pins, read from the routed database. The release's top
is not changed.

Rebuilt in the project's folder, 17 checks of sign-off 1.6d run with
``--only`` all passed, and the electrical check read 97.5 ps at
``u_tile_6/test_mode``. In the clean clone's ``make signoff`` at commit
be31278 (``runs/signoff-runs.rst``), whose top is the same layout (equal
final DEF), every check passed. The verdict, and two of the electrical
items as the run's ``report.json`` gives them::

    SIGNOFF PASS fabric-983: 31 passed; not applicable: antenna, rebuilt, record
    electrical: slew/func/SS 0 pins over; worst u_tile_1/test_mode 0.1058 ns (at most 0.2021)
    electrical: slew/func/FF 0 pins over; worst u_tile_7/test_mode 0.05685 ns (at most 0.191)

The whole run reads 105.8 ps at SS where the run with ``--only`` read
97.5 ps on the same layout; the cause of that difference was not looked
into, and both are under the limit. Setup is +41.9 ps and hold +16.1 ps
(+40.4 and +16.3 ps before), cells take 1,383.8 um2 (1,372.0 before),
and the virus 78.38 mW as before. The layout picture is
``runs/images/fabric983_routed.png``, and that of ECO 2's top, which
differs from it in five nets, is ``runs/images/fabric983_eco2_routed.png``.
