# Chapala-RCE

Chapala-RCE is a reference-based read compressor for a sequencer storage
controller, built in ASAP7 at 1.1 GHz. It takes reads on a 64-bit
AXI4-Stream, finds up to 16 candidate reference positions for each segment
through a DRAM index on an AXI4 read master, scores every candidate in a
banded edit-distance array of 32 lanes with a band of 36 diagonals, realigns the best one and emits its
reference position and edits, or the raw bases, on a 64-bit AXI4-Stream.
It is built as eight hardened scoring tiles (`rce_tile`) and a top
(`rce_top`) that holds all other logic and seven SRAMs.

![Routed top](doc/images/rce_top_routed.png)

The picture shows the routed top (run R017): the eight tiles in two rows
(the south row mirrored), each with the top's notch stage in its notch, and
the spine with the pending SRAM (west), the two reference SRAMs (centre)
and the two traceback pairs (east). `doc/images/` also holds the routed
tile, both levels after placement, and the IR maps of both levels; `make
images`, `make images-final` and `make ir-maps` write them.

## Status

The scoring tile is routed on its 58% outline (66.96 x 80 um) and signed
off: run R016 ends SIGNOFF PASS. The top is routed to GDS on the die that
follows the tile (292.464 x 274.75 um), with an ECO stage on the routed
database. Its full sign-off (run R017) fails on static IR drop, VSS 3.30%
and VDD 1.91% against the top's 1.9% share, and is open on the rows of
`signoff/pending`; the top is not signed off. Global routing of the top
leaves 69 gcell edges over the router's derated capacity (listed in
`signoff/pending`). Release 1.0 has not been made. The RTL is frozen at
commit `7608ea5`. The figures below come from the commits and runs that
`runs/index.rst` names; the rows still marked R010 or R011 were not
measured again on the new outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (cycles per segment, 16 candidates) | (216 + B)/2 = 126 at a band width of 36 | 126 | R017, bench `+test=workload` |
| Band width | 24 to 36 | 36 | R001 |
| Clocks | core 1.1 GHz, fabric 800 MHz, TCK 25 MHz, shift 100 MHz | 0.909, 1.25, 40 and 10 ns in the SDC of each mode | R010 |
| Setup at SS, every mode | met | tile +186.7 ps; top +94.4 ps (func, mbist), shift +4.4 ns; TNS 0 | R016, R017 |
| Hold at FF and SS, every mode | met | tile +9.9 ps; top +1.8 ps at FF, +4.5 ps at SS; TNS 0 | R016, R017 |
| Flat timing, top with the tiles' netlists and parasitics | met | setup +94.0 ps, hold +1.7 ps (SS), +1.8 ps (FF), every mode | R017, `make check-flat-timing` |
| Port budgets | 480, 455 and 625 ps | as specified, from the mean clock arrival; sign-off `sdc` and `slack` pass | R010 |
| Clock skew and insertion (own script, extracted, SS) | reported | tile core_clk 141 ps, skew 4.2 ps; top core_clk 354.7 ps mean, skew 38.7 ps; fabric_clk 234.4 ps, 9.4 ps | R008, R010 |
| Tile cells (planned) | about 28,000 | 17,835 synthesized, 18,476 routed | R008 |
| Top's own cells (planned) | about 88,000 (sign-off bar 176,000) | 87,730 synthesized, buffers and ties aside; 107,049 placed with the tree, repair and ECO buffers | R017 |
| All cells, both levels | about 242,000 | 255,061 placed (8 tiles and the top) | R010 |
| Tile utilization (over the L shape) | 58% | 58.16% routed, 57.21% placed | R012, R016 |
| Tile size | two bump pitches tall; goal 5,400 um2 | 66.96 x 80 um (5,356.8 um2), notch 16.74 x 20 um | R016 |
| Die | goal 80,500 um2 | 292.464 x 274.75 um (80,354 um2), spine 114.75 um | R017 |
| Channels between tiles | at most 10 um | 8.2 um | R010 |
| Routing | no overflow, no DRC | tile 0; top 0 router markers, 69 gcell edges over the 25% reserve, none over the free tracks (open) | R016, R017 |
| SLVT share | at most 25% of cells | tile 0.12%, top 1.40%, overall 0.65% | R017 |
| Scan chains | at most 400 flops | tile 12, longest 299; top 188, longest 364; all shift (own simulation) | R010 |
| Power at the peak load (all 32 lanes scoring, bench `+test=peak`) | reported | tile 9.827 mW; top 167.42 mW with the tiles (estimate: SRAM power assumed); lanes scoring 100.0% of the steady part | R011 |
| Static IR drop, tile | 0.5% share | 0.138% VDD, 0.131% VSS | R011 |
| Static IR drop, top | 1.9% share | VDD 1.91%, VSS 3.30% (fails; estimate, SRAM power assumed) | R017 |
| Static IR drop, each tile placement at 1.25 x peak | 3% per rail | worst 0.83% (u_tile3 VDD), mirrored worst 0.82% (u_tile7 VDD); 2.41% bound from the top's worst drop anywhere | R011, `make ci-ir-placements` |
| Coverage | 90% lines and branches | tile passes; top lines 99.2%, branches 97.0% | R008, R010 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 16 of 20; the survivor is proved equal at the ports (R015) | R017 |
| Memory BIST on the routed netlist | passes | `mbist` and a planted read-destructive fault in each SRAM kind pass in the sign-off's `gatesim` on the final netlist | R017 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | tile PASS; top SIGNOFF FAIL on IR drop, open on two 'tool:' rows | R016, R017 |

