Interface specification
=======================

The fabric (``efpga_fabric``) is an embedded FPGA of eight reconfigurable
logic tiles (``efpga_tile``) in a 2x4 array under one configuration
controller. You load a configuration into a region's shadow plane as a
stream of 128-bit frames, then swap it into the live plane through the
register port while the other regions keep running. This document gives
everything that is visible at the ports and registers of both levels. The
internal structure is in :doc:`plan`.

Parameters
----------

One parameter, the channel width ``W``, sets the size of a tile. It is a
multiple of 8 from 48 to 80. The values below follow from it.

============================  ==================================  ===========
Name                          Value                               At ``W`` = 64
============================  ==================================  ===========
``XB``                        ceil(log2(``W`` + 8))               7
``S1``                        floor(``W`` / 16)                   4
Column length ``L``           136 + 32 ``XB`` + 3 ``W`` / 2 + 44  500
Configuration bits            4 ``L``                             2,000
``NSLOTS`` (frames per tile)  ceil(``L`` / 32)                    16
Frames per fabric             8 ``NSLOTS``                        128
============================  ==================================  ===========

==========  ======  ======  ======  ======  ======
``W``       48      56      64      72      80
==========  ======  ======  ======  ======  ======
``XB``      6       6       7       7       7
``L``       444     456     500     512     524
bits        1,776   1,824   2,000   2,048   2,096
``NSLOTS``  14      15      16      16      17
==========  ======  ======  ======  ======  ======

Clocks and resets
-----------------

================  ============================  ============  ================
Port              Func period                   Shift period  Reset
================  ============================  ============  ================
``fabric_clk``    1.16257 ns (860.16 MHz), or   10 ns         ``fabric_rst_n``
                  1.01725 ns (983.04 MHz) in
                  the faster grade
``cfg_clk``       2.0 ns (500 MHz)              10 ns         ``cfg_rst_n``
================  ============================  ============  ================

The two clocks are asynchronous to each other. Everything below holds for
every ``fabric_clk`` period in the range that :doc:`integration` gives
under "Clocks and resets". Over that range, limits in fabric cycles stay
in cycles, and a time in ns beside one is for the 860.16 MHz period. Each
reset is active low and may be asserted and released at any time, without
regard to its clock.
Inside the fabric each reset is asserted on an edge of its own clock within
two cycles, and its release is held for at least 16 cycles of its own
clock after the port rises. A reset of one domain alone is described under
`Resets`_.

Fabric ports
------------

All ports sample and launch on the rising edge of their clock.

=================  ===  =====  ==============  ==========================================
Port               Dir  Width  Clock           Function
=================  ===  =====  ==============  ==========================================
``fabric_clk``     in   1                      fabric clock
``cfg_clk``        in   1                      configuration clock
``fabric_rst_n``   in   1      async           fabric reset, active low
``cfg_rst_n``      in   1      async           configuration reset, active low
``s_axis_tvalid``  in   1      ``cfg_clk``     frame valid
``s_axis_tready``  out  1      ``cfg_clk``     frame ready
``s_axis_tdata``   in   128    ``cfg_clk``     frame payload
``s_axis_tdest``   in   8      ``cfg_clk``     region ``[7:5]`` and slot ``[4:0]``
``s_axis_tuser``   in   32     ``cfg_clk``     CRC-32 of the frame
``reg_req``        in   1      ``cfg_clk``     register request
``reg_we``         in   1      ``cfg_clk``     write when 1, read when 0
``reg_addr``       in   8      ``cfg_clk``     byte address
``reg_wdata``      in   32     ``cfg_clk``     write data
``reg_ack``        out  1      ``cfg_clk``     register acknowledge
``reg_err``        out  1      ``cfg_clk``     error, valid while ``reg_ack`` is 1
``reg_rdata``      out  32     ``cfg_clk``     read data, valid while ``reg_ack`` is 1
``user_in``        in   96     ``fabric_clk``  user inputs to the boundary links
``user_out``       out  96     ``fabric_clk``  user outputs from the boundary links
``scan_en``        in   1      both            scan shift enable
``test_mode``      in   1      both            test mode
``scan_in``        in   16     both            scan chain inputs
``scan_out``       out  16     both            scan chain outputs, 0 unless ``test_mode``
=================  ===  =====  ==============  ==========================================

