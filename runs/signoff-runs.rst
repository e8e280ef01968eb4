Whole sign-off runs of both levels
==================================

Tile, first run
---------------

The first whole run of the tile (routed tile of ``runs/tile-routing.rst``)
passed every layout, timing and deck check, and failed only outside the
layout::

    FAIL  bench    BENCH FAIL vectors for run swap_traffic at W=80 are missing
    FAIL  gatesim  efpga_fabric.sv:623: Assertion failed (from ones)

The design descriptions named the bench runs by an older list, and the
spine assertion in the top's RTL fired from the all-ones start before the
reset had acted. The run names were corrected, and the RTL assertions are
now gated on the reset ports (commit 75532c8).

Tile, second run
----------------

After the barred-cell fix (commit 4f3b115) the second whole run gave::

    PASS  bench, coverage, mutants, size, equiv, rtl, structure, crossings,
          placement, grid, routing, power, drc, lvs, corners, parasitics,
          slack, clocks, electrical, sdc, constrained, exceptions
    FAIL  gatesim  BENCH FAIL user_out ffffffffffffffffffffffff at fabric edge 2 (from ones)
    FAIL  ir       drop/VDD: 0.61229 % (at most 0.6), 4.29 mV at rebuffer1597 (53.298, 33.21)
                   drop/VSS: 0.69314 % (at most 0.6), 4.85 mV at rebuffer1734 (85.347, 34.56)

Setup slack was +61.7 ps and hold +4.3 ps, the power on the virus
8.43 mW. The mutants of the tile's own modules passed (two survivors, both
single crossbar select decodes).

The gate-level failure came from a change to the bench that started it in
reset at time 0: the reset synchronisers then saw no falling edge and
cleared only on the first clock edge, one edge later than the bench
expects. With the resets asserted at 1 ns again (commit ec23896), a
gate-level run of the tile passed all 14 items.

The drop sat in the switch-network band across the middle of the tile,
where the buffered channel wires and the switch multiplexers draw the most
current (``build/checks_final/ir/tile_VSS.png``). Two changes to the M5
straps were tried in a side build:

==========================================  ==========================================
Change                                      Result
==========================================  ==========================================
M5 straps at half the pitch (2.7 um)        global route one track over on M4 in the
                                            band, where the via stacks take tracks
M5 straps nearly twice as wide (0.216 um)   routes clean, setup +80.5 ps, hold
                                            +10.7 ps; drop 0.376% VDD, 0.358% VSS
==========================================  ==========================================

The wider straps are now the tile's grid (``flow/tile/pdn.tcl``).

Tile, third run
---------------

With the wider M5 straps the whole run of the tile gave::

    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    ir      drop/VDD 0.37629 % (at most 0.6), drop/VSS 0.35786 %
    mutants 29 of 30 caught over all modules, 20 of 20 in control logic

=========================  ==========  ==========  ==========
Figure                     second run  third run   limit
=========================  ==========  ==========  ==========
setup slack                +61.7 ps    +85.1 ps    0
hold slack                 +4.3 ps     +6.0 ps     0
drop, VDD                  0.612%      0.376%      0.6%
drop, VSS                  0.693%      0.358%      0.6%
power on the virus (TT)    8.43 mW     8.72 mW
placed cells               24,645      24,855
=========================  ==========  ==========  ==========

Its figures are in ``runs/signoff.csv``. The run used the bench with the
sweep run, so its gate-level runs cover the sweep too.

Top, first run
--------------

The first whole run of the top was stopped after 15 minutes, when the tile
had to be rebuilt with its new grid. By then it had passed size,
structure, placement, parasitics, electrical, slack, corners, design,
grid, clocks, constrained, exceptions, sdc, routing, gatesim, macros,
power, bench, coverage, ir and lvs, and failed three::

    FAIL  crossings  cfg_rst_n reaches u_ingest.u_frame_gate.u_icg.ENA, which is no flip-flop
    FAIL  equiv      16 of 1464 macro inputs differ from the synthesised netlist: u_tile_4/scan_in[0] ...
    FAIL  rtl        16 of 1464 macro inputs differ from the RTL; 245 registers undecided

