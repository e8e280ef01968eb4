Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below gives the failing case, its severity, the
change to the plan or the reason for none, and the test or run that covers
it. Later changes to the architecture get the same review, and their
findings are added here.

Each "Cover" names a bench run (``+test=NAME`` of ``tb/efpga_tb.sv``), a
sign-off check, or a run record in ``runs/``. The result column says what
that cover gave at the commit named in the README, or that it has not run
yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover and result
   * - R1
     - A swap of all eight regions with one synchroniser per region, each
       beside its tile, lets arrival spread and metastability release
       column 0 one edge before column 3.
     - serious
     - One request synchroniser and one start register beside the register
       port reach every sequencer on the same edge. One acknowledge. The
       mask is static from request to acknowledge.
     - Bench run ``all`` (mask 0xFF, a design spanning all tiles,
       same release cycle at ``user_out``). Sign-off ``crossings`` lists a
       single request synchroniser. Result: ``all`` passes, every region
       releases on one edge.
   * - R2
     - Clamp values taken from the outgoing live plane show power-up
       contents on a region's first swap, and neighbours store them.
     - serious
     - Clamp values are captured from the shadow plane, which holds the
       incoming configuration, when the clamp rises.
     - Bench run ``traffic`` (a region loaded beside a running one,
       clamp values checked at the neighbour and ``user_out``). Sign-off
       ``gatesim`` from random and all-ones starts. Result: ``traffic`` passes;
       gate-level runs pass at both levels from random and all-ones starts.
   * - R3
     - Goals judged on the workload run alone let a 26-cycle acknowledge or
       a four-cycle clamp in another run pass.
     - serious
     - The limits bound the figures over all runs, and the bench fails any
       clamp window of a running region other than three cycles.
     - Sign-off ``goals`` and ``bench``, and a ``[[fault]]`` that lengthens
       the swap sequence by one cycle. The goals bound
       ``clamp_cycles_longest`` at 3 over every run of every whole
       sign-off, and the fault is caught by the bench, which fails any
       clamp window other than three cycles. Result: the faults check
       catches the fault in the bench (``longer_clamp_bench``); on a copy
       with the fault the bench also prints ``clamp_cycles_longest`` 4
       against the goal's 3.
   * - R4
     - The size check allows 1.5 times ``cells``, twice the estimate, so a
       tile three times the plan would pass.
     - raised
     - No change. ``cells`` is a ceiling. The planned size is held by the
       choice of ``W``, the outline frozen with the RTL and the
       utilisation check.
     - Cell count table in ``runs/`` at every synthesis. Result:
       ``runs/cell_counts.csv``.
   * - R5
     - The mirrored lower row puts each upper ``link_out_s[i]`` opposite
       the lower ``link_out_s[i]``.
     - minor
     - Each south link jogs one pin pitch in the spine channel. The top's
       link table lists every pair.
     - Top pin and link check, flat timing of the south links, routing and
       LVS of the top. Result: the top routes with no violation and passes
       LVS.
   * - R6
     - With crossings bounded at one fabric period and synchronisers
       400 um from the port, the acknowledge reached 28.5 ns against
       27.9 ns.
     - serious
     - Synchronisers beside the port, request and acknowledge bounded at
       0.5 ns, a three-cycle drain. The worst case is 24.3 ns
       (see :doc:`plan`).
     - ``swap_ack_cycles`` over all bench runs with random clock phases,
       and the crossing delays in flat timing. Result: 18.92 fabric cycles
       in every run, and positive crossing slack in flat timing.
   * - R7
     - Radix-4 butterfly stages are defined only at ``W`` = 64.
     - serious
     - The stage pattern, the link select and the frame count are defined
       for every multiple of 8 from 48 to 80.
     - The RTL elaborates and the bench passes at ``W`` = 48 and 80 as
       well as at the chosen width. Result: every run passes at 48 and 80.
   * - R8
     - Power averaged from time zero includes reset and the clamped load,
       diluting the virus by up to 13%.
     - serious
     - The bench prints ``FIGURE virus_start_ns`` at the release and the
       power window starts there. Throughput counts the uninterrupted
       stream after the swap.
     - Sign-off ``power`` (``workload_ns``, ``power_mw``) on the
       ``workload`` run. Result: the tile's power window starts at
       374.6 ns.
   * - R9
     - A one-cycle ``reg_ack`` lets the port sample ``reg_req`` still high
       and swap again.
     - serious
     - Four-phase handshake on the register port (:doc:`interface`).
     - Bench run ``registers`` (back-to-back accesses) and the Murphi model
       ``swap_handshake``. Result: both pass.
   * - R10
     - The spine's horizontal tracks carried about 320 nets against about
       360 usable tracks.
     - serious
     - Identifier copies beside each sequencer on one shared read bus, and
       the synchronisers in the west strip.
     - Global route of the top with no overflow, and its congestion map
       in the run record. Result: no overflow after the fixes in
       ``runs/fabric-routing.rst``.
   * - R11
     - A short fabric reset after the acknowledge let the fabric side see
       the stale request and swap again. A short pulse could be missed by
       the status synchroniser. An identifier copy reloaded during a
       live-plane load after a configuration reset.
     - serious
     - Each reset's release is held for at least 16 cycles. The fabric
       side starts only on a request it has seen low first. A new request
       rises only while the synchronised acknowledge is low. Identifier
       copies hold after a configuration reset until the acknowledge is
       seen low.
     - Bench runs ``cfg_reset`` and ``fabric_reset`` (each reset in the
       acknowledge window and with a write pending, then an access in the
       first cycle after the reset). Murphi model ``swap_handshake`` with
       resets of each side. Result: all pass.
   * - R12
     - A bad CRC on the last frame of a region, with the swap written in
       the next cycle, put the region live with one stale slot and a
       successful acknowledge.
     - serious
     - Drop flags (one for each region, see S4), checked after the drain.
       A swap write that finds a masked region's flag set completes with
       ``reg_err`` and starts no sequence.
     - Bench run ``traffic`` (bad CRC and bad address on the last
       frame before the swap write). Murphi model ``frame_drain``. Result: both pass.
   * - R13
     - In ``func`` the reset bypass was live and ``scan_out`` had to meet
       0.58 ns from a far tile. The link path between tiles was split by
       nothing.
     - serious
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0, ``scan_out`` is
       gated by ``test_mode``, the raw-reset crossings are listed for each
       mode, and the tile's own constraints split the link period.
     - Sign-off ``sdc``, ``constrained`` and ``crossings`` in both modes
       at both levels, and the flat timing script. Result: all pass at both
       levels; flat timing passes in both modes.
   * - R14
     - A registered ``s_axis_tready`` stays high for up to one edge after
       ``cfg_rst_n`` falls, and the source retires a lost frame.
     - serious
     - ``s_axis_tready`` and ``reg_ack`` are gated by the asynchronously
       asserted synchroniser output, bounded by a commented
       ``set_max_delay``.
     - Bench run ``cfg_reset`` (reset asserted mid-stream at several
       phases, no transfer while it is low). Result: passes.
   * - R15
     - A 50 um grid for each supply put four bumps over every tile,
       against two or three.
     - serious
     - One 50 um checkerboard grid, each bump modelled as points under its
       pad, and the drop limit split as 0.6% for the tile and 1.8% for the
       top at the virus power.
     - The top's IR run with the bump map as sources, and IR maps of both
       levels. Result in the runs of release 1.1: the top drops 0.45%
       (VDD) and 0.50% (VSS) of its 1.8%, and the two levels add to at
       most 0.95% at 1.25 times the virus power (``ir-budget``).
   * - R16
     - The critical-path estimate left out about 200 ps of real loads.
     - minor
     - Selects decoded one-hot from static bits, balanced multiplexer
       trees, an upsized or split LUT flop output, repeated long nets,
       SLVT for the crossbar and LUTs.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, within 5% of the period at the first placement.
       Result: +1.2 ps at ``W`` = 80 (``runs/trial-placement.rst``).

