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

The picture shows the routed top (run R053): the eight tiles in two rows
(the south row mirrored), each with the top's notch stage in its notch, the
spine with the pending SRAM (west), the two reference SRAMs (centre) and
the two traceback pairs (east), the AXI4 master's wires in the channel
between tiles 2 and 3, and the scan pins' wires in the three channels of
the south row. `doc/images/` also holds the routed tile, both
levels after placement, and the IR maps of both levels; `make images`,
`make images-final` and `make ir-maps` write them.

## Status

Release 1.6 is commit `7b4ec0c`, with the RTL frozen at
commit `6f06621`, the layout's inputs those of commit `440a29f` and the
sign-off's power sources those of commit `3965b57`. Records follow the
lanes' (2L + B)/2 for segments of one length and, on average, the mean
over the segments for mixed lengths, a 15-base segment after a 108-base
one included (runs R052 and R053). A slot's reference words are offered to
the next segment 64 cycles before its scoring ends, each traceback
direction word holds two cycles of the forward pass, so each SRAM of a
lane's pair holds two segments, and dispatch keeps two query buffers. The
top has 1,568 more flops than release 1.5, so it has 100 core scan chains
(204 scan ports) and its spine rows are 71.7% used. Its bump columns stand
2.75 um east of the centre, and each SRAM's clock pin hangs on a leaf of
its own (run R053). The release's sign-off, run R053, is the top built
from its sources with `make top THREADS=8` and `make signoff-top THREADS=8
RECORD=1`, with the project's routed checks of the `signoff` target; the
tile, whose netlist did not change, passed its sign-off again in run R052.
The table gives the figures. Release 1.5 (commit `fe129c5`, run R049) and
earlier releases are superseded. No ECO script or metal patch of an
earlier layout is kept: the ECO stage (`flow/top_eco.tcl`,
`flow/eco.tcl`) is part of every build. The RTL patches that run R047
tried, in `runs/r047/`, apply to the RTL of commit `bca3c61` and are not
part of the design.

- The scoring tile signs off: SIGNOFF PASS on its 58% outline (66.96 x 80
  um). Its RTL and layout are those of release 1.0 (the same final DEF),
  and it passed again in R048, R051 and R052.
- The top is open only on the two rows of `signoff/pending` whose reason
  starts with 'tool:' (the placement and macros checks read each tile by
  its bounding box, and so count the notch cells); SIGNOFF OPEN, not
  signed off. Every other check of the top passes, the crossings check
  with no entry that waives the reset pins' paths, and static IR drop
  (VDD 1.371%, VSS 1.866% of the 1.9% share).
- Global routing of the top leaves 27 gcell edges over the router's
  derated capacity, 23 after repair, none short of free tracks and each
  over by one track; detailed routing is clean. The die goal holds the
  denser spine, so this miss of the project's closure goal stays in
  `signoff/pending`.
- Segments of 16 candidates follow (2L + B)/2: 126 cycles at 108 bases,
  92.96 at 75 and 79.99 at 62 in the sign-off's bench. `make throughput`,
  which the sign-off's list of runs does not hold, gives 79.47 to 79.80
  over eight 62-base draws, 94.74 for reads cut 108 + 61 + 61 (mean
  94.67), 95.16 for reads cut 108 + 62 + 62 (mean 95.33) and 79.45 for
  reads of 108 and 15 bases in turn (mean 79.33 over the records measured),
  each within its limit of the mean plus 0.5. Reads sent through long
  tracebacks come 126.03 cycles apart.

