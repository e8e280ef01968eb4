Testbench schedule at 983.04 MHz
================================

The 983.04 MHz grade runs the testbench of release 1.4, which is
``tb/efpga_tb.sv`` with ``eco/tb.patch`` applied by ``make eco1-sources``,
with ``+period_ns=1.01725``. Its vectors come from the model at the
release's period of 1.16257 ns, and the wait times of the bench count
fabric cycles after a swap's F1, as in ``model/efpga_model/runs.py``. On
the RTL, two of the twelve runs of ``designs/fabric_983.json`` failed in
``signoff run signoff/fabric_983.toml --only bench``::

    fail run/test=cfg_reset,period_ns=1.01725: BENCH FAIL no clock phase found that samples the swap mask after the request side is reset (1856.350 ns)
    fail run/test=fabric_reset,period_ns=1.01725: BENCH FAIL region 5, fabric reset after F1+3: the bench is 22 fabric cycles late for its schedule (930.250 ns)

In each run a gap check failed next, because the swap had moved outside
the model's span (308 fabric cycles against 285 to 306 in ``cfg_reset``,
117 against 85 to 106 in ``fabric_reset``). Both failures come from the
bench's schedule. The design meets the specification at the new period in
every run. The longest swap in the sign-off runs takes 21.63 fabric cycles
against the limit of 24, which the bench checks at every swap, and every
clamp window is 3 cycles long.

Cause in fabric_reset
---------------------

After the base swap the run queues 12 filler configurations, so that
frames keep streaming through the fabric reset and the two swaps after it.
The stream moves at one frame per cfg cycle, but the schedule around it
counts fabric cycles, so at 1.01725 ns the stream outlasts its place in the
schedule. When the configuration of region 5 was loaded for the first reset
case, 40 filler frames were still queued (18 at 1.16257 ns). The load
waits for the whole queue, so the bench reached F1 + 142 against the
model's wait of 120 (F1 + 88 at 1.16257 ns).

Cause in cfg_reset
------------------

Review case S2 swaps regions 0 and 7 while ``cfg_rst_n`` falls after edge
X + 2 of the write, at a clock phase where the sequencers sample the mask
after the request side is reset on X + 5. The sample is taken on the fourth
fabric edge after the request rises on X + 3, so it follows X + 5 by at most
4 T - 4.0 ns, where T is the fabric period. With the bench's margin of
0.05 ns (``MASK_MARGIN``), the window of usable phases is 0.600 ns wide at
1.16257 ns and 0.019 ns wide at 1.01725 ns. The phase between the clocks
moves by 2 T - 2.0 ns on every cfg edge, which is 0.325 ns at the
release's period and 0.0345 ns at the grade's.

The pair's write searches up to 8 cfg edges from the point that the model's
wait sets (F1 + 320 of the swap before it), and at 1.01725 ns the model's
span for its F1 (325 to 346) leaves room for 7 of them. The search failed
in 29 of 32 phases, and its eighth edge put F1 outside the span. The mask
has no reset, as the specification requires, so the case is still valid at
the new period. Only its phase window is narrower.

Fix
---

Both changes are in ``eco/tb.patch``. ``tb/efpga_tb.sv``, the model and
its wait times are unchanged, and every check keeps its limit.

* ``fabric_reset`` scales ``FABRIC_RESET_FILLERS`` (12 configurations) by
  the ratio of the fabric period to the model's period (``MODEL_PERIOD``,
  1.16257 ns) and rounds down. This gives 12 at 1.16257 ns and 10 at
  1.01725 ns. At 1.01725 ns, 73 frames are still queued at the swap of
  region 2 after the reset and 5 when region 5 is loaded, against 93 and
  17 at 1.16257 ns.
* ``cfg_reset`` holds back the swap of regions 6 and 7 (``wait_pair_phase``),
  whose span in the model runs from 200 to 460 fabric cycles, until the F1
  it will give puts the first search edge of the X + 2 pair on a late mask
  sample. The bench predicts that F1 from the period as the swap checker
  plans it, and the pair's write edge from ``CFG_RESET_WAIT_PAIR``. The
  search covers the cfg edges over which the clocks slip by three fabric
  periods (11 at 1.16257 ns and 89 at 1.01725 ns), and it fails if no edge
  fits. Over all phases it held the swap back by at most 2 cfg edges at
  1.16257 ns and 58 at 1.01725 ns. The pair's own search and its limit of 8
  edges are unchanged.

Results
-------

Each sign-off run was made with its own ``--out`` under
``build/bench983_work``, with ``--only`` as listed:

=====================================  ========================  ==========================
Configuration and groups               Before                    After
=====================================  ========================  ==========================
``fabric_983``, bench                  FAIL, 14 of 16 items      PASS, 16 of 16
``fabric_eco1``, bench                 not run                   PASS, 16 of 16
``fabric_eco1``, mutants               not run                   30 of 30, 20 of 20 control
``fabric_983``, mutants                not run                   30 of 30, 20 of 20 control
``tile_983``, design and bench         not run                   PASS, 14 of 14 and 16 of 16
=====================================  ========================  ==========================

``designs/tile_983.json`` now runs the same bench against the ECO's top
modules and vectors in ``build/eco1/src``, with all twelve runs.

The bench was also built with Verilator with sign-off's options, and each
run was started directly with ``+phase_ps`` from 0 to 1147 ps in steps of
37 ps (32 phases, 384 runs for each period):

==========  ==================================  ==========
Period      Before                              After
==========  ==================================  ==========
1.16257 ns  384 pass                            384 pass
1.01725 ns  323 pass; ``cfg_reset`` fails in    384 pass
            29 phases, ``fabric_reset`` in 32
==========  ==================================  ==========

After the fix, ``cfg_reset`` and ``fabric_reset`` also pass at 167 phases
in steps of 7 ps at both periods, and all twelve runs pass at ``W`` = 48
at 12 phases for each period. Every run takes well under a second, far
inside its 40 s budget.

Not checked
-----------

Gate-level runs, coverage and the ``faults`` group were not run at either
period. The two planted faults (``tests/faults/eco1_*.patch``) change only
RTL, and both still apply to ``build/eco1/src``. The smallest remaining
slack of the schedule at 1.01725 ns is in ``registers``. There the bench
reaches the back-to-back swaps 20 fabric cycles ahead of the model's wait,
against 70 at 1.16257 ns.
