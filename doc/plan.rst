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
cycles and so cannot be missed.

After a configuration reset the port waits for ``reg_req`` to be sampled
low once before it treats a high level as a new access. A level that is
high at the end of the reset is answered with ``reg_err``.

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
