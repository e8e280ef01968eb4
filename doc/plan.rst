Design plan
===========

Lithophone-EFPGA is the embedded FPGA fabric of an adaptive radio SoC. It
holds eight reconfigurable logic tiles in a 2x4 array and one
configuration controller, in ASAP7, with the fabric clock at 860.16 MHz
(seven times the 122.88 MS/s sample rate). Each tile is one partially
reconfigurable region: you can load and swap in a new configuration while
the other seven keep running. The tile is built from standard cells only,
hardened once and placed eight times.

===========  =================  =============  ==========================
Level        Module             Sign-off name  Placed
===========  =================  =============  ==========================
tile         ``efpga_tile``     ``tile``       eight times, as a macro
top          ``efpga_fabric``   ``fabric``     once
===========  =================  =============  ==========================

The ports, registers and observable behaviour are in :doc:`interface`.
This document gives the structure behind them, which the reference model
and the RTL follow bit for bit.

Tile
----

A tile holds four logic clusters of eight 4-input LUTs, a feed-forward
switch network, one input crossbar for each cluster, 32 incoming and 32
outgoing links, and two configuration planes.

Sources and links
~~~~~~~~~~~~~~~~~

Clusters are numbered c = 0 to 3 and LUTs within a cluster l = 0 to 7.
Edges are numbered e = 0 (north), 1 (east), 2 (south) and 3 (west), and
the links of an edge i = 0 to 7. Link m = 8 e + i.

The switch network has 64 sources, all registers:

==============  =========================================
Source          Register
==============  =========================================
8 c + l         LUT flop l of cluster c
32 + m          link input register of link m
==============  =========================================

Switch network
~~~~~~~~~~~~~~

Three stages of 4:1 multiplexers, each ``W`` wires wide, produce the
``W`` channel wires. Each multiplexer has a 2-bit select ``k``.

==========  =====================================================
Stage       Wire j, for j = 0 to ``W`` - 1, selects
==========  =====================================================
0           source (j + 16 k) mod 64
1           stage 0 wire (j + ``S1`` k) mod ``W``
2           stage 1 wire (j + k) mod ``W``
==========  =====================================================

Channel wire j is stage 2 wire j. With ``S1`` = floor(``W`` / 16), at
``W`` = 64 every channel wire can reach every source.

Crossbars and LUTs
~~~~~~~~~~~~~~~~~~

LUT l of cluster c has inputs i = 0 to 3. Each input has an ``XB``-bit
select v:

========================  =====================================
v                         Input
========================  =====================================
0 to ``W`` - 1            channel wire v
``W`` to ``W`` + 7        LUT flop v - ``W`` of the same cluster
``W`` + 8 and above       0
========================  =====================================

The LUT output is bit (in0 + 2 in1 + 4 in2 + 8 in3) of its 16-bit truth
table. The LUT flop loads the LUT output, or the LUT's initial value on
the edge that ends a swap.

Link outputs
~~~~~~~~~~~~

Outgoing link m has a 4-bit select k and a clamp bit. It drives channel
wire (m + ``S1`` k) mod ``W`` while the tile is not clamped, and its
captured clamp value while it is.

Configuration planes
~~~~~~~~~~~~~~~~~~~~

Every configuration bit is held twice in flops. The shadow plane, on
``cfg_clk``, is written one frame at a time. The live plane, on
``fabric_clk``, drives the fabric and loads the whole shadow plane on one
edge during a swap. Each plane has one clock gate for each frame slot.
Only bits that the map below uses have flops.

Configuration bit map
~~~~~~~~~~~~~~~~~~~~~

The map is laid out in four columns, one for each cluster, because the
128 frame bit lines run north from the tile's input register at the south
edge, and the clusters stand side by side along that edge. Column c takes
frame bits 32 c to 32 c + 31 of every slot. Within a column the bits form
a stream q = 0 to ``L`` - 1, and stream bit q is stored in frame slot
q div 32, frame bit 32 c + (q mod 32). Fields run from their least
significant bit up.

