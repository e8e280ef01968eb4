# Lithophone-EFPGA

Lithophone-EFPGA is the embedded FPGA fabric of an adaptive radio SoC, in
ASAP7. It holds eight partially reconfigurable logic tiles in a 2x4 array
under one configuration controller, with the fabric clock at 860.16 MHz and
the configuration clock at 500 MHz. Each tile (`efpga_tile`) has four
clusters of eight 4-input LUTs with registered outputs, a three-stage
feed-forward switch network, 32 registered links in and out, and two
configuration planes. You load a tile's shadow plane with 128-bit frames
over AXI4-Stream, then swap it into the live plane through a four-phase
register port while the other seven tiles keep running. The tile is built
from standard cells only, hardened once and placed eight times by the top
level (`efpga_fabric`).

![The routed fabric: controller in the west strip, eight tiles with the lower row mirrored, the frame spine between the rows](runs/images/fabric_routed.png)

The specification is in `doc/` (start with `doc/interface.rst` and
`doc/plan.rst`).

## Status

Figures come from commit 9107a48 and the runs named in the table, which
`runs/runs.csv` lists with their records. The design is **not signed off**:
no level has been routed or run through a whole sign-off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock | 860.16 MHz (1.16257 ns) at SS, 5% OCV | tile +1.2 ps, detailed placement, ideal clocks | tile-w80-place |
| Configuration clock | 500 MHz | tile +471.3 ps, same run | tile-w80-place |
| Tile size | about 26,000 cells | 21,544 cells synthesised at `W` = 80, the width nearest 26,000 | runs/cell_counts.csv |
| Top size | about 10,000 cells of its own | 3,829 synthesised | fabric-w64-place |
| Tile outline | 1.6:1 at 54% utilisation | 101.1 x 63.2 um (1.60:1), 53.9% at the floorplan | tile-w80-place |
| Top channels | at most 10 um | 9.7 to 9.9 um | fabric-w64-place |
| Frame throughput | 1 frame per configuration cycle | not yet measured | |
| Swap time | at most 24 fabric cycles | not yet measured | |
| Clamp window | exactly 3 fabric cycles | not yet measured | |
| SLVT share | at most 25% of cells | 3.2% synthesised | tile-w80-place |
| Static IR drop at 1.25 times the virus | 3% per rail (0.6% tile, 1.8% top at the virus) | not yet run | |

Closed: specification, protocol models (`make model`), RTL of both levels,
the tile flow through detailed placement with scan, the top's flow through
detailed placement at `W` = 64.

Open: the self-checking bench and its mutants, the top at `W` = 80, clock
trees, routing, GDS, views, sign-off at both levels, flat timing, IR drop.
`signoff/pending` lists the misses of the sign-off runs made so far.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels counts as signed off. It also needs the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which says which tool runs each step. OpenROAD draws the
pictures, Verilator runs the bench for sign-off, and rumur runs the
protocol models.

## Building and testing

    make tile            # tile: synthesis through detailed placement, checks, picture
    make fabric          # top level through detailed placement
    make handoff         # routed views of both levels, copied to build/handoff
    make model           # protocol models (outside CI)
    bash .ci/run         # the test command: bench, flow through placement, checks

`build/` holds all outputs. Make it a link to a folder under `/var/cache`
before the first build, so that a checkout stays small.
