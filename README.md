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

The picture shows the routed top (run R044): the eight tiles in two rows
(the south row mirrored), each with the top's notch stage in its notch, the
spine with the pending SRAM (west), the two reference SRAMs (centre) and
the two traceback pairs (east), the AXI4 master's wires in the channel
between tiles 2 and 3, and the scan pins' wires in the three channels of
the south row. `doc/images/` also holds the routed tile, both
levels after placement, and the IR maps of both levels; `make images`,
`make images-final` and `make ir-maps` write them.

## Status

Release 1.4 is commit `4dee0e1`, with the RTL frozen at commit `bca3c61`
and the layout's inputs those of commit `abef1a3`: the commits between
change a comment of the floorplan script and add bench cases for the
realigner's look-ahead beat (run R046). Segments
of 62 to 71 bases, whose windows take four words, follow the lanes'
interval: the realigner takes a window's first beat ahead, each group's
write queue holds 16 words, and traceback releases a reference slot when
it accepts the segment's best candidate (run R042). The top's M8 straps
are 2.0 um wide on a 6.0 um pitch, which keeps its VSS drop within the
share (run R043 holds the layout with the narrower straps). The release's
sign-off, run R044, is the top built from its sources with `make top
THREADS=8`, `make signoff-top THREADS=8 RECORD=1` and the project's
routed checks of the `signoff` target; the tile, whose sources did not
change, passed its sign-off in run R043. The table gives the figures.
Release 1.3 (commit `2571ccc`, run R040) and earlier releases are
superseded. No ECO script or metal patch of an earlier layout is kept:
the ECO stage (`flow/top_eco.tcl`, `flow/eco.tcl`) is part of every
build.

- The scoring tile signs off: SIGNOFF PASS on its 58% outline (66.96 x 80
  um). Its RTL and layout are those of release 1.0 (the same final DEF),
  and it passed again in R043.
- The top is open only on the two rows of `signoff/pending` whose reason
  starts with 'tool:' (the placement and macros checks read each tile by
  its bounding box, and so count the notch cells); SIGNOFF OPEN, not
  signed off. Every other check of the top passes, the crossings check
  with no entry that waives the reset pins' paths, and static IR drop
  (VDD 1.30%, VSS 1.886% of the 1.9% share).
- Global routing of the top leaves 2 gcell edges over the router's
  derated capacity (as in releases 1.2 and 1.3), none short of free
  tracks and each over by one track; detailed routing is clean. This miss
  of the project's closure goal stays in `signoff/pending`.
- Segments of 16 candidates follow the lanes' (2L + B)/2 at one length
  and one draw: 80.10 cycles at 62 bases (89.64 in release 1.3), 93.01 at
  75 and 126 at 108. Two cases still miss it, and no mend has landed: in
  one of eight draws of 62-base segments the interval is 81.03 cycles
  against the limit of 80.5, and reads cut into segments of 108, 61 and 61
  bases come 100.88 cycles a segment apart against the mean of (2L + B)/2,
  94.67 (`make throughput`, run R047, commit `7aec12a`). Run R047 keeps
  the changes that were tried, as patches that the design does not apply:
  a fourth reference slot a group with 32-word write queues passes every
  62-base draw (78.91 to 78.99) but leaves the mixed reads at 100.83,
  whose limit lies after scoring, in traceback and the encoder.

