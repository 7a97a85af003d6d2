# Chapala-RCE

Chapala-RCE is a reference-based read compressor for a sequencer storage
controller, built in ASAP7 at 1.1 GHz. It takes reads on a 64-bit
AXI4-Stream, finds up to 16 candidate reference positions for each segment
through a DRAM index on an AXI4 read master, scores every candidate in a
banded edit-distance array of 32 lanes with a band of 36 diagonals, realigns the best one and emits its
reference position and edits, or the raw bases, on a 64-bit AXI4-Stream.
It is built as eight hardened scoring tiles (`rce_tile`) and a top
(`rce_top`) that holds all other logic and seven SRAMs.

![Placed top](doc/images/rce_top_place.png)

The picture shows the placed top: the eight tiles in two rows (the south row
mirrored), each with the top's notch stage in its notch, and the spine with
the pending SRAM (west), the two reference SRAMs (centre) and the two
traceback pairs (east).

## Status

The scoring tile is routed to GDS and signed off (SIGNOFF PASS, run R006).
The top is placed within its timing target (run R004) and has a first
routed database and GDS (run R007), which misses setup at SS only on paths through the scan ports;
its full sign-off has not been run, so the block as a whole is not signed
off. The RTL is frozen at commit `7608ea5`: later RTL changes need a reason
from a report, a review or a failing test, given in their commit message. Each figure below names the run that made it, and
`runs/index.rst` gives each run's commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (cycles per segment, 16 candidates) | 124 at a band width of 32; (216 + B)/2 = 126 at 36 | 126 | R005, bench `+test=workload` |
| Band width | 24 to 36 | 36 | R001 |
| Tile cells (planned) | about 28,000 | 18,072 placed | R003 |
| Top's own cells (planned) | about 18,000 (synthesis at most 54,000) | 87,984 synthesized, 92,763 placed | R004 |
| Setup at SS, core_clk | WNS no worse than -45 ps placed; met at sign-off | tile +174.5 ps signed off; top +64.9 ps placed | R006, R004 |
| Setup at SS, fabric_clk, placed | WNS no worse than -63 ps | top +282.1 ps | R004 |
| Hold at FF | met | tile +9.7 ps signed off; top -14.5 ps placed, before its tree | R006, R004 |
| Tile utilization (routed, over the L shape) | 58% | 54.1% | R006 |
| Tile size | 80 um tall | 72.144 x 80 um, notch 18.036 x 20 um | R003 |
| Die | about 4W + 24 by 220 um | 313.2 x 256.1 um | R004 |
| Channels between tiles | at most 10 um | 8.2 um | R004 |
| SLVT share | at most 25% of cells | tile 0.0%, top 2.4% | R003, R004 |
| Scan chains | at most 400 flops | tile 12, longest 299; top 188, longest 364 | R003, R004 |
| Static IR drop, tile (sign-off) | 0.5% | 0.137% at 9.48 mW | R006 |
| Static IR drop, top (own estimate, 1.5 W/mm2) | 1.9% of 0.7 V | 0.95% | R004 |
| Setup at SS, routed top | met | core_clk -139.0 ps, fabric_clk -127.2 ps | R007 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | tile PASS; top not run in full | R006 |

Open items are listed in `signoff/pending`, with their figures and causes.

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence tools, with OpenROAD, Verilator and
Python 3) and the machine's sign-off command `signoff`. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (`signoff run ... --only
lock,design,bench,mutants`), the tile's flow through placement with a check
of its logs, the equivalence of the placed tile to its RTL, the early
sign-off of both levels, and the project's own floorplan, scan and SLVT
checks in `checks/`. Other targets:

| Target | Result |
|---|---|
| `make tile` | Tile through routing and GDS, in `build/rce_tile/` |
| `make tile-views` | Tile LEF and Liberty views for the top |
| `make top` | Top through routing and GDS, in `build/rce_top/` |
| `make signoff` | Both levels to GDS, the sign-off of each, and the project's routed checks |
| `make ir-top` | The top's own IR estimate at each tile's pins |

Make `build/` a link to a folder with room (about 5 GB), for example
`ln -s /var/cache/chapala-build build`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `tile/` the scoring tile, `top/` the top's units, `common/` wrappers, TAP and BIST |
| `tb/` | Testbenches of both levels, the AXI slave and stream models, SRAM models |
| `model/` | Reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode and level |
| `flow/` | Layout scripts, one a stage, and their settings |
| `tools/` | Everything that names the tools: make include, synthesis script, equivalence script, versions |
| `checks/` | The project's own checks of floorplan, scan and SLVT targets |
| `signoff/` | Sign-off configuration of both levels, locked limits and the pending list |
| `designs/` | Design descriptions that the sign-off reads |
| `doc/` | Plan, interface, integration notes and the design review |
| `runs/` | Table of runs and a record of each run that decided something |
