Protocol models
===============

A swap crosses between ``cfg_clk`` and ``fabric_clk`` as one request level
and one acknowledge level. A frame drain runs ahead of it, and either
domain can be reset at any time. Two Murphi models check this handshake
ahead of the RTL. ``model/murphi/swap_handshake.m`` follows the level
changes between you as the register port master, the register port and the
fabric side. ``model/murphi/frame_drain.m`` follows the frame pipeline and
the register port edge by edge on ``cfg_clk``. Both are written from
:doc:`interface` and :doc:`plan`. Each finding below changed the
specification, and each became a bench case.

Running the models
------------------

You need the rumur model checker (Debian package ``rumur``, version
2025.02.02 here) and a C compiler. Run::

   model/murphi/run.sh

For each run the script generates the verifier, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. It prints one
line per run and a closing count. Generated files and logs go to
``build/murphi/``. The script exits non-zero if any run fails, times out,
or cannot be generated or compiled. A cover that is never reached also
fails a run, so a scenario that the checks need can't silently drop out.

Measured on the 15-core build machine, under other load:

=====================================  ==========  ===========  ======================
Run                                    States      Time         Result
=====================================  ==========  ===========  ======================
``swap_handshake``                     2,844,796   10 to 21 s   pass
``frame_drain``                        2,740,409   17 to 34 s   pass
``swap_handshake_progress``            35,736      2 to 3 s     pass, with liveness
``swap_handshake_no_hold``             32,848      1 to 2 s     fails as expected
``swap_handshake_short_fabric_reset``  67,828      6 to 9 s     fails as expected
``swap_handshake_reset_end``           2,289       under 1 s    fails, finding 1
``swap_handshake_pending_swap``        11,820      under 1 s    fails, finding 3
``swap_handshake_short_drain``         4,481       under 1 s    fails as expected
``frame_drain_ready_high``             224,385     5 to 10 s    fails, finding 2
``frame_drain_same_edge``              219,324     8 s          fails, finding 4
``frame_drain_short_drain``            64,596      under 1 s    fails as expected
=====================================  ==========  ===========  ======================

The whole script takes two to three minutes. The last eight runs each
change one constant at the top of a model, and each must fail with its own
message. Four of them break a rule of the design (no wait for the earlier
acknowledge, a fabric reset too short to be seen, a drain of two edges in
either model), which shows that the checks can fail. The other four go
back to the reading of the specification that a finding below changes,
and reproduce its trace. These runs use one thread, so the search stays
breadth-first and the shortest trace is found every time.

Message model
-------------

The message model has two regions, a two-bit mask (all four masks are
used) and at most two frames accepted but not yet written or dropped.
This is the smallest size at which a swap meets a drop, a second swap, a
DROP clear and a reset.

================  ==========================================================
Part              Model
================  ==========================================================
You               A four-phase master. You raise ``reg_req`` for a swap write
                  with any mask, a DROP clear with any non-zero mask, or a
                  ``REGION_ID`` read. You lower it on the edge on which you
                  sample ``reg_ack`` high, and raise the next request only
                  after you have sampled ``reg_ack`` low. You also offer
                  frames, good or dropped, and hold each offer until it is
                  accepted.
Register port     Drain of three edges, wait for the earlier acknowledge to
                  be seen low, the check of the drop flags and of the
                  synchronised fabric reset, the request level, the mask
                  register, the stale request rule and the identifier copies.
Pipeline          Ingest, head and tile input stages, with the shadow write on
                  the third edge after acceptance. A drop sets every flag.
Synchronisers     A level change reaches the other side one or two receiving
                  edges later. A change that is undone before it arrives is
                  lost.
Fabric side       A start only after the request has been seen low, the start
                  register, fabric edges 4 to 8 of the sequence, one sequencer
                  per region, and the acknowledge held until the request is
                  seen low.
Clocks            Either clock may run any number of edges between two edges
                  of the other.
================  ==========================================================

The model checks:

* No shadow write while the request is high, and none while a sequence
  reads the shadow plane. The shadow plane at F1 and F3 must be the one
  that stood when the request rose.
* Every swap write that completes with ``reg_err`` = 0 ran exactly one
  sequence, and exactly the regions of its mask loaded their live planes.
* A swap that completes with ``reg_err`` = 1 started no sequence, unless a
  reset of either domain came during it.
* A refused swap has a cause: a dropped frame in one of its regions, or a
  reset.
* Every frame accepted up to the swap write edge has left the pipeline at
  the check, and every drop among those frames is seen by the check.
* The regions of a mask run every edge of the sequence together.
* The mask register never loads while the fabric side may start or runs a
  sequence.
* An identifier copy never loads while a sequence runs.
* A level change that the receiving state does not expect is an error. For
  example, the acknowledge must not rise with no request. The request must
  not fall before the acknowledge unless a configuration reset dropped it.
