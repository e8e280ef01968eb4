Configuration reset during a swap: the fabric clock limit
=========================================================

A configuration reset that falls during a swap can cut the internal swap
request short, and a sequence that the fabric side has already started
runs on to its acknowledge. This record derives the fabric clock period
under which both still follow the interface, and gives the probe that
measured them. The limit, 3.25 ns with ``cfg_clk`` at 2.0 ns, stands in
``doc/integration.rst`` ("Clocks and resets").

Edge counts
-----------

Read from the RTL (``efpga_register_port``, ``efpga_swap_control``,
``efpga_reset_sync``, ``efpga_sync``); ``cfg_clk`` at 2.0 ns, fabric period
T. ``cfg_rst_n`` falls; call the first ``cfg_clk`` edge after the fall
e_f. The reset synchroniser's output falls at once, its two ordinary flops
take it on e_f and e_f + 1, and the request register is cleared on
e_f + 2.

Request cut short:

* The check on edge C raises the request: C is X + 3, or a later edge on
  which the acknowledge of an earlier swap has been seen low. If
  ``cfg_rst_n`` falls in the cycle before C, then e_f = C, and the request
  is high from C to C + 2, exactly two ``cfg_clk`` periods (4.0 ns). A fall
  one cycle earlier gives one cycle (for C = X + 3 the interface lets the
  swap happen or not there); a later fall gives three cycles or more.
