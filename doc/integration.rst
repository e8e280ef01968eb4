Integration notes
=================

The fabric is delivered as one hardened block, ``efpga_fabric``, that holds
its eight tiles. You place it beside the network-on-chip with its west edge
facing it, and connect the user I/O on its north edge to the DSP subsystem.
The block is 466.236 x 146.340 um at ``W`` = 80.

Hand-off views
--------------

``make handoff`` lays out both levels where they are out of date, writes
their views, and copies them to ``build/handoff/tile`` and
``build/handoff/fabric``. It then draws the IR maps into
``build/handoff/ir``, writes the manifest ``build/handoff/SHA256SUMS`` and
lists every file with its size. The tile is routed and its views are
written before the top is laid out, because the top is built on them. None
of the views is committed, so you rebuild them from the commit that you
integrate.

=============================  ===========================================  =========================================
View                           Files                                        Use
=============================  ===========================================  =========================================
routed database                ``efpga_tile.odb``, ``efpga_fabric.odb``     reopen the final layout in OpenROAD for
                                                                            reports, extraction or an ECO
routed DEF                     ``efpga_tile.def``, ``efpga_fabric.def``     the same layout for tools that read DEF,
                                                                            and the supply straps that bumps land on
GDS                            ``efpga_tile.gds``, ``efpga_fabric.gds``     chip assembly, DRC and LVS
netlist                        ``efpga_tile.v``, ``efpga_fabric.v``         LVS, gate-level simulation, flat timing
LEF abstract                   ``efpga_tile.lef``, ``efpga_fabric.lef``     placing and routing the block in the chip
Liberty, slow, typical, fast   ``efpga_fabric_slow.lib`` and so on          chip-level timing and synthesis
SPEF, each corner              ``efpga_fabric_slow.spef`` and so on         flat timing with the netlist
SDC, functional and shift      ``fabric_func.sdc``, ``fabric_shift.sdc``,   the constraints that each level was built
                               ``tile_func.sdc``, ``tile_shift.sdc``        and signed off with
power virus                    ``fabric/efpga_fabric_virus.txt``            the virus for a loader, see `Power virus`_
IR maps                        ``ir/tile_VDD.png`` and so on,               static drop at the virus load, see
                               ``ir/figures.txt``, ``ir/hot_spots.txt``     `IR drop at the virus load`_
manifest                       ``SHA256SUMS``                               check a copy with ``sha256sum -c``
=============================  ===========================================  =========================================

The corners are those of the ASAP7 libraries: slow is SS at 0.63 V and
100 C, typical is TT at 0.70 V and 25 C, and fast is FF at 0.77 V and 0 C.
ASAP7 gives one set of extraction rules, so the SPEF files of the three
corners carry the same parasitics.

The fabric's GDS contains the routed tile's layout, placed eight times. Its
netlist instantiates ``efpga_tile`` eight times, so read it together with
the tile's netlist and SPEF. Use the fabric's own Liberty views for the
chip's timing. They are written from the fabric's routed database with each
tile as its own routed view, one corner a session. The views of both levels
are written from the functional constraints without their input driving
cells and their 5% derate, so apply your own derate to their arcs. The
models leave out the ``set_max_delay`` exceptions that use ``-through`` or
``-to``, so the paths that those exceptions relax read tighter in the
models than in the layout.

``make handoff`` stops when a file is missing or empty, when a netlist of
either level holds a cell that the layout may not use
(``make check-barred-tile``, ``make check-barred-fabric``), and when the
virus file differs from what the testbench sends. The IR maps are drawn
from the sign-off runs in ``build/signoff/tile`` and
``build/signoff/fabric-eco1`` (``IR_TILE_OUT``, ``HANDOFF_IR_FABRIC``), and
the hand-off stops if either run read another layout than the one it
copies, so you run sign-off of the tile and of the ECO's top before you
hand off. ``make handoff-copy`` does the copy alone, without the layout
steps. It takes the views as the build holds them, so run it on its own
only after ``make routed-tile``, ``make fabric-views``, ``make eco1`` and
``make eco1-views``. Set ``HANDOFF`` to write to another folder.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the top that you receive is the released top of release
1.3 with ECO 1 applied to its routed database. ECO 1 adds the
``FIRST_DROP`` register at 0x1C (see :doc:`interface`). Nothing changes at
the pins. The ports, the pin shapes and their order, the outline, the
supply straps and the place of every cell that the ECO keeps are those of
release 1.3, and the ECO's sign-off compares all of them with the released
database. The abstract LEF therefore describes the same block.