The configuration reset reaches the ingest's valid flop and clock gate
through the gated ready, which the specification requires so that
``s_axis_tready`` falls at once; a frame caught there travels with its
valid bit and is written whole or dropped whole. That path is now listed
with its reason. The tiles' scan inputs are rewired by the top's scan
stitching, and are now held at 0 in the comparison like the scan ports.
With both changes a run of crossings, equiv and rtl passed; rtl rests on
random cycles for 140 of 4,235 compare points, the drop and error counters.

Not reached in that run: drc, levels, goals, faults, mutants and record.

Top, second run
---------------

On the top rebuilt over the signed-off tile, with the scan inputs held and
the ingest's reset path listed, the whole run of the top passed 29
checks, DRC over 141 of its 705 windows among them, and stopped on one
configuration error::

    SIGNOFF FAIL fabric (not signed off): 29 passed; failed: faults
    ERROR faults  each [[fault]] needs a name, or a patch, of its own
    levels   1 of 1 items passed (the tile's run says PASS on this GDS and RTL)
    goals    4 of 4 items passed
    mutants  2 of 2 items passed

=========================  ==========  ==========
Figure                     top         limit
=========================  ==========  ==========
setup slack                +87.0 ps    0
hold slack                 +9.8 ps     0
drop, VDD                  1.089%      1.8%
drop, VSS                  1.116%      1.8%
power on the virus (TT)    75.75 mW
=========================  ==========  ==========

The two faults of ``signoff/fabric.toml`` shared one patch, so each now
has a name. With the tile's 0.376% and 0.358%, the drops add to 1.83% and
1.84% at 1.25 times the virus power, within 3% (``make ir-budget``). The
maps are ``runs/images/ir_tile_*.png`` and ``runs/images/ir_fabric_*.png``,
reduced from ``build/checks_final/ir``. The tile's hot spots are the
switch-network band across its middle and the south edge rows; the worst
clock cell of the tile drops 2.4 mV, at a leaf buffer by the south edge.
The top's are the tiles' supply pins in columns 1 and 2.

Run on their own, the named faults gave::

    longer_clamp_bench  caught by bench:run/test=load: BENCH FAIL all regions:
                        clamp and release of the swap found 0 times
    longer_clamp_goals  error: fails = 'goals' is not a check that can catch a fault

The second is a limit of the sign-off command, and stays in
``signoff/pending`` as a ``tool:`` row. The bench run on a copy with the
same patch prints ``clamp_cycles_longest 4``, which the goal bounds at 3.

Both levels over the reordered chains
-------------------------------------

The tile was laid out again with its scan chains ordered over the built
clock tree (``runs/scan-hold.rst``), and the top over its new views, both
from commit bee00ab. The testbench and its vectors were being extended for
new runs while the top's run went on, so these runs count as trials of the
layouts; the runs of record follow from one commit.

Tile::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    goals   die_area_um2 6390.2 (from 6330 to 6400)
    ir      drop/VDD 0.42414 % (at most 0.6), 2.97 mV at hold3942 (14.985, 34.83)
            drop/VSS 0.57 % (at most 0.6), 3.99 mV at rebuffer2092 (9.585, 34.56)

Top::

    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    faults  longer_clamp_bench caught by bench:run/test=load
    levels  build/signoff/tile/report.json says PASS
    drc     the deck ran on 141 of the die's 705 windows

=========================  ==========  ==========  ==========  ==========
Figure                     tile        tile        top         top
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
setup slack                +85.1 ps    +51.0 ps    +87.0 ps    +66.6 ps
hold slack                 +6.0 ps     +5.4 ps     +9.8 ps     +6.3 ps
drop, VDD                  0.376%      0.424%      1.089%      1.063%
drop, VSS                  0.358%      0.570%      1.116%      1.087%
power on the virus (TT)    8.72 mW     8.50 mW     75.75 mW    73.51 mW
cell area                  3,634.5     3,511.3
=========================  ==========  ==========  ==========  ==========

The tile's power fell by 2.5% with 1,241 fewer hold buffers, and the top's
by 3% (it counts each tile at the tile's own run). The tile's VSS drop rose
to 0.57%, at a repair buffer in the switch-network band at its west end,
where the reordered chains and the power recovery left the densest rows.
Summed at 1.25 times the power the drops are 1.86% (VDD) and 2.07% (VSS),
within 3% (``make ir-budget``). Flat timing of the two layouts gave
+37.7 ps setup and +6.1 ps hold, inside a tile, on the flow's extraction.

Release: both levels from one clean checkout
--------------------------------------------

Commit 362e32f was cloned into an empty folder with an empty ``build/``,
and ``make signoff`` laid out the tile and the top (3 min 53 s for both;
their DEFs were identical to those of the working folder), ran the whole
sign-off of each and then the own checks on the same layouts::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile
    own: pass  scan-shift-fabric
    own: pass  four-state
    own: pass  flat-timing
    own: FAIL  check-targets    utilisation 58.5% (54% at the floorplan, 53.5% to 58% placed)
    own: pass  ir-maps
    own: pass  ir-budget        VDD 1.204%, VSS 1.418% at 1.25 times the power (at most 3%)
    own: FAIL  hot-spots        47 hot spots: 42 tile windows, 5 tiles over the top's clock threshold

The ``lock`` check had nothing to compare in that folder, and passes in the
project's own folder. The tile's bench, coverage and mutants ran with the
nine bench runs, ``counters`` among them; the top's mutants caught 29 of 30
and 20 of 20 in control logic (the survivor is the ``REGION_ID`` decode bit
of ``doc/design_review.rst``). ``make handoff`` then wrote all 33 files of
the hand-off in the same folder.

=========================  ==========  ==========  ==========
Figure                     tile        top         limit
=========================  ==========  ==========  ==========
setup slack                +51.0 ps    +73.3 ps    0
hold slack                 +5.4 ps     +9.6 ps     0
drop, VDD                  0.424%      0.539%      0.6% / 1.8%
drop, VSS                  0.570%      0.564%      0.6% / 1.8%
power on the virus (TT)    8.50 mW     73.81 mW
mutants, all / control     29/30, 20/20  29/30, 20/20
=========================  ==========  ==========  ==========

Flat timing of the two layouts gave +37.6 ps setup and +6.1 ps hold, both
inside a tile. The maps of this run are ``runs/images/ir_*.png``.

Closer M5 straps, fitted chain steps and a fuller top grid
----------------------------------------------------------

The layouts of commit e7905f1 (the flow of b9f25eb, b74b5f9 and e7905f1:
chain steps fitted on each tree, M5 straps every 4.5 um, a clock skew bound
of 30 ps, and the top's M8 and M9 at the kit's widths) were built in the
project's folder and signed off with ``make signoff-tile`` and
``make signoff-fabric``, then the own checks ran on the same layouts::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile
    own: pass  scan-shift-fabric
    own: pass  four-state
    own: pass  flat-timing
    own: FAIL  check-targets    utilisation 58.03% (54% at the floorplan, 53.5% to 58% placed)
    own: pass  ir-maps
    own: pass  ir-budget        VDD 0.948%, VSS 0.918% at 1.25 times the power (at most 3%)
    own: pass  hot-spots        no hot spot at any level

The fabric's DRC ran on 141 of the die's 705 windows; its 291,779 markers
lie in 15 rules that stock blocks break too, which the check does not
judge. The check passed with the wider M8 and M9 straps. Mutants caught 29 of 30 and 20 of 20 in
control logic at each level. Both runs recorded their figures in
``runs/signoff.csv``.

=========================  ==========  ==========  ==========  ==========
Figure                     tile        tile        top         top
                           release     now         release     now
=========================  ==========  ==========  ==========  ==========
setup slack                +51.0 ps    +51.3 ps    +73.3 ps    +82.4 ps
hold slack                 +5.4 ps     +6.3 ps     +9.6 ps     +10.3 ps
drop, VDD                  0.424%      0.287%      0.539%      0.471%
drop, VSS                  0.570%      0.275%      0.564%      0.459%
power on the virus (TT)    8.50 mW     8.30 mW     73.81 mW    72.25 mW
hold buffers               967         673
routed utilisation         58.5%       58.03%
=========================  ==========  ==========  ==========  ==========

Flat timing of the two layouts gave +39.4 ps setup and +7.1 ps hold, both
inside a tile. The maps are ``runs/images/ir_*.png``.

Release 1.1: area recovery on the routed tile, both levels signed off
---------------------------------------------------------------------

The layouts of commit 708ac43 (the routed ECO that gives back size where
setup keeps 35 ps, and the top's hold margin of 18 ps) were built in the
project's folder. ``make signoff-tile`` and ``make signoff-fabric`` ran the
whole sign-off of each level with ``--record``, then ``signoff run
--release`` ran the release bars of each level, with ``signoff/pending``
empty, and the own checks ran on the same layouts::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile (--release): 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric (--release): 31 passed; not applicable: frozen, antenna, rebuilt
    own: pass  scan-shift-tile
    own: pass  scan-shift-fabric
    own: pass  four-state
    own: pass  flat-timing      setup +20.0 ps, hold +5.3 ps
    own: pass  check-targets    utilisation 57.68%; top SLVT 24.0%
    own: pass  ir-maps
    own: pass  ir-budget        VDD 0.906%, VSS 0.948% at 1.25 times the power (at most 3%)
    own: pass  hot-spots        no hot spot at any level

The first build of the top over this tile kept only -0.9 ps of hold in the
flat timing, on the input ports into the ingest registers: the flat timing
counts the port budgets from the mean arrival of all registers, and the
tiles' registers brought that mean 11 ps before the top's own. The top's
hold margin is therefore 18 ps (commit 708ac43); its sign-off run over the
earlier build was stopped and run again over the new one.

=========================  ==========  ==========  ==========  ==========
Figure                     tile        tile        top         top
                           release     now         release     now
                           1.0                     1.0
=========================  ==========  ==========  ==========  ==========
setup slack                +51.0 ps    +36.9 ps    +73.3 ps    +59.9 ps
hold slack                 +5.4 ps     +5.4 ps     +9.6 ps     +16.0 ps
drop, VDD                  0.424%      0.272%      0.539%      0.453%
drop, VSS                  0.570%      0.260%      0.564%      0.498%
power on the virus (TT)    8.50 mW     7.96 mW     73.81 mW    69.76 mW
routed utilisation         58.5%       57.68%
SLVT share                 4.6%        2.6%        17.6%       24.0%
=========================  ==========  ==========  ==========  ==========

The area recovery took the tile's setup from +51.3 ps to +36.9 ps at
sign-off and its power down by 4%, mostly by 330 cells moved to LVT. The
top's SLVT share rose to 24.0% in its new build, under its 25%; 645 of its
SLVT cells are buffers that its setup repair added. The mutants caught 29 of 30 and 20 of 20 in
control logic at each level. The maps are ``runs/images/ir_*.png``.

Release 1.1 from a clean checkout
---------------------------------

A fresh clone of commit a1e0ca3 (tag ``v1.1``) over an empty ``build/`` ran
``make signoff`` (63 minutes, 8 threads) and then ``make release`` (57
minutes)::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile
    own: pass  scan-shift-fabric
    own: pass  four-state
    own: pass  flat-timing
    own: pass  check-targets
    own: pass  ir-maps
    own: pass  ir-budget
    own: pass  hot-spots
    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check is not applicable in a checkout outside the project's
folder, because the locked limits are kept outside the repository; the
limits files of the commit are those that passed it in the project's
folder. Every other check passed as before.

The rebuild gave the same layouts. The tile's GDS and database and the
top's DEF have the digests of the project folder's build, and the top's
GDS differs only in the date stamps of its library and structure records.
The figures of both ``report.json`` files are equal except the bench's
simulation time, as are the own checks' reports, so ``runs/signoff.csv``
did not change under ``--record``.

Threshold recovery on the routed top
------------------------------------

The top of release 1.1 held 2,631 SLVT cells, 24.0% of its cells against
the specification's 25%. Its synthesised netlist holds only 302, so the
rest came from the repairs before routing, which chose SLVT on their
estimates: 1,052 XOR and XNOR gates and 645 buffers of the setup repair
among them. On the routed top, with the extraction, 1,903 of these cells
had more than 100 ps of setup slack through them, and 528 more than 400
ps. In a scratch session on the routed top, the layout tool's own power
recovery (``repair_timing -recover_power``) swapped nothing at a setup
margin of 35 ps, and at 10 ps it took its own repair back.

A routed ECO stage of the top (``flow/fabric/eco.tcl``, commit a0feec5)
now swaps each SLVT cell off the clock nets to its LVT twin, most slack
first, and takes a swap back where the cell's paths or the worst path fall
below 35 ps, the margin of the tile's ECO. The twins share footprint and
pins, so the routing stays as it is::

    Fabric ECO: before, setup 63.2 ps, hold 16.9 ps, 2631 of 10923 cells SLVT (24.09%)
    Fabric ECO: 2552 SLVT cells listed, 2216 swapped to LVT, 336 kept
    Fabric ECO: after, setup 35.1 ps, hold 16.9 ps, 415 of 10923 cells SLVT (3.80%), 0 slew and capacitance violators

The whole sign-off of the top on this layout, with the tile of release
1.1, and the own checks of the top gave::

    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  flat-timing      setup +20.0 ps, hold +6.5 ps
    own: pass  check-targets    top SLVT 415 of 10,957 cells, 3.8%
    own: pass  scan-shift-fabric, four-state, ir-maps, ir-budget, hot-spots

=============================  ==========  ==========
Figure                         release     threshold
                               1.1         recovery
=============================  ==========  ==========
top setup slack                +59.9 ps    +35.2 ps
top hold slack                 +16.0 ps    +16.0 ps
top SLVT share                 24.0%       3.8%
top leakage (TT)               0.046 mW    0.021 mW
power on the virus (TT)        69.76 mW    69.60 mW
top drop, VDD                  0.453%      0.452%
top drop, VSS                  0.498%      0.495%
flat setup, top alone          +97.1 ps    +35.4 ps
flat setup, tile to top        +64.8 ps    +40.2 ps
flat hold, worst               +5.3 ps     +6.5 ps
=============================  ==========  ==========

The flat timing's worst setup stays inside a tile (+20.0 ps), and its
worst hold moved from the top's input ports in shift mode (+5.3 ps, now
+6.7 ps) to a tile's inside (+6.5 ps), since the slower LVT cells delay
the top's short paths. The release bars were not run on this layout in
the project's folder.

Release 1.2 from a clean checkout
---------------------------------

A fresh clone of commit 09035ae, with the top's threshold recovery, over
an empty ``build/`` ran ``make signoff`` (60 minutes, 8 threads) and then
``make release`` (47 minutes)::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile
    own: pass  scan-shift-fabric
    own: pass  four-state
    own: pass  flat-timing
    own: pass  check-targets
    own: pass  ir-maps
    own: pass  ir-budget
    own: pass  hot-spots
    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The tile's database and the top's database and DEF have the digests of the
project folder's build. The figures of both ``report.json`` files are
equal except the bench's simulation time, and so are the reports of the
own checks, apart from their paths. The release bars of the top were run
only in this checkout.

Release 1.3: the sweep reads every crossbar code
------------------------------------------------

The whole sign-off runs of release 1.2 left one survivor in the tile's
mutant draw, which the README did not list::

    26,all,survived,,"rtl/efpga_crossbar.sv:23: g_cluster[2].u_cluster.g_lut[4].g_input[1].u_crossbar.select[3] stuck at 0 in 'select == XB'(v)', ..."

The decode is that of code 81 (0x51, cluster flop 1). With bit 3 of the
select stuck at 0 it also matches code 89 (0x59), which lies past the last
choice and must read 0. The sweep stepped every crossbar select through
the choices and the first code past them (88), so no run ever set code 89.
The sweep now steps through every code of the field, 128 at ``W`` = 80 and
64 at ``W`` = 48 (commit ca0554a), and its vectors were generated again by
``model/generate.py``. The RTL and the layouts are unchanged.

==============================  ============  ============
Figure                          release 1.2   release 1.3
==============================  ============  ============
sweep steps at ``W`` = 80       89            128
sweep steps at ``W`` = 48       114           128
sweep run in the bench          24 us         34 us
tile mutants, all / control     29 of 30 /    30 of 30 /
                                20 of 20      20 of 20
top mutants, all / control      29 of 30 /    29 of 30 /
                                20 of 20      20 of 20
==============================  ============  ============

A run of bench and mutants of the tile in the project's folder caught
mutant 26 in ``test=sweep``, and the top's draw kept only the register
decode that ``doc/design_review.rst`` lists.

The layouts of release 1.3 were then rebuilt on a replaced machine, in the
project's folder laid anew at commit ab97cdd (the sources, flow and
sign-off configuration of ca0554a) with an empty ``build/``. Every stage of
both levels ran from synthesis. ``make signoff`` took 1,885 s and
``make release`` 1,523 s::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    SIGNOFF PASS tile (--release): 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 31 passed; not applicable: frozen, antenna, rebuilt

The figures equal those of release 1.2 to the last digit, apart from the
bench's simulation time and the tile's mutants: tile setup +36.944 ps and
hold +5.435 ps (FF), top setup +35.211 ps and hold +16.002 ps, flat hold
+6.5 ps inside a tile, virus power 7.963 mW for the tile and 69.602 mW for
the fabric, IR drop summed at 1.25 times the power 0.906% (VDD) and 0.944%
(VSS), no hot spot at either level. The tile's draw caught 30 of 30 and
20 of 20, the top's 29 of 30 and 20 of 20 (survivor 8, the register decode
that ``doc/design_review.rst`` lists). ``runs/signoff.csv`` was written
again by ``--record`` with the same values.

