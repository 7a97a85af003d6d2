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

The picture shows the routed top (run R033): the eight tiles in two rows
(the south row mirrored), each with the top's notch stage in its notch, the
spine with the pending SRAM (west), the two reference SRAMs (centre) and
the two traceback pairs (east), the AXI4 master's wires in the channel
between tiles 2 and 3, and the scan pins' wires in the three channels of
the south row. `doc/images/` also holds the routed tile, both
levels after placement, and the IR maps of both levels; `make images`,
`make images-final` and `make ir-maps` write them.

## Status

Release 1.2 is commit `e6d5aaa`. Its sign-off, run R033, is `make signoff
THREADS=8 RECORD=1` in a fresh clone of that commit: the top rebuilt from
its sources, the tile taken from release 1.1's build with the same
content (its final DEF is unchanged since release 1.0), the sign-off
command on each level, and the project's own checks on the routed levels.
The table gives its figures. Release 1.2 changes only the top's layout
flow, against the overflow at global routing (run R032): 2 gcell edges
where release 1.1 (commit `f33d334`, run R026) left 23. Releases 1.1 and
1.0 (commit `b0a9b81`, run R022) are superseded.

- The scoring tile signs off: SIGNOFF PASS on its 58% outline (66.96 x 80
  um). Its layout is the same as in release 1.0 (the same DEF), and it
  passed again in R033.
- The top is open only on the two rows of `signoff/pending` whose reason
  starts with 'tool:' (the placement and macros checks read each tile by
  its bounding box, and so count the notch cells); SIGNOFF OPEN, not
  signed off. Every other check of the top passes, static IR drop included
  (VDD 1.35%, VSS 1.83% of the 1.9% share).
- Global routing of the top leaves 2 gcell edges over the router's
  derated capacity (23 in release 1.1, 286 in release 1.0), none short of
  free tracks and each over by one track; detailed routing is clean. This
  miss of the project's closure goal stays in `signoff/pending` (runs
  R032, R033). Narrower rail stacks under the straps cleared it (run
  R036) but took the VSS drop over its share, so they are not in use
  (runs R035 to R037).
- The RTL is frozen at commit `7608ea5`.

`make handoff RUN=R033` builds the hand-off views of both levels from
those layouts (run R034, with their checksums). The figures below come
from the commits and runs that `runs/index.rst` names. A row that names
an older run was not measured again, except the tile's rows that name
R019, which R026 and R033 measured again with the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (cycles per segment, 16 candidates) | (216 + B)/2 = 126 at a band width of 36 | 126 | R033, bench `+test=workload` |
| Band width | 24 to 36 | 36 | R001 |
| Clocks | core 1.1 GHz, fabric 800 MHz, TCK 25 MHz, shift 100 MHz | 0.909, 1.25, 40 and 10 ns in the SDC of each mode | R033 |
| Setup at SS, every mode | met | tile +186.7 ps; top +98.3 ps (func, mbist), shift +4.43 ns; TNS 0 | tile R019, R033; top R033 |
| Hold at SS, TT and FF, every mode | met | tile +31.2, +16.6, +9.9 ps; top +11.7, +7.4, +2.5 ps; TNS 0 | tile R019, R033; top R033 |
| Flat timing, top with the tiles' netlists and parasitics | met | setup +98.0 ps, hold +10.9 ps (SS) and +2.5 ps (FF), every mode | R033, `make check-flat-timing` |
| Port budgets | 480, 455 and 625 ps | as specified, from the mean clock arrival; sign-off `sdc` and `slack` pass | R033 |
| Clock insertion and skew (own script, extracted, SS) | reported | tile core_clk 143.5 ps mean, skew 6.4 ps; top core_clk 330.1 ps, 31.0 ps; fabric_clk 237.1 ps, 15.6 ps; tck 141.2 ps, 6.2 ps | tile R019, top R033 |
| Tile cells (planned) | about 28,000 | 17,835 synthesized, 18,431 placed | R019 |
| Top's own cells (planned) | about 18,000 | 87,730 synthesized, buffers and ties aside, and 105,532 placed with the tree, repair and ECO buffers: an overrun of the plan | R033 |
| All cells, both levels | about 242,000 | 252,980 placed (8 tiles and the top) | R033 |
| Tile utilization (over the L shape) | 58% | 58.17% routed | R019, `make ci-tile-floorplan` on the routed DEF |
| Tile size | two bump pitches tall; goal 5,400 um2 | 66.96 x 80 um (5,356.8 um2), notch 16.74 x 20 um | R019 |
| Die | goal 80,500 um2 | 292.464 x 274.75 um (80,354 um2), spine 114.75 um | R033 |
| Channels between tiles | at most 10 um | 8.208 um | R019 |
| Routing | no overflow, no DRC | tile: 0 overflow, 0 markers; top: 0 router markers, 2 gcell edges over the 25% reserve, none over the free tracks (open) | tile R019, top R033 |
| DRC | no error beyond a stock block's | 0 at both levels; on release 1.2's top, draws at twelve seeds cover 421 of its 840 windows (50.1%), 325 of the spine's 360 (90.3%) (open); the tile's draws at nine seeds cover all 54 of its windows that hold its layout | R033, R038, R031 |
| SLVT share | at most 25% of cells | tile 0.10%, top 1.17%, overall 0.55% | R033, `make ci-slvt` |
| Scan chains | at most 400 flops | tile 12, longest 299; top 188, longest 364; all shift (own simulation) | R033 |
| Power at the peak load (all 32 lanes scoring, bench `+test=peak`) | reported | tile 9.459 mW (its own bench); top 164.34 mW with the tiles (estimate: SRAM power assumed) | tile R019, top R033 |
| Static IR drop, tile | 0.5% share | VDD 0.161% (1.12 mV), VSS 0.169% (1.19 mV) | R019 |
| Static IR drop, top | 1.9% share | VDD 1.35% (9.44 mV), VSS 1.83% (12.80 mV) (estimate, SRAM power assumed) | R033 |
| Static IR drop, each tile placement at 1.25 x peak | 3% per rail | worst 1.55% (u_tile4 VSS, mirrored; u_tile0 VSS 1.54%); bounds from the top's worst drop anywhere 1.90% VDD, 2.50% VSS | R033, `make ci-ir-placements` |
| Coverage | 90% lines and branches | tile 100%, 100%; top lines 99.2%, branches 97.0% | R033 |
| Mutants | 85% of 30, 70% of 20 in control | tile 100%, 90%; top 29 of 30, 20 of 20 (the survivor is below) | tile R019, top R033 |
| Memory BIST on the routed netlist | passes | `mbist`, and a planted read-destructive fault in each SRAM kind with a coupling fault in `u_ref_arb1`, pass in the sign-off's `gatesim` on the final netlist | R033 |
| Planted faults (deliberate test bugs) | caught | 3 of 3 | R033 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | tile PASS; top OPEN on the two 'tool:' rows only | R033 |