`make handoff RUN=R044` builds the hand-off views of both levels from
those layouts, with their checksums. The figures below come from the
commits and runs that `runs/index.rst` names. A row that names an older
run was not measured again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (cycles per segment, 16 candidates) | (216 + B)/2 = 126 at a band width of 36, (2L + B)/2 in general | 126 at 108 bases (`+test=workload`), 93.01 at 75 bases and 80.10 at 62 bases (its second and third phases, limits 93.5 and 80.5) | R044 |
| Throughput at other draws and mixed lengths | (2L + B)/2 on average, the mean over the segments | Not met: 80.01 to 81.03 over eight 62-base draws (limit 80.5, draw 6 over), 100.88 for reads cut 108 + 61 + 61 (mean 94.67, limit 95.17), `make throughput` | R047 |
| Band width | 24 to 36 | 36 | R001 |
| Clocks | core 1.1 GHz, fabric 800 MHz, TCK 25 MHz, shift 100 MHz | 0.909, 1.25, 40 and 10 ns in the SDC of each mode | R044 |
| Setup at SS, every mode | met | tile +186.7 ps; top +52.9 ps (func, mbist), shift +4.42 ns; TNS 0 | tile R019, R043; top R044 |
| Hold at SS, TT and FF, every mode | met | tile +31.2, +16.6, +9.9 ps; top +10.9, +5.8, +2.9 ps; TNS 0 | tile R019, R043; top R044 |
| Flat timing, top with the tiles' netlists and parasitics | met | setup +52.9 ps, hold +9.7 ps (SS) and +2.9 ps (FF), every mode | R044, `make check-flat-timing` |
| Port budgets | 480, 455 and 625 ps | as specified, from the mean clock arrival; sign-off `sdc` and `slack` pass | R044 |
| Clock insertion and skew (own script, extracted, SS) | reported | tile core_clk 143.5 ps mean, skew 6.4 ps; top core_clk 332.8 ps, 34.1 ps; fabric_clk 258.3 ps, 8.8 ps; tck 210.6 ps, 18.5 ps | tile R019, top R044 |
| Tile cells (planned) | about 28,000 | 17,835 synthesized, 18,431 placed | R019 |
| Top's own cells (planned) | about 18,000 | 91,885 synthesized, and 115,456 placed with the tree, repair and ECO buffers: an overrun of the plan | R044 |
| All cells, both levels | about 242,000 | 262,904 placed (8 tiles and the top) | R044, `make ci-slvt` |
| Tile utilization (over the L shape) | 58% | 58.17% routed | R019, `make ci-tile-floorplan` on the routed DEF |
| Tile size | two bump pitches tall; goal 5,400 um2 | 66.96 x 80 um (5,356.8 um2), notch 16.74 x 20 um | R019 |
| Die | goal 80,500 um2 | 292.464 x 275.02 um (80,433 um2), spine 115.02 um | R044 |
| Channels between tiles | at most 10 um | 8.208 um | R019 |
| Routing | no overflow, no DRC | tile: 0 overflow, 0 markers; top: 0 router markers, 2 gcell edges over the 25% reserve, none over the free tracks (open) | tile R019, top R044 |
| DRC | no error beyond a stock block's | 0 at both levels; on release 1.4's top, draws at ten seeds cover 406 of its 840 windows (48.3%), 323 of the spine's 360 (89.7%) (open); the tile's draws at nine seeds cover all 54 of its windows that hold its layout | R044, R045, R031 |
| SLVT share | at most 25% of cells | tile 0.10%, top 1.60%, overall 0.76% | R044, `make ci-slvt` |
| Scan chains | at most 400 flops | tile 12, longest 299; top 188, longest 392; all shift (own simulation) | R044 |
| Power at the peak load (all 32 lanes scoring, bench `+test=peak`) | reported | tile 9.459 mW (its own bench); top 164.50 mW with the tiles (estimate: SRAM power assumed) | tile R019, top R044 |
| Static IR drop, tile | 0.5% share | VDD 0.161% (1.12 mV), VSS 0.169% (1.19 mV) | R019 |
| Static IR drop, top | 1.9% share | VDD 1.30% (9.13 mV), VSS 1.886% (13.20 mV) (estimate, SRAM power assumed) | R044 |
| Static IR drop, each tile placement at 1.25 x peak | 3% per rail | worst 1.54% (u_tile4 VSS, mirrored, and u_tile0 VSS) | R044, `make ci-ir-placements` |
| Coverage | 90% lines and branches | tile 100%, 100%; top lines 99.17%, branches 97.10% | R044 |
| Mutants | 85% of 30, 70% of 20 in control | tile 100%, 90%; top 29 of 30, 20 of 20 (the survivor is below) | tile R019, R043; top R044 |
| Memory BIST on the routed netlist | passes | `mbist`, and a planted read-destructive fault in each SRAM kind with a coupling fault in `u_ref_arb1`, pass in the sign-off's `gatesim` on the final netlist | R044 |
| Planted faults (deliberate test bugs) | caught | 3 of 3 | R044 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | tile PASS; top OPEN on the two 'tool:' rows only | tile R043, top R044 |