Release 1.5: both grades from a clean clone
-------------------------------------------

``make signoff`` ran in a clean clone of commit dc1487c with an empty
``build/``, in 5,273 s. It rebuilt the tile and the released top from
synthesis, applied ECO 1, ran the failure tests of ECO 1's patch and
repair, laid out the 983.04 MHz grade's tile and top from synthesis, and
ran the whole sign-off of all five configurations and every own check on
the three tops::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS tile-983: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric-983: 30 passed; not applicable: lock, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    own: pass  on the ECO's top and at 983.04 MHz: the same checks

The clone stands outside the project's folder, so sign-off found no
locked files to compare and judged ``lock`` not applicable; ``signoff
lock`` in the project's folder passes. The three configurations of release
1.4 gave the figures of ``runs/signoff.csv`` unchanged, and ``--record``
added the grade's rows.

==============================  ============  ============  ============  ============
Figure                          tile          tile-983      fabric-eco1   fabric-983
==============================  ============  ============  ============  ============
setup, worst, SS                +36.9 ps      +27.9 ps      +30.9 ps      +30.9 ps
hold, worst, FF                 +5.4 ps       +4.7 ps       +16.6 ps      +16.8 ps
virus power, TT                 7.96 mW       9.74 mW       69.64 mW      84.44 mW
drop, VDD / VSS                 0.272 /       0.207 /       0.452 /       0.484 /
                                0.260%        0.197%        0.495%        0.474%