These views change, so take all of them from the same commit:

* the GDS, routed database, DEF, netlist and SPEF, for the 28 flops, the
  clock gate and the logic that the ECO adds beside the register port;
* the Liberty views, written again from the ECO's layout, because the
  paths from ``reg_addr``, ``reg_req`` and ``reg_we`` into the read data
  now run through new cells;
* the scan chain on ``scan_in[9]``, which is 28 flops longer, so a test
  program must shift it 28 more cycles. Chain 9 still does not invert.

The tile, its views and the constraints of both levels are unchanged. A
loader that never reads 0x1C sees no difference. Before release 1.4 an
access to 0x1C completes with ``reg_err`` = 1.

The tile as the top sees it
---------------------------

The tile is 101.142 x 63.180 um. The top places it in two rows of four,
the north row in R0 and the south row in MX, so that both rows' south edges
face the frame spine.

======  =====  ====  =============================================================
Edge    Layer  Pins  Signals
======  =====  ====  =============================================================
south   M5     191   ``frame_data`` (128), ``frame_index`` (5), ``frame_valid``,
                     ``iso_clamp``, ``swap_load``, ``flop_init``, ``region_id``
                     (16), both clocks and resets, ``scan_en``, ``test_mode``,
                     ``scan_in`` (8), ``scan_out`` (8), ``link_in_s``,
                     ``link_out_s``
north   M5     16    ``link_in_n``, ``link_out_n``
east    M4     16    ``link_in_e``, ``link_out_e``
west    M4     16    ``link_in_w``, ``link_out_w``
======  =====  ====  =============================================================