![Top VSS drop](doc/images/rce_top_ir_VSS.png)

The map shows the top's VSS drop at each cell pin at the peak load (run
R044), white at none and red at the top's 1.9% share. The worst drop,
1.886%, is ringed at the spine's west end. It is an estimate, because it
rests on the SRAMs' assumed power. `doc/ir_maps.rst` holds the maps of both
levels and rails with their captions.

### Memory BIST at core speed

The memory BIST runs on `core_clk` and is started through the TAP: the
bench loads `MBIST_CTRL` (instruction 1000), waits, and reads
`MBIST_STATUS` (1001), as the interface describes. Its operation at core
speed is covered by two means, and no at-speed simulation with delays is
made:

- static timing in the `mbist` mode at SS and FF with extracted
  parasitics: setup +52.9 ps at SS, hold +2.9 ps at FF, in the sign-off
  (run R044) and in the flat timing with the tiles' netlists;
- simulation of the final routed netlist without delays, in the
  sign-off's `gatesim` (run R044): `+test=mbist` passes with all seven
  SRAMs, and `+test=mbist_fault` detects a planted dynamic
  read-destructive fault in one SRAM of each kind (`u_pending_arb`,
  `u_ref_arb0`, `u_traceback1` SRAM 1), each from four start states.
  Since run R023 the first of those runs also plants a coupling fault in
  `u_ref_arb1` that only the run's last read sees; it passes on the final
  netlist too (R026, R033, R040, R044).

Open items are listed in `signoff/pending`, with their figures and causes.
Two of them are limits of the sign-off command (rows whose reason starts
with 'tool:'): its placement and macros checks judge each tile by its
bounding box, and so count the top's notch cells, which the L-shaped tile
leaves room for, as overlaps (8 and 8 findings, and 78,287 overlaps, in
R044, with the sign-off command at version 1.6d). The project's outline
check (`flow/top_check_outline.py`, and `checks/floorplan_targets.py
--level rce_top`) stands in for them: every
notch stage lies in its own notch and no other top cell lies inside a
tile's L outline.

Open items and known weaknesses:

- Global routing of the top leaves 2 gcell edges over the router's 25%
  reserve (R044), each by one track, none short of free tracks; detailed
  routing is clean: a horizontal edge at (180.1, 103.2) um, south of the
  reference SRAMs, and a vertical one at (108.9, 83.2) um, by the south
  tiles' pin edge. Their cause has not been traced on this layout. The
  layout of run R043, with the same RTL and narrower M8 straps, left 1,
  and release 1.3's 2 at other places: single edges move from layout to
  layout. Release 1.2's 2 (R033) stood under VSS straps at the stacks
  that join the rails to them, whose pads on M3 and M5 take seven and
  five tracks (run R035). Two-cut stacks cleared those (runs R035, R036)
  but took the VSS drop over its share at the die's east end (R036,
  R037), so the grid keeps four-cut stacks. Earlier traces and fixes are
  in runs R029 to R032.
- The top's VSS drop is 13.20 mV against the 13.3 mV share (1.886% of
  1.9%, R044), 0.10 mV of margin, at the spine's west end, 72 um from the
  nearest VSS bump column. The denser spine of this release took it to
  13.73 mV with the grid of release 1.3 (run R043); the M8 straps, 2.0 um
  on a 6.0 um pitch, are the deck's widest. Only the sign-off judges the
  drop.
- One mutant of the top's draw survives: the input port's PEEK decode,
  which is proved equal at `rce_input`'s ports under the interface's input
  rules by k-induction (run R015, `tools/mutant_equiv.sh`); the
  equivalence checker could not decide it. The four control survivors of
  R019 are caught since run R023, by the case `lane_diagonals` and a
  planted coupling fault.