=======================================  ========================  ==================
Field of column c                        Stream position q         Bits
=======================================  ========================  ==================
LUT l truth table, l = 0 to 7            17 l to 17 l + 15         16 each
LUT l initial value                      17 l + 16                 1 each
crossbar select of LUT l input i         136 + (4 l + i) ``XB``    ``XB`` each
switch select, stage s, wire             ``B3`` + 2 (s ``W``/4 +   2 each
c ``W``/4 + u, u = 0 to ``W``/4 - 1      u)
link select of link 8 c + i              ``B4`` + 5 i              4 each
clamp value of link 8 c + i              ``B4`` + 5 i + 4          1 each
region identifier bits 4 c to 4 c + 3    ``B5`` to ``B5`` + 3      4
=======================================  ========================  ==================

Here ``B3`` = 136 + 32 ``XB``, ``B4`` = ``B3`` + 3 ``W`` / 2 and
``B5`` = ``B4`` + 40, so ``L`` = ``B5`` + 4. At ``W`` = 64,
``B3`` = 360, ``B4`` = 456, ``B5`` = 496 and ``L`` = 500. Stream positions
from ``L`` to 32 ``NSLOTS`` - 1 hold nothing: their frame bits are ignored.

Column c carries the links of edge c, so the north links' fields sit in
column 0 and the west links' in column 3.

Swap sequence in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer of the region drives three strobes, and the tile registers
each at its south edge (``iso_q``, ``swap_q``, ``init_q``). The tile
reacts as follows, on consecutive fabric edges:

======  ====================================  ======================================
Edge    Strobes sampled by the tile           Tile
======  ====================================  ======================================
F1      ``iso_clamp`` = 1                     ``iso_q`` rises; if it was 0, the clamp
                                              values load from the shadow plane
F2      ``iso_clamp`` = 1, ``swap_load`` = 1  ``swap_q`` rises
F3      ``iso_clamp`` = 1, ``flop_init`` = 1  live plane loads; ``init_q`` rises
F4      all 0                                 LUT flops load initial values;
                                              ``iso_q`` falls
======  ====================================  ======================================

``swap_q`` is a single flop whose output is the enable of every live-plane
clock gate. The live plane holds the new configuration from F3, so the
initial values that the LUT flops take at F4 are the new ones.

The fabric reset sets ``iso_q`` and clears ``swap_q``, ``init_q`` and the
clamp values. The configuration reset clears the tile's frame input valid
bit. Neither reset touches the planes or the LUT flops.

Shadow writes
~~~~~~~~~~~~~

The tile registers ``frame_valid``, ``frame_index`` and ``frame_data`` at its
south edge. On the next ``cfg_clk`` edge, slot s of the shadow plane loads
the registered frame when the valid bit is 1 and the index equals s.

Top level
---------

Units
~~~~~

====================  ==============  ====================================================
Unit                  Clock           Job
====================  ==============  ====================================================
frame ingest          ``cfg_clk``     AXI4-Stream slave and ingest register
CRC check and decode  ``cfg_clk``     CRC-32, slot range, drop counters and flags
frame spine           ``cfg_clk``     head register driving all eight tiles
register port         ``cfg_clk``     four-phase handshake, registers, swap checks
swap controller       both            request synchroniser, start register,
                                      acknowledge synchroniser
swap sequencer        ``fabric_clk``  one for each region, drives the three strobes
identifier copies     ``cfg_clk``     one for each region, on one shared read bus
user I/O registers    ``fabric_clk``  96 bits in and 96 bits out
reset synchronisers   each            asynchronous assertion, release held 16 cycles
====================  ==============  ====================================================

Frame pipeline
~~~~~~~~~~~~~~

====================  ======================================================
Edge                  Register
====================  ======================================================
A                     ingest register takes the accepted frame
A + 1                 CRC check and decode feed the spine head register: a
                      one-hot valid for each region, the slot and the payload
A + 2                 the tile's frame input register
A + 3                 the shadow plane slot
====================  ======================================================

The head register drives 128 data, 5 slot and 8 valid nets along the spine
between the two tile rows. The drop counters and flags update at A + 1.

Swap handshake
~~~~~~~~~~~~~~

The configuration side raises one request level. A two-flop synchroniser
on ``fabric_clk`` passes it to the start register, which fires once for
each request that the fabric side has seen low first, and reaches all
eight sequencers on the same edge. Each sequencer of a region in the mask
then runs the sequence above. The fabric side raises one acknowledge level
on the edge where the tiles release their clamps (F4), and holds it until
the synchronised request is low. A two-flop synchroniser on ``cfg_clk``
brings the acknowledge back to the register port.

