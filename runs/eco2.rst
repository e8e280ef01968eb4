ECO 2: first-drop flag in STATUS, metal only
============================================

ECO 2 makes ``STATUS[2]`` read ``FIRST_DROP[31]`` (``doc/interface.rst``).
Its RTL change is ``eco/eco2_rtl.patch``, and ``eco2-synth`` of
``eco/eco2.mk`` synthesises the changed sources to
``build/eco2/synth/efpga_fabric.v``. The layout change is a metal-only
stage on the routed top of the 983.04 MHz grade with spare cells: the
changed cone is mapped onto spare cells beside the register port's read
data register, the nets whose pins change are routed alone on M1 to M4
with every other net held, and their wiring is spliced into the top's
DEF. No cell is added, removed, resized or moved, and the fill stays as
it is. The stage is ``flow/eco2/eco2.mk`` and its sign-off configuration
is ``signoff/fabric_983_eco2.toml`` (``fabric-983-eco2``).

The Makefile includes ``flow/eco2/eco2.mk``, and ``make signoff`` runs the
stage, its views and sign-off (``signoff-983-eco2``). The trials below
were made before the include, with ``make -f Makefile -f
flow/eco2/eco2.mk``, on 4 threads.

Steps
-----

``make eco2`` runs the steps in order. ``ECO2_METAL_BASE`` names the flow
folder of the routed top (``build/fabric983`` by default),
``ECO2_METAL_TILE`` its tile and ``ECO2_METAL_BUILD`` the stage's folder.

1. ``eco2-map`` (``flow/eco2/map.py``) compares the new netlist with the
   routed top end point by end point, with ECO 1's comparison of
   ``scripts/eco_patch.py``, the spare cells left out of the pairing.
   Exactly one input changes, the D pin of ``u_register_port.rdata_q[2]``.
   Random vectors seldom hit that change, which needs an accepted read of
   0x04 while a drop is recorded, so the mapping draws again until a
   vector differs and then draws half of the vectors near it. The change only
   adds to the old input, so the mapping looks for a product of database
   nets that gives the change where the old input is low, then for the
   smallest trees of spare gates that join it to the old input. It keeps
   the best one that ABC proves equal to the new netlist's cone, since a
   product found by simulation holds only on the vectors drawn.
2. ``eco2-patch`` (``flow/eco2/patch.tcl``) takes the chosen spare gate's
   pins off the cluster's tie-low net, connects them, moves the register's
   D pin to the gate's output and takes out the wires of every net whose
   pins change. The tie cells stay where they are.
3. ``eco2-route`` (``flow/eco2/route.tcl``) reads the patched DEF in a
   session of its own, turns every other net into a special net with its
   shapes as special wires, and routes the changed nets on M2 to M4.
   ``flow/eco2/splice.py`` then puts their wiring into the patched DEF. It
   refuses a net whose pins differ between the two DEFs, and any wire or via
   off M1 to M4 and V1 to V3.
4. ``eco2-final`` reads the spliced DEF back into a database and runs the
   stock flow's final report and GDS merge with the tile, in the stage's
   own flow folder, so that the merge finds its vias. The written
   ``6_final.def`` must equal the spliced DEF.
5. ``eco2-checks`` runs the guard on the final DEF, compares the GDS with
   the start's layer by layer (``flow/eco2/masks.py``), proves every end
   point of the final netlist equal to the new netlist, checks the rules
   in a box around the changed nets and times the start and the result in
   both modes at both corners.

The guard (``flow/eco2/guard.py``) runs after the patch, after the splice
and on the final DEF. It compares every component with the start (name,
master, place, orientation and status, fill apart from other cells), the
pins, the supply nets, blockages, regions, rows, tracks and outline, and
allows changes only on the patched nets.

Route alone on release 1.5's top
--------------------------------

The route-alone and splice steps were first tried by hand on a copy of
release 1.5's grade top, before the spare-cell top existed. The wires of
five nets near the register port (``net2325``, ``net2748``,
``u_decode._0190_``, ``u_register_port._133_``, ``u_register_port._150_``)
were taken out and routed alone on M2 to M4, with 11,697 nets held as
161,355 special shapes, and the route took 9 s. The DEF diff showed only
those nets, of which ``u_decode._0190_`` came back as it was. Sign-off's
``frozen`` group, run on that DEF and its GDS against the original with
V4 and every layer above held, passed::

    PASS  frozen       19 of 19 items passed, 44 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

With M3 added to the held layers the same run failed, as it must::

    fail layer/M3: 4 changes: net2325 (VIA23 new at 4.977 94.725), net2748 (VIA23 new at 5.913 93.375), ...

Result on the spare-cell top
----------------------------