* The fabric side starts a sequence only if the first flop of its request
  synchroniser samples the request high. With T above 4.0 ns there are
  clock phases at which no fabric edge falls between C and C + 2: no
  sequence starts and no region swaps, where the interface ("Configuration
  reset alone") says that every region in the mask swaps.
* At the flop the pulse can be shorter than at the register by the
  difference of its rising and falling path delays, each held under 500 ps
  by the constraints' bound on that crossing. A fabric edge must fall
  inside the pulse by the flop's setup and hold time. Read from the kit's
  Liberty tables for this record: over the rising-edge flops DFFHQNx1,
  DFFHQNx2, DFFHQNx3 and DFFHQx4, at the SS, TT and FF corners and the
  three threshold voltages, the largest setup plus the largest hold is
  124.9 ps (DFFHQNx1, RVT, SS). The constraints' setup uncertainties, 60 ps
  on ``cfg_clk`` and 34.88 ps on ``fabric_clk``, stand for the clocks'
  jitter. So T < 4.0 - 0.5 - 0.13 - 0.095 = 3.275 ns, given as 3.25 ns.

Acknowledge of a sequence that runs on:

* The fabric side can see the request on any fabric edge up to e_f + 2.
  Its acknowledge rises on its 8th edge counted from the edge that first
  samples the request (two synchroniser flops, the start register, four
  sequence flops, the acknowledge register), 7 T later, and stays high
  while the synchronised request is high.
* For a pulse of ``cfg_rst_n`` that ends before e_f, e_f is edge 1 of the
  interface's count. The domain leaves reset on edge 19, a ``SWAP`` write
  can be sampled there, and its check is on edge 22. The check sees the
  acknowledge through two flops, as the first flop sampled it on edge 20,
  which is 19 cycles after e_f.
* An acknowledge that rises before that sample holds the new swap in its
  check until it falls. One that rises after it reaches a port that has
  raised the new request, and the new swap completes with ``reg_err`` = 0
  before a sequence of its own could reach F4.
* The window is 19 - 2 = 17 ``cfg_clk`` cycles, so this case needs
  7 T < 17 x 2.0 ns, T < 4.857 ns. With the second write sampled on edge
  20, the window is 18 cycles and T < 5.143 ns. At T = 3.25 ns the
  acknowledge rises 22.75 ns after the request's last chance, inside the
  34 ns window, so the first limit covers this case.

The first version of this record (commit f9f3cfd) derived only the second
case and gave 4.857 ns as the limit. Its probe checked only the second
swap, so its runs from 4.5 ns up held the first case without seeing it.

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
after ``cfg_rst_n`` rises, each at random. It counts:

* fail, edge 19 and edge 20: the second swap completes with ``reg_err`` =
  0 and the fabric side's start register has not fired since its request
  rose;
* after X + 2: ``cfg_rst_n`` fell after edge X + 2 and the request rose on
  X + 3, so that the interface has every region of 0xFF swap;
* miss: of those, the scenarios in which not every region's swap load
  register fired between X and the second write;
* split: scenarios in which some regions of 0xFF fired it and others did
  not.

A probe run that does not end with its summary line makes the script fail;
with ``false`` as the simulator command all runs gave no result and the
script exited 1 (176 runs in the first version, 304 in the second). The
probe is a measurement for this record, and neither CI nor sign-off runs
it. It simulates ``rtl/`` without the ECO patches; the patches of ECO 1 and
ECO 2 (``eco/rtl.patch``, ``eco/eco2_rtl.patch``) add read paths to the
register port and leave the swap handshake, the reset synchronisers and
the stale request as they are.

Second run
~~~~~~~~~~

Run on 2026-12-24, 4 min 19 s, on the working tree of the commit that
adds the miss and split counts and the periods from 3.0 ns to 4.25 ns to
the probe.

=======  =========  =========  =============  =============  ===========  ===========  ========
``W``    T, ns      scenarios  fail, edge 19  fail, edge 20  after X + 2  miss         split
=======  =========  =========  =============  =============  ===========  ===========  ========
80       3.000      4,000      0              0              2,993        0            0
80       3.250      4,000      0              0              2,948        0            0
80       3.500      4,000      0              0              3,003        0            0
80       3.750      4,000      0              0              2,976        0            0
80       3.875      4,000      0              0              3,009        0            0
80       4.000      4,000      0              0              3,002        0            0
80       4.125      4,000      0              0              2,978        29           0
80       4.250      4,000      0              0              2,948        49           0
80       4.500      4,000      0              0              2,994        93           0
80       4.625      4,000      0              0              3,064        136          0
80       4.750      4,000      0              0              3,030        151          0
80       4.875      4,000      9              0              3,010        160          0
80       5.000      4,000      238            0              3,019        168          0
80       5.125      4,000      224            0              2,981        192          0
80       5.250      4,000      397            114            3,017        243          0
80       5.500      4,000      792            400            3,045        247          0
80       6.000      4,000      1,352          1,002          2,982        356          0
80       6.250      4,000      1,403          1,292          2,952        397          0
80       6.500      4,000      1,291          1,371          2,965        458          0
48       3.000      4,000      0              0              2,994        0            0
48       3.250      4,000      0              0              3,009        0            0
48       3.500      4,000      0              0              3,030        0            0
48       3.750      4,000      0              0              3,032        0            0
48       3.875      4,000      0              0              2,968        0            0
48       4.000      4,000      0              0              3,006        0            0
48       4.125      4,000      0              0              3,026        27           0
48       4.250      4,000      0              0              3,015        66           0
48       4.500      4,000      0              0              2,950        103          0
48       4.625      4,000      0              0              2,993        143          0
48       4.750      4,000      0              0              3,025        150          0
48       4.875      4,000      20             0              2,983        175          0
48       5.000      4,000      241            0              2,972        187          0
48       5.125      4,000      225            0              2,971        216          0
48       5.250      4,000      401            84             3,036        254          0
48       5.500      4,000      808            396            2,955        268          0
48       6.000      4,000      1,343          1,028          3,042        373          0
48       6.250      4,000      1,378          1,329          3,026        426          0
48       6.500      4,000      1,331          1,417          3,002        421          0
=======  =========  =========  =============  =============  ===========  ===========  ========

Misses start between 4.0 and 4.125 ns at both widths, and none is seen
from 3.0 to 4.0 ns in 35,970 scenarios with the reset after X + 2.
The RTL has no path delay, setup, hold or jitter, so the probe shows the
4.0 ns edge of the request's two cycles; the limit of 3.25 ns takes off
what the RTL leaves out. A miss leaves every region of the mask as it
was; no scenario at any period swapped a mask in part. The second swap's
failures start between 4.75 and 4.875 ns with the write on edge 19 and
between 5.125 and 5.25 ns on edge 20, as in the first run. Neither grade's
period (1.16257 ns and 1.01725 ns) comes near either edge.

First run
~~~~~~~~~

Run on 2026-12-23, 2 min 46 s, on the working tree of commit f9f3cfd,
with the probe of that commit: periods from 4.5 ns, and only the second
swap's check.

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
Verilator at ``W`` = 48 only, gave the same two thresholds.

What the probe leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

It runs no frames, and it checks each region's swap load register, not
the contents of its planes. It samples the phases and reset offsets at
random rather than at every value, so the thresholds it shows rest on the
edge counts above as much as on the sweep. It runs zero-delay RTL, so it
cannot show the margin that the 3.25 ns limit keeps for path delay,
setup, hold and jitter.