The mask register loads from the held write data on the edge where the
request rises, and has no reset. The fabric side reads it only while the
request is high, so it is static whenever it is read.

Fabric edges from the first edge after the request arrives:

======  =====================================================
Edge    Event
======  =====================================================
1, 2    request synchroniser
3       start register
4       sequencers raise ``iso_clamp`` (already high after reset)
5       tile F1; sequencers raise ``swap_load``
6       tile F2; ``swap_load`` falls, ``flop_init`` rises
7       tile F3; ``flop_init`` and ``iso_clamp`` fall
8       tile F4; the acknowledge rises
======  =====================================================

Worst-case swap time, from the edge that samples the write to the edge at
which your logic samples ``reg_ack`` high:

============================================  ========
Step                                          ns
============================================  ========
drain, 3 ``cfg_clk`` cycles                   6.00
request wire, bounded in the constraints      0.50
wait for the first fabric edge                1.16
fabric edges 1 to 8, 7 cycles                 8.14
acknowledge wire, bounded                     0.50
wait for the first ``cfg_clk`` edge           2.00
synchroniser and ``reg_ack`` register, 2      4.00
cycles, then the edge that samples it         2.00
total, against 24 fabric cycles (27.90)       24.30
============================================  ========

Resets
~~~~~~

Each reset port feeds a synchroniser of flops with asynchronous clear. Its
output falls at once and rises only after 16 edges of its clock following
the port's release. It gates ``s_axis_tready`` and ``reg_ack`` at once, and both registers
reset to 0, so neither rises before the internal reset has ended. Two
ordinary flops then turn it into the internal reset, which asserts and
releases on clock edges, so every register of the domain enters reset on
the same edge. ``test_mode`` bypasses both synchronisers.

The configuration domain learns of the fabric reset through a two-flop
synchroniser on the fabric's internal reset, which lasts at least 16 fabric
cycles and so cannot be missed. Neither this synchroniser nor the
acknowledge synchroniser of the swap handshake has a reset: through a
configuration reset both keep following the fabric side's levels.

The register port keeps the level of ``reg_req`` that the last edge of the
internal reset samples (edge 18 in the count of :doc:`interface`,
"Register port") and answers a high level there once, on the first edge
out of reset, with ``reg_err``. A request first sampled on that edge or
later is a normal access.

Crossings
~~~~~~~~~

============================  =================  ==================================
From                          To                 Scheme
============================  =================  ==================================
swap request, ``cfg_clk``     ``fabric_clk``     two-flop synchroniser
swap acknowledge              ``cfg_clk``        two-flop synchroniser
fabric internal reset         ``cfg_clk``        two-flop synchroniser
swap mask                     sequencers         static while the request is high
shadow plane                  live plane,        static: no shadow write after the
                              clamp values       edge on which the request rises,
                                                 until the acknowledge
live region identifier        identifier copies  loaded only with no swap pending
each reset port               its synchroniser   reset scheme, in ``func``
============================  =================  ==================================

Each crossing has ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The request and acknowledge are bounded at
0.5 ns, the others at one fabric period (1.16 ns).

Test
~~~~

Every flop is a scan flop except the asynchronous stages of the two reset
synchronisers. Chains never mix clocks. The tile has four chains on each
clock. The top has eight on each clock, each through four tile chains of
one row and the top's own flops of that clock. Every clock gate has
``test_mode`` on its test enable.

Floorplan and clocking
----------------------

The floorplan follows the data flow, and its derivation is in
:doc:`floorplan`.

Speed grade 983.04 MHz
----------------------

The speed grade runs the same design with the fabric clock at 983.04 MHz,
eight times the 122.88 MS/s sample rate, so its period is 1.01725 ns
against release 1.4's 1.16257 ns. It is release 1.4's design, the released
RTL with ECO 1's patch (``eco/rtl.patch``), hardened again from synthesis
at the faster clock. The RTL, the bench and the configuration frames are
those of release 1.4, so a configuration written for one grade loads into
the other. Release 1.4 stays as it is, with its configurations ``tile``,
``fabric`` and ``fabric-eco1``.

