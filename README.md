# Lithophone-EFPGA

Lithophone-EFPGA is the embedded FPGA fabric of an adaptive radio SoC, in
ASAP7. It holds eight partially reconfigurable logic tiles in a 2x4 array
under one configuration controller, with the fabric clock at 860.16 MHz and
the configuration clock at 500 MHz. Each tile (`efpga_tile`) has four
clusters of eight 4-input LUTs with registered outputs, a three-stage
feed-forward switch network of 80 channel wires, 32 registered links in and
out, and two configuration planes of 2,096 bits. You load a tile's shadow
plane with 128-bit frames over AXI4-Stream, then swap it into the live plane
through a four-phase register port while the other seven tiles keep
running. The tile is built from standard cells only, hardened once and
placed eight times by the top level (`efpga_fabric`).

![The routed fabric: controller in the west strip, eight tiles with the lower row mirrored, the frame spine between the rows](runs/images/fabric_routed.png)

The specification is in `doc/`: start with `doc/interface.rst` and
`doc/plan.rst`. `doc/floorplan.rst` derives the outlines, and
`doc/integration.rst` tells chip integration what it gets.

## Status

The tile is **signed off**: its whole sign-off run gave `SIGNOFF PASS`
with 26 checks passed. The fabric as a whole is **not yet signed off**: the
top's whole run passed 29 checks, DRC, LVS, timing, IR, mutants, levels and
goals among them, and stopped on a configuration error of its two faults,
which shared one patch and now have names of their own
(`runs/signoff-runs.rst`). Run again on their own, the bench fault is caught, and the command refuses `goals` as a check that catches a fault, which stays open as a `tool:` row in `signoff/pending`; the bench shows the longer clamp, and the goal bounds it.

Figures come from commit 4bba876 and the runs named in the table.
`runs/runs.csv` lists every run, and each `.rst` beside it records one.
`runs/signoff.csv` holds the figures of the last whole sign-off run of each
level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns) | tile +85.1 ps, top +87.0 ps, flat +71.7 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +6.0 ps, top +9.8 ps, flat +6.0 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 24,855 placed, at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv, whole sign-off |
| Top size | about 10,000 cells of its own | 3,995 synthesised, 10,441 placed. The whole fabric (about 218,000 planned): 176,274 synthesised, 209,281 placed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um (1.60:1), 54.0% at the floorplan, 60.6% routed | doc/floorplan.rst, whole sign-off |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | check-targets |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 28 of 30 / 19 of 20; tile 29 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 2.4%, top 23.0% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.376% VDD, 0.358% VSS; top 1.089% VDD, 1.116% VSS; 1.84% summed at 1.25 times | whole sign-off; ir-budget |
| Power on the virus | | tile 8.72 mW, whole fabric 75.75 mW, at TT | whole sign-off of each level |

What is closed:

- specification, review table and protocol models (`make model`)
- RTL of both levels, frozen at commit 75532c8; the outline it gives is
  derived in `doc/floorplan.rst`
- the bench: eight runs pass at `W` = 80 and 48, with coverage and mutants
- the tile, signed off
- the top: routed with no overflow or violation, 29 checks of its whole
  sign-off run passing; flat timing, scan shift through every chain at both
  levels, the four-state reset check, the barred-cell check, the IR budget
  and the hand-off views

What is open:

- a whole sign-off run of the top with the faults named apart; with the
  `tool:` row for the goals fault its best verdict is `SIGNOFF OPEN`
- the routed tile's utilisation of 60.6% against the own check's 58%
  ceiling (`signoff/pending`): 2,371 hold buffers on scan paths
- two review covers (S2 with two regions, S4 with per-region flags) are not
  yet bench runs as described in `doc/design_review.rst`
- three mutant survivors of the top's draw (a REGION_ID decode bit, one
  crossbar select bit, bit 14 of a counter) have no test of their own yet

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels counts as signed off. It also needs the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which says which tool runs each step. OpenROAD draws the
pictures, Verilator runs the bench for sign-off, rumur runs the protocol
models, and ImageMagick reduces the committed pictures.

## Building and testing

    bash .ci/run         # the test command: bench, mutants, flow through placement, checks
    make routed-tile     # tile: synthesis to GDS and views
    make fabric          # top level: synthesis to GDS, on the tile's views
    make handoff         # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make flat-timing     # own checks of the final layouts
    make model           # protocol models (outside CI)
    signoff run signoff/tile.toml       # whole sign-off, tile first
    signoff run signoff/fabric.toml     # then the top

`build/` holds all outputs. Make it a link to a folder under `/var/cache`
before the first build, so that a checkout stays small.

Each stage of both levels keeps a stamp in `build/tile/stamps` or
`build/fabric/stamps` with the SHA-256 hash of what it reads: sources,
constraints, hooks, settings, the results of the stage before it, the tile's
views and the versions of the tools that run it. A stage runs again only when
that hash changes, and a later stage only when the results it reads change in
turn. File dates do not count, so a fresh checkout over an existing `build/`
reruns nothing but the checks and report listings. To force a stage, delete
its stamp.