![Top VSS drop](doc/images/rce_top_ir_VSS.png)

The map shows the top's VSS drop at each cell pin at the peak load (run
R033), white at none and red at the top's 1.9% share. The worst drop,
1.83%, is ringed at the spine's west end. It is an estimate, because it
rests on the SRAMs' assumed power. `doc/ir_maps.rst` holds the maps of both
levels and rails with their captions.

### Memory BIST at core speed

The memory BIST runs on `core_clk` and is started through the TAP: the
bench loads `MBIST_CTRL` (instruction 1000), waits, and reads
`MBIST_STATUS` (1001), as the interface describes. Its operation at core
speed is covered by two means, and no at-speed simulation with delays is
made:

- static timing in the `mbist` mode at SS and FF with extracted
  parasitics: setup +98.3 ps at SS, hold +2.5 ps at FF, in the sign-off
  (run R033) and in the flat timing with the tiles' netlists;
- simulation of the final routed netlist without delays, in the
  sign-off's `gatesim` (run R033): `+test=mbist` passes with all seven
  SRAMs, and `+test=mbist_fault` detects a planted dynamic
  read-destructive fault in one SRAM of each kind (`u_pending_arb`,
  `u_ref_arb0`, `u_traceback1` SRAM 1), each from four start states.
  Since run R023 the first of those runs also plants a coupling fault in
  `u_ref_arb1` that only the run's last read sees; it passes on the final
  netlist too (R026, R033).

Open items are listed in `signoff/pending`, with their figures and causes.
Two of them are limits of the sign-off command (rows whose reason starts
with 'tool:'): its placement and macros checks judge each tile by its
bounding box, and so count the top's notch cells, which the L-shaped tile
leaves room for, as overlaps (8 and 8 findings, and 78,243 overlaps, in
R033, with the sign-off command at version 1.6d). The project's outline check (`flow/top_check_outline.py`, and
`checks/floorplan_targets.py --level rce_top`) stands in for them: every
notch stage lies in its own notch and no other top cell lies inside a
tile's L outline.

Open items and known weaknesses:

- Global routing of the top leaves 2 gcell edges over the router's 25%
  reserve (R033), each by one track, none short of free tracks; detailed
  routing is clean. One lies at the spine's south edge 6 um east of tile
  4's notch mouth, where the VSS rails keep a stack at every strap, the
  other under a VSS strap where the AXI4 master's wires leave their
  channel. Release 1.1 left 23 (R026). Run R032 traced them with the
  router: the small clock trees behind the clock gates took double
  spacing among the candidate table, the top's own scan chains all had
  their pins in the centre channel, and the rows along the tiles' pin
  edges and the corner of the reference SRAMs were the places left; the
  four fixes of release 1.2 took the figure to 2. No trial of R029, R031
  or R032 reached zero, and the figure moves by a few edges from one
  placement draw to the next. Hold repair with the kit's delay cells cut
  the hold cells by a third or more in trials, but is not in use: it did
  not lower the overflow. Both edges lie under VSS straps at the stacks
  that join the rails to them, whose pads on M3 and M5 take seven and
  five tracks (run R035). With the stacks two cuts wide in place of four,
  global routing left no edge (runs R035, R036), but the sign-off's VSS
  drop rose from 12.73 to 13.61 mV (1.944%, over the 1.9% share) among
  the traceback logic at the die's east end, whose drop rests on its
  stacks (run R036); with four cuts kept at that end, 2 edges came back
  (run R037). The flow's IR estimate, given the sign-off's power per
  instance, reads every such grid at or just under the share at its worst
  end. Release 1.2's grid stands.