==============  ============================  ===========================  ===================
Sign-off name   Configuration                 Sources                      Build folder
==============  ============================  ===========================  ===================
``tile-983``    ``signoff/tile_983.toml``     ``rtl/``, which ECO 1 does   ``build/tile983``
                                              not touch
``fabric-983``  ``signoff/fabric_983.toml``   release 1.4's, with eight    ``build/fabric983``
                                              ``tile-983``
==============  ============================  ===========================  ===================

Each configuration includes the locked limits of its level and adds the
goal ``period_ns`` at most 1.01725. The locked period and max-delay
figures are upper bounds and the locked uncertainty is a floor, so the
same limits can hold the grade. The top's ``[frozen]`` table compares its
ports, pins, pin order and outline with the released top, so chip
integration can take either grade into the same slot. The tile keeps its
outline, pin sides and layers. The grade's constraints are
``constraints/tile_983_func.sdc`` and ``tile_983_shift.sdc`` for the tile,
and ``constraints/fabric_983_func.sdc``, ``fabric_983_shift.sdc`` and
``fabric_983_flat.sdc`` for the top.

Budgets
~~~~~~~

Every budget is counted as in release 1.4, from the mean clock arrival at
the registers of the level.

==============================================  =======================  =======================
Budget                                          Release 1.4              Grade
==============================================  =======================  =======================
``fabric_clk`` period                           1162.57 ps               1017.25 ps
setup uncertainty, ``fabric_clk``               34.88 ps                 34.88 ps
hold uncertainty, both clocks                   8 ps                     8 ps
``cfg_clk`` period                              2.0 ns                   2.0 ns
both clocks in ``shift``                        10 ns                    10 ns
link, flop to flop across a channel             1127.69 ps               982.37 ps
link, driving side                              887.69 ps                742.37 ps
link, output delay and input arrival            240 and 897.69 ps        240 and 752.37 ps
user I/O, outside each way                      580 ps                   580 ps
user I/O, inside each way                       547.69 ps                402.37 ps
frame stream and register port                  800 ps each way          800 ps each way
swap strobes and fabric reset into the tile     581.3 ps                 508.6 ps
swap request and acknowledge wires              500 ps                   500 ps
other crossings and reset ports                 1160 ps                  1017 ps
region identifier, each side of the tile's pin  580 ps                   508.5 ps
swap time, worst case, against 24 cycles        24.30 of 27.90 ns        23.14 of 24.41 ns
clamp window                                    exactly 3 fabric cycles  exactly 3 fabric cycles
SLVT share of each level's cells                at most 25%              at most 25%
static drop at the level's virus power          0.6% tile, 1.8% top      0.6% tile, 1.8% top
hot spots, grid window                          half the level's limit   half the level's limit
hot spots, clock cell, VDD drop and VSS rise    1.85% tile, 0.95% top    1.85% tile, 0.95% top,
                                                                         unless setup slack is
                                                                         under 21 or 19 ps
tile cells in the core, routed                  57.68% (at most 58%)     at most 59.3%
==============================================  =======================  =======================

The setup uncertainty stays at 34.88 ps, the specification's floor. It is
3% of release 1.4's period and 3.4% of the grade's. The link keeps the
release's split. The receiving tile keeps 230 ps and the channel about
10 ps, so every link output still waits 240 ps outside, and the driving
side takes what the shorter period leaves (982.37 - 240 = 742.37 ps). The
user I/O keeps 580 ps outside each way, so the chip's side of those ports
does not change and the fabric's side loses the whole 145.32 ps. The swap
strobes and the fabric reset into the tile take half the period, as
before. Crossings and reset ports are bounded at one grade period rounded
down, and the region identifier at half of it on each side of the tile's
pin.

In the worst-case swap time (see `Swap handshake`_) the wait for the first
fabric edge and the seven fabric cycles shrink to 1.02 and 7.12 ns, which
gives 23.14 ns against 24 cycles of 1.01725 ns. The ``cfg_clk`` steps keep
their length in ns, so they count 14% more fabric cycles. The worst swap
that the bench measured on release 1.4, 18.92 cycles or 22.0 ns, would
read at most 21.6 cycles at the grade. The clamp window and the frame
rate are fixed by the RTL. The grade's design descriptions give every bench
run ``+period_ns=1.01725``, so the swap and clamp goals are measured at the
grade's clock.