* Every access completes and the stream resumes. With frames, this is
  checked as freedom from deadlock. A "resets stop" move switches resets off
  for good, and every later state must still have a move that changes it.
  Without frames, rumur also proves the liveness property that from every
  state, a state with no access open and ``s_axis_tready`` high can still
  be reached (``swap_handshake_progress``). The liveness pass of rumur is
  slow. With one frame in flight (1.2 million states) it did not finish in
  five minutes, so it runs without frames.

Pipeline model
--------------

The pipeline model steps every register on each ``cfg_clk`` edge: the
ingest register (valid, region, slot, CRC result), the head register
(one-hot valid for each region, slot), the tile input register of each
region (valid, index), the drop flags and the three counters. It also
steps the register port, which samples a swap write, stalls the stream,
waits three edges and checks the flags. Each region has two slots, and the
slot field carries one more value that is out of range. The counters
saturate at 1. The fabric acknowledge is an input that rises some edges
after the request rises and falls some edges after it falls. You can make
swap writes, DROP clears and counter clears, and offer one frame on every
edge, good or with a slot or CRC error.

The configuration reset can fall between any two edges. It gates
``s_axis_tready`` and ``reg_ack`` at once. The internal reset acts on the
second or third edge after that (both are modelled) and is held for any
number of edges. The synchroniser output then rises while the internal
reset holds for two more edges.

The model checks:

* A frame accepted up to the swap write edge is written by the edge on
  which the request rises, and a drop of any such frame refuses the swap.
* No frame is written while the request is high, and none is accepted
  during the stall.
* No frame is accepted while the ingest is held in reset.
* Every accepted frame is written once, dropped once or discarded once by
  the reset. A frame is one word in every register and one slot enable
  writes it, so this is what "whole or not at all" means here.

Resets and timing
-----------------

The models have no clock ratio. Only the reset durations depend on the
specification's 16-cycle rule, and each is modelled as a settling that the
design provides.

* A configuration reset is released only after the fabric side has settled
  (no sequence, acknowledge low, the fall of the request delivered). The
  design does not wait for that. A sequence whose request the reset drops
  runs on to its acknowledge, and the port's earliest next swap check
  samples the acknowledge 17 ``cfg_clk`` cycles after the fabric side's
  last chance to see the request. The sequence's acknowledge is in time
  for that check, and a request that such a reset cuts short is seen by
  the fabric side, when the ``fabric_clk`` period is shorter than 3.25 ns,
  the limit that :doc:`integration` gives under "Clocks and resets". The
  models assume the settling and do not check that limit.
* A fabric reset is released only after the port has seen it and answered
  the swap that was pending when the reset began. The reset lasts at least
  16 fabric cycles (18.6 ns). The port sees it within three ``cfg_clk``
  cycles and answers within four more, about 14 ns.
* The release of a fabric reset reaches the port only after the fabric side
  has sampled the request once. In the design the fabric side's first
  sample after the release is the level that its synchroniser took before
  the release. The port sees the release through a synchroniser of its
  own, and the request can change on the edge after that at the earliest,
  so the level sampled first is one that the port set before it saw the
  release, at any fabric clock period.

``swap_handshake_short_fabric_reset`` drops the second rule and shows why
it is needed. A short fabric reset during a pending swap goes unseen by the
port, the fabric side never sees the request low, and the access never
completes.

Decisions
---------

The models fix these points, which the specification leaves open. Each
item says what the design does. Where a model does otherwise, the item
says so and what the model then leaves unchecked.

* The internal request falls on the edge on which ``reg_ack`` rises, after
  success or error.
* The fabric reset sets the register that holds the last synchronised
  request level, and the request synchroniser itself has no reset. The
  start register fires on the edge after the synchronised request rises
  from a sampled low, so "seen low first" needs a real sample. The message
  model instead sets its synchronised view of the request high and
  disarms the start, which has the same effect on the start.
* The port answers a pending swap with ``reg_err`` = 1 on the edge after the
  synchronised fabric reset is high. If the synchronised acknowledge rises
  on the same edge, the reset wins.
* "In reset" for the swap check means the synchronised state on the check
  edge.
* The acknowledge and fabric reset synchronisers of the configuration side
  have no reset and keep following the fabric side's levels through a
  configuration reset. The message model clears them with the reset, which
  gives the same levels only because it releases the reset after the
  fabric side has settled (see `Resets and timing`_).
* The port keeps the level of ``reg_req`` on the last edge of the internal
  reset, the 18th ``cfg_clk`` edge after ``cfg_rst_n`` rises, and answers
  a high level there once, on the 19th edge, with ``reg_err`` = 1 and no
  effect. A request first sampled on the 19th edge or later is a normal
  access (:doc:`interface`, "Register port"). The message model answers as
  stale any high level that its first edge out of reset samples, so it
  does not check an access first sampled on the 19th edge.