`make handoff RUN=R053` builds the hand-off views of both levels from
those layouts, with their checksums. The figures below come from the
commits and runs that `runs/index.rst` names. A row that names an older
run was not measured again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (cycles per segment, 16 candidates) | (216 + B)/2 = 126 at a band width of 36, (2L + B)/2 in general | 126 at 108 bases (`+test=workload`), 92.96 at 75 bases and 79.99 at 62 bases (its second and third phases, limits 93.5 and 80.5) | R053 |
| Throughput at other draws and mixed lengths | (2L + B)/2 on average, the mean over the segments | `make throughput`: 79.47 to 79.80 over eight 62-base draws (limit 80.5), 94.74 for reads cut 108 + 61 + 61 (limit 95.17), 95.16 for reads cut 108 + 62 + 62 (limit 95.83), 79.45 for reads of 108 and 15 bases in turn (limit 79.83) | R052 |
| Band width | 24 to 36 | 36 | R001 |
| Clocks | core 1.1 GHz, fabric 800 MHz, TCK 25 MHz, shift 100 MHz | 0.909, 1.25, 40 and 10 ns in the SDC of each mode | R053 |
| Setup at SS, every mode | met | tile +186.7 ps; top +86.4 ps (func, mbist), shift +4.38 ns; TNS 0 | tile R019, R052; top R053 |
| Hold at SS, TT and FF, every mode | met | tile +31.2, +16.6, +9.9 ps; top +6.9, +6.6, +3.2 ps; TNS 0 | tile R019, R052; top R053 |
| Flat timing, top with the tiles' netlists and parasitics | met | setup +83.2 ps, hold +2.9 ps (SS) and +2.9 ps (FF), every mode | R053, `make check-flat-timing` |
| Port budgets | 480, 455 and 625 ps | as specified, from the mean clock arrival; sign-off `sdc` and `slack` pass | R053 |
| Clock insertion and skew (own script, extracted, SS) | reported | tile core_clk 143.5 ps mean, skew 6.4 ps; top core_clk 344.6 ps, 38.5 ps; fabric_clk 283.8 ps, 19.5 ps; tck 194.9 ps, 8.0 ps | tile R019, top R053 |
| Tile cells (planned) | about 28,000 | 17,835 synthesized, 18,431 placed | R019 |
| Top's own cells (planned) | about 18,000 | 105,711 synthesized, and 130,280 placed with the tree, repair and ECO buffers: an overrun of the plan | R053 |
| All cells, both levels | about 242,000 | 277,728 placed (8 tiles and the top) | R053, `make ci-slvt` |
| Tile utilization (over the L shape) | 58% | 58.17% routed | R019, `make ci-tile-floorplan` on the routed DEF |
| Tile size | two bump pitches tall; goal 5,400 um2 | 66.96 x 80 um (5,356.8 um2), notch 16.74 x 20 um | R019 |
| Die | goal 80,500 um2 | 292.464 x 275.02 um (80,433 um2), spine 115.02 um, rows 71.7% used | R053 |
| Channels between tiles | at most 10 um | 8.208 um | R019 |
| Routing | no overflow, no DRC | tile: 0 overflow, 0 markers; top: 0 router markers, 27 gcell edges over the 25% reserve (23 after repair), none over the free tracks (open) | tile R019, top R053 |
| DRC | no error beyond a stock block's | 0 at both levels; on release 1.6's top the run's own draw covers 168 of its 840 windows (open); the tile's draws at nine seeds cover all 54 of its windows that hold its layout | R053, R031 |
| SLVT share | at most 25% of cells | tile 0.10%, top 2.82%, overall 1.38% | R053, `make ci-slvt` |
| Scan chains | at most 400 flops | tile 12, longest 299; top 204, longest 388; all shift (own simulation) | R053 |
| Power at the peak load (all 32 lanes scoring, bench `+test=peak`) | reported | tile 9.459 mW (its own bench); top 167.46 mW with the tiles (estimate: SRAM power assumed) | tile R019, top R053 |
| Static IR drop, tile | 0.5% share | VDD 0.161% (1.12 mV), VSS 0.169% (1.19 mV) | R019 |
| Static IR drop, top | 1.9% share | VDD 1.371% (9.59 mV), VSS 1.866% (13.06 mV) (estimate, SRAM power assumed) | R053 |
| Static IR drop, each tile placement at 1.25 x peak | 3% per rail | worst 1.45% (u_tile0 VSS) | R053, `make ci-ir-placements` |
| Coverage | 90% lines and branches | tile 100%, 100%; top lines 98.95%, branches 97.00% | R053 |
| Mutants | 85% of 30, 70% of 20 in control | tile 100%, 90%; top 29 of 30, 20 of 20 (the survivor is below) | tile R019, R052; top R053 |
| Memory BIST on the routed netlist | passes | `mbist`, and a planted read-destructive fault in each SRAM kind with a coupling fault in `u_ref_arb1`, pass in the sign-off's `gatesim` on the final netlist | R053 |
| Planted faults (deliberate test bugs) | caught | 3 of 3 | R053 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | tile PASS; top OPEN on the two 'tool:' rows only | tile R052; top R053 |

![Top VSS drop](doc/images/rce_top_ir_VSS.png)

The map shows the top's VSS drop at each cell pin at the peak load (run
R053), white at none and red at the top's 1.9% share. The worst drop,
1.866%, is ringed at the spine's east end. It is an estimate, because it
rests on the SRAMs' assumed power. `doc/ir_maps.rst` holds the maps of both
levels and rails with their captions.

### Memory BIST at core speed

The memory BIST runs on `core_clk` and is started through the TAP: the
bench loads `MBIST_CTRL` (instruction 1000), waits, and reads
`MBIST_STATUS` (1001), as the interface describes. Its operation at core
speed is covered by two means, and no at-speed simulation with delays is
made:

- static timing in the `mbist` mode at SS and FF with extracted
  parasitics: setup +86.4 ps at SS and hold +3.2 ps at FF in the sign-off
  (run R053), and +83.2 and +2.9 ps in the flat timing with the tiles'
  netlists;