In functional operation ``scan_en`` and ``test_mode`` must be 0.
``reg_rdata`` and ``reg_err`` are 0 while ``reg_ack`` is 0.

Tile ports
----------

The tile is hardened once and placed eight times. Its resets arrive already
synchronised by the top, and act on the next edge of their own clock.

================  ===  =====  ==============  ==========================================
Port              Dir  Width  Clock           Function
================  ===  =====  ==============  ==========================================
``fabric_clk``    in   1                      fabric clock
``cfg_clk``       in   1                      configuration clock
``fabric_rst_n``  in   1      ``fabric_clk``  synchronous fabric reset, active low
``cfg_rst_n``     in   1      ``cfg_clk``     synchronous configuration reset, active low
``frame_valid``   in   1      ``cfg_clk``     frame for this tile
``frame_index``   in   5      ``cfg_clk``     frame slot
``frame_data``    in   128    ``cfg_clk``     frame payload
``iso_clamp``     in   1      ``fabric_clk``  clamp strobe
``swap_load``     in   1      ``fabric_clk``  live-plane load strobe
``flop_init``     in   1      ``fabric_clk``  LUT flop initialisation strobe
``region_id``     out  16     ``fabric_clk``  region identifier of the live plane (static)
``link_in_n``     in   8      ``fabric_clk``  north incoming links
``link_out_n``    out  8      ``fabric_clk``  north outgoing links
``link_in_e``     in   8      ``fabric_clk``  east incoming links
``link_out_e``    out  8      ``fabric_clk``  east outgoing links
``link_in_s``     in   8      ``fabric_clk``  south incoming links
``link_out_s``    out  8      ``fabric_clk``  south outgoing links
``link_in_w``     in   8      ``fabric_clk``  west incoming links
``link_out_w``    out  8      ``fabric_clk``  west outgoing links
``scan_en``       in   1      both            scan shift enable
``test_mode``     in   1      both            test mode
``scan_in``       in   8      both            scan chains 0 to 3 on ``fabric_clk``, 4 to 7 on ``cfg_clk``
``scan_out``      out  8      both            scan chain outputs
================  ===  =====  ==============  ==========================================

Every ``link_in`` bit is registered inside the tile. Every ``link_out`` bit
is combinational from a register of the tile, through the switch network, a
link select and an isolation gate, so a link between two tiles is one
fabric cycle from register to register.

Frame stream
------------

A frame is one beat of the AXI4-Stream port. It is accepted on a rising
edge of ``cfg_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
``s_axis_tdata``, ``s_axis_tdest`` and ``s_axis_tuser`` must be stable while
``s_axis_tvalid`` is 1 and ``s_axis_tready`` is 0, as AXI4-Stream requires.

==================  ============  =====================================
Field               Bits          Meaning
==================  ============  =====================================
region              tdest[7:5]    region 0 to 7
slot                tdest[4:0]    frame slot, 0 to ``NSLOTS`` - 1
payload             tdata[127:0]  frame bits 127 to 0
check               tuser[31:0]   CRC-32 of tdest and tdata
==================  ============  =====================================

``s_axis_tready`` is 1 except in these cases:

* while the configuration domain is in reset (it falls at once when
  ``cfg_rst_n`` falls);
* from the edge after a swap write is sampled until the edge on which
  ``reg_ack`` rises for it.

An accepted frame is checked and then written to the shadow plane of its
region on the third ``cfg_clk`` edge after the edge that accepted it. A
frame is dropped, and written nowhere, in these cases:

===========================  =======================  =================
Case                         Counter                  Drop flags
===========================  =======================  =================
CRC mismatch                 ``CRC_ERRORS`` + 1       all eight set
CRC good, slot >= NSLOTS     ``ADDR_ERRORS`` + 1      all eight set
===========================  =======================  =================

A frame that passes both checks increments ``FRAMES``. The port accepts one
frame per ``cfg_clk`` cycle, so you can load one region in ``NSLOTS``
cycles and the whole fabric in 8 ``NSLOTS`` cycles.

CRC-32
~~~~~~

The check is the CRC-32 of IEEE 802.3 (as in Ethernet and zlib): the
reflected polynomial 0xEDB88320, an initial value of 0xFFFFFFFF and a final
inversion. It runs over 17 bytes, ``s_axis_tdest`` first and then
``s_axis_tdata`` from its least significant byte (``tdata[7:0]``) to its most
significant byte (``tdata[127:120]``). Each byte enters least significant bit
first. ``s_axis_tuser`` carries the result with bit 0 of the CRC register in
``tuser[0]``, which is the integer that zlib's ``crc32`` returns.

