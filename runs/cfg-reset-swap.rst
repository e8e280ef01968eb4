Configuration reset during a swap: the fabric clock limit
=========================================================

A configuration reset drops the swap request, but a sequence that the
fabric side has already started runs on to its acknowledge. This record
derives the fabric clock that keeps that acknowledge away from the next
swap, and gives the probe that measured it. The limit stands in
``doc/integration.rst`` ("Clocks and resets").

Edge counts
-----------

Read from the RTL (``efpga_register_port``, ``efpga_swap_control``,
``efpga_reset_sync``, ``efpga_sync``); ``cfg_clk`` at 2.0 ns, fabric period
T.

* The request rises on the check edge X + 3 of the first ``SWAP`` write.
  ``cfg_rst_n`` falls; call the first ``cfg_clk`` edge after the fall
  e_f. The synchroniser output falls at once, the two ordinary flops take
  it on e_f and e_f + 1, and the request register is cleared on e_f + 2.
  The fabric side can therefore see the request on any fabric edge up to
  two ``cfg_clk`` cycles after e_f.
* The fabric side's acknowledge rises on its 8th edge counted from the
  edge that first samples the request (two synchroniser flops, the start
  register, four sequence flops, the acknowledge register), 7 T later, and
  stays high while the synchronised request is high.
* For a pulse of ``cfg_rst_n`` that ends before e_f, e_f is edge 1 of the
  interface's count. The domain leaves reset on edge 19, a ``SWAP`` write
  can be sampled there, and its check is on edge 22. The check sees the
  acknowledge through two flops, as the first flop sampled it on edge 20,
  which is 19 cycles after e_f.
* An acknowledge that rises before that sample holds the new swap in its
  check until it falls. One that rises after it reaches a port that has
  raised the new request, and the new swap completes with ``reg_err`` = 0
  before a sequence of its own could reach F4.

The window is 19 - 2 = 17 ``cfg_clk`` cycles, so the design needs
7 T < 17 x 2.0 ns, T < 4.857 ns. With the second write sampled on edge 20,
the window is 18 cycles and T < 5.143 ns.

Probe
-----

``make probe-cfg-reset-swap`` runs ``runs/probes/cfg_reset_swap.py``, which
simulates ``runs/probes/cfg_reset_swap.sv`` on the fabric RTL with the
project's simulator command (``SIM_CMD`` of ``tools/tools.mk``), 4 runs at
a time, and writes ``build/probes/cfg_reset_swap/summary.csv``. For each
width and fabric period it runs eight clock phases of 500 scenarios. Each
scenario samples a ``SWAP`` write of 0xFF on edge X, lets ``cfg_rst_n``
fall between X + 3 - 3.9 ns and X + 3 + 4.0 ns for 0.1 ns or 3.0 ns, and
then samples a ``SWAP`` write of 0x0F first on the 19th or the 20th edge
after ``cfg_rst_n`` rises, each at random. A scenario fails when the second
swap completes with ``reg_err`` = 0 and the fabric side's start register
has not fired since its request rose. A probe run that does not end with
its summary line makes the script fail; with ``false`` as the simulator
command all 176 runs gave no result and the script exited 1. The probe is a measurement for
this record, and neither CI nor sign-off runs it.

Run on 2026-12-23, 2 min 46 s, on the working tree of the commit that adds
this record. The probe simulates ``rtl/`` without the ECO patches; the
patches of ECO 1 and ECO 2 (``eco/rtl.patch``, ``eco/eco2_rtl.patch``) add
read paths to the register port and leave the swap handshake, the reset
synchronisers and the stale request as they are.

=======  =========  ===============  ===============  ===============
``W``    T, ns      scenarios        fail, edge 19    fail, edge 20
=======  =========  ===============  ===============  ===============
80       4.500      4,000            0                0
80       4.625      4,000            0                0
80       4.750      4,000            0                0
80       4.875      4,000            8                0
80       5.000      4,000            237              0
80       5.125      4,000            225              0
80       5.250      4,000            399              111
80       5.500      4,000            774              425
80       6.000      4,000            1,359            1,043
80       6.250      4,000            1,470            1,266
80       6.500      4,000            1,337            1,432
48       4.500      4,000            0                0
48       4.625      4,000            0                0
48       4.750      4,000            0                0
48       4.875      4,000            15               0
48       5.000      4,000            246              0
48       5.125      4,000            241              0
48       5.250      4,000            397              96
48       5.500      4,000            791              422
48       6.000      4,000            1,366            1,039
48       6.250      4,000            1,376            1,296
48       6.500      4,000            1,369            1,392
=======  =========  ===============  ===============  ===============

The failures start between 4.75 and 4.875 ns with the write on edge 19
and between 5.125 and 5.25 ns with the write on edge 20, where the edge
counts put them (4.857 and 5.143 ns). A first draft of the probe, run in
Verilator at ``W`` = 48 only, gave the same two thresholds. Just above the
threshold a failure needs both a fabric edge late in the request's last
cycle and a short reset pulse, and above it the count grows with T. Neither
grade's period (1.16257 ns and 1.01725 ns) comes near the limit.

What the probe leaves out: it runs no frames, and it does not check which
regions swapped, only that the second swap's acknowledge came before its
own sequence could. It samples the phases and reset offsets at random
rather than at every value, so the threshold it shows rests on the edge
counts above as much as on the sweep.