summed at 1.25 times, VDD/VSS                               0.906 /       0.864 /
                                                            0.944%        0.840%
worst swap acknowledge          18.92         19.66         18.92         21.63 cycles
mutants, all / control          30 / 20       30 / 20       30 / 20       30 / 20
==============================  ============  ============  ============  ============

The grade's top keeps release 1.4's ports, pins, pin order and outline
(``frozen``: 0 changes in each). Its worst setup at SS, +30.9 ps, is a
``cfg_clk`` path; ``fabric_clk`` keeps +35.1 ps in the flat timing at the
top. Flat timing of the grade reads +15.9 ps of setup and +4.8 ps of hold
inside a tile. No window or clock cell is a hot spot at either level of
either grade; the grade's worst tile at the top stands at 6.65 mV against
its threshold of 7.00 mV. CI on another clean clone of dc1487c with an
empty ``HOME``, beside ``make signoff``: 33 passed, 0 failed in 813 s.

Release 1.6, clean clone
------------------------

A clean clone of the project stands beside its folder, where sign-off
finds the locked files, so each run judged ``lock`` with the rest. With an
empty ``build/`` linked to a folder under ``/var/cache``, ``make signoff``
was started at commit c3e8e67. It passed ``tile``, ``fabric`` and every
own check on the released top, and then failed every later step: the
disk filled while ECO 1's fault runs copied the project, and every run
after that stopped on a write. Space was freed, the clone was brought to
commit 61194ac, whose changes since c3e8e67 are ECO 2's bench patch and
design file, CI, the hand-off, a guard test case and documents, and the
loop of ``make signoff`` ran again from ``signoff-eco1`` on, over the
results already built::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  the same checks on the ECO's top; test-eco1 pass
    SIGNOFF PASS tile-983: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fabric-983 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record
    own: pass  the same checks at 983.04 MHz, check-floorplan-tile and check-spares-tile; FAIL check-spares-fabric
    SIGNOFF FAIL fabric-983-eco2 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record
    own: pass  the same checks on ECO 2's top; FAIL check-spares-fabric
    own: pass  test-check-spares-983, test-check-spares-fabric-983, test-eco2-guard, test-eco2-checks, test-slot-clock

