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

## Release 1.3

Release 1.3 is the commit tagged `v1.3`, which carries this README. It
differs from release 1.2 only in the bench: its sweep now steps every code
of each crossbar select field, which catches the tile's last mutant
survivor (`runs/signoff-runs.rst`). The RTL, the flow and the layouts are
unchanged, the RTL frozen since commit 75532c8.

On a replaced machine, in the project's folder laid anew at commit ab97cdd
(the sources, flow and sign-off configuration of ca0554a, kept unchanged
by the release commit) with an empty `build/`, `make signoff` rebuilt both
levels from synthesis to GDS and ran the whole sign-off of each level and
the project's own checks in 31 minutes, and `make release` ran the release
bars in 25 minutes:

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 31 passed; not applicable: frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The figures equal those of release 1.2 to the last digit, apart from the
bench's simulation time and the tile's mutant draw, now 30 of 30.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It
differs from release 1.1 by a routed ECO stage of the top, which gives LVT
back to every SLVT cell whose paths keep 35 ps of setup, the margin of the
tile's own ECO. The top's SLVT share fell from 24.0% to 3.8%, its leakage
by half, and its setup slack from +59.9 to +35.2 ps
(`runs/signoff-runs.rst`). The tile and the RTL are unchanged, the RTL
frozen since commit 75532c8.

From a clean checkout of commit 09035ae, whose sources, flow and
sign-off configuration the release commit keeps unchanged, `make signoff`
rebuilt both levels to GDS and ran the whole sign-off of each level and
the project's own checks in 60 minutes, and `make release` ran the release
bars in 47 minutes:

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 30 passed; not applicable: lock, frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The lock check reads not applicable in a clean checkout, because the
locked limits are kept outside the repository. In the project's folder,
where it passes, the whole sign-off of the top on the same layout passed
30 checks. Both builds gave the same databases and the same sign-off figures
to the last digit, apart from the bench's simulation time.

## Release 1.1

Release 1.1 is the commit tagged `v1.1` (a1e0ca3). From a clean checkout of the release commit,
`make signoff` rebuilt both levels to GDS and ran the whole sign-off of each
level and the project's own checks in 63 minutes, and `make release` ran the
release bars in 57 minutes:

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 30 passed; not applicable: lock, frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The lock check reads not applicable in a clean checkout, because the locked
limits are kept outside the repository. The same layouts, first built in the
project's folder from commit 708ac43 (whose flow the release commit keeps
unchanged), passed it as well: 27 and 30 checks, and 28 and 31 with the
release bars. Both builds gave the same sign-off figures to the last
digit, apart from the bench's simulation time.

`signoff/pending` is empty. Since release 1.0 the hot spots of both levels
are cleared (`runs/hot-spots.rst`): the tile's M5 straps stand 4.5 um
apart, which took its drop from 0.570% to 0.272% and left no hot window,
and the top's M8 and M9 straps are as wide as the kit allows, which brought
every tile's pins under the top's clock threshold. The tile's routed
utilisation fell from 58.5% to 57.68%, within the floorplan check's 58%,
by chain steps fitted on each clock tree and an area recovery in the
routed ECO (`runs/scan-hold.rst`).

Release 1.0 is the commit tagged `v1.0`, whose layouts came from a clean
checkout of commit 362e32f (`runs/signoff-runs.rst`).

## Targets and results

Figures come from the runs of release 1.3 (layouts of commit ab97cdd,
rebuilt from an empty `build/` in the project's folder) unless the table
says otherwise. `runs/runs.csv` lists every run, each `.rst`
beside it records one, and `runs/signoff.csv` holds the figures of the last
whole sign-off run of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns) | tile +36.9 ps, top +35.2 ps, flat +20.0 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +5.4 ps, top +16.0 ps, flat +6.5 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 23,351 routed, at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv, whole sign-off |
| Top size | about 10,000 cells of its own | 4,035 synthesised, 10,957 routed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um (1.60:1, goal 6,330 to 6,400 um2 met), 54.0% at the floorplan, 57.68% routed (own ceiling 58%) | whole sign-off; check-targets |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | check-targets |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 29 of 30 / 20 of 20; tile 30 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 2.6%, top 3.8% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.272% VDD, 0.260% VSS; top 0.452% VDD, 0.495% VSS; 0.91% (VDD) and 0.94% (VSS) summed at 1.25 times | whole sign-off; ir-budget |
| Hot spots | cleared in the grid and the clock tree | none at either level: the tile's worst window 1.91 mV (half its limit is 2.1 mV), the worst tile at the top 6.12 mV (threshold 6.65 mV) | hot-spots |
| Power on the virus | | tile 7.96 mW, whole fabric 69.60 mW, at TT | whole sign-off of each level |
| CI | about 20 minutes | 23 steps in 441 s on a clean clone of commit ab97cdd with an empty HOME | .ci/run |

What is closed:

- specification, review table (every row R1 to R16 and S1 to S4 with a
  passing cover, see `doc/design_review.rst`) and protocol models
  (`make model`)
- RTL of both levels, frozen at commit 75532c8
- the bench: nine runs pass at `W` = 80 and 48, with coverage and mutants;
  the tile's draw has no survivor; of the top's, the one left (bit 7 of
  the register address in the region decode) cannot reach any port
- `SIGNOFF PASS` and the release bars at both levels on the layouts of one
  commit, rebuilt from an empty `build/`, with every own check passing on
  the same layouts: flat timing,
  scan shift through every chain at both levels, the four-state reset
  check, the floorplan targets, the barred-cell check, the IR budget and
  the hot spots
- hand-off views, the power virus as loader frames, and the IR maps
  (`make handoff`)
- stages that rebuild on content, so a fresh checkout over an old `build/`
  redoes only what changed

What is open:

- nothing in `signoff/pending`, and nothing else known

Figures that pass with little margin:

- the tile's hold, +5.4 ps at FF, and the flat timing's, +6.5 ps inside a
  tile
- the tile's utilisation, 57.68% against 58%, reached by the area recovery
  of the routed ECO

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