![Top VDD drop](doc/images/rce_top_ir_VDD.png)

The map shows the top's VDD drop at each cell pin at the peak load (run
R011), white at none and red at the top's 1.9% share. The worst drop, 1.79%,
is ringed at the spine's east end, 31.5 um from the nearest VDD feed point.
It is an estimate, because it rests on the SRAMs' assumed power.
`doc/ir_maps.rst` holds the maps of both levels and rails with their
captions.

Open items are listed in `signoff/pending`, with their figures and causes.
Two of them are limits of the sign-off command (rows whose reason starts
with 'tool:'): its placement and macros checks judge each tile by its
bounding box, and so count the top's notch cells, which the L-shaped tile
leaves room for, as overlaps. The project's outline check
(`flow/top_check_outline.py`, and `checks/floorplan_targets.py --level
rce_top`) stands in for them: every notch stage lies in its own notch and
no other top cell lies inside a tile's L outline.

Open items and known weaknesses:

- The top's static IR drop fails (run R017): VSS 3.30% at the spine's east
  end, 48 um from the nearest of the three VSS bump columns that the seven
  centred columns of the narrower die leave, and VDD 1.91%. The bump grid
  needs a column of each rail near both ends of the spine. The IR check at
  each tile placement (`make ci-ir-placements`) was not run on this layout.
- Global routing of the top leaves 69 gcell edges over the router's 25%
  reserve, none short of free tracks, in columns under the M7 straps where
  the candidate table is densest (run R014); detailed routing is clean.
- The input port's PEEK-decode mutant survives in the sign-off. It is
  proved equal at `rce_input`'s ports under the interface's input rules by
  k-induction (run R015, `tools/mutant_equiv.sh`); the equivalence checker
  could not decide it, and the proof assumes that the encoder retires each
  segment once.
- The top's hold at FF is +1.8 ps in the sign-off, with the ECO aiming 5 ps.
- The tile's power is that of its own bench (9.46 mW), 3.7% under a tile's
  power in the top's peak run (run R011, 9.83 mW).
- The SRAMs are black boxes in the GDS and in LVS, and their power is the
  specification's estimate, counted on top of their Liberty power, so the
  top's power and drops are high estimates.
- The sign-off's DRC samples 168 of the top's 840 windows a run; runs with
  other seeds were started on the final layout and not finished in this
  session (R018 is not recorded).
- `make handoff` was tested on the layouts of R010 (run R013) and not run on
  the final ones. Release 1.0 has not been made.
- Reads with no place in the reference, all sent through traceback, keep
  the lanes busy in only 78% of the cycles, because the traceback walk
  waits for the encoder (run R011).

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence tools, with OpenROAD, Verilator and
Python 3) and the machine's sign-off command `signoff`. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (`signoff run ... --only
lock,design,bench,mutants`), the tile's flow through routing with a check
of its logs, the equivalence of the placed tile to its RTL, the early
sign-off of both levels, and the project's own checks in `checks/` with
their self-test. The last CI run from a fresh clone, on commit `72620f0`,
passed 14 of 14 steps. Other targets:

| Target | Result |
|---|---|
| `make tile` | Tile through routing and GDS, in `build/rce_tile/` |
| `make tile-views` | Tile LEF and Liberty views for the top |
| `make top` | Top through routing and GDS, in `build/rce_top/`, with its hand-off views |
| `make top-views` | The top's abstract and its SS, TT and FF timing views, in `build/rce_top/handoff/` |
| `make eco-tile`, `make eco-top` | A level through its ECO stage, the repair of the extracted routed wires (`7_1_eco.odb`), with the figures before and after in `reports/7_1_eco_changes.txt` |
| `make handoff RUN=R0NN` | Both levels' hand-off views in `build/handoff/`: GDS, LEF, Liberty, netlists, SPEF and a stand-alone SDC for each mode and corner, with `MANIFEST.csv`; the SDCs are read back and compared with the sign-off's slack |
| `make signoff` | Both levels to GDS, the sign-off of each, and the project's routed checks |
| `make check-flat-timing` | Flat timing of the top with the tiles' netlists and parasitics, each mode at SS and FF, from the sign-off runs' outputs |
| `make check-top-clock`, `make ci-tile-clock` | Insertion delay and skew of each clock on the routed levels |
| `make ci-ir-placements` | IR drop at each of the eight tile placements at 1.25 times peak power |
| `make ir-maps TILE_RUN=R011 TOP_RUN=R011` | The IR maps in `doc/images/` and their captions in `doc/ir_maps.rst`, from the last sign-off runs |
| `make images-final` | The routed pictures in `doc/images/` |
| `make ir-top` | The top's own IR estimate on the placed top at an assumed 1.5 W/mm2 |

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
| `checks/` | The project's own checks: floorplan, scan chains and shift, SLVT, unknown outputs after reset, clock trees, flat timing, IR at each tile placement, and their self-test |
| `signoff/` | Sign-off configuration of both levels, locked limits, the pending list, and the planted faults (deliberate test bugs) in `signoff/faults/` |
| `designs/` | Design descriptions that the sign-off reads |
| `doc/` | Plan, interface, integration notes and the design review |
| `runs/` | Table of runs and a record of each run that decided something |
