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
`doc/plan.rst`. `doc/floorplan.rst` derives the outlines, the grids and the
hot-spot thresholds, and `doc/integration.rst` tells chip integration what
it gets and what it must provide.

## Status

The layouts of commit e7905f1 pass the whole sign-off of both levels. They
were built in the project's folder from that commit's flow, and `make
signoff-tile`, `make signoff-fabric` and the own checks ran on them:

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, ir-maps, ir-budget, hot-spots
    own: FAIL  check-targets

The design as a whole is **not yet signed off**, because one of the
project's own checks fails on the same layouts and stays open in
`signoff/pending`:

- `check-targets`: the routed tile fills 58.03% of its core, against the
  floorplan check's ceiling of 58%. It was 60.6% before the scan chains
  followed the clock tree and 58.5% at release 1.0. Its 673 hold buffers,
  329 clock buffers and 1,237 repair buffers fill the rest, and the
  attempts after release 1.0 are recorded in `runs/scan-hold.rst`.

The hot spots that release 1.0 left open are cleared at both levels
(`runs/hot-spots.rst`): the tile's M5 straps stand 4.5 um apart, which took
its drop from 0.570% to 0.287% and left no hot window, and the top's M8 and
M9 straps are as wide as the kit allows, which brought every tile's pins
under the top's clock threshold. The release bars (`make release`, `signoff
run --release` at both levels) were not run, because `signoff/pending` is
not empty.

Release 1.0 is the commit tagged `v1.0`. Its layouts came from a clean
checkout of commit 362e32f; `runs/signoff-runs.rst` keeps that run. The RTL
has been frozen since commit 75532c8.

## Targets and results

Figures come from the runs of commit e7905f1's layouts unless the table says
otherwise. `runs/runs.csv` lists every run, each `.rst` beside it records
one, and `runs/signoff.csv` holds the figures of the last whole sign-off run
of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns) | tile +51.3 ps, top +82.4 ps, flat +39.4 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +6.3 ps, top +10.3 ps, flat +7.1 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 23,351 routed, at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv, whole sign-off |
| Top size | about 10,000 cells of its own | 4,025 synthesised, 10,158 routed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um (1.60:1, goal 6,330 to 6,400 um2 met), 54.0% at the floorplan, 58.03% routed (own ceiling 58%) | whole sign-off; check-targets |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | check-targets |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 29 of 30 / 20 of 20; tile 29 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 4.1%, top 18.9% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.287% VDD, 0.275% VSS; top 0.471% VDD, 0.459% VSS; 0.95% (VDD) and 0.92% (VSS) summed at 1.25 times | whole sign-off; ir-budget |
| Hot spots | cleared in the grid and the clock tree | none at either level: tile worst window 2.01 mV (half its limit is 2.1 mV), worst tile at the top 6.40 mV (threshold 6.65 mV) | hot-spots |
| Power on the virus | | tile 8.30 mW, whole fabric 72.25 mW, at TT | whole sign-off of each level |
| CI | about 20 minutes | 23 steps in 832 s on a clean clone with an empty HOME (commit 7bcbea5) | .ci/run |

What is closed:

- specification, review table (every row R1 to R16 and S1 to S4 with a
  passing cover, see `doc/design_review.rst`) and protocol models
  (`make model`)
- RTL of both levels, frozen at commit 75532c8
- the bench: nine runs pass at `W` = 80 and 48, with coverage and mutants;
  of the top's mutant survivors, the one left cannot reach any port
- `SIGNOFF PASS` at both levels on layouts of one commit, with flat timing,
  scan shift through every chain at both levels, the four-state reset check,
  the barred-cell check, the IR budget and the hot-spot check passing on the
  same layouts
- the hot spots of both grids and both clock trees (`runs/hot-spots.rst`)
- hand-off views, the power virus as loader frames, and the IR maps
  (`make handoff`)
- stages that rebuild on content, so a fresh checkout over an old `build/`
  redoes only what changed

What is open:

- the tile's routed utilisation, 58.03% against the own 58% ceiling

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels counts as signed off. It also needs the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which says which tool runs each step. OpenROAD draws the
pictures, Verilator runs the bench for sign-off, rumur runs the protocol
models, ImageMagick reduces the committed pictures, and `jq` and `column`
write the hand-off's figures.

## Building and testing

    bash .ci/run         # the test command: bench, mutants, flow through placement, checks
    make routed-tile     # tile: synthesis to GDS and views
    make fabric          # top level: synthesis to GDS, on the tile's views
    make signoff         # both levels to GDS, their whole sign-off, then the own checks
    make handoff         # databases, GDS, LEF, Liberty, netlists, SPEF, SDC, virus frames, IR maps
    make hot-spots       # own checks of the final layouts, also flat-timing, check-targets, ir-budget
    make model           # protocol models (outside CI)

`make handoff` writes `build/handoff/tile`, `build/handoff/fabric` and
`build/handoff/ir`, with a manifest of checksums. `doc/integration.rst`
describes every view.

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
