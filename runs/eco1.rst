ECO 1: first-drop register on the released top
==============================================

ECO 1 adds the ``FIRST_DROP`` register at 0x1C (``doc/interface.rst``) to the
routed top of release 1.3 without changing the released sources, flow or
databases. The RTL, bench and vector changes are patches in ``eco/``, which
``make eco1-sources`` applies to a copy in ``build/eco1/src``. The layout
change is a scripted stage on a copy of the released ``6_final.odb``, run as
the flow variant ``eco1`` (``flow/eco1/eco1.mk``). The tile, its database and
its views are not touched.

Steps
-----

1. ``eco1-synth`` synthesises the patched RTL with the release's script,
   constraints and tile view: 4,233 cells and 908 registers (880 + 28).
2. ``eco1-patch`` (``scripts/eco_patch.py``) pairs the registers, clock
   gates, macros and ports of the released netlist and the new one by name,
   and compares every end point as a function of the leaves, by random
   simulation over 65,536 vectors and a proof in ABC for each end point
   that simulation cannot split::

     3400 end points compared: 3371 proved equal, 29 differ, 0 unproved; 59 pins of new cells
     270 cells to add, 105 database nets reused as cut points, 29 pins of database cells to rewire
     111 database cells lose every load and are removed

   The 29 end points are ``err_q`` and ``rdata_q`` bits 0 to 25, 30 and 31.
   Bits 26 to 29 read 0 at 0x1C and were proved unchanged. The new cones
   stop at nets of the release that are proved equal to a net of the new
   netlist, which took the patch from 332 to 270 cells.
3. The patch step (``flow/eco1/patch.tcl``) applies the edits, swaps the 28
   new flops to their scan twins and clocks the new gate from the leaf of
   the ``cfg_clk`` tree that clocks the read-data gate, through one new
   buffer::

     ECO 1: 28 flops behind eco1_clkbuf_capture (BUFx16f_ASAP7_75t_L), clock gate on clknet_leaf_8_cfg_clk

4. The place step removes the fillers, seeds the new cells inside the
   register port's box in the west strip and legalises them with every
   other cell locked. Chain 9, whose slice of the strip already held three
   register-port flops, takes the new flops::

     271 new cells legalised, at most 4.17 um from their seeds
     chain 9 takes the new flops between u_ingest.data_q[31]$_DFF_P_ and u_ingest.data_q[29]$_DFF_P_, 84 flops before, 112 after
     SE of 28 new flops on 7 leaf nets of the enable tree

5. The route step routes the 212 touched and 271 new nets incrementally.
6. The repair step buffers for setup only on new and touched nets and for
   hold only on nets driven by new cells, holds every cell of the release,
   routes again and fills. Before it, setup was -20.9 ps and hold +5.9 ps
   in the flow's own timing::

     Inserted 32 buffers
     Inserted 29 hold buffers
     61 cells added ... 0 unchanged cells sized or moved

7. The stock flow's final stage writes the database, DEF, netlist, SPEF and
   the GDS merged with the tile's, and ``eco1-views`` writes the abstract,
   Liberty and SPEF one corner a session.

Results
-------

.. image:: images/fabric_eco1_register_port.png
   :alt: The register port in the west strip, with the cells that ECO 1 added lit

The routed ECO top is ``runs/images/fabric_eco1_routed.png``. Both pictures
are from ``make eco1``, reduced to 64 colours.

In the project's folder at commit 4eb7d60, with an empty ``build/``,
``make signoff`` rebuilt the tile and the released top from synthesis,
applied ECO 1 and ran the sign-off of ``tile``, ``fabric`` and
``fabric-eco1`` and every own check on both tops, in 2,938 s::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  scan-shift-fabric on the ECO's top
    own: pass  four-state on the ECO's top
    own: pass  flat-timing on the ECO's top
    own: pass  check-targets on the ECO's top
    own: pass  ir-maps on the ECO's top
    own: pass  ir-budget on the ECO's top
    own: pass  hot-spots on the ECO's top