At the same activity the virus's dynamic power grows with the clock, by
983.04 / 860.16 = 1.143. Scaled so, release 1.4's worst tile node, 1.904 mV
(0.272%), becomes about 2.18 mV (0.311%) against the tile's 0.6%, and the
two levels' drops summed at 1.25 times the power become about 1.08% (VSS)
against 3%. The drop limits hold with room, but the hot-spot rule does not.
A tile window of 2.18 mV is above half the tile's limit (2.10 mV), and the
top's worst tile pin, 6.12 mV of VDD drop and VSS rise, becomes 6.99 mV
against the top's clock threshold of 6.65 mV. Both grids therefore change
for the grade. :doc:`floorplan` gives the hot-spot rule at the grade, with
its setup term taken again from the grade's slack. The grade's extra cells
and SLVT draw more than the clock's share, so the figures of the grade's
sign-off runs decide, not this scaling.

Gap of each path
~~~~~~~~~~~~~~~~

Every path on ``fabric_clk`` loses 145.32 ps at the grade, because the
period shrinks by that much while the link's receiving side, the user I/O's
outside budget and the uncertainty stay as they are. The gain that a path
needs is 145.32 ps less its slack in release 1.4's sign-off. It is taken
neither from the period nor from the pre-layout estimate in the
constraints.

==============================================================  ========  ===========
Path in release 1.4's sign-off, SS                              Slack     Gain needed
==============================================================  ========  ===========
tile, worst: ``link_in_q[24]`` to a LUT flop of cluster 3       +36.9 ps  108.4 ps
tile, worst link output: ``link_in_q[3]`` to ``link_out_s[3]``  +64.0 ps  81.4 ps
==============================================================  ========  ===========

The worst tile path must gain about 108 ps, 10.7% of the grade's period,
with the RTL unchanged. The top's worst path in release 1.4's sign-off,
+30.9 ps from the ingest to the first-drop register, runs on ``cfg_clk``,
which the grade does not change, so the top's gap is that of its worst
``fabric_clk`` path. Crossings bounded at one period lose 143 ps of their
bound.

Tile area
~~~~~~~~~

The tile keeps its frozen outline, 101.142 x 63.180 um, with a core of
6,039.88 um2. The floorplan check holds the routed cells, taps included, to
58% of the core, 3,503 um2. Release 1.4 fills 57.68% (3,484 um2), which
leaves about 19 um2 for the grade, and the grid change shares them. Release
1.1's routed area recovery gave back 21 um2 for 14.4 ps of setup
(``runs/scan-hold.rst``). At that rate 108 ps bought by sizing would cost
about 160 um2 and fill about 60.3% of the core.

The means are therefore taken in order of their area cost:

1. the correlation of the flow's timing with sign-off's, so that repair
   works on the slack that sign-off reads;
2. SLVT on the paths that need it, within the 25% cap. ASAP7's SLVT cells
   have the footprints of their LVT twins, and release 1.4's tile holds
   605 SLVT cells of 23,351, so about 5,200 more fit under the cap;
3. placement and the clock tree;
4. sizing and buffers, within what is left of the 19 um2.

A grade that needs more than 58% of the core is a floorplan change. It is
derived in :doc:`floorplan` and reviewed before its runs, because the
outline is frozen with the RTL and the top places the tile between fixed
channels. The grade took that step for its grid. The M5 straps that clear
its hot windows stand 3.0 um apart, and its layouts filled 58.35% to
58.83% of the core, so the grade's floorplan check allows 59.3%, as
:doc:`floorplan` derives and rows G4 to G7 of :doc:`design_review` review.

If the grade is missed after three different attempts, each founded on
the cause that the runs before it showed, the best period that signs off
stands in ``signoff/pending`` with its cause. A miss is judged against each
path's release 1.4 slack, as above.

Closing
~~~~~~~

The tile met the grade's period on its first trial with the release's
flow, because synthesis and repair at the faster clock spent the slack
that release 1.4's routed recovery had given back for power. What the
grade then needed was area and grid, not delay. ``runs/tile-983.rst``
records the tile's attempts and ``runs/fabric-983.rst`` the top's.
