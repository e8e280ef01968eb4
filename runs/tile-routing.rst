Tile clock tree, routing and sign-off
=====================================

The tile at ``W`` = 80 was taken from detailed placement to a routed,
filled and streamed layout with ``make routed-tile``, which also writes the
views for the top under ``build/tile/views``. From the floorplan on, the
whole flow takes three to four and a half minutes on 8 threads, of which
detailed routing takes 17 s. The layout holds
25,140 cells (2,371 hold buffers and 509 clock buffers among them) at
60.8% of the core.

Clock trees
-----------

Both trees start at the clock pins in the middle of the south edge. The
skew limit is 25 ps and the slew aim 45 ps, and clock wires are estimated
as M5. The figures are those of ``scripts/clock_report.tcl`` on the final
layout with extracted wires, each register's latency taken midway between
its early and late arrival.

==========  ======  =========  ============  =========  ================
Clock       Corner  Registers  Mean latency  Skew       Furthest from
                                                        the mean
==========  ======  =========  ============  =========  ================
fabric_clk  SS      2,163      208.7 ps      28.0 ps    15.5 ps
fabric_clk  FF      2,163      117.5 ps      19.5 ps    11.3 ps
cfg_clk     SS      2,230      229.5 ps      20.4 ps    10.9 ps
cfg_clk     FF      2,230      132.9 ps      19.3 ps    10.2 ps
==========  ======  =========  ============  =========  ================

The largest slew at a register's clock pin is 46.1 ps over both corners.
Sign-off reads 32.4 ps at TT, and a port skew of 12.6 ps between the
registers at ports and the mean.

Timing by stage
---------------

Worst slack in ps, from ``timing_STAGE.txt`` in the tile's reports. No
stage has a failing endpoint, so every TNS is 0. Placement is timed with
ideal clocks, and its worst hold over both clocks was -0.4 ps before the
tree. The later stages are timed with the tree.
The placed tile now reads +58.9 ps against the +1.2 ps of the first
placement, because the setup margin of 5 ps in ``flow/tile/config.mk``
also reaches the repair at the floorplan, which then upsized 4,954 cells.

=====================  ==========  ========  ==========  =======
Stage                  fabric_clk  cfg_clk   fabric_clk  cfg_clk
                       setup SS    setup SS  hold FF     hold FF
=====================  ==========  ========  ==========  =======
detailed placement     +58.9       +471.0
clock tree, repaired   +38.2       +384.9    +6.1        +6.2
global route           +59.5       +380.5    +6.7        +7.4
detailed route         +68.0       +384.1    +5.6        +6.4
final (no ECO needed)  +68.0       +384.1    +5.6        +6.4
=====================  ==========  ========  ==========  =======

Sign-off reads the worst setup over both clocks at +79.3, +125.2 and
+148.4 ps and the worst hold at +15.0, +9.2 and +5.5 ps at SS, TT and FF,
so the flow's extraction is about 11 ps pessimistic at SS. The shift mode
has the same hold.

Routing
-------

With the stock adjustment of a quarter of every layer, global routing
after repair left one gcell edge one track over in the middle band, where
the switch network drives the channel wires::

    comment: capacity:21 usage:22 congestion:1
    bbox = (50.1600, 29.0700) - (50.7300, 29.6400) on Layer -

Keeping a fifth of M4 and M6 in place of a quarter cleared it, with the
tightest gcell at 105% of what detailed routing can fill. Detailed
routing then ended with no violation. The routed tile has 169,917 um of
signal wire (none on M1) and 291,544 vias.

The routed timing ECO did not run, since hold kept more than the 4 ps
that it requires. It was run once on a copy with a target of 8 ps: it
added 363 hold buffers, routed 3,501 nets again without a violation and
took hold from +5.6 to +8.9 ps.

Sign-off
--------

The whole run (``signoff run signoff/tile.toml``, 19 minutes) ended in
FAIL, with every layout, timing and deck check passed: placement, grid,
routing, drc (on 36 of the 77 windows), lvs, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, power (8.63 mW) and ir
(0.51% against 0.6%). These failed:

* bench, coverage, mutants and gatesim: ``designs/tile.json`` names the
  runs ``swap_traffic``, ``swap_all`` and ``regs``, which the testbench
  calls ``traffic``, ``all`` and ``registers``
  (``BENCH FAIL unknown run swap_traffic``).
* gatesim, from an all-ones start on both netlists: the assertion at
  ``rtl/efpga_fabric.sv:623`` fires on the first ``cfg_clk`` edge. From
  three random starts every named run that exists passes on the final
  netlist.
* record: ``runs/signoff.csv`` has no row for the tile yet.

After the whole run the pin copy was made to write the GDS without time
stamps, so that the same layout gives the same file. The DEF is unchanged,
and drc, lvs and routing were run again on the new GDS.

Not checked here: the typical corner in the flow (sign-off times it), the
other 41 DRC windows, and the views at the top.