The tile, the released top and ECO 1's top gave the figures of release
1.4 again, now with ``lock`` judged. The loop from ``signoff-eco1`` on
took 76 minutes.

Both grade tops fail one check, the slew limit of sign-off's
``electrical`` group at three tile pins of ``test_mode``::

    fail slew/func/SS: 3 pins over; worst u_tile_0/test_mode 0.2612 ns (at most 0.2021), u_tile_6/test_mode 0.2427 ns (at most 0.2021)

The constraints hold ``test_mode`` by case analysis, so the flow's timer
reads no slew on that net, while sign-off checks it; the next section's
run has a buffer at each tile's pin (``runs/fabric-983.rst``, "Test-mode
buffers, release 1.6"). The top of release 1.5 over its own tile stayed
under the limit. The own spare-cell
check of the top failed on its plan: ``flow/fabric/config_983.mk`` named
38 clusters, counted on a top laid over an earlier build of the grade's
tile, and over the final tile the placement makes 39::

    check_spares: FAIL  top spare cells named spare<NN>_<kind>_<i> in clusters 00 to 37 spare38_tielo_0, ...

With the plan set to 39 (commit b0858e2), the same top rebuilt in the
project's folder passed the check (worst 28.90 um of 30 um).

=======================================  ============  ============  ===============
Figure                                   tile-983      fabric-983    fabric-983-eco2
=======================================  ============  ============  ===============
setup, worst, SS                         +33.4 ps      +40.4 ps      +40.4 ps
hold, worst, FF                          +4.9 ps       +16.3 ps      +16.3 ps
cell area                                3,474.4 um2   1,372.0 um2   1,372.0 um2
virus power, TT                          9.00 mW       78.38 mW      78.38 mW
leakage, TT                              0.051 mW      0.023 mW      0.023 mW
drop, VDD / VSS                          0.289 /       0.448 /       0.448 /
                                         0.230%        0.449%        0.449%