Second review
-------------

A second review of the plan worked four more cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover and result
   * - S1
     - The internal configuration reset fell asynchronously into scan
       flops, which have no asynchronous reset. A frame in the spine when
       ``cfg_rst_n`` fell could be captured with its valid bit set and
       part of its slot cleared, and overwrite the wrong slot.
     - serious
     - The synchroniser's output gates ``s_axis_tready`` and ``reg_ack``
       at once, and two ordinary flops turn it into the internal reset,
       which asserts on a clock edge. A frame is written whole or not at
       all.
     - Bench run ``cfg_reset`` (reset at several phases against a
       streaming frame, shadow contents checked by a later swap). Murphi
       model ``frame_drain``. Timing of the internal reset as an ordinary
       path. Result: all pass.
   * - S2
     - A configuration reset cleared the swap mask while the fabric side
       was about to sample it, so region 7 could swap and region 0 not.
     - serious
     - The mask register has no reset. It loads only on the edge where a
       request rises, which is only while the synchronised acknowledge is
       low.
     - Bench run ``cfg_reset`` with a mask of regions 0 and 7:
       ``cfg_rst_n`` falls after edge X of the write, where neither region
       may swap, after X + 2 at a clock phase where the sequencers read the
       mask after the request side is reset, and after X + 3, where both
       must clamp and release on one edge. Windows at ``user_out`` and both
       identifiers are checked each time, then the pair swaps normally.
       Murphi model ``swap_handshake``. Result: the Murphi model passes,
       and ``cfg_reset`` passes at ``W`` = 48 and 80 and in the sign-off
       ``bench`` check of both levels. On a copy of the RTL whose mask is
       reset with the configuration domain, the X + 2 case fails with
       neither region swapped.
   * - S3
     - A ``reg_req`` held high through a configuration reset either swapped
       again or hung, and the plan did not choose.
     - serious
     - A stale request, as :doc:`interface` defines it under "Register
       port", is answered once with ``reg_err`` and no effect. Any other
       request is a normal access.
     - Bench run ``cfg_reset`` (swap write held through the reset: one
       sequence only, one ``reg_err``). Murphi model ``swap_handshake``.
       Result: both pass. No bench case samples a first request on the
       edge on which the domain leaves reset, and the model answers such a
       request as stale (:doc:`protocol_model`, "Decisions").
   * - S4
     - One shared drop flag, cleared after reloading region 1, let
       region 5 swap in with a stale slot that had also failed its CRC.
     - serious
     - Eight drop flags. Any drop sets all eight, a write to ``DROP``
       clears the named ones, a new drop on the same edge wins, and a swap
       is refused if any masked region's flag is set.
     - Bench runs ``registers`` (clear against drop) and ``traffic``.
       In ``traffic`` regions 1 and 5 each lose one frame to a bad CRC.
       Region 1 is reloaded, its flag cleared and swapped, while swaps of
       region 5 alone and of both regions are refused and region 5 keeps
       running. Region 5 is then reloaded and swapped. Both regions'
       windows at ``user_out`` and identifiers are checked. Murphi model
       ``swap_handshake``. Result: the Murphi model passes, and
       ``registers`` and ``traffic`` pass at ``W`` = 48 and 80 and in the
       sign-off ``bench`` check of both levels. On a copy of the RTL that
       refuses a swap only when every masked flag is set, ``traffic``
       fails on the swap of both regions and then reads the stale
       identifier of region 5.

