Own checks on the final layouts
===============================

These are the project's own checks, run with make on the routed tile with
its wider M5 straps (commit f7c21c9) and the top routed on that tile's
views. Each check has a self-test that fails on a
committed bad input.

========================  ======================================  =========================
Check (make target)       Result                                  Self-test
========================  ======================================  =========================
``flat-timing``           pass in func and shift at SS and FF     ``test-flat-timing``
``scan-shift-tile``       8 chains of 540 to 558 flops shifted    ``test-scan-shift-tile``
``scan-shift-fabric``     16 chains of 2,167 to 2,318 flops       ``test-scan-shift-fabric``
``four-state``            every control output known after the    ``test-four-state``
                          reset, on RTL and netlists
``check-targets``         fails: tile utilisation 60.6%           ``test-check-targets``
``ir-budget``             both rails under 3% at 1.25 times       ``test-ir-budget``
``check-barred-tile``     no barred cell at either level          ``test-check-barred``
========================  ======================================  =========================

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with all eight tile
copies, reads the top's SPEF and each copy's SPEF under its instance, and
times each mode and corner in a session of its own. Worst slack in ps::

    mode   corner check  group or class   WNS (ps)
    func   slow   setup  fabric_clk           83.6
    func   slow   setup  cfg_clk              71.7
    func   slow   setup  tile_to_tile        141.9
    func   slow   setup  top_to_tile         384.7
    func   slow   setup  tile_to_top          93.8
    func   fast   hold   fabric_clk            7.4
    func   fast   hold   cfg_clk               6.0
    shift  fast   hold   top_alone             7.7

The worst setup path is the top's own configuration-clock logic (the
one-cycle CRC into the counters), and the worst hold path lies inside a
tile (6.0 ps at FF), the same figure as the tile alone: the flat view
loses no hold inside the tiles here.

Floorplan targets
-----------------

The top passes every target: SLVT is 23.0% of its cells, the channels
between tiles are 9.882 um and the spine 9.720 um, the north row is in R0
and the south row in MX, pins are on their sides and signals stay on M2 to
M7. The tile's outline is 1.601:1 and its SLVT share 2.4%, but its
utilisation is 60.6% against the check's 53.5% to 58%, because repair,
the tree and 2,371 hold buffers (mostly on scan paths from a flop's QN
straight into the next SI) added six points over the 54% of the
floorplan. That miss is listed in ``signoff/pending``.

IR drop
-------

``scripts/ir_report.py budget`` adds the levels' drops at the virus power
and scales them by 1.25. The tile's drop with its wider M5 straps is
0.376% (VDD) and 0.358% (VSS) in a run of power and ir on a side build of
the same layout (``runs/signoff-runs.rst``), and the top's run with the bump
map as sources gave 1.079% and 1.105% on the earlier tile. The sums at
1.25 times the virus power are then 1.82% and 1.83%, within 3%. The top's
hot spots are the tiles' supply pins in columns 1 and 2 and the north-east
corner of the north strip, about 90 um from the nearest VSS bump; the
tile's were the switch-network band across its middle.

Not checked here: scan capture and shift timing in simulation (the shift
runs without delays), and counter saturation.