summed at 1.25 times, VDD / VSS                                      0.922 / 0.848%
worst swap acknowledge                   21.63         21.63         21.63 cycles
mutants, all / control                   30 / 20       30 / 20       30 / 20
cells added, removed, resized, moved                                 0, 0, 0, 0
nets rerouted                                                        5 (at most 5)
=======================================  ============  ============  ===============

Against release 1.5's grade (``tile-983`` +27.9 / +4.7 ps, 3,509.4 um2,
9.74 mW; ``fabric-983`` +30.9 / +16.8 ps, 1,331.7 um2, 84.44 mW), the
tile with its spares, the 2.5 um grid and the placement without swelling
uses 35 um2 less and 0.74 mW less on the virus, and the top 40 um2 more,
of which the spares take 50.3 um2. Release 1.5's leakage was not
recorded. Flat timing of ECO 2's top reads +19.9 ps of setup and +5.4 ps
of hold inside a tile. No window, clock cell or tile is a hot spot (the
worst tile at the top 6.16 mV against 7.00 mV). CI on a clean clone of
commit 4f27ee6 with an empty ``HOME``, beside the loop and a layout run:
40 passed, 0 failed in 1,657 s.

Release 1.6, test-mode buffers, clean clone
-------------------------------------------

The grade's top now places a buffer at each tile's ``test_mode`` pin
(``runs/fabric-983.rst``, "Test-mode buffers, release 1.6"), and
``signoff/pending`` is empty. A clean clone of commit be31278 stood
beside the project's folder, so each run judged ``lock``, with an empty
``build/`` linked to a folder under ``/var/cache``. ``make signoff`` ran
from the sources in 8,010 s with exit status 0::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  the same checks on the ECO's top; test-eco1 pass
    SIGNOFF PASS tile-983: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric-983: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  the same checks at 983.04 MHz, check-floorplan-tile, check-spares-tile and check-spares-fabric
    SIGNOFF PASS fabric-983-eco2: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  the same checks on ECO 2's top, check-spares-fabric among them
    own: pass  test-check-spares-983, test-check-spares-fabric-983, test-eco2-guard, test-eco2-checks, test-slot-clock