ECO 1 review
------------

ECO 1 adds the ``FIRST_DROP`` register at 0x1C (release 1.4). Its plan, a
clear-on-read capture of the first dropped frame on ``cfg_clk``, was
reviewed in the same way before the patch was written. The ECO's bench is
``tb/efpga_tb.sv`` with ``eco/tb.patch`` applied by ``make eco1-sources``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover and result
   * - E1
     - A read followed by a clear on a later edge loses a drop checked in
       between, and so does a read that returns the value after its edge.
       The loader then sees no drop, clears the flags of the regions that
       it reloads, and one frame is never resent.
     - serious
     - The read returns the value before its edge and clears on that same
       edge. A drop checked on that edge is recorded after the clear, at
       position 0.
     - Bench run ``first_drop`` of the ECO's bench (a read and a drop
       checked on one edge, with and without an earlier drop standing, and
       a read and a good frame on one edge). Result: passes in the
       sign-off ``bench`` check of ``fabric-eco1``, and fails on a copy
       whose clearing read keeps the register (planted fault
       ``first_drop_kept_bench``).
   * - E2
     - A frame accepted just before the clearing read is checked on the
       read's edge. If its position counts by acceptance while the capture
       counts by the check, the loader resends from one position too late,
       skips the dropped frame, clears the flags and swaps a region with a
       stale slot.
     - serious
     - The position counts on the edge that checks a frame, which is the
       same edge for the counters and the capture. A frame accepted on the
       edge before the read counts after the clear. The specification says
       so, and tells the loader to read with the stream stopped.
     - Bench run ``first_drop`` of the ECO's bench (one frame accepted
       on edge R - 2, reported before the clear, and one on R - 1,
       reported after it). Result: passes in the sign-off ``bench`` check of
       ``fabric-eco1``.
   * - E3
     - After a CRC mismatch the captured ``tdest`` can itself be the
       corrupted field. A loader that resends by that region and slot
       writes the wrong slot, clears the flags, and the swap goes ahead
       with the true slot still stale.
     - serious
     - The register gives the position in the stream, and the cause bits
       say whether ``tdest`` can be trusted (only with bit 25). The loader
       resends by position.
     - Bench run ``first_drop`` of the ECO's bench (region 5 slot 2 sent
       with the ``tdest`` of region 1 slot 2, then resent from the
       reported position, the flags cleared, and all eight regions swapped
       and checked at ``user_out`` and by their identifiers). Result:
       passes in the sign-off ``bench`` check of ``fabric-eco1``.