- The top's hold at FF is +2.9 ps in the sign-off (R044; +2.6 ps in
  R040, +2.5 ps in R026 and R033), with the ECO aiming 5 ps. Setup at SS
  is +52.9 ps (+95.0 ps in R040).
- The realigner leaves the words of a window slot above the segment's
  last valid word as they were. Dispatch never reads them and traceback
  masks bases outside the valid range, so records are unchanged, but a
  future reader of whole windows must mask them too.
- The record interval misses (2L + B)/2 at some draws of 62-base
  segments and for reads of mixed segment lengths (`make throughput`, not
  in the sign-off's list of runs, fails; run R047). At 62 and 63 bases each
  group's three reference slots are each held about 480 cycles, the 3 x 160
  that the lanes give, and the realigner's write queues fill while their
  group's port serves dispatch reads; a slow fill in one draw of eight
  takes the interval to 81.03 cycles. Reads cut 108 + 61 + 61 come 100.88
  cycles a segment apart against 94.67; with a fourth slot and deeper
  queues (a trial, not in the design) the lanes score back to back and
  the records still leave at about 100.8, so that limit lies in traceback
  and the encoder. Below about 56 bases the 32 outstanding bursts set the
  rate, at 71 to 73 cycles a segment.
- The top's cells ask for a 121.23 um spine at the plan's 58% row use;
  the floorplan keeps the die within its 80,500 um2 goal, so the spine
  stays at 115.02 um and its rows are 61.4% used (run R044).
- The tile's power is that of its own bench (9.46 mW), 3.7% under a tile's
  power in the top's peak run (run R011, 9.83 mW).
- The SRAMs are black boxes in the GDS, in DRC and in LVS, and their power
  is the specification's estimate, counted on top of their Liberty power,
  so the top's power and drops are high estimates.
- The sign-off's DRC samples 168 of the top's 840 windows a run.
  On release 1.4's layout, ten draws (R044's own and seeds 2, 3 and 5 to
  11) cover 406 windows (48.3%), with 0 markers in judged rules (runs
  R044, R045): 323 of the spine's 360 (89.7%), where the top's own cells
  stand, and 83 of the 480 in the tile rows, whose tiles are drawn at
  their own level. The other 434 windows are not drawn, and each new draw
  adds fewer (7 at seed 9). The release 1.3 draws (runs R040, R041) no
  longer stand for the new placement, routing and M8 straps. The tile's
  own layout, unchanged, was drawn at its level at nine seeds: all 54 of
  its 56 windows that hold it (the other two lie wholly in the notch), 0
  judged markers (run R031).
- The placement and macros checks were run again at version 1.6d of the
  sign-off command on the layouts of releases 1.2, 1.3 and 1.4 (runs
  R033, R040, R044): the same findings, so both 'tool:' rows stay.
- Reads with no place in the reference, all sent through traceback, keep
  the lanes busy in only 78% of the cycles, because the traceback walk
  waits for the encoder (run R011). The bench's `+test=long_traceback`,
  which is not in the sign-off's list of runs, measures such reads at
  163.64 cycles a segment both before and after release 1.4's mend (run
  R042).
- Zero-delay simulation cannot show the reset-level races that release
  1.3 mended; the sign-off's crossings check stands for them (runs R039,
  R044).
- A reference slot is released when traceback accepts its best
  candidate, before the best window's words are read. No write reaches
  the slot first, because traceback's reads outrank the window writes on
  the SRAM's port from that cycle to the last grant; an assertion in
  `rce_traceback_load` checks that the read request holds until then,
  in simulation only.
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
empty `HOME`), on commit `4dee0e1`, passed 14 of 14 steps in 21 minutes on
five cores. Later commits change records and documents only. Other
targets:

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
| `make ir-maps TILE_RUN=R043 TOP_RUN=R044` | The IR maps in `doc/images/` and their captions in `doc/ir_maps.rst`, from the last sign-off runs |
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
