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

![The routed fabric after ECO 1: controller in the west strip, eight tiles with the lower row mirrored, the frame spine between the rows](runs/images/fabric_eco1_routed.png)

The specification is in `doc/`: start with `doc/interface.rst` and
`doc/plan.rst`. `doc/floorplan.rst` derives the outlines, the grids and the
hot-spot thresholds, and `doc/integration.rst` tells chip integration what
it gets and what it must provide.

## Release 1.4

Release 1.4 is the commit that carries this README. It is release 1.3 with
ECO 1, which adds the `FIRST_DROP` register at 0x1C: it names the first
frame dropped since it was last read, by its position in the stream. The
released sources, flow and databases are unchanged. ECO 1 is a set of
patches in `eco/` and a scripted stage on the released top's routed
database (`flow/eco1/`, `runs/eco1.rst`), and the top handed off is the
ECO's. Earlier releases are in `runs/release-history.rst`.

Every figure below comes from the layouts of commit 4eb7d60. The release
commit keeps its sources, flow and sign-off configuration unchanged, and
differs from it in documents, run records and the hand-off's figures file. In the project's folder at that commit, with an empty
`build/`, `make signoff` rebuilt the tile and the released top from
synthesis, applied ECO 1, and ran the sign-off of all three and every own
check in 49 minutes, and `make release` ran the release bars in
44 minutes:

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    own: pass  on the ECO's top: scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    SIGNOFF PASS tile (--release): 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fabric-eco1 (--release): 32 passed; not applicable: antenna, rebuilt

`make handoff` then wrote every view of the tile and of the ECO's top with
its checksum manifest. `signoff lock` passes, and `signoff/pending` is
empty.

## Targets and results

The measured column gives the ECO's top, which is the top of release 1.4,
and the tile. `runs/runs.csv` lists every run, each `.rst` beside it
records one, and `runs/signoff.csv` holds the figures of the last whole
sign-off run of each configuration.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns) | tile +36.9 ps, top +30.9 ps, flat +10.1 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +5.4 ps, top +16.6 ps, flat +6.5 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 23,351 routed, at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv, whole sign-off |
| Top size | about 10,000 cells of its own | 4,225 synthesised, 11,178 routed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um (1.60:1), 54.0% at the floorplan, 57.68% routed (own ceiling 58%) | whole sign-off; check-targets |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | check-targets |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 30 of 30 / 20 of 20; tile 30 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 2.6%, top 4.1% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.272% VDD, 0.260% VSS; top 0.452% VDD, 0.495% VSS; 0.91% (VDD) and 0.94% (VSS) summed at 1.25 times | whole sign-off; ir-budget |
| Hot spots | cleared in the grid and the clock tree | none at either level | hot-spots |
| Power on the virus | | tile 7.96 mW, whole fabric 69.64 mW, at TT | whole sign-off of each level |
| ECO 1 unchanged at the top | ports, pins, pin order, outline, placement, clock tree | no change in any | sign-off frozen |
| ECO 1 size | at most 338 cells added, 111 removed, 0 resized, 728 nets rerouted | 332, 111, 0, 671 | sign-off goals |
| CI | about 20 minutes | 25 steps in 802 s on a clean clone of commit 4eb7d60 with an empty HOME, beside `make signoff` | .ci/run |

What is closed:

- specification, review table (every row R1 to R16, S1 to S4 and E1 to E3
  with a passing cover, see `doc/design_review.rst`) and protocol models
  (`make model`)
- RTL of both levels, frozen at commit 75532c8, and the bench of release
  1.3, both kept as they are; ECO 1's RTL, bench and vectors are patches
  in `eco/`
- the ECO's bench: twelve runs pass, with coverage, gate-level runs,
  mutants and two planted faults caught
- `SIGNOFF PASS` and the release bars of `tile`, `fabric` and `fabric-eco1`
  on the layouts of one commit, rebuilt from an empty `build/`, with every
  own check passing on the released top and on the ECO's top
- hand-off of the tile and of the ECO's top, with the power virus as loader
  frames and the IR maps (`make handoff`)

What is open:

- nothing in `signoff/pending`

Weak points:

- the tile's hold, +5.4 ps at FF, and the flat timing's, +6.5 ps inside a
  tile
- the tile's utilisation, 57.68% against 58%
- ECO 1's capture path keeps +30.9 ps in sign-off but +10.1 ps in the
  flat timing and the flow's report; the gap is not explained
  (`runs/eco1.rst`)
- five mutants of other draws of the top than sign-off's survive, on the
  release as on the ECO, and two points of the specification are seen only
  by their end state (`doc/design_review.rst`)

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
says which tool runs each step. OpenROAD draws the pictures, ABC proves the
ECO's patch, Verilator runs the bench for sign-off, rumur runs the protocol
models, ImageMagick reduces the committed pictures, `patch` applies the
ECO's patches, and `jq` and `column` write the hand-off's figures.

## Building and testing

    bash .ci/run         # the test command: bench, mutants, flow through placement, checks
    make routed-tile     # tile: synthesis to GDS and views
    make fabric          # released top: synthesis to GDS, on the tile's views
    make eco1-sources    # ECO 1: patched copy of the sources in build/eco1/src
    make eco1            # ECO 1 on the released top: patch, place, route, GDS, pictures
    make signoff         # every level to GDS with ECO 1, their whole sign-off, then the own checks
    make release         # the release bars of tile, fabric and fabric-eco1
    make handoff         # databases, GDS, LEF, Liberty, netlists, SPEF, SDC, virus frames, IR maps
    make model           # protocol models (outside CI)

`make handoff` writes `build/handoff/tile`, `build/handoff/fabric` (the
ECO's top) and `build/handoff/ir`, with a manifest of checksums.
`doc/integration.rst` describes every view and what ECO 1 changed.

`build/` holds all outputs. Make it a link to a folder under `/var/cache`
before the first build, so that a checkout stays small.

Each stage keeps a stamp in `build/tile/stamps`, `build/fabric/stamps` or
`build/eco1/stamps` with the SHA-256 hash of what it reads: sources,
constraints, hooks, settings, the results of the stage before it, the tile's
views and the versions of the tools that run it. A stage runs again only when
that hash changes, and a later stage only when the results it reads change in
turn. File dates do not count, so a fresh checkout over an existing `build/`
reruns nothing but the checks and report listings. To force a stage, delete
its stamp.