Speed grade review
------------------

The speed grade at 983.04 MHz (see :doc:`plan`) was reviewed in the same
way before its runs. Its covers have not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover and result
   * - G1
     - Release 1.4's worst tile node, 1.904 mV (0.272%), scaled by
       983.04/860.16 is 2.18 mV, above the tile's grid threshold of half
       its limit (2.10 mV). The top's worst tile pin node, 6.12 mV of VDD
       drop and VSS rise, becomes 6.99 mV, above the top's clock threshold
       of 0.95% (6.65 mV). The hot-spot check fails once more than about
       72% (tile) or 61% (top) of the power follows the clock. The clock
       threshold's setup term also drops below its hold term once the
       setup slack is under about 21 ps (tile) or 19 ps (top).
     - serious
     - The plan's budgets give the hot-spot rule at the grade, with the
       setup term derived again from the grade's slack
       (:doc:`floorplan`). Both grids change for the grade.
     - The hot-spot check and the IR maps of ``tile-983`` and
       ``fabric-983`` at the grade's virus power. Result: pass in
       ``make signoff`` at commit dc1487c. No hot window or clock cell at
       either level; the tile's worst node is 1.45 mV at 9.74 mW, and the
       worst tile at the top 6.65 mV against the grade's 7.00 mV.
   * - G2
     - Release 1.4 fills 57.68% of the tile's core against the floorplan
       check's 58% ceiling, which leaves about 19 um2. At release 1.1's
       own exchange rate (21 um2 of recovery for 14.4 ps), 108 ps of gain
       by sizing would cost about 160 um2, near 60.3%.
     - serious
     - The plan gives the tile's area budget, at most 58% and shared with
       the grid change, and orders the means by area cost: SLVT swaps,
       placement and the clock tree first, then sizing and buffers. A need
       beyond the budget is a floorplan change, derived and reviewed
       before its runs.
     - The floorplan check of ``tile-983`` in CI and in the whole
       sign-off, and the grade's run records. Result: pass at 58.49%
       against the grade's ceiling of 59.3% (row G4), in ``make signoff``
       at commit dc1487c; ``runs/tile-983.rst``.
   * - G3
     - The link budget compared the 742.37 ps driving side with the
       pre-layout estimate of 820 ps (a 78 ps gap), and the text asked
       every path for 145 ps. Release 1.4's worst tile path keeps
       +36.9 ps in sign-off, so it must gain about 108 ps, and the worst
       link output (+64.0 ps) about 81 ps.
     - minor
     - Each path's gap is taken from its release 1.4 sign-off slack, and
       the three-attempt rule judges a miss against that.
     - The correlation record (``runs/timing-correlation.rst``) and the
       first trial at the grade (``runs/tile-983.rst``), which list the
       worst paths with their release 1.4 and grade slacks. Result: both
       written; the tile closed at +27.9 ps in sign-off.
   * - G4
     - The tile's M5 straps at 3.0 um (from 4.5) clear its hot windows but
       fill 58.35% to 58.83% of the core, so the grade's floorplan check
       was to allow 59%. That figure sat 0.17 points over the worst run,
       as the measured cost (0.78 points) added to the old ceiling gives
       58.8%, and the spread between runs is 0.38 to 0.48 points, not the
       0.3 stated. The text also kept "four points of growth", which 59%
       makes five.
     - serious
     - The ceiling is derived from the release's 58%, the measured cost
       and the larger spread: 59.3%, 5.3 points of growth, stated as the
       grade's own rule with its reason (:doc:`floorplan`).
     - The floorplan check of ``tile-983``. Result: pass at 58.49% in
       ``make signoff`` at commit dc1487c.
   * - G5
     - The extra fill with the denser straps has no shown cause: the
       narrower 3.0 um straps block less of M5 than the 4.0 um ones and
       still filled 58.06% and 57.96%, and M5 stays at 47% of its
       capacity.
     - serious
     - The cause is the placer's routability check, which swelled the
       cells in four of eight layouts at 3.0 um and two of eight at
       4.0 um, each time for about 0.27 points; the grid alone costs about
       0.1 point (``runs/tile-983-grid.rst``). The grade places by density
       and timing alone, with M5 straps 2.5 um apart for the middle band's
       drop, and its ceiling is the release's 58% again.
     - The grid study on one netlist and seed, and the floorplan check of
       ``tile-983``. Result: pass at 57.91% against the
       release's 58% in ``make signoff`` at commit 61194ac
       (``runs/tile-983-grid.rst``).
   * - G6
     - At the top, the grid of ``runs/fabric-983.rst`` keeps each tile's
       clock node under 6.65 mV only up to about 9.7 mW a tile. A tile
       with the 3.0 um straps that drew 10.24 mW gives 6.99 mV.
     - serious
     - The clock threshold is derived again from the grade's own, shorter
       insertion (1.00%, 7.0 mV at the top), which gives a budget of about
       10.2 mW a tile, and the tile's own sign-off run gives its power.
     - The hot-spot check of ``fabric-983`` on the grade's tile. Result:
       pass; the worst tile, 6.65 mV at 9.74 mW a tile, against 7.00 mV.
   * - G7
     - Area recovery of unused setup was not tried at the 3.0 um grid
       before the ceiling was raised: going from +35 to +21 ps would give
       back about 20 um2 at release 1.1's rate.
     - minor
     - The routed ECO keeps the highest recovery that the repair keeps,
       then sizes up to 15 ps on the routed wires (``runs/tile-983.rst``).
     - The grade's run record. Result: the recovery was kept at 18 ps,
       gave back 0.3 points, and the tile ends at +27.9 ps in sign-off.

