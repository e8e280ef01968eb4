Top-level scan, clock trees, routing and views
==============================================

The top was taken from detailed placement to a routed, filled and merged
layout with ``make fabric``, on the routed tile's own views
(``build/tile/views``). From synthesis the flow takes about 2.5 minutes on
8 threads. The top holds 10,099 cells of its own, none of them barred by
the platform. The picture is ``runs/images/fabric_routed.png``, reduced
to 64 colours from the flow's ``build/fabric/fabric_routed.png``.

Spine congestion
----------------

The first global route of the routed top overflowed by about 20,000
tracks in the spine between x = 30 and 135 um::

    [INFO GRT-9038] Overflow of the first routes: 16802 tracks on 6451 gcell edges

Four causes were found from the congestion map and the cells under it.

===================================  ===========================================
Cause                                Fix
===================================  ===========================================
Synthesis moved 2,175 cells (mostly  ``flow/fabric/regions.tcl`` gives each such
the CRC's XOR trees) out of their    cell the region of the cells it is wired to
units, so they had no region and
were placed in the spine
The unit fences kept repair buffers  ``flow/fabric/global_placed.tcl`` releases
out of the west strip, so they       the regions after global placement
piled up at the spine entrance
Flat synthesis turned the 16-wire    ``tools/fabric_synth.tcl`` keeps the
identifier read chain into 128       identifier-copy modules' borders
wires back to the register port
Wide-spaced clock wires met the      the trees are built with half the
tiles' clock pins                    non-default spacing
===================================  ===========================================

After these, the global route still left one M2 gcell edge at
(197.8, 66.1) um one track over, among repeaters of the spine bus beside
``u_region_id_5``::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

``flow/fabric/route.tcl`` now keeps a fifth of the M2 tracks free for the
detailed router instead of a quarter, as the tile already does on M4 and
M6. The next run's final congestion report shows no overflow on any layer
(the tightest area is at 85% of what detailed routing can fill), and
detailed routing ends with no violation (``5_route_drc.rpt`` is empty).

Scan and clocks
---------------

The top's 848 flops (the 32 asynchronous stretch flops of the reset
synchronisers aside) join the 16 chains ahead of the tile chains. The
chains are 2,167 to 2,318 flops long, and ``make scan-shift-fabric``
shifts a pattern through each of them on the routed netlist.

The trees start at the west edge and balance the top's registers to the
tiles' clock-pin latency from their views (about 191 ps on fabric_clk and
221 ps on cfg_clk at SS). At SS the top's registers arrive at 379 ps
(fabric_clk) and 419 ps (cfg_clk) with 19 ps and 10 ps of skew, and the
tiles' registers 19 ps and 2 ps after the top's mean.

Timing
------

Worst slack in ps from ``fabric_timing_6_final.txt``, with extracted
parasitics. No endpoint fails.

==================  ==========  =======
Check               fabric_clk  cfg_clk
==================  ==========  =======
setup, SS           +85.2       +123.6
hold, SS            +19.9       +27.9
setup, FF           +318.0      +767.9
hold, FF            +8.4        +10.3
==================  ==========  =======

Repair added 238 setup buffers and 1,166 hold buffers after the tree,
mostly on input-port paths about 450 ps behind the mean-arrival budgets,
and 193 hold buffers at global route. The reset ports reach
``s_axis_tready`` and ``reg_ack`` through the synchroniser's clear and its
test-mode bypass; those paths are bounded at 1,160 ps in
``constraints/fabric_func.sdc``.

Not yet run on this layout: the whole sign-off of the top, flat timing and
the IR maps.