``--record`` rewrote the rows of ``fabric-983`` and ``fabric-983-eco2`` in
``runs/signoff.csv``; those of the tile, the released top, ECO 1's top
and the grade's tile did not change. The grade's tile and top, and ECO 2's
top, read:

=======================================  ============  ============  ===============
Figure                                   tile-983      fabric-983    fabric-983-eco2
=======================================  ============  ============  ===============
setup, worst, SS                         +33.4 ps      +41.9 ps      +41.9 ps
hold, worst, FF                          +4.9 ps       +16.1 ps      +16.1 ps
cell area                                3,474.4 um2   1,383.8 um2   1,383.8 um2
virus power, TT                          9.00 mW       78.38 mW      78.38 mW
leakage, TT                              0.051 mW      0.023 mW      0.023 mW
drop, VDD / VSS                          0.289 /       0.448 /       0.448 /
                                         0.230%        0.466%        0.466%
slew at a tile's test_mode pin, SS                     105.8 ps      105.8 ps
worst swap acknowledge                   21.63         21.63         21.63 cycles
=======================================  ============  ============  ===============

The slew limit at the tiles' ``test_mode`` pins is 202.1 ps at SS. Flat
timing of the grade's top and of ECO 2's top reads +19.9 ps of setup and
+5.4 ps of hold inside a tile. No window, clock cell or tile is a hot spot
(the worst tile at the top 6.16 mV against 7.00 mV). CI on another clean
clone of be31278 with an empty ``HOME``, beside the loop: 40 passed,
0 failed in 1,970 s. ``make release`` and ``make handoff`` were not run
on these layouts.