Worked example: with ``tdest`` = 0x25 and
``tdata`` = 0x00112233445566778899AABBCCDDEEFF, the bytes in order are
``25 FF EE DD CC BB AA 99 88 77 66 55 44 33 22 11 00`` and
``tuser`` must be 0xA8569C4A. The standard check value of the ASCII string
"123456789" is 0xCBF43926.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``.

1. You set ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
   They must stay stable until ``reg_ack`` rises.
2. The port performs the access and raises ``reg_ack``, with ``reg_err`` and
   ``reg_rdata`` valid for as long as ``reg_ack`` is 1.
3. You lower ``reg_req``. It must stay high until you have sampled
   ``reg_ack`` high.
4. The port lowers ``reg_ack`` on the first edge that samples ``reg_req``
   low. You must not raise ``reg_req`` again until you have sampled
   ``reg_ack`` low.

An access starts on the edge that samples ``reg_req`` high while ``reg_ack``
is low. A read or a plain write raises ``reg_ack`` on that same edge. A
region identifier read completes one edge later or more (see
`Region identifiers`_), and a swap write completes as described under
`Swap`_.

Count the ``cfg_clk`` edges after a configuration reset from the first
edge that samples ``cfg_rst_n`` high, which is edge 1. The configuration
domain is in reset up to and including edge 18, and leaves it on edge 19,
on which ``s_axis_tready`` rises unless that edge samples a ``SWAP`` write.
Wait for ``s_axis_tready`` before the first access.

* A ``reg_req`` that is high on edge 18 is not a new access. The port
  completes it once, on edge 19, with ``reg_err`` = 1, read data 0 and no
  effect, and then follows the handshake as usual. This includes a request
  held high through the reset.
* A request first sampled on edge 19 or later is a normal access. A
  ``SWAP`` write sampled on edge 19 holds ``s_axis_tready`` at 0 from that
  edge until its ``reg_ack``.

Elsewhere this document calls a request of the first kind stale.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An address that is not
in the table, or not a multiple of 4, completes with ``reg_err`` = 1, read
data 0 and no effect. A write to a read-only register does the same. Every
write, plain or to ``SWAP``, with or without an error, completes with read
data 0.

=======  ===============  ======  =============================================
Address  Name             Access  Contents
=======  ===============  ======  =============================================
0x00     ``PARAMS``       RO      ``[7:0]`` ``W``, ``[12:8]`` ``NSLOTS``, rest 0
0x04     ``STATUS``       RO      ``[0]`` fabric domain in reset, ``[1]`` swap
                                  handshake not yet closed, ``[2]`` frame
                                  dropped since the last read of
                                  ``FIRST_DROP`` (after ECO 2, see
                                  `Drop status`_), ``[15:8]`` drop flags,
                                  rest 0
0x08     ``SWAP``         WO      write ``[7:0]`` region mask: start a swap;
                                  bits ``[31:8]`` of the write are ignored;
                                  reads return 0
0x0C     ``DROP``         RW1C    ``[7:0]`` drop flags; write 1 to clear a flag;
                                  bits ``[31:8]`` of a write are ignored
0x10     ``CRC_ERRORS``   WC      frames dropped for a CRC mismatch
0x14     ``ADDR_ERRORS``  WC      frames dropped for a slot out of range
0x18     ``FRAMES``       WC      frames written to a shadow plane
0x1C     ``FIRST_DROP``   RO, RC  first frame dropped since the last read (from
                                  release 1.4, see `First dropped frame`_)
0x20     ``REGION_ID0``   RO      ``[15:0]`` region 0 identifier
0x24 to  ``REGION_ID1``   RO      regions 1 to 7, at 0x20 + 4 r
0x3C     to ``7``
=======  ===============  ======  =============================================

Access codes: RO, read only; WO, write only; RW1C, a read returns the
flags and a write of 1 clears a flag; WC, a read returns the count and
clears nothing, and any write clears the count, whatever its data; RC, a
read that completes with ``reg_err`` = 0 clears the register.

