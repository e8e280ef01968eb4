Integration notes
=================

The fabric is delivered as one hardened block, ``efpga_fabric``, that holds
its eight tiles. You place it beside the network-on-chip with its west edge
facing it, and connect the user I/O on its north edge to the DSP subsystem.

Hand-off views
--------------

``make handoff`` lays out both levels where they are out of date, writes
their views and copies them to ``build/handoff/tile`` and
``build/handoff/fabric``, then lists the files. The tile is routed and its
views are written before the top is laid out, because the top is built on
them. None of the views is committed, so you rebuild them from the commit
that you integrate.

==========================  ==================================  ==========================================
View                        Files                               Built by
==========================  ==================================  ==========================================
GDS                         ``efpga_tile.gds``,                 ``make final-tile``, ``make fabric-final``
                            ``efpga_fabric.gds``
LEF abstract                ``efpga_tile.lef``,                 ``make views-tile``, ``make fabric-views``
                            ``efpga_fabric.lef``
Liberty, SS, TT and FF      ``efpga_tile_slow.lib`` and so on   ``make views-tile``, ``make fabric-views``
netlist                     ``efpga_tile.v``,                   ``make final-tile``, ``make fabric-final``
                            ``efpga_fabric.v``
SPEF, each corner           ``efpga_tile_slow.spef`` and so on  ``make views-tile``, ``make fabric-views``
SDC, functional and shift   ``tile_func.sdc``,                  copied from ``constraints/``
                            ``fabric_shift.sdc`` and so on
==========================  ==================================  ==========================================

The fabric's GDS contains the routed tile's layout, placed eight times. Its
netlist instantiates ``efpga_tile`` eight times, so read it
together with the tile's netlist.

Use the fabric's own Liberty views for the chip's timing. They are written
from the fabric's routed database with each tile as its own routed view,
and each corner is written in a session of its own. The views of both
levels are written from the functional constraints without their input
driving cells and their 5% derate, so apply your own derate to their arcs.
The models leave out the ``set_max_delay`` exceptions that use ``-through``
or ``-to``, so the paths that those exceptions relax read tighter in the
models than in the layout.

``make handoff`` stops if a netlist of either level holds a cell that the
layout may not use (``make check-barred-tile``, ``make check-barred-fabric``).

Clocks and resets
-----------------

=================  =========================================================
Signal             What the chip must provide
=================  =========================================================
``fabric_clk``     860.16 MHz, seven times the 122.88 MS/s sample rate
``cfg_clk``        500 MHz, asynchronous to ``fabric_clk``
``fabric_rst_n``   active low, any length, synchronised inside
``cfg_rst_n``      active low, any length, synchronised inside
``scan_en``        0 in functional mode
``test_mode``      0 in functional mode
=================  =========================================================

After ``cfg_rst_n`` rises, wait for ``s_axis_tready`` to rise before the
first register access (see :doc:`interface`).

Port budgets
------------

The constraints in ``constraints/fabric_func.sdc`` assume these budgets,
counted from the mean clock arrival at the fabric's registers.

===================================  ================  ===================
Ports                                Clock             Input and output
===================================  ================  ===================
``s_axis_*``, ``reg_*``              ``cfg_clk``       800 ps each way
``user_in``, ``user_out``            ``fabric_clk``    580 ps each way
scan ports, in ``shift`` mode        both at 100 MHz   4 ns each way
===================================  ================  ===================

Power
-----

The fabric expects bumps at a 50 um pitch over its whole area, VDD and VSS
alternating, on M9. It routes signals up to M7 and uses M8 and M9 for its
own grid. The static drop budget is 1.8% at the top level and 0.6% in each
tile at the power-virus load, which is 3% at 1.25 times that load.

Reconfiguration
---------------

A region is reloaded by streaming its frames and writing its bit to
``SWAP``. Frames for other regions may stream before and after the swap,
not during it. The configuration that toggles every LUT and flop in all
eight regions is the power virus, which the model writes with
``python3 model/generate.py``.
