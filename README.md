# Lithophone-EFPGA

Lithophone-EFPGA is the embedded FPGA fabric of an adaptive radio SoC, in
ASAP7. It holds eight partially reconfigurable logic tiles in a 2x4 array
under one configuration controller, with the configuration clock at
500 MHz and the fabric clock at 860.16 MHz, or at 983.04 MHz in the faster
speed grade. Each tile (`efpga_tile`) has four clusters of eight 4-input
LUTs with registered outputs, a three-stage feed-forward switch network of
80 channel wires, 32 registered links in and out, and two configuration
planes of 2,096 bits. You load a tile's shadow plane with 128-bit frames
over AXI4-Stream, then swap it into the live plane through a four-phase
register port while the other seven tiles keep running. The tile is built
from standard cells only, hardened once and placed eight times by the top
level (`efpga_fabric`).

![The routed fabric after ECO 1: controller in the west strip, eight tiles with the lower row mirrored, the frame spine between the rows](runs/images/fabric_eco1_routed.png)

The specification is in `doc/`: start with `doc/interface.rst` and
`doc/plan.rst`. `doc/floorplan.rst` derives the outlines, the grids and the
hot-spot thresholds, and `doc/integration.rst` tells chip integration what
it gets and what it must provide.

## Toward release 1.6 (open)

The main branch now builds the 983.04 MHz grade again with spare cells at
both levels, and ECO 2 (`STATUS[2]` reads `FIRST_DROP[31]`) as a metal-only
change wired from the top's spare cells (`fabric-983-eco2`). Release 1.5's
grade layouts, which have no spares, are built from commit b9ee4ee. Release
1.4 is unchanged. In a clean clone of commit be31278 beside the project's
folder, where sign-off judges the locked files, `make signoff` ran from the
sources in 8,010 s with exit status 0 (`runs/signoff-runs.rst`, "Release
1.6, test-mode buffers, clean clone"):

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS tile-983: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric-983: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS fabric-983-eco2: 31 passed; not applicable: antenna, rebuilt, record
    own: pass  every check on the released top and ECO 1's top, and on the grade's tile, top and ECO 2's top
    own: pass  test-check-spares-983, test-check-spares-fabric-983, test-eco2-guard, test-eco2-checks, test-slot-clock

`signoff/pending` is empty. The grade's top places a buffer beside each
tile's `test_mode` pin (`flow/fabric/test_mode_buffers.tcl`), which drives
that pin alone and which timing repair keeps; the worst slew there is
105.8 ps against the tile views' 202.1 ps at SS (`runs/fabric-983.rst`,
"Test-mode buffers, release 1.6"). The grade's top reads +41.9 ps of
setup and +16.1 ps of hold, and ECO 2's top the same. CI on another clean
clone of be31278 with an empty HOME: 40 passed, 0 failed in 1,970 s.
Release 1.6 is not released.

What is open for release 1.6:

- `make release` and `make handoff` were not run on these layouts
- the test-mode buffers' slew reads 105.8 ps in the whole sign-off run
  and 97.5 ps in a run of 17 checks with `--only` on the same layout;
  the cause of that difference was not looked into
- the leakage of release 1.5's grade was not recorded, so the spares'
  leakage cost is given on this release's layouts only
- no bench case samples a first register request on the 19th `cfg_clk`
  edge after `cfg_rst_n` rises, which the design performs as a normal
  access; the message model answers such a request as stale, and
  completes a `REGION_ID` read that waits one edge earlier than the
  design (`doc/protocol_model.rst`, "Decisions")
- the fabric clock limit rests on edge counts, the constraints' bounds,
  the kit's flop tables and a zero-delay RTL probe outside CI
  (`runs/cfg-reset-swap.rst`); the protocol models assume it and do not
  check it