``SWAP`` is write-only, so a read of it is a normal read that returns 0.
``STATUS[1]`` is 1 while the internal swap request or its synchronised
acknowledge is high.

The three counters are 32 bits wide, reset to 0 by the configuration reset,
and saturate at 0xFFFFFFFF. The drop flags reset to 0.

``FIRST_DROP`` is added by ECO 1 in release 1.4. In releases 1.0 to 1.3,
0x1C is not in the table, and every access to it completes with
``reg_err`` = 1. ``STATUS[2]`` is added by ECO 2 to the top of the
983.04 MHz grade. Release 1.4 and the grade of release 1.5 read 0 there.

First dropped frame
~~~~~~~~~~~~~~~~~~~

``FIRST_DROP`` names the first frame that was dropped since it was last
read, by its position in the stream. Every read of it that completes with
``reg_err`` = 0 returns its value and clears it on the same edge. A write
to it completes with ``reg_err`` = 1 and no effect, as for any read-only
register.

=======  ===================================================================
Bits     Contents
=======  ===================================================================
[15:0]   position: frames checked since the last clear before the dropped
         one, so the first frame after the clear is at position 0;
         saturates at 0xFFFF
[23:16]  ``s_axis_tdest`` of the dropped frame as accepted; it can be
         trusted only when bit 25 is 1, because a CRC mismatch may lie in
         ``tdest``
[24]     1 when the frame was dropped for a CRC mismatch
[25]     1 when the frame was dropped for a slot out of range with a good CRC
[29:26]  0
[30]     1 when a later frame was dropped too
[31]     1 when a frame was dropped since the last clear
=======  ===================================================================

While bit 31 is 0 the whole register reads 0. The frame's position is
counted on the edge that checks it, which is the edge after the edge that
accepted it, and is the same edge on which ``CRC_ERRORS``, ``ADDR_ERRORS``
or ``FRAMES`` counts it. The capture is taken on that edge whether or not a
counter has saturated, and a frame with a CRC mismatch and a slot out of
range is a CRC drop, as for the counters. The first drop since the clear
stands, and a later drop only sets bit 30.

A read of ``FIRST_DROP`` starts, completes and clears on the edge that
samples ``reg_req`` high. Call it edge R. The value read is the register as
it stood before edge R. A frame checked on edge R, which is a frame
accepted on edge R - 1, belongs to the new count and takes position 0. So
every frame accepted on edge R - 2 or earlier is counted before the clear,
and every frame accepted on edge R - 1 or later is counted after it. A
drop checked on edge R is therefore recorded after the clear, with
position 0, and no drop is lost between a read and its clear.

The configuration reset clears the register and the position count, and
the fabric reset leaves both alone. A frame accepted before ``cfg_rst_n``
falls is checked before the internal reset acts, so its drop is recorded
and then cleared with the counters. After a configuration reset the
register reads 0. A stale request (see `Register port`_) completes with
``reg_err`` = 1 and does not clear the register.

To resend after a drop, stop the stream, read ``FIRST_DROP``, and resend
every frame from its position onwards in the same order, counting positions
from the first frame that you sent after your previous read. Clear the
affected regions' drop flags through ``DROP`` before the swap. When bit 30
is 1, frames after the first drop were dropped as well, and resending from
the first drop's position covers them. Reading ``FIRST_DROP`` while the
stream is stopped keeps the count unambiguous, since the split above
depends on the edge on which a frame was accepted.

Drop status
~~~~~~~~~~~

``STATUS[2]`` is bit 31 of ``FIRST_DROP`` itself and has no state of its
own. It is 1 while a frame dropped since the last read of ``FIRST_DROP``
stands recorded. A read of ``STATUS`` clears nothing, so you can poll
``STATUS`` for drops and keep the record for the resend. A read of
``FIRST_DROP`` on edge R clears bit 2 with the rest of the register,
unless a drop is checked on edge R. ``FIRST_DROP`` records that drop after
the clear, so bit 2 is then 1 after the read. The configuration reset
clears bit 2, and the fabric reset leaves it alone.

Simultaneous events
~~~~~~~~~~~~~~~~~~~

========================================  ======================================
Events on one ``cfg_clk`` edge            Outcome
========================================  ======================================
Counter read and increment                The read returns the value before
                                          the increment.