- simulation of the final routed netlist without delays, in the
  sign-off's `gatesim` (run R053): `+test=mbist` passes with all seven
  SRAMs, and `+test=mbist_fault` detects a planted dynamic
  read-destructive fault in one SRAM of each kind (`u_pending_arb`,
  `u_ref_arb0`, `u_traceback1` SRAM 1), each from four start states.
  Since run R023 the first of those runs also plants a coupling fault in
  `u_ref_arb1` that only the run's last read sees; it passes on the final
  netlist too (R026, R033, R040, R044, R049, R053).

Open items are listed in `signoff/pending`, with their figures and causes.
Two of them are limits of the sign-off command (rows whose reason starts
with 'tool:'): its placement and macros checks judge each tile by its
bounding box, and so count the top's notch cells, which the L-shaped tile
leaves room for, as overlaps (8 and 8 findings, and 77,974 overlaps, in
R052 and R053, with the sign-off command at version 1.6d). The project's outline
check (`flow/top_check_outline.py`, and `checks/floorplan_targets.py
--level rce_top`) stands in for them: every
notch stage lies in its own notch and no other top cell lies inside a
tile's L outline.

Open items and known weaknesses:

- Global routing of the top leaves 27 gcell edges over the router's 25%
  reserve, 23 after repair (R053), each by one track, none short of free
  tracks; detailed routing is clean. Twelve of them stand in a column at
  x = 200 to 205 um across the spine and nine along the south tiles' pin
  edge among the scan ports' wires. The spine's rows are 71.7% used, and
  the die goal leaves no room to lower that. Release 1.2's 2 (R033) stood
  under VSS straps at the stacks that join the rails to them, whose pads on
  M3 and M5 take seven and five tracks (run R035). Two-cut stacks cleared
  those (runs R035, R036) but took the VSS drop over its share at the
  die's east end (R036, R037), so the grid keeps four-cut stacks. Earlier
  traces and fixes are in runs R029 to R032.
- The top's VSS drop is 13.06 mV against the 13.3 mV share (1.866% of
  1.9%, R053), 0.24 mV of margin, at the spine's east end, with 12.80 mV
  at its west end. The bump columns stand 2.75 um east of the centre
  (run R053) and every rail stack is kept from 20 um beyond a net's
  outermost column. The M8 straps, 2.0 um on a 6.0 um pitch, are the
  deck's widest. Only the sign-off judges the drop.
- One mutant of the top's draw survives: the input port's PEEK decode,
  which is proved equal at `rce_input`'s ports under the interface's input
  rules by k-induction (run R015, `tools/mutant_equiv.sh`); the
  equivalence checker could not decide it. The four control survivors of
  R019 are caught since run R023, by the case `lane_diagonals` and a
  planted coupling fault.
- The top's hold at FF is +3.2 ps in the sign-off and +2.9 ps in the flat
  timing (R053), with the ECO aiming 5 ps. Setup at SS is +86.4 ps.
- The realigner leaves the words of a window slot above the segment's
  last valid word as they were. Dispatch never reads them and traceback
  masks bases outside the valid range, so records are unchanged, but a
  future reader of whole windows must mask them too.
- Below about 56 bases a segment the 32 outstanding bursts set the rate,
  at 71 to 73 cycles a segment. Mixed lengths are measured over windows of
  records, so a mix whose groups take runs of one length ends with the
  groups apart: on private draws, reads of 100 and 64 bases in turn came
  100.53 cycles apart over 200 reads against a mean of 99.90, with no lane
  idle after the first 3,000 cycles, and 100.16 against 99.97 over 600
  (run R052).
- A slot whose words are offered early holds the next segment's window
  writes until traceback accepts its best candidate. If a slow walk keeps
  traceback's load full then, the writes wait in the group's queue and
  then stop the read channel for both groups, which delays later segments
  and loses nothing (design review R5-1). No write waited in the cases of
  `make throughput` at a read latency of 64, and all pass at a latency of
  4 (run R052).
- The top's cells ask for a 139.86 um spine at the plan's 58% row use;
  the floorplan keeps the die within its 80,500 um2 goal, so the spine
  stays at 115.02 um and its rows are 71.7% used (run R053). Placement
  raises its own target density to 0.83 to fit.
- At 62 bases a group's slots are held about 480 cycles of the 4 x 160
  that they give. With a read latency of 4 fabric cycles the eight 62-base
  draws read 80.05 to 80.15 cycles, 0.35 under the bench's limit at the
  slowest (run R052).
- The tile's power is that of its own bench (9.46 mW), 3.7% under a tile's
  power in the top's peak run (run R011, 9.83 mW).