The stage ran on copies of ``build/fabric983`` and ``build/tile983`` as
they stood after the spare cells were built in (top DEF sha256
``cdfa3365...``, tile GDS ``4b1c5a4a...``), with the new netlist of sha256
``7a19c2b2...`` (4,179 cells). The whole stage took 91 s from an empty
folder::

    ECO 2 map: 3459 end points compared: 3458 proved equal, 1 differ, 0 unproved; 0 pins of new cells
    ECO 2 map: changed u_register_port.rdata_q\[2\]$_DFF_P_/D (proof)
    ECO 2 map: ... 11692 of 65536 vectors differ, half of them drawn near vector 25296 of draw 1
    ECO 2 map: implementation 1: 1 cells, ao21(u_register_port._077_, u_first_drop._026_, u_register_port._038_), equal
    ECO 2 map: cluster 00, 13.26 um from u_register_port.rdata_q\[2\]$_DFF_P_ (Manhattan, ...)
    ECO 2 route: 11625 nets held as 162425 special shapes, 5 nets to route
    ECO 2 route: 5 nets routed on M2-M4, no violation
    ECO 2 splice: 5 nets spliced, 0 vias added, wires on M1 M2 M3 M4, vias VIA12 VIA23 VIA34 (V1 V2 V3)
    ECO 2 guard: pass  cells, fill, pins, supply grid and outline unchanged; 5 nets changed, all of them patched
    ECO 2 masks: pass  cells, fill and every layer but M1 M2 M3 M4 V1 V2 V3 as they were
    ECO 2 map: pass  every end point of the database is proved equal to the new netlist

The first draw of random vectors missed the change, which the proof
found, and the second draw hit it. One spare cell is used,
``spare00_ao21_0`` (AO21x1), whose origin lies 14.09 um from the read data
register's (1.13 um across, 12.96 um down). Its output drives the
register's D pin, its B input takes the old input and its A inputs take
two nets of the register port and the first-drop register. Cluster 00
keeps every other spare gate, and the next cluster lies 32.83 um away.

======================================  ==============================================
Net routed again                        Why
======================================  ==============================================
``eco2_u_register_port_rdata_q_2_D``    new, from the AO21 to the register's D pin
``u_register_port._038_``               old input: loses the D pin, gains the AO21's B
``u_register_port._077_``               gains the AO21's A1
``u_first_drop._026_``                  gains the AO21's A2
``spare00_tie_lo``                      loses the AO21's three inputs
======================================  ==============================================

A diff of the start's DEF with the final one shows 129 changed lines in 10
places: the five nets and the count of nets, which grows by the new one.

Shapes that differ from the start's GDS, by layer:

=====  ===  ===  ===  ===  ===  ===  ===
Layer  M1   M2   M3   M4   V1   V2   V3
=====  ===  ===  ===  ===  ===  ===  ===
Count  5    61   71   20   5    31   13
=====  ===  ===  ===  ===  ===  ===  ===

No shape on V4 or above, and no cell or fill, differs.

Sign-off of the result (``signoff run signoff/fabric_983_eco2.toml`` with
``base``, ``eco2`` and ``tile`` set to the copies, ``--only
timing,frozen,goals``) passed every timing group and ``frozen``::

    PASS  slack        42 of 42 items passed, 31 s
    PASS  frozen       18 of 18 items passed, 40 s
    pass nets_rerouted: 5 (at most 5)
    ERROR goals        6 of 10 items passed, 0 s

The four goals in error are the bench figures of the top's limits, which
need the bench group, and that group was not run. The same timing run on
the start gave the figures in the first column:

=====================================  ===========  ===========
Figure                                 Start        ECO 2
=====================================  ===========  ===========
Sign-off setup, func SS                +34.2 ps     +34.2 ps
Sign-off hold, func FF                 +15.1 ps     +15.1 ps
Sign-off setup, shift SS               +116.1 ps    +116.1 ps
Sign-off hold, shift FF                +15.1 ps     +15.1 ps
Sign-off wire capacitance              23.200 pF    23.211 pF
Flow, setup at the D pin, func SS      +448.6 ps    +405.3 ps
Flow, hold at the D pin, func FF       +36.2 ps     +54.5 ps
Cells added, removed, resized, moved   (start)      0, 0, 0, 0
Nets routed again                      (start)      5
=====================================  ===========  ===========

The worst paths of sign-off lie elsewhere and did not move. In the flow's
timing, hold at FF through each AO21 input is +57.6 ps (A1), +85.5 ps
(A2) and +54.5 ps (B), all on paths from ``reg_addr``, so no delay cell
was needed. ``ECO2_METAL_DELAY`` leads one net of the patch through a
spare buffer or two spare inverters of the cluster. With
``u_first_drop._026_:buf`` the stage also routed clean and proved equal,
with 7 nets routed again and +95.2 ps of hold through A2, but that
result is not the one kept.