* The identifier copies reload on every edge with the request low and the
  acknowledge seen low. A ``REGION_ID`` read completes on the edge after
  the first reload edge, counting a reload on the edge that samples it, and
  returns the copy as reloaded on that edge (:doc:`interface`, "Region
  identifiers"). The message model completes the read on the first reload
  edge after the sampling edge: the same edge when the copies reload on
  the sampling edge, one edge earlier when the read waits. It has no
  identifier data, and checks that no copy reloads while a live plane may
  change.
* The tile input register writes its frame on the first edge of the
  configuration reset, because its write enable is the valid bit from before
  that edge.
* ``FRAMES`` counts on the decode edge, as the drop counters do.
* The sequencers read the mask only on the edge after the start register
  fires.

What the models leave out
-------------------------

The message model gives frames no region or slot, because a drop sets
every flag and no region may be written during a swap. It leaves out
payloads, counters, other registers, address errors, ``STATUS``, the
clamp values, user I/O, scan and the swap time. The pipeline model leaves
out the CRC itself (a frame is good or bad), the payload, the fabric side
and the fabric reset, and it saturates the counters at 1 instead of
0xFFFFFFFF. Neither model checks more than two regions.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - No.
     - Failing trace
     - Change to the specification
     - Testbench case
   * - 1
     - ``cfg_rst_n`` falls, the internal reset acts, ``cfg_rst_n`` rises.
       During the 16 edges of the synchroniser you raise ``reg_req`` for a
       swap write. The first edge out of reset samples it high and answers
       it as stale with ``reg_err`` = 1, and the write has no effect. The
       ports show no end of the reset before that edge, so "a request that
       rises after the reset has ended" can't be told from one that rises
       during it. (``swap_handshake_reset_end``)
     - The interface ("Register port") counts the edges: the domain is
       in reset up to the 18th ``cfg_clk`` edge after ``cfg_rst_n`` rises
       (16 synchroniser edges, then two ordinary flops) and leaves it on
       the 19th, on which ``s_axis_tready`` rises unless that edge samples
       a ``SWAP`` write. A ``reg_req`` high on the 18th edge is answered on
       the 19th with ``reg_err`` = 1 and no effect. A request first sampled
       on the 19th edge or later is a normal access. You wait for
       ``s_axis_tready`` before your first access.
     - Raise ``reg_req`` on the first cycle after ``cfg_rst_n`` rises, so
       that it is high on the 18th edge, and expect ``reg_err`` = 1 with no
       effect. Then raise it on the first cycle after ``s_axis_tready``
       rises and expect a normal access. No bench case samples a first
       request on the 19th edge.
   * - 2
     - ``cfg_rst_n`` falls and the internal reset acts. The synchroniser
       output rises and opens the gate on ``s_axis_tready``, while its two
       ordinary flops still hold the domain in reset. The ready register
       holds a reset value of 1, so a frame is accepted on the next edge,
       and the ingest, still in reset, drops it with no counter or flag.
       (``frame_drain_ready_high``)
     - The plan states ("Resets") that the ready register resets to 0,
       so ``s_axis_tready`` (the register gated by the synchroniser output)
       rises on the first edge after the internal reset releases. The
       interface says that it is 0 until that edge.
     - Hold ``s_axis_tvalid`` high through a configuration reset. Check
       that ``s_axis_tready`` stays 0 until the edge after the internal
       reset releases, and that every frame accepted afterwards is written
       and counted in ``FRAMES``.
   * - 3
     - A swap runs to F4 and the acknowledge reaches the port's
       synchroniser. The fabric reset then asserts before the port's next
       edge. The port answers ``reg_err`` = 0, and both regions have
       swapped. The interface says a swap pending when a fabric reset
       starts completes with ``reg_err`` = 1.
       (``swap_handshake_pending_swap``)
     - The interface states ("Swap", "Fabric reset alone") that a swap
       pending when the fabric reset starts completes with ``reg_err`` = 1
       unless the port has already seen its acknowledge. In that case
       ``reg_err`` = 0, every region of the mask has swapped, and the reset
       then clamps it to 0.
     - Assert ``fabric_rst_n`` at each fabric cycle from F4 to three
       ``cfg_clk`` cycles later. Accept either ``reg_err``. When it is 0,
       check that ``REGION_ID`` of each region of the mask reads the new
       identifier.
   * - 4
     - A frame is accepted on edge X together with the swap write. It is
       written on X + 3, the edge on which the request rises, not before
       it. The table of simultaneous events says "before", and the crossing
       rule says no shadow write from the request to the acknowledge.
       (``frame_drain_same_edge``)
     - The interface says ("Simultaneous events") that the frame is
       written on or before the edge on which the swap request rises, and
       in the plan ("Crossings") that no shadow write follows the edge on
       which the request rises until ``reg_ack`` rises.
     - Accept a frame on the edge that samples a swap write. The
       held-static monitor must allow its write on the rise edge and fail
       any later one.

The specification now makes each of these changes, and the models follow
it, so the remaining
properties are checked with it in place. A cover in each model shows that
the cases of findings 3 and 4 are still reached.