- The SRAMs are black boxes in the GDS, in DRC and in LVS, and their power
  is the specification's estimate, counted on top of their Liberty power,
  so the top's power and drops are high estimates.
- The sign-off's DRC samples 168 of the top's 840 windows a run. On
  release 1.6's layout only the run's own draw was made, with 0 markers in
  judged rules (run R053); the other 672 windows are not drawn. Release
  1.5's layout, drawn at five seeds, had 0 judged markers in 358 windows
  (runs R049, R050). The tile's own layout, unchanged, was drawn at
  its level at nine seeds: all 54 of its 56 windows that hold it (the
  other two lie wholly in the notch), 0 judged markers (run R031).
- The placement and macros checks were run again at version 1.6d of the
  sign-off command on the layouts of releases 1.2 to 1.6 (runs R033,
  R040, R044, R049, R051, R053): the same findings, so both 'tool:' rows
  stay.
- `make top` on an empty build folder builds the tile through routing
  but not its GDS, and stops at the top's GDS merge ("rce_tile has no
  layout"); `make tile` first, then `make top`, builds both (run R051).
- Reads with no place in the reference, all sent through traceback with
  about 54 edits a path, come 126.03 cycles a segment apart
  (`+test=long_traceback`, not in the sign-off's list of runs, run R052).
  Paths with more up and left steps than that can still set the rate.
- Zero-delay simulation cannot show the reset-level races that release
  1.3 mended; the sign-off's crossings check stands for them (runs R039,
  R053).
- A reference slot is released when traceback accepts its best
  candidate, before the best window's words are read. No write reaches
  the slot first, because traceback's reads outrank the window writes on
  the SRAM's port from that cycle to the last grant; an assertion in
  `rce_traceback_load` checks that the read request holds until then, and
  one in `rce_fetch` that slots are freed in assignment order, which the
  ring of words relies on, in simulation only. A slot offered early is
  written only once every word that it takes has been freed
  (`slot_writable` in `rce_fetch`), which the bench reaches at low read
  latencies only.
- The sign-off's bench list holds at most 12 runs, and has 12. A fabric
  reset that lands while the realigner holds a look-ahead beat is run
  outside it, as `+test=fabric_reset +seed=2`, which passes on the RTL
  and in the sign-off's gatesim on both netlists (run R046); the list's
  own fabric reset, at seed 12, abandons a window in mid-burst instead.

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
empty `HOME`), on commit `f63b18f`, passed 14 of 14 steps in about 24
minutes on five cores shared with the hand-off build (run R053). Later
commits change records and documents only. Other
targets:

| Target | Result |
|---|---|
| `make tile` | Tile through routing and GDS, in `build/rce_tile/` |
| `make tile-views` | Tile LEF and Liberty views for the top |
| `make top` | Top through routing and GDS, in `build/rce_top/`, with its hand-off views; on an empty build folder, after `make tile` |
| `make top-views` | The top's abstract and its SS, TT and FF timing views, in `build/rce_top/handoff/` |
| `make eco-tile`, `make eco-top` | A level through its ECO stage, the repair of the extracted routed wires (`7_1_eco.odb`), with the figures before and after in `reports/7_1_eco_changes.txt` |
| `make handoff RUN=R0NN` | Both levels' hand-off views in `build/handoff/`: GDS, LEF, Liberty, netlists, SPEF and a stand-alone SDC for each mode and corner, with `MANIFEST.csv`; the SDCs are read back and compared with the sign-off's slack |
| `make signoff` | Both levels to GDS, the sign-off of each, and the project's routed checks; `RECORD=1` writes the figures to `runs/signoff.csv` |
| `make check-bump-sources`, `make bump-sources` | Compare the sign-off's power sources in `signoff/rce_top.toml` with the grid stage's bump list, or write them from it |
| `make check-flat-timing` | Flat timing of the top with the tiles' netlists and parasitics, each mode at SS and FF, from the sign-off runs' outputs |
| `make check-top-clock`, `make ci-tile-clock` | Insertion delay and skew of each clock on the routed levels |
| `make ci-ir-placements` | IR drop at each of the eight tile placements at 1.25 times peak power |
| `make ir-maps TILE_RUN=R052 TOP_RUN=R053` | The IR maps in `doc/images/` and their captions in `doc/ir_maps.rst`, from the last sign-off runs |
| `make images-final` | The routed pictures in `doc/images/` |
| `make throughput` | The bench's `+test=throughput` in the simulator, outside the sign-off's list: the record interval at eight draws of 62-base segments and at 230-base reads, with its misses; `THROUGHPUT_ARGS=+latency=4` sets another read latency |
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
| `runs/` | Table of runs and a record of each run that decided something; `runs/r047/` holds RTL patches that run R047 tried and the design does not apply |