The tile's supply pins are its M6 straps: 12 of VDD and 12 of VSS,
horizontal, 0.288 um wide at a 5.4 um pitch, running from x = 1.08 to
100.062 um with each VSS strap 0.096 um below its VDD strap. The top's M7
straps (0.544 um, one VDD and one VSS in every 4.626 um, a 24th of the tile
column pitch, with one pair straddling each tile's centre line) cross them
and land on them with V6 vias. Nothing of the tile's grid reaches its edge, and the
tile routes its signals on M2 to M6.

The top's pins and power
------------------------

======  =====  ====  =============================================================
Edge    Layer  Pins  Signals
======  =====  ====  =============================================================
west    M4     284   both clocks and resets, ``s_axis_*`` (170), ``reg_*`` (76),
                     ``scan_en``, ``test_mode``, ``scan_in`` (16), ``scan_out`` (16)
north   M5     192   ``user_in`` (96), ``user_out`` (96)
======  =====  ====  =============================================================

The top routes signals up to M7. Its grid adds horizontal M8 straps
(2 um wide, one VDD and one VSS in every 6 um) and vertical M9 straps
(3.9 um wide) in pairs every 10 um, with VDD 2.5 um west of each bump
column and VSS 2.5 um east of it, so every pad covers two straps of its own
supply.

The M9 straps are the block's VDD and VSS pins, in the DEF and in the LEF
abstract, which obstructs every layer below them over the whole block.

Bumps
~~~~~

The chip must provide 27 bumps on a 50 um grid with 16 um pads, VDD and
VSS as a checkerboard, over the M9 straps. The positions below are bump
centres from the fabric's lower left corner. They are the ones in
``signoff/fabric_bumps.toml``, which ``flow/fabric/bumps.tcl`` writes from
the power grid and which the IR check feeds at three points on each strap
under a pad.

========  ====  ====  =====  =====  =====  =====  =====  =====  =====
y (um)    x 22  72    122    172    222    272    322    372    422
========  ====  ====  =====  =====  =====  =====  =====  =====  =====
118       VDD   VSS   VDD    VSS    VDD    VSS    VDD    VSS    VDD
68        VSS   VDD   VSS    VDD    VSS    VDD    VSS    VDD    VSS
18        VDD   VSS   VDD    VSS    VDD    VSS    VDD    VSS    VDD
========  ====  ====  =====  =====  =====  =====  =====  =====  =====

That is 14 VDD and 13 VSS bumps. ``make fabric-bumps`` reports every tile
under one pad of each supply.

Clocks and resets
-----------------

=================  =========================================================
Signal             What the chip must provide
=================  =========================================================
``fabric_clk``     860.16 MHz (1.16257 ns), seven times the 122.88 MS/s
                   sample rate, and 100 MHz in scan shift
``cfg_clk``        500 MHz (2.0 ns), and 100 MHz in scan shift
``fabric_rst_n``   active low, asserted and released at any time,
                   synchronised inside
``cfg_rst_n``      active low, asserted and released at any time,
                   synchronised inside
``scan_en``        0 in functional mode
``test_mode``      0 in functional mode
=================  =========================================================

The two clocks are asynchronous to each other in functional mode. The
fabric assumes no phase relation between them, because every crossing is
synchronised inside. Every rule of :doc:`interface` holds for any
``fabric_clk`` period from the grade's own, 1.16257 ns or 1.01725 ns, at
which the timing is closed, up to 3.25 ns (307.7 MHz), with ``cfg_clk`` at
2.0 ns. The other documents of the fabric refer to this range.

The upper limit comes from a configuration reset that falls in the
``cfg_clk`` cycle before a swap check, whether on edge X + 3 or on a later
edge that waits for an earlier acknowledge. The check still raises the
internal request, and the internal reset clears it two edges later, so the
request is high for exactly two ``cfg_clk`` periods, 4.0 ns. Every region
of the mask swaps only if a ``fabric_clk`` edge samples it in that time
(:doc:`interface`, "Configuration reset alone"). At the request
synchroniser's first flop the pulse can be shorter by the difference of
its rising and falling path delays, each held under 500 ps by the
constraints. A fabric edge must then fall inside it by the flop's setup
and hold time, under 0.13 ns at every corner of the kit's rising-edge
flops, and the clocks' jitter takes up to 0.095 ns more, the constraints'
setup uncertainties of 60 ps and 34.88 ps. So the period must be shorter
than 4.0 - 0.5 - 0.13 - 0.095 = 3.275 ns, which is rounded down to
3.25 ns. The grades' periods are 2.8 and 3.2 times shorter.

The same limit keeps a sequence that such a reset leaves running clear of
the next swap. Its acknowledge rises 7 fabric periods after the fabric
edge that first saw the request, 22.75 ns at 3.25 ns, and the port's next
swap check samples it no earlier than 17 ``cfg_clk`` cycles (34 ns) after
the last edge on which the fabric side can see the request.
``runs/cfg-reset-swap.rst`` gives the edge counts and a probe of both
cases.

The constraints take a setup uncertainty of 34.88 ps on ``fabric_clk`` and
60 ps on ``cfg_clk``, and a hold uncertainty of 8 ps on both. In scan shift both clocks run at 10 ns with a
setup uncertainty of 300 ps.

After ``cfg_rst_n`` rises, wait for ``s_axis_tready`` to rise before the
first register access (see :doc:`interface`). The fabric domain is out of
reset once ``STATUS[0]`` reads 0.

Port budgets
------------

The constraints in ``constraints/fabric_func.sdc`` and the port settings in
``signoff/fabric.limits.toml`` assume these budgets, counted from the mean
clock arrival at the fabric's registers. Every input is driven by a
``BUFx2_ASAP7_75t_L``, and every output drives 5 fF, except ``user_out``
at 10 fF.

=====================================  ==============  =======================  ======================
Ports                                  Clock           Input delay, max / min   Output delay, max / min
=====================================  ==============  =======================  ======================
``s_axis_*``, ``reg_*``                ``cfg_clk``     800 / 0 ps               800 / 0 ps
``user_in``, ``user_out``              ``fabric_clk``  580 / 0 ps               580 / 0 ps
``scan_*`` in functional mode          the chain's     half the period          half the period
every port in ``shift`` mode           both at 10 ns   4 / 0 ns                 4 / 0 ns
=====================================  ==============  =======================  ======================

Scan chains 0 to 7 are on ``fabric_clk`` and 8 to 15 on ``cfg_clk``. In
functional mode sign-off gives the resets and test controls half of the
clock period each way, and the constraints bound each reset port into its
synchroniser at 1,160 ps.

Reconfiguration
---------------

A region is reloaded by streaming its ``NSLOTS`` frames (17 at ``W`` = 80)
and writing its bit to ``SWAP``. Frames for other regions may stream before
and after the swap, not during it. The frame format, the registers and the
swap sequence are in :doc:`interface`.

Power virus
-----------

The power virus is the configuration that makes every LUT flop, channel
wire and link of the fabric toggle on every fabric edge. The testbench loads
it in its ``workload`` run, and sign-off takes the
activity of that run for its power and IR checks. Every region gets the
same kind of configuration:

==================  ==========================================================
Element             Setting
==================  ==========================================================
LUTs (32)           table 0x5555 with all four inputs on the LUT's own flop,
                    so every flop inverts on every fabric edge
switch network      stage 0 selects only LUT flops, so all 80 channel wires
                    carry a toggling flop. Stages 1 and 2 are drawn at
                    random.
links (32)          every ``link_out`` shows a LUT flop, so every link and
                    every ``user_out`` bit toggles on every fabric edge
clamp values        drawn at random
initial values      drawn at random, with north link 0 showing 1 at the
                    release
region identifier   0xF100 + region
==================  ==========================================================

The random draws come from the model's fixed seed, so the configuration is
the same on every generation. ``user_in`` is held at 0.

The virus is loaded in three parts:

1. ``STATUS`` is read until bit 0 is 0, so the fabric domain is out of
   reset.
2. Eight packets of 17 frames, one a region, load every shadow plane at one
   frame per ``cfg_clk`` cycle (136 frames, 272 ns).
3. ``SWAP`` is written with 0xFF. All eight regions are clamped on the same
   fabric edge F1 and released on F4, and the virus toggles from F4 on.

The bench then streams 1,000 more frames at full rate into the shadow
planes while the virus runs. They go round every slot of every region and
slot 0 of region 0 once more, each the complement of the frame before, so
every slot takes the complement of its last contents on every pass. The
rewrite keeps the frame path and the shadow planes switching without
touching the live planes. After it the shadow planes hold these patterns,
so you must load a configuration again before the next swap. ``FRAMES``
reads 1,136 at the end.

In the sign-off runs of both levels (``tile-signoff-pass`` and
``fabric-signoff-2`` in ``runs/runs.csv``) the release F4 falls at 374.632 ns
(``virus_start_ns``), and the power and IR checks count the activity from
there to the end of the run at 2,638.15 ns.

Replaying it
~~~~~~~~~~~~

``fabric/efpga_fabric_virus.txt`` holds the virus as a loader sends it. It
is ``tests/cases/w80/workload.loader.txt``, which ``python3 model/generate.py``
writes beside the bench's vectors. Lines that begin with ``#`` are comments,
the first of them naming the generator, and every other line is one step,
with its fields in hexadecimal:

===================================  ==========================================================
Step                                 Action
===================================  ==========================================================
``read ADDRESS MASK VALUE``          read the register until its data AND ``MASK`` equals
                                     ``VALUE``
``beat TDEST TDATA TUSER TLAST``     send one AXI4-Stream beat with ``s_axis_tdest``,
                                     ``s_axis_tdata`` and ``s_axis_tuser`` and wait for
                                     ``s_axis_tready``
``write ADDRESS DATA``               write the register and check that ``reg_err`` is 0
===================================  ==========================================================

Take the steps in order, after both resets and once ``s_axis_tready`` has
risen, with the clocks at their functional frequencies. The file holds
1,138 steps: the ``STATUS`` poll, 136 load beats, the ``SWAP`` write and the
1,000 rewrite beats. ``TLAST`` is 1 on the last beat of each region's
packet and on the last rewrite beat. The fabric has no ``tlast`` port, so
the field only frames the packets for a loader such as a DMA engine. To
load the virus without the rewrite activity, stop after the ``write``
step.

``make check-virus-loader`` compares the file with what the bench sends
in its ``workload`` run: the register addresses, swap mask and frame count
of the bench source, and the frames of ``tests/cases/w80/workload.frames.hex``
in the order the run pushes them. It reports the first step that differs.
``make test-virus-loader`` runs it on a copy with one frame changed
(``tests/cases/virus_loader_changed.patch``) and expects it to fail there,
and ``python3 -m unittest discover -s model`` compares the file with the
model's own steps.

IR drop at the virus load
~~~~~~~~~~~~~~~~~~~~~~~~~

The maps show the static drop that the whole sign-off runs computed at the
virus load, at the typical corner and 0.70 V: ``r11-tile`` for the tile and
``r11-fabric`` for the top (``runs/runs.csv``, release 1.1). The power is
that of the whole level, and the top counts each tile at the power of the
tile's own run. Positions are in um from the level's lower left corner.

=======  ====  =======  ======  =======  ==========  ========================================
Level    Rail  Drop mV  Drop %  Limit %  Power mW    Worst node
=======  ====  =======  ======  =======  ==========  ========================================
tile     VDD   1.91     0.272   0.6      7.96        ``rebuffer1711`` at 26.5, 3.0
tile     VSS   1.82     0.260   0.6      7.96        ``rebuffer1711`` at 26.5, 3.2
fabric   VDD   3.17     0.453   1.8      69.76       over ``u_tile_1`` at 191.6, 106.7
fabric   VSS   3.48     0.498   1.8      69.76       ``output464`` at 464.6, 145.8
=======  ====  =======  ======  =======  ==========  ========================================

The two levels' drops add, and ``make ir-budget`` holds their sum at
1.25 times the virus power to 3% of the supply.

Speed grade 983.04 MHz
----------------------

The speed grade is the same block with ``fabric_clk`` at 983.04 MHz
(1.01725 ns), eight times the 122.88 MS/s sample rate. It is release 1.4's
design, ECO 1 included, laid out again from synthesis at the faster clock
(see :doc:`plan`). Its ports, pin shapes, pin order and outline are those
of release 1.4's top, and the grade's sign-off (``fabric-983``) compares
them with the released database, so either grade goes into the same slot
of the chip with the same wiring. The grade reads the same bump map,
``signoff/fabric_bumps.toml``. Its power grid is laid out again, so take
its supply straps from the grade's own DEF and LEF. The tile keeps its
outline, pin sides and layers.

Both ``tile-983`` and ``fabric-983`` pass sign-off, with the release bars,
at release 1.5 (``README.md``).

Only the top's pins are shared between the grades. The top is the block
that the chip places, and ``fabric-983``'s ``frozen`` check holds each of
its ports, pin shapes, the pin order and the outline to release 1.4's
routed top. The tile's pins are not shared. The tile keeps its outline,
pin sides and layers, but its pin script keeps every M5 pin clear of the
M5 straps, and the grade's straps stand 2.5 um apart where release 1.4's
stand 4.5 um apart. So 80 of the tile's 239 signal pins, all on M5 on the
north and south edges, stand up to 0.384 um from where release 1.4's tile
has them (release 1.5's grade tile, with straps 3.0 um apart, moved 54). The top of each grade is
routed to its own tile, so nothing changes at the top's pins. A user who
takes the tile on its own must take its LEF, timing views and GDS from
the same grade, because the grade's tile cannot replace release 1.4's tile
under a top routed to release 1.4's LEF, or the reverse: the wires would
end beside the moved pins.

Spare cells and ECO 2
~~~~~~~~~~~~~~~~~~~~~

From release 1.6 the grade's tile and top carry spare cells, so that a
later fix changes metal masks only. The tile holds eight clusters of 14
cells and the top 39 clusters of 13 or 14 (:doc:`floorplan`). The grade's
top handed off is ECO 2's, which reads ``FIRST_DROP[31]`` in ``STATUS[2]``
(:doc:`interface`) and is wired from one spare AO21 beside the register
port on M1 to M4 and V1 to V3. Its cells, fill, pins and outline, and
every layer from V4 up, are those of the grade's top before the ECO.

``spare_cells.txt`` in ``build/handoff/grade983/`` lists every spare cell
of both levels with its cluster, kind, master, origin in its level's
coordinates and state (``free``, ``used`` or ``tie``). It is written by
``scripts/spare_map.py`` from the handed-off DEFs. A free gate has its
inputs on its cluster's tie nets and its output open; to use it, take its
inputs off the tie nets and leave the tie cells in place.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make handoff`` writes the grade's views beside release 1.4's, in
``build/handoff/grade983/``, with the same file names as the release's.
Take every view of a grade from its own folder, because the same file
name holds a different layout in each.

====================================  =================================================  ======================================
View                                  Files in ``build/handoff/grade983/``               Use
====================================  =================================================  ======================================
LEF abstract                          ``tile/efpga_tile.lef``,                           the top's: the same outline and
                                      ``fabric/efpga_fabric.lef``                        pins as release 1.4's; the tile's:
                                                                                         the same outline, 80 M5 pins moved
Liberty, slow, typical, fast          ``fabric/efpga_fabric_slow.lib`` and so on, and    chip-level timing and synthesis at
                                      the tile's in ``tile/``                            the grade's clock
SPEF, each corner                     ``fabric/efpga_fabric_slow.spef`` and so on, and   flat timing with the netlists
                                      the tile's in ``tile/``
routed database, DEF, GDS, netlist    ``efpga_fabric.odb``, ``.def``, ``.gds``, ``.v``   chip assembly, DRC and LVS,
                                      in ``fabric/`` (ECO 2's top), the tile's in        gate-level simulation
                                      ``tile/``
spare-cell map                        ``spare_cells.txt``                                later metal-only ECOs
SDC, functional and shift             ``fabric/fabric_func.sdc``,                        the grade's constraints, see below
                                      ``fabric/fabric_shift.sdc``,
                                      ``tile/tile_func.sdc``, ``tile/tile_shift.sdc``
power virus                           ``fabric/efpga_fabric_virus.txt``                  the same file as release 1.4's
IR maps                               ``ir/tile_VDD.png`` and so on,                     static drop at the grade's virus load
                                      ``ir/figures.txt``, ``ir/hot_spots.txt``
manifest                              ``SHA256SUMS``                                     check a copy with ``sha256sum -c``
====================================  =================================================  ======================================

The views are written as release 1.4's are (see `Hand-off views`_), with
the same corners, and the Liberty views leave out the same input drivers,
derate and exceptions. The SDC files of the hand-off are copies of the
grade's constraints:

=======  =====================================  ===================================
Mode     Top                                    Tile
=======  =====================================  ===================================
func     ``constraints/fabric_983_func.sdc``    ``constraints/tile_983_func.sdc``
shift    ``constraints/fabric_983_shift.sdc``   ``constraints/tile_983_shift.sdc``
=======  =====================================  ===================================

To time the grade flat, read ``constraints/fabric_983_flat.sdc`` after
the top's constraints of the mode and the tile's inner exceptions.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

========================================  =======================  =======================
Clock or ports                            Release 1.4              Grade
========================================  =======================  =======================
``fabric_clk``                            860.16 MHz (1.16257 ns)  983.04 MHz (1.01725 ns)
``cfg_clk``                               500 MHz (2.0 ns)         500 MHz (2.0 ns)
both clocks in scan shift                 100 MHz                  100 MHz
setup uncertainty of ``fabric_clk``       34.88 ps                 34.88 ps
``user_in`` and ``user_out``, outside     580 / 0 ps               580 / 0 ps
``s_axis_*`` and ``reg_*``, outside       800 / 0 ps               800 / 0 ps
``fabric_clk`` scan ports, ``func`` mode  581.3 / 0 ps             508.6 / 0 ps
reset ports into their synchronisers      1,160 ps                 1,017 ps
========================================  =======================  =======================

The port delays are max / min, counted from the mean clock arrival at
the fabric's registers as in `Port budgets`_. Your side of the user I/O,
the frame stream and the register port keeps release 1.4's budget, with
the same drivers and loads. The fabric's own part of the user I/O paths
shrinks to 402.37 ps, from the mean clock arrival at its registers to the
pin or from the pin to the register. The two clocks stay asynchronous to
each other.

Power of the grade
~~~~~~~~~~~~~~~~~~

The power virus is the same configuration and the same loader file. The
grade's virus power and its IR drop come from the virus run at the grade's
clock in the grade's sign-off runs of ``make signoff`` at commit dc1487c,
at TT, and ``ir/figures.txt`` of its hand-off gives them with the runs that
made them:

=========  ============  ==========  ==========  ================================
Level      Power         VDD drop    VSS drop    Summed at 1.25 times, of 3%
=========  ============  ==========  ==========  ================================
tile       9.74 mW       0.207%      0.197%
fabric     84.44 mW      0.484%      0.474%      0.864% (VDD), 0.840% (VSS)
=========  ============  ==========  ==========  ================================

Release 1.4's figures do not carry over, because the dynamic power grows
with the clock, 983.04 / 860.16 times at the same activity, and the
grade's tile carries more cells and SLVT.

Configurations
~~~~~~~~~~~~~~

The frames, the configuration bit map, the registers and the swap sequence
are those of release 1.4, so a configuration written for one grade loads
into the other, and one loader serves both. A swap still takes at most 24
fabric cycles. At the faster clock the ``cfg_clk`` steps of the handshake
count more fabric cycles, and the bench measures the grade's swap time at
1.01725 ns (see :doc:`plan`).
