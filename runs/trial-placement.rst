Trial netlist and first placement
=================================

The first synthesis of the tile at the planned channel width of 64 gave
19,496 cells, well under the 26,000 of the estimate. The estimate assumed
about 20,000 cells of logic beside the flops. Synthesis needs fewer,
because the one-hot crossbar selects share their decoders across the AND-OR
trees and the LUTs map to about 20 cells each. Trial syntheses at 72 and 80
gave 20,677 and 21,544 cells, so ``W`` was set to 80, the width nearest
26,000. Nothing was added or cut to move the count. At 80 a tile holds
17 frame slots, and the fabric 136 frames.

======  =======  =====  =====  ======================
``W``   cells    flops  slots  detailed-placed WNS
======  =======  =====  =====  ======================
64      19,496   4,201  16     +64.4 ps
80      21,544   4,393  17     +1.2 ps
======  =======  =====  =====  ======================

Both placements were timed at SS with scan flops, clock gates, 5% derates
and the setup uncertainty, with ideal clocks and placement parasitics
(``build/tile/reports/asap7/efpga_tile/base/timing_3_place.txt``).
At ``W`` = 80 the worst path runs from a LUT flop through the three switch
stages to a channel-wire buffer with about 30 loads and on through a link
select to ``link_out_e[7]``::

    rebuffer964/Y (BUFx12_ASAP7_75t_L)     30 loads   519.9 ps
    _09989_/Y (AO33x2_ASAP7_75t_L)                    657.6 ps
    link_out_e[7] (out)                                886.5 ps   slack 1.2 ps

The channel wire reaches 128 crossbar inputs and the link selects, which is
the cost of a wider channel. The link output budget is 240 ps of the period
for the receiving tile, as ``constraints/tile_func.sdc`` derives.

Without the placement guides the tile at ``W`` = 64 reached +156 ps, but
the clusters fell into a 2x2 arrangement that crosses the frame bit lines.
With the four clusters in west-to-east strips and the switch network in a
middle band it reached +64 ps with 1.3% less wirelength, so the strips
stay.

The top at ``W`` = 64, with the tile's placed views, met timing at +87.1 ps
(fabric_clk) and +135.6 ps (cfg_clk). A trial global route outside the flow
overflowed by up to 4 tracks at the west end of the spine, where about 370
frame-bus repeaters pack into the 9.7 um channel. That is open.

Not yet run: clock trees, hold repair, routing, and the top at ``W`` = 80.
The first floorplan of the top at ``W`` = 80 stopped in the bump map
(``Bump VSS at 72.000 12.000 has no VSS strap under its pad``), because the
M9 straps were placed for the smaller tile.
