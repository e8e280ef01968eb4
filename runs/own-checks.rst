Own checks on the final layouts
===============================

These are the project's own checks, run with make on the routed tile
(after the barred-cell fix, commit 4f3b115) and the routed top (after the
M2 reservation, commit 7568528). Each check has a self-test that fails on a
committed bad input.

========================  =====================================  =========================
Check (make target)       Result                                 Self-test
========================  =====================================  =========================
``flat-timing``           pass in func and shift at SS and FF    ``test-flat-timing``
``scan-shift-tile``       8 chains of 540 to 558 flops shifted   ``test-scan-shift-tile``
``scan-shift-fabric``     16 chains of 2,167 to 2,318 flops      ``test-scan-shift-fabric``
``four-state``            every control output known after the   ``test-four-state``
                          reset, on RTL and netlists
``check-targets``         fails: tile utilisation 60.1%          ``test-check-targets``
``ir-budget``             pass: 2.2% at 1.25 times the virus     ``test-ir-budget``
``check-barred-*``        no barred cell at either level         ``test-check-barred``
========================  =====================================  =========================

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with all eight tile
copies, reads the top's SPEF and each copy's SPEF under its instance, and
times each mode and corner in a session of its own. Worst slack in ps::

    mode   corner check  group or class   WNS (ps)
    func   slow   setup  fabric_clk           54.0
    func   slow   setup  cfg_clk             123.6
    func   slow   setup  tile_to_tile        147.0
    func   slow   setup  top_to_tile         421.3
    func   slow   setup  tile_to_top          87.5
    func   fast   hold   fabric_clk            4.6
    func   fast   hold   cfg_clk               7.1
    shift  fast   hold   fabric_clk            4.6

The worst setup path of the whole fabric lies inside a tile, and the worst
hold path too (4.6 ps at FF), the same figure as the tile alone: the
flat view loses no hold inside the tiles here.

Floorplan targets
-----------------

The top passes every target: SLVT is 23.3% of its cells, the channels
between tiles are 9.882 um and the spine 9.720 um, the north row is in R0
and the south row in MX, pins are on their sides and signals stay on M2 to
M7. The tile's outline is 1.601:1 and its SLVT share 3.5%, but its
utilisation is 60.1% against the check's 53.5% to 58%, because repair,
the tree and 2,371 hold buffers (mostly on scan paths from a flop's QN
straight into the next SI) added six points over the 54% of the
floorplan. That miss is listed in ``signoff/pending``.

IR drop
-------

``scripts/ir_report.py budget`` adds the levels' drops at the virus power
and scales them by 1.25. With the tile's whole run after the barred-cell
fix (0.612% VDD, 0.693% VSS) and the top's run with the bump map as
sources (1.079% VDD, 1.105% VSS), the sums at 1.25 times the virus power
are 2.11% and 2.25%, within 3%. The tile alone is over its 0.6% share,
in the switch-network band across its middle (``build/checks_final/ir``
holds the maps). The top's hot spots are the tiles' supply pins in
columns 1 and 2 and the north-east corner of the north strip, about 90 um
from the nearest VSS bump.

Not checked here: scan capture and shift timing in simulation (the shift
runs without delays), and counter saturation.
