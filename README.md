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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which carries this README. Its
layouts and runs come from commit 362e32f, which differs from it only in
documents and run records. The RTL has been frozen since commit 75532c8.
From a clean checkout of commit 362e32f, with an empty
`build/`, `make signoff` laid out both levels to GDS, ran the whole sign-off
of each and the project's own checks on the same layouts:

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, ir-maps, ir-budget
    own: FAIL  check-targets, hot-spots

Both levels give `SIGNOFF PASS` from that one commit. The design as a
whole is **not yet signed off**, because two of the project's own checks
fail on the same layouts, and stay open in `signoff/pending`. The `lock`
check had nothing to compare in the clean checkout's folder; it passes in
the project's own folder and in CI.

- `check-targets`: the routed tile fills 58.5% of its core, against the
  floorplan check's ceiling of 58% (`signoff/pending`). Ordering the scan
  chains over the clock tree took it down from 60.6%. Most of the rest are
  hold buffers on the input ports, whose hold budget starts at the mean
  clock arrival, and the clock tree. Four further attempts are recorded in
  `runs/scan-hold.rst`.
- `hot-spots`: the tile keeps 42 grid windows above half its drop limit, in
  the switch-network band (worst 3.99 mV, 0.57% against the 0.6% limit),
  and five tiles stand up to 0.8 mV above the top's clock threshold. Denser
  M5 straps in the tile overflowed global route in that band
  (`runs/hot-spots.rst`).

The release bars (`make release`, `signoff run --release` at both levels)
were not run, because `signoff/pending` is not empty. The hand-off goes on
from these routed databases.

## Targets and results

Figures come from the clean-checkout run of commit 362e32f unless the
table says otherwise. `runs/runs.csv` lists every run, each `.rst` beside it
records one, and `runs/signoff.csv` holds the figures of the last whole
sign-off run of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns) | tile +51.0 ps, top +73.3 ps, flat +37.6 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +5.4 ps, top +9.6 ps, flat +6.1 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 23,737 routed, at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv, whole sign-off |
| Top size | about 10,000 cells of its own | 3,962 synthesised, 10,359 routed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um (1.60:1, goal 6,330 to 6,400 um2 met), 54.0% at the floorplan, 58.5% routed (own ceiling 58%) | whole sign-off; check-targets |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | check-targets |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 29 of 30 / 20 of 20; tile 29 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 4.6%, top 17.6% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.424% VDD, 0.570% VSS; top 0.539% VDD, 0.564% VSS; 1.20% (VDD) and 1.42% (VSS) summed at 1.25 times | whole sign-off; ir-budget |
| Power on the virus | | tile 8.50 mW, whole fabric 73.81 mW, at TT | whole sign-off of each level |
| CI | about 20 minutes | 23 steps in 832 s on a clean clone with an empty HOME (commit 7bcbea5; 690 s at a14116c, before the counters run) | .ci/run |

What is closed:

- specification, review table (every row R1 to R16 and S1 to S4 with a
  passing cover, see `doc/design_review.rst`) and protocol models
  (`make model`)
- RTL of both levels, frozen at commit 75532c8
- the bench: nine runs pass at `W` = 80 and 48, with coverage and mutants;
  of the top's mutant survivors, the one left cannot reach any port
- `SIGNOFF PASS` at both levels from one commit, with flat timing, scan shift
  through every chain at both levels, the four-state reset check, the
  barred-cell check and the IR budget passing on the same layouts
- the top's grid, which halved its drop and cleared its hot windows and
  clock cells (`runs/hot-spots.rst`)
- hand-off views, the power virus as loader frames, and the IR maps
  (`make handoff`)
- stages that rebuild on content, so a fresh checkout over an old `build/`
  redoes only what changed

What is open:

- the tile's routed utilisation, 58.5% against the own 58% ceiling
- the tile's grid hot spots and five tiles over the top's clock threshold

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