- The top's VSS drop is 12.80 mV against the 13.3 mV share (R033), 0.50
  mV of margin (0.08 mV in release 1.1), at the spine's west end beyond
  the last VSS bump column. Only the sign-off judges the drop.
- One mutant of the top's draw survives: the input port's PEEK decode,
  which is proved equal at `rce_input`'s ports under the interface's input
  rules by k-induction (run R015, `tools/mutant_equiv.sh`); the
  equivalence checker could not decide it. The four control survivors of
  R019 are caught since run R023, by the case `lane_diagonals` and a
  planted coupling fault.
- The top's hold at FF is +2.5 ps in the sign-off (R033, as in R026),
  with the ECO aiming 5 ps.
- The tile's power is that of its own bench (9.46 mW), 3.7% under a tile's
  power in the top's peak run (run R011, 9.83 mW).
- The SRAMs are black boxes in the GDS, in DRC and in LVS, and their power
  is the specification's estimate, counted on top of their Liberty power,
  so the top's power and drops are high estimates.
- The sign-off's DRC samples 168 of the top's 840 windows a run. On the
  release 1.2 layout, twelve draws (R033's own and seeds 2 to 12) cover
  421 windows (50.1%), with 0 markers in judged rules (runs R033, R038):
  325 of the spine's 360 (90.3%), where the top's own cells stand, and
  96 of the 480 in the tile rows, whose tiles are drawn at their own
  level. The other 419 windows are not drawn, and each new draw adds
  fewer (4 at seed 12). On
  release 1.1's layout 24 draws had covered 476 (56.7%, runs R026 to
  R031); release 1.2 changed the top's placement and routing, so those
  draws no longer stand for it. The tile's own layout, unchanged, was
  drawn at its level at nine seeds: all 54 of its 56 windows that hold it
  (the other two lie wholly in the notch), 0 judged markers (run R031).
- The placement and macros checks were run again at version 1.6d of the
  sign-off command on release 1.1's layout (run R032) and on release
  1.2's (run R033): the same findings, so both 'tool:' rows stay.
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
their self-test. The last CI run from a fresh clone (`.ci/run` with an
empty `HOME`), on commit `378b6ce`, passed 14 of 14 steps, as it had on
`e6d5aaa`. Between them, commits `eb163c3` and `21cf319` changed the
top's grid for runs R036 and R037, and commit `a5b8890` took both back,
so the files that CI and the flow read are those of `e6d5aaa`; later
commits change records, documents and the DRC window count's report
only. Other targets:

| Target | Result |
|---|---|
| `make tile` | Tile through routing and GDS, in `build/rce_tile/` |
| `make tile-views` | Tile LEF and Liberty views for the top |
| `make top` | Top through routing and GDS, in `build/rce_top/`, with its hand-off views |
| `make top-views` | The top's abstract and its SS, TT and FF timing views, in `build/rce_top/handoff/` |
| `make eco-tile`, `make eco-top` | A level through its ECO stage, the repair of the extracted routed wires (`7_1_eco.odb`), with the figures before and after in `reports/7_1_eco_changes.txt` |
| `make handoff RUN=R0NN` | Both levels' hand-off views in `build/handoff/`: GDS, LEF, Liberty, netlists, SPEF and a stand-alone SDC for each mode and corner, with `MANIFEST.csv`; the SDCs are read back and compared with the sign-off's slack |
| `make signoff` | Both levels to GDS, the sign-off of each, and the project's routed checks; `RECORD=1` writes the figures to `runs/signoff.csv` |
| `make check-bump-sources`, `make bump-sources` | Compare the sign-off's power sources in `signoff/rce_top.toml` with the grid stage's bump list, or write them from it |
| `make check-flat-timing` | Flat timing of the top with the tiles' netlists and parasitics, each mode at SS and FF, from the sign-off runs' outputs |
| `make check-top-clock`, `make ci-tile-clock` | Insertion delay and skew of each clock on the routed levels |
| `make ci-ir-placements` | IR drop at each of the eight tile placements at 1.25 times peak power |
| `make ir-maps TILE_RUN=R011 TOP_RUN=R011` | The IR maps in `doc/images/` and their captions in `doc/ir_maps.rst`, from the last sign-off runs |
| `make images-final` | The routed pictures in `doc/images/` |
| `make ir-top` | The flow's IR estimate on the placed top, at an assumed 1.5 W/mm2, or with `IR_POWER` (a power report) and `IR_TILE_MW` at each cell's power; `IR_REGRID=1` rebuilds the grid from the settings first. Only the sign-off judges the drop |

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