The own checks of the released layouts passed in the same run (scan shift
of both levels, four-state, flat timing, floorplan targets, IR maps and
budget, hot spots). ``make release`` then ran the release bars of all three
on the same layouts in 2,651 s::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fabric-eco1: 32 passed; not applicable: antenna, rebuilt

``make handoff`` copied the tile and the ECO's top with every view of
release 1.3 (33 files in the manifest). Its figures file first named the
released top's DEF as the layout that ``fabric-eco1`` read, because that
run also reads the frozen start. It now picks the layout that it copies.

The ``frozen`` check of ``fabric-eco1`` compared the ECO's top with the
released ``6_final.def``::

    PASS  frozen       7 of 7 items passed
      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
      listed: 0 frozen.except names that match no change
    cells_added=332 cells_removed=111 cells_resized=0 cells_moved=0 nets_rerouted=671

Its own bounds, derived from the patch in ``signoff/fabric_eco1.toml``, are
338 cells added (the patch's 270 cells, one clock buffer and at most one
repair buffer for every four patch cells), 111 removed (exactly the
patch's sweep, since the repair holds every released cell), none resized
(the repair may size only new cells), and 728 nets rerouted (338 new nets,
213 old nets whose pins change, the 111 removed nets, and a tenth more for
neighbours that the router moves aside). All four are met.

=====================================  ===================  ===================
Figure (sign-off unless named)         Release 1.3          ECO 1
=====================================  ===================  ===================
Cells of the top, placed               10,957               11,178
Cells synthesised                      4,035                4,225
Cells added / removed / resized        (start)              332 / 111 / 0
Nets rerouted                          (start)              671
Setup, func SS                         +35.2 ps             +30.9 ps
Hold, func FF                          +16.0 ps             +16.6 ps
Setup, shift SS                        +204.1 ps            +204.6 ps
Hold, shift FF                         +16.0 ps             +16.6 ps
Flat setup, func SS (flat-timing)      +20.0 ps, in a tile  +10.1 ps, new path
Flat hold, FF (flat-timing)            +6.5 ps, in a tile   +6.5 ps, in a tile
Clock skew                             18.9 ps              22.0 ps
SLVT share (check-targets)             415, 3.8%            457, 4.1%
Power on the virus, TT                 69.602 mW            69.635 mW
Drop at the top, VDD / VSS             0.452% / 0.495%      0.452% / 0.495%
Drop summed at 1.25 times, VDD / VSS   0.906% / 0.944%      0.906% / 0.944%
Chain 9, top flops (whole chain)       84 (2,316)           112 (2,344)
Mutants, all / control                 29 of 30 / 20 of 20  30 of 30 / 20 of 20
=====================================  ===================  ===================

The drop maps of the top are unchanged: the new cells sit far from the worst
nodes, which are on a tile and at an output buffer in the north-east corner. The
mutant draw of ``fabric-eco1`` is a draw over a different design, so its
numbers are not those of the release's draw.

Weak points
-----------

* The new capture path, from the CRC check through the first-drop
  register's enable (``u_ingest.dest_q[1]`` to ``u_first_drop.dest_q[1]``),
  keeps +30.9 ps in sign-off, but +10.1 ps in the flat timing and in the
  flow's own report, which both read the flow's SPEF. The 20 ps gap on this
  path was not explained. No released cell was resized to gain margin,
  because the ECO may not resize them.
* Setup repair put 14 large buffers (BUFx12f) on the new flops' outputs
  rather than sizing the new flops up.
* The patch copies the new netlist's cones and stops only at proved equal
  nets: 241 logic cells and 25 inverters, where a hand-written patch of the
  read mux would be smaller.
* The repair's guard against changed released cells was never seen to
  fail. The route guard was seen to fail once, by hand, on an unrouted
  database. ``make test-eco1-patch``, which expects the patch to fail on a
  clock that it cannot map, passed when it was written and is not part of
  ``make signoff`` or CI.

Not run: the ECO's netlist in a scan ATPG, and any check of the tile, which
ECO 1 does not touch.