The specification now states, each in one place: the edge that makes a
register request stale after a configuration reset (`doc/interface.rst`,
"Register port"), the one `fabric_clk` range under which every rule of
the interface holds (`doc/integration.rst`, "Clocks and resets"), the
counters' access code, read data for writes, the ignored bits of `SWAP`
and `DROP` writes (`doc/interface.rst`, "Registers"), and the edge on
which a `REGION_ID` read completes (`doc/interface.rst`, "Region
identifiers"). The plan and the protocol models say that the
configuration side's acknowledge and fabric reset synchronisers have no
reset.

What is closed toward it: the slew at the tiles' `test_mode` pins in the
grade's top and ECO 2's top; ECO 2 itself, with one spare AO21 12.3 um
from the read data register, 5 nets rerouted, 0 cells added, removed,
resized or moved, and `frozen` with V4 and above held (`runs/eco2.rst`);
the top's spare-cell plan of 39 clusters, which `check-spares-fabric`
passes; the grade's tile with eight spare clusters,
57.91% of its core (the release's 58% ceiling again), +33.4 ps setup and
+4.9 ps hold in sign-off, the cause of the denser grid's area cost
(`runs/tile-983-grid.rst`), the routed recovery's landing point
(`runs/tile-983.rst`), the tile's pins (`doc/integration.rst`), a test
that sees the top's mutant 9 (`runs/mutant-draws.rst`), review rows M1 to
M5 (`doc/design_review.rst`), and CI: 40 steps passed, 0 failed in 1,657 s
on a clean clone of commit 4f27ee6 with an empty HOME, beside `make
signoff` and a layout run; after the specification corrections, 40
passed, 0 failed in 3,108 s on a clean clone of commit df48487 with an
empty HOME. The section below is release 1.5 as it was released.

## Release 1.5

Release 1.5 is the commit that carries this README. It holds two speed
grades of one design, with the same RTL, bench, frames, pins and outline:

| Grade | Fabric clock | Sign-off names | Built from |
|---|---|---|---|
| release 1.4 | 860.16 MHz | `tile`, `fabric`, `fabric-eco1` | the released RTL, with ECO 1 applied to the routed top (`runs/eco1.rst`) |
| 983.04 MHz | 983.04 MHz (1.01725 ns) | `tile-983`, `fabric-983` | the released RTL with ECO 1's patch, laid out again from synthesis (`runs/tile-983.rst`, `runs/fabric-983.rst`) |

Release 1.4's sources, flow and layouts are unchanged, and its top handed
off is still the ECO's. The grade takes the top's slot of release 1.4: its
ports, pins, pin order and outline are held by sign-off's `frozen` check.
Release 1.5 also closes three findings of release 1.4's review: the
flow's timing is correlated with sign-off's term by term
(`runs/timing-correlation.rst`), the survivors of the top's other mutant
draws have tests or proofs (`runs/mutant-draws.rst`), and ECO 1's guards
are seen to fail and run in `make signoff`. Earlier releases are in
`runs/release-history.rst`.

Every figure below comes from the layouts of commit dc1487c. The release
commit differs from it in documents, run records and pictures only. In a
clean clone of that commit with an empty `build/`, `make signoff` rebuilt
all five configurations from synthesis, applied ECO 1, and ran their
sign-off and every own check in 88 minutes, and `make release`
ran the release bars in 73 minutes:

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS tile-983: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric-983: 30 passed; not applicable: lock, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots
    own: pass  the same checks on the ECO's top and at 983.04 MHz
    SIGNOFF PASS tile (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS fabric-eco1 (--release): 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS tile-983 (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric-983 (--release): 31 passed; not applicable: lock, antenna, rebuilt

`make handoff` then wrote both grades' views, 66 files with their checksum
manifest. The clone stands outside the project's folder, where sign-off cannot see
the locked files, so its `lock` check had nothing to judge there;
`signoff lock` in the project's folder passes. `signoff/pending` is empty.

## Targets and results

`runs/runs.csv` lists every run, each `.rst` beside it records one, and
`runs/signoff.csv` holds the figures of the last whole sign-off run of
each configuration. The release 1.4 column gives the ECO's top, which is
the top handed off.

| Target | Specification | Release 1.4, 860.16 MHz | Grade, 983.04 MHz | Run |
|---|---|---|---|---|
| Fabric clock, setup at SS with 5% OCV | 860.16 MHz (1.16257 ns); grade 983.04 MHz (1.01725 ns) | tile +36.9 ps, top +30.9 ps, flat +10.1 ps | tile +27.9 ps, top +30.9 ps, flat +15.9 ps | whole sign-off of each level; flat-timing |
| Hold, every corner | no negative slack | tile +5.4 ps, top +16.6 ps, flat +6.5 ps | tile +4.7 ps, top +16.8 ps, flat +4.8 ps | same |
| Configuration clock | 500 MHz | met at both levels and flat | met at both levels and flat | same |
| Tile size | about 26,000 cells | 21,544 synthesised, 23,351 routed, at `W` = 80 | 21,544 synthesised, 23,568 routed | whole sign-off |
| Top size | about 10,000 cells of its own | 4,225 synthesised, 11,178 routed | 4,215 synthesised, 10,949 routed | whole sign-off of the top |
| Tile outline | 1.6:1 at 54% utilisation | 101.142 x 63.180 um, 54.0% at the floorplan, 57.68% routed (own ceiling 58%) | the same outline, 58.49% routed (own ceiling 59.3%, `doc/floorplan.rst`) | check-targets |
| Top outline and channels | channels at most 10 um | 466.2 x 146.3 um, channels 9.882 and 9.720 um | the same, held by `frozen` | check-targets; sign-off frozen |
| Frame throughput | 1 frame per configuration cycle | 1.000 cycles per frame | 1.000 cycles per frame | bench |
| Swap time | at most 24 fabric cycles | 18.92, worst over all runs | 21.63, worst over all runs at 1.01725 ns | bench |
| Clamp window | exactly 3 fabric cycles | 3 shortest, 3 longest | 3 shortest, 3 longest | bench |
| Mutants, all modules / control | 85% / 70% | top 30 of 30 / 20 of 20; tile 30 of 30 / 20 of 20 | top 30 of 30 / 20 of 20; tile 30 of 30 / 20 of 20 | sign-off mutants |
| SLVT share | at most 25% of cells | tile 2.6%, top 4.1% | tile 5.5%, top 3.8% | check-targets |
| Static IR drop at the virus | 0.6% tile, 1.8% top (3% at 1.25 times) | tile 0.272% VDD, 0.260% VSS; top 0.452%, 0.495%; summed at 1.25 times 0.91% and 0.94% | tile 0.207% VDD, 0.197% VSS; top 0.484%, 0.474%; summed at 1.25 times 0.86% and 0.84% | whole sign-off; ir-budget |
| Hot spots | cleared in the grid and the clock tree | none at either level | none at either level, with thresholds from the grade's own insertion (tile 2.25%, top 1.00%) | hot-spots |
| Power on the virus | | tile 7.96 mW, whole fabric 69.64 mW, at TT | tile 9.74 mW, whole fabric 84.44 mW, at TT | whole sign-off of each level |
| Slot of release 1.4 | ports, pins, pin order, outline | | no change in any | sign-off frozen of `fabric-983` |
| ECO 1 size | at most 338 cells added, 111 removed, 0 resized, 728 nets rerouted | 332, 111, 0, 671 | | sign-off goals |
| CI | about 20 minutes | 33 steps for both grades in 813 s on a clean clone of commit dc1487c with an empty HOME, beside `make signoff` | the same run | .ci/run |

What is closed:

- specification, review table (rows R1 to R16, S1 to S4, E1 to E3 and G1
  to G7, see `doc/design_review.rst`) and protocol models (`make model`)
- RTL of both levels, frozen at commit 75532c8, and the bench of release
  1.3, both kept as they are; ECO 1's RTL, bench and vectors are patches
  in `eco/`, and its bench now runs at either grade's period
- `SIGNOFF PASS` and the release bars of all five configurations on the
  layouts of one commit, rebuilt from an empty `build/`, with every own
  check passing on the released top, the ECO's top and the grade's top
- the flow's timing correlated with sign-off's, with the repair margins
  that follow (`runs/timing-correlation.rst`)
- hand-off of both grades, with the power virus as loader frames and the IR
  maps at each grade's virus power (`make handoff`)

What is open:

- nothing in `signoff/pending`

Weak points:

- the grade's tile fills 58.49% of its core, over the release's 58%
  ceiling: the grade's own ceiling of 59.3% is a floorplan change, and the
  cause of the denser grid's area cost is not shown (rows G4 and G5)
- the grade's tile hold, +4.7 ps at FF in sign-off, and the flat hold
  inside a tile, +4.8 ps
- the grade's tile is synthesised against release 1.4's target, since at
  the grade's period synthesis added 33 um2 that the core does not have
- the configuration-reset run at the grade finds its clock phase in a
  window of 19 ps (`runs/bench-983.rst`)
- one mutant of the top's seed-2 draw (an inverted clock on a live-plane
  slot gate) survives with no test and no proof; CRC_ERRORS saturation is
  not reachable in simulation (`doc/design_review.rst`)

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
says which tool runs each step. OpenROAD draws the pictures and times the
correlation, ABC proves the ECO's patch, Verilator runs the bench for
sign-off, rumur runs the protocol models, ImageMagick reduces the committed
pictures, `patch` applies the ECO's patches, and `jq` and `column` write
the hand-off's figures.

## Building and testing

    bash .ci/run             # the test command: bench, mutants, proofs, flows through placement, checks
    make routed-tile         # tile: synthesis to GDS and views
    make fabric              # released top: synthesis to GDS, on the tile's views
    make eco1-sources        # ECO 1: patched copy of the sources in build/eco1/src
    make eco1                # ECO 1 on the released top: patch, place, route, GDS, pictures
    make routed-tile-983     # the grade's tile, in build/tile983
    make fabric-983          # the grade's top with spare cells, in build/fabric983 (after the grade's tile, in a make of its own)
    make eco2-sources        # ECO 2: patched copy of ECO 1's sources in build/eco2/src
    make eco2                # ECO 2 on the grade's routed top: mapping onto spares, route alone, splice, GDS, checks
    make signoff             # all six configurations to GDS, their whole sign-off, then the own checks
    make release             # the release bars of all six
    make handoff             # both grades: databases, GDS, LEF, Liberty, netlists, SPEF, SDC, virus frames, IR maps
    make timing-correlation  # the flow's timing against sign-off's, term by term
    make mutant-proofs       # the equivalent mutant survivors, proved
    make model               # protocol models (outside CI)

`make handoff` writes `build/handoff/tile`, `build/handoff/fabric` (the
ECO's top) and `build/handoff/ir` for release 1.4, the same folders under
`build/handoff/grade983` for the grade, and a manifest of checksums.
`doc/integration.rst` describes every view, what ECO 1 changed and what the
grade changes.

`build/` holds all outputs. Make it a link to a folder under `/var/cache`
before the first build, so that a checkout stays small.

Each stage keeps a stamp in `build/*/stamps` with the SHA-256 hash of what
it reads: sources, constraints, hooks, settings, the results of the stage
before it, the tile's views and the versions of the tools that run it. A
stage runs again only when that hash changes, and a later stage only when
the results it reads change in turn. File dates do not count, so a fresh
checkout over an existing `build/` reruns nothing but the checks and report
listings. To force a stage, delete its stamp.