Counter clear and increment               The counter ends at 1.
Drop flag clear and a new drop            All eight flags end set.
Swap write sampled and a frame accepted   The frame is accepted, drains and is
                                          written on or before the edge on which
                                          the swap request rises.
Frame ``valid`` and reset assertion       A frame already accepted is either
                                          written whole or not at all, never in
                                          part (see `Resets`_).
``FIRST_DROP`` read and a drop checked    The read returns the value before
                                          the edge. The drop is recorded after
                                          the clear, at position 0.
``FIRST_DROP`` read and a good frame      The frame is the first of the new
checked                                   count, and the next frame takes
                                          position 1.
Frame in flight across a ``FIRST_DROP``   A frame accepted on the edge before
read                                      the read is counted after the clear.
                                          One accepted two edges before it, or
                                          earlier, is counted before it.
Drop checked while ``cfg_rst_n`` is low   The drop is recorded. The internal
                                          reset then clears the register and
                                          the position count, and a read after
                                          the reset returns 0.
Drop checked on a ``FIRST_DROP`` read     ``STATUS[2]`` is 1 after the edge,
                                          because the drop is recorded after
                                          the clear. A ``STATUS`` read on a
                                          later edge returns bit 2 as 1.
``STATUS`` read and a drop checked        The read returns bit 2 as it stood
                                          before the edge and clears nothing.
                                          Bit 2 is 1 from the next edge on.
Register read while ``cfg_rst_n`` is low  No access completes. A request
                                          that is stale after the reset (see
                                          `Register port`_) completes with
                                          ``reg_err`` = 1, read data 0 and no
                                          effect. ``STATUS[2]`` reads 0 after
                                          the reset until a new drop is
                                          recorded.
========================================  ======================================

Swap
----

A write of a region mask to ``SWAP`` swaps the shadow plane of every region
in the mask into its live plane. The write is sampled on edge X.

1. From the edge after X, ``s_axis_tready`` is 0. Frames accepted up to and
   including edge X are written to their shadow planes on or before edge
   X + 3, the first edge on which the request can rise.
2. On edge X + 3, or the first later edge on which the acknowledge of an
   earlier swap has been seen low, the port checks the swap. If the fabric
   domain is in reset, or the drop flag of any region in the mask is set,
   ``reg_ack`` rises on that edge with ``reg_err`` = 1, no region is
   touched, and ``s_axis_tready`` returns to 1.
3. Otherwise the internal swap request rises on that edge. Every region in
   the mask is clamped on one fabric edge and released three fabric edges
   later, all together, as described under `Clamp and release`_.
4. ``reg_ack`` rises, with ``reg_err`` = 0, once the fabric domain has
   acknowledged the release. ``s_axis_tready`` returns to 1 on that edge.

A mask of 0 runs the handshake and changes no region. No shadow plane is
written after the edge on which the internal request rises, until
``reg_ack`` rises.

If the fabric domain enters reset while a swap is pending, ``reg_ack``
rises with ``reg_err`` = 1, unless the port has already seen the fabric's
acknowledge on an earlier edge. When the two are seen on the same edge the
reset wins. After ``reg_err`` the regions of the mask may or may not have
swapped, and the fabric reset clamps every region to 0 in any case.

Timing
~~~~~~

The swap time is counted from the ``cfg_clk`` edge that samples ``reg_req``
high for the write to the first ``cfg_clk`` edge at which your logic
samples ``reg_ack`` high. It is at most 24 fabric clock periods
(27.9 ns) at any phase of the two clocks.

Clamp and release
~~~~~~~~~~~~~~~~~

Fabric edges F1 to F4 are consecutive:

======  ================================================================
Edge    At the outgoing links of every region in the mask
======  ================================================================
F1      Every ``link_out`` shows its clamp value from the new configuration.
F2      Still clamped.
F3      Still clamped. The live plane takes the new configuration.
F4      The LUT flops take their initial values and the links are released.
======  ================================================================

The links are therefore clamped for exactly three fabric cycles. After F4
each region runs its new configuration from the initial values of its LUT
flops. A region that is already clamped at F1 (after a fabric reset) keeps
its clamp values of 0 through F4.

At the fabric ports, ``user_out`` shows a region's links one fabric edge
later than the links themselves, because the user outputs are registered at
the top (see `User I/O`_).

Region identifiers
~~~~~~~~~~~~~~~~~~