Rows G4 to G7 come from a review of the tile's floorplan change, held
after the grid study and before the grade's sign-off runs.

The review also recomputed the link, user I/O, strobe and crossing
budgets, the swap handshake at the faster clock (23.14 ns in the worst
case against 24 cycles of 1.01725 ns, and at most 21.6 cycles for the
22.0 ns that the bench measured on release 1.4), the clamp window and the
frame rate, which the RTL fixes, the SLVT cap and the summed drop (about
1.08% at 1.25 times the grade's virus power, against 3%), and found them
sound. A configuration that includes the same locked limits can hold the
grade, because the locked period and max-delay figures are upper bounds
and the locked uncertainty is a floor.

Spare cells and ECO 2 review
----------------------------

The spare cells of the grade and ECO 2 (see :doc:`plan` and
:doc:`floorplan`) were reviewed before their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover and result
   * - M1
     - An ECO routed as ECO 1 was (incremental global route, the touched
       nets' wires taken out, detailed route) also moves neighbouring nets
       and the clock trunks on M5, so ``frozen`` fails on the held layers,
       and lowering the top layer on a routed database stops at the old
       guides.
     - serious
     - The patched nets are routed alone on M2 to M4 in a session read
       from the DEF, with every other net held as special wiring, and
       their wiring is spliced into the patched DEF. ``nets_rerouted`` is
       bounded at the count of the patched nets.
     - ``fabric-983-eco2``'s ``frozen`` check with V4 and every layer
       above held, and its ``nets_rerouted`` goal. Result: pass in ``make signoff`` at
       commit 61194ac: ``frozen`` 18 of 18, 5 nets rerouted (at most 5),
       0 cells added, removed, resized or moved (``runs/eco2.rst``).
   * - M2
     - With ``dont_touch`` on every spare cell, the clock tree builder
       cannot move a spare flop's clock pin to a leaf, and the scan
       reorder after the tree cannot reconnect its scan input.
     - serious
     - ``dont_touch`` holds the spare gates and tie cells only. Spare
       flops are placed FIRM and left free for the tree and the chains.
     - The grade's tile and top laid out through the tree and the scan
       reorder with the spares in, and the scan-shift checks. Result:
       the tile and top built through the
       tree and reorder, and the scan-shift checks of both levels pass in
       ``make signoff`` at commit 61194ac.
   * - M3
     - Flops made after the scan stitch sit in no chain, so the top's
       scan-shift check counts more flops than the chain report, and the
       tile's floorplan check finds flops off its eight chains.
     - serious
     - The spares are made in the global-placement hook ahead of the
       stitch, so the chains, the enable trees and the chain reports hold
       them.
     - The scan-shift checks of both grade levels, and the tile's
       floorplan check in CI. Result: the scan-shift checks pass on
       the grade's tile, top and ECO 2's top, and the tile's floorplan
       check passes in CI at commit 4f27ee6.
   * - M4
     - A distance bound from cell area alone (about 8 um for 22
       clusters) cannot hold in the top's strips, 466 um long, and
       channels, 146 um tall, where cells stand 55 to 75 um from a
       cluster, nor in the tile, where six clusters by the south edge
       leave the north edge 55 um away.
     - serious
     - The bound follows from the geometry of the area that each level's
       cells cover: 20 um in the tile (a 4 x 2 grid over the core) and
       30 um at the top (39 clusters along the strips, the spine, the
       channels and the edge bands, :doc:`floorplan`).
     - The own spare-cell check on both grade levels, seen to fail with
       a cluster removed. Result: the tile passes (worst 19.47 um of
       20 um) and the top fails in ``make signoff`` at commit 61194ac on
       its plan of 38 clusters, where the placement over the final tile
       makes 39; with the plan at 39 (commit b0858e2) it passes, worst
       28.90 um of 30 um. Both fail with a cluster removed, as they must.
   * - M5
     - The plan defined ``STATUS[2]`` two ways when a read of
       ``FIRST_DROP`` meets a drop on the same edge: a flag cleared by the
       read would hide a drop that ``FIRST_DROP`` records after the clear.
     - serious
     - ``STATUS[2]`` is a copy of ``FIRST_DROP[31]`` with no state of its
       own (:doc:`interface`).
     - ECO 2's bench runs with a ``FIRST_DROP`` read and a drop on the
       same edge, checking ``STATUS`` on the next read, at both periods,
       and a fault with a flag of its own. Result: ECO 2's bench passes 24 runs at
       both periods, sign-off's ``bench`` and ``faults`` of
       ``fabric-983-eco2`` pass in ``make signoff`` at commit 61194ac, and
       the fault with a flag of its own fails ``first_drop``.

The review's minor points are covered as well. The tie cells stay in
place, since the patch only takes the used gate's pins off them. The
mapping chose one spare AO21 beside the read data register, whose cell and
wires add delay on the hold side of the path, so no spare buffer was
needed. The column channels' clusters have no flop.

Mutant survivors
----------------

The mutant draws left four survivors before the tests below, three in
the top's draw and the last in the tile's.

===========================================  ===========================================  ==========
Survivor                                     Test                                         Result
===========================================  ===========================================  ==========
crossbar select bit 5 stuck at 1             ``sweep`` drives a 48-value ``user_in``      caught
(``u_tile_5``, cluster 3, LUT 6, input 0)    pattern over 96 rows, and no two channel
                                             wires whose codes differ in one bit carry
                                             the same source
bit 14 of the ``CRC_ERRORS`` count           ``counters`` sends 16,400 frames with a      caught
                                             bad CRC and reads the count on both sides
                                             of 2^14
``reg_addr[7]`` stuck at 0 in the            ``registers`` reads and writes 0xA0 to       survives
``REGION_ID`` decode                         0xBC and expects ``reg_err``
crossbar select bit 3 stuck at 0 in the      ``sweep`` steps every crossbar select        caught
decode of code 81 (``u_tile_0``, cluster     through every code of its field (128 at
2, LUT 4, input 1), which then also          ``W`` = 80), where it stopped at code 88
matches code 89                              before, and every code past the last
                                             choice must read 0
===========================================  ===========================================  ==========

The third changes ``id_access`` only at 0xB8, where the decode of known
addresses already refuses the access, so no port or register can see it.
A proof of the register port's outputs and registers with and without the
mutation found all 255 equal. It stays listed, because sign-off does not
try such a proof on a design of this size.

The draws of the ECO's bench were also repeated with sign-off's seeds 2 and
3. Every mutant that fell in the ECO's logic was caught. Five mutants
survived there, and each also survives the released bench on the released
design at the same seed, so none comes from ECO 1. Two now have tests, in
ECO 1's bench and in ECO 2's, and three are proved equivalent
(``runs/mutant-draws.rst``).

====================================  =========================================  ====================
Survivor (seed, number)               Test or proof                              Result
====================================  =========================================  ====================
shadow plane bit 113 of column 1 in   ``first_drop`` swaps in a region 7 design  caught
``u_tile_7`` stuck at 1 (2, 27)       whose final window shows entry 11 of the
                                      truth table of LUT 14, set to 0; the
                                      model draws the design until setting
                                      that entry changes the records
``select_q`` not cleared when an      the register port with the eight           proved equivalent
access completes (2, 90)              identifier copies, against the unmutated
                                      one
``loaded_q`` reset to 1 (2, 103)      the register port against the unmutated    proved equivalent
                                      one
``CRC_ERRORS`` clock gate's enable    the frame decode against the unmutated     proved equivalent
stuck at 1 (3, 100)                   one
clock of the live plane's slot 2      ``test_mode`` toggles a truth-table bit    caught
gate inverted in ``u_tile_5``         with every clock gate open and checks
(2, 9)                                when ``user_out`` follows it
====================================  =========================================  ====================

Each proof ran in the equivalence checker from a reset, with every other
input free and ``test_mode`` held at 0, as sign-off holds it. A register
left set by the unmutated module, a reset value or an extra clock pulse on
a counter that holds its value is never seen at these outputs. Sign-off
still counts the three as survivors, because it does not try such proofs on
a design of this size.

The inverted slot gate loads slot 2 of the live plane half a fabric cycle
early, at the falling edge before F3. In functional mode F4 then loads
every LUT flop with its initial value before the clamp is released, and no
frame can reach the shadow plane inside that half cycle at the specified
periods, so no functional run sees it. In test mode every clock gate is
open and the live plane follows the shadow plane on every fabric edge. The
``load`` run of ECO 2's bench now ends in test mode
(``eco/eco2_slot_clock_tb.patch``). It toggles one truth-table bit that
routes a LUT flop to a north link and checks that each region's
``user_out`` follows it exactly two edges after the write. The mutant shows the bit one edge early in region 5, and
``make test-slot-clock`` sees the same run fail on a copy with every slot 2
gate inverted. The functional argument rests on the periods and was not
proved.

Two points of the specification can be seen only by their end state. The
capture at a saturated ``CRC_ERRORS`` cannot be reached in simulation, since
it takes 2^32 drops, so the bench shows instead that the capture does not
change on the edges where the counters are cleared. A drop checked while
``cfg_rst_n`` is low leaves only its end state at the ports: the register
and ``CRC_ERRORS`` read 0 after the reset. A ``reg_req`` held through the
end of a configuration reset is answered before any frame can be checked,
so that its not clearing the register is seen only in that the next drop
is still recorded.