Result in make signoff
----------------------

In the clean clone of commit 61194ac (``runs/signoff-runs.rst``) the stage
ran on the grade's top laid out over the final grade tile. The mapping
chose the same gate, now ``ao21(u_register_port._087_,
u_first_drop._002_, u_register_port._038_)`` on ``spare00_ao21_0``, with
cluster 00 12.34 um from the read data register (Manhattan, as above).
Five nets were routed alone on M2 to M4, and the masks that differ from the
start are M1 to M4 and V1 to V3 only (M1 13 shapes, M2 49, M3 50, M4 24,
V1 13, V2 16, V3 15). Sign-off of ``fabric-983-eco2``::

    PASS  frozen       18 of 18 items passed, 29 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  faults       2 of 2 items passed, 145 s
    FAIL  electrical   11 of 13 items passed, 24 s
            fail slew/func/SS: 3 pins over; worst u_tile_0/test_mode 0.2612 ns (at most 0.2021), u_tile_6/test_mode 0.2427 ns (at most 0.2021)
    SIGNOFF FAIL fabric-983-eco2 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record

The slew miss is the start's: ``fabric-983`` fails on the same three pins
with the same figures, and ECO 2 keeps every cell and every net but its
five. Setup (+40.4 ps), hold (+16.3 ps), power (78.38 mW) and the drop
(0.448% and 0.449%) equal the start's within 0.01 mW and 0.01 ps. The
own checks on ECO 2's top passed but the top's spare-cell check, which
failed on its plan of 38 clusters where the top has 39 (commit b0858e2
sets 39). The spare-cell map lists ``spare00_ao21_0`` as the one used
cell of both levels.

On the top with test-mode buffers
---------------------------------

The grade's top now has a buffer at each tile's ``test_mode`` pin
(``runs/fabric-983.rst``, "Test-mode buffers, release 1.6"). ECO 2 ran
again on that top in the clean clone's ``make signoff`` at commit be31278
(``runs/signoff-runs.rst``). The map chose the same cell,
``spare00_ao21_0`` in cluster 00, 12.34 um from the read data register,
and routed the same 5 nets on M2 to M4 with no violation. Sign-off::

    SIGNOFF PASS fabric-983-eco2: 31 passed; not applicable: antenna, rebuilt, record

Setup (+41.9 ps), hold (+16.1 ps), cell area (1,383.8 um2) and the drop
(0.448% on VDD, 0.466% on VSS) equal the start's, and the virus reads
78.38 mW. Every own check on ECO 2's top passed, the spare-cell check
among them. The picture is ``runs/images/fabric983_eco2_routed.png``.

Checks seen to fail
-------------------

``make test-eco2-guard`` runs the patch step with
``tests/cases/eco2_filler_moved.tcl``, which moves the filler nearest the
register by one site, and the guard stops::

    ECO 2 guard: FAIL  1 fill cells changed: FILLER_355_102 changed x (was FILLERxp5_ASAP7_75t_SL PLACED 5508 95850 FS, is ...)

``make test-eco2-checks`` feeds each own check of the stage a bad input,
and each fails with the expected message: the rule check with a sheet of
M2 over the new net (``tests/cases/eco2_wire_short.tcl``), the timing with
200 ps of hold uncertainty (``tests/cases/eco2_hold_uncertainty.tcl``),
the mask comparison with M4 held, the proof on the start's netlist, and
the splice with M4 barred. The mask comparison also failed once on a real
fault: an earlier build of the spare-cell top was patched after the grade's
tile had been built again under it, and the merged GDS differed from the
start's in the tile and 22 library cells (``23 library cells differ``).
The runs above therefore read copies of the top and its tile taken
together.

Not run, and weak points
------------------------

* Not run on the result: the bench, ``equiv``, ``rtl``, ``structure``,
  ``crossings``, ``placement``, ``grid``, ``drc``, ``lvs``, ``power``,
  ``ir``, mutants and the two faults of the configuration. ``routing``
  ran and passed (6 of 6 items), and ``antenna`` has nothing to judge in
  this kit. The proof of every end point in ``eco2-checks`` stands in for
  ``equiv`` here, but is not sign-off's check.
* The mapping handles one changed register input whose new function
  covers the old one or lies within it, with a product of at most three
  database nets and a tree of at most three spare gates from one cluster.
  Any other change stops the stage with a message.
* A net that takes a new load is routed again whole. A net with wires on
  V4 or above cannot take one, and the mapping passes over it.
* The rule check covers a box 5 um around the changed nets only. The
  route step's own report and sign-off's ``routing`` cover the rest.
* The guard reads placement status from the DEF, which writes a firm
  placement as ``FIXED``, so a change between the two would not show.