Each region's configuration holds a 16-bit identifier. A copy of each, on
``cfg_clk``, is reloaded from the live plane on every edge on which no swap
is pending, the configuration domain is not in reset, and the swap
acknowledge is seen low. A read of ``REGION_ID`` r completes on the edge
after the first edge on which the copies reload, counting a reload on the
edge that samples the read, and returns the copy as reloaded on that edge.
So it completes one edge after the edge that samples it when the copies
reload there, and later when it waits for the conditions. A read always
returns the identifier of the last completed swap, including a read that
starts right after ``reg_ack`` of a swap.

Before a region's first swap its identifier is unknown, since the live
plane is not reset.

User I/O
--------

``user_in`` and ``user_out`` are registered at the top on ``fabric_clk`` and
connect to the links at the fabric's boundary. Regions are numbered
r = 4 row + column, row 0 on the north side.

==============  ===========================================  ===================
Bits            Link                                         Regions
==============  ===========================================  ===================
8c + i          north link i of region c                     0 to 3
32 + 8c + i     north link i of region 4 + c (outer edge)    4 to 7
64 + 8r + i     west link i of region 4 r, r = 0 or 1        0, 4
80 + 8r + i     east link i of region 4 r + 3, r = 0 or 1    3, 7
==============  ===========================================  ===================

Here c is 0 to 3 and i is 0 to 7. ``user_in`` bit b is sampled on a fabric
edge and reaches the link's input register inside the tile on the next
edge. ``user_out`` bit b is the link's value sampled on a fabric edge. Both
registers are reset to 0 by the fabric reset.

Links between regions
~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================
Outgoing                               Incoming
=====================================  ==========================
``link_out_e[i]`` of region r          ``link_in_w[i]`` of region r + 1, same row
``link_out_w[i]`` of region r + 1      ``link_in_e[i]`` of region r
``link_out_s[i]`` of region c          ``link_in_s[i]`` of region c + 4
``link_out_s[i]`` of region c + 4      ``link_in_s[i]`` of region c
=====================================  ==========================

Resets
------

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` and ``reg_ack`` fall within the same ``cfg_clk`` cycle as
``cfg_rst_n`` falls, without waiting for an edge, so no transfer completes
while the reset is asserted. Their registers reset to 0, so
``s_axis_tready`` rises only on the first edge after the internal reset
ends, and no frame is accepted while the ingest is still held in reset. Two edges later the ingest, the CRC check and
the frame spine are emptied, and the register port, the counters, the drop
flags and the request side of the swap handshake are reset, all on one
edge. A frame already accepted is therefore either written to its shadow
plane whole, or discarded whole.

Shadow and live planes keep their contents, and the fabric keeps running.
A swap sequence that the fabric has already started completes, and its
acknowledge is discarded. The swap mask is not reset, so it stays static
while the fabric side may still read it. The region identifier copies hold
their values until the swap acknowledge is seen low after the reset.

A reset can also fall while a swap write is still in the port. Take X as
the edge that samples the write (see `Swap`_). If ``cfg_rst_n`` falls
after edge X + 2 and the check on edge X + 3 raises the internal request,
every region in the mask swaps. If it falls before edge X + 1, the request
never rises and no region swaps. Between edges X + 1 and X + 2 either can
happen. In every case the regions of one mask swap together or not at all.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The swap controller's fabric side, the sequencers, the tiles' clamp and
swap registers, the clamp values and the user I/O registers are reset.
Every region is clamped with clamp values of 0 until its next swap, so
``user_out`` reads 0 for every bit. The live planes and LUT flops keep
their contents. A swap write during a fabric reset, or one pending when it
starts, completes with ``reg_err`` = 1. After the reset the fabric side
starts a sequence only for a request that it has first seen low.

The configuration domain sees the fabric reset through a synchroniser on
the fabric's internal reset, which lasts at least 16 fabric cycles.
``STATUS[0]`` shows it.

Test
----

``test_mode`` = 1 bypasses both reset synchronisers, opens every clock
gate and enables ``scan_out``. With ``scan_en`` = 1 as well, each of the 16
chains shifts one bit per edge of its clock. Chains 0 to 7 are on
``fabric_clk`` and chains 8 to 15 on ``cfg_clk``. Each chain inverts,
because the scan flops have only an inverted output, so the length and
inversion of each chain are given in the scan report of each build.
