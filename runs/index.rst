Runs
====

Each row is one run of the flow or the bench. Times are the worst setup and
hold slack over every mode and corner, in ps (for runs before R008, setup at
SS and hold at FF on core_clk unless a clock is named). Overflow counts the
gcell edges over the global router's capacity after global routing, and DRC
the sign-off deck's markers in rules that stock blocks keep.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - R001
     - aeda142
     - tile
     - synthesis at widths 24, 32, 36
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,681 / 2,263 / 2,559 um2 of cells
   * - R002
     - aeda142
     - tile, width 32
     - placement
     - +108.3
     - 0
     - -15.1 (no repair yet)
     - n/a
     - n/a
     - 62.64 x 80 um, 54.2% used
   * - R003
     - 470aea0
     - tile, width 36
     - placement
     - +95.3
     - 0
     - -15.1 (no repair yet)
     - n/a
     - n/a
     - 72.144 x 80 um, 53.2% used
   * - R004
     - 470aea0
     - top, width 36
     - placement
     - +51.2 (fabric_clk +261.0)
     - 0
     - -10.9 (no repair yet)
     - n/a
     - n/a
     - 313.2 x 256.1 um, 18,230 um2 of top cells
   * - R005
     - 470aea0
     - top bench
     - 12 runs in the simulator, all passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - segment_cycles 126
   * - R006
     - 2578213
     - tile, width 36
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +174.5
     - 0
     - +9.7
     - 0
     - 0
     - 5,771.5 um2 die, 2,900 um2 of cells
   * - R007
     - b7c31e6
     - top, width 36
     - routed and GDS, first pass; sign-off not run
     - -139.0 (fabric_clk -127.2)
     - -10,991
     - +3.3
     - 0 after repair
     - 0
     - 313.2 x 256.1 um, 19,962 um2 of top cells
   * - R008
     - 5528235
     - tile, width 36, rebuilt from a clean build
     - routed, GDS, full sign-off: SIGNOFF PASS, figures equal to R006
     - +174.5
     - 0
     - +9.7
     - 0
     - 0
     - 5,771.5 um2 die, 2,900 um2 of cells
   * - R009
     - ff6dd2c
     - top, width 36, spine 106.65 um
     - routed, GDS, first full sign-off: SIGNOFF FAIL (drc, lvs, structure)
     - +47.5
     - 0
     - +1.3
     - 276 over the reserve, 0 over the tracks
     - 76,640 (grid vias and M9 width)
     - 313.2 x 266.65 um, 19,392 um2 of top cells
   * - R010
     - c87c614
     - top, width 36, spine 106.65 um
     - routed, GDS, full sign-off: SIGNOFF OPEN (only pending rows fail)
     - +72.8
     - 0
     - +0.5
     - 308 over the reserve, 0 over the tracks
     - 0
     - 313.2 x 266.65 um, 19,576 um2 of top cells
   * - R011
     - c87c614 layout, power set-up 48d8112
     - both levels, power and IR only
     - R010 layout at the peak load (``+test=peak``): tile 9.827 mW, top 167.42 mW, drop VDD 1.79%, VSS 0.99%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R010
   * - R012
     - eea51be
     - tile at the 58% outline, flow and a sign-off trial
     - routed; trial sign-off passed all but record
     - +186.7
     - 0
     - +9.4
     - 0
     - 0
     - 66.96 x 80 um, 58.16% routed
   * - R013
     - a010b4a (R010 layouts)
     - hand-off views of R010
     - stand-alone SDCs read back, every mode and corner within 0.05 ps of the sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R010
   * - R014
     - 14c2a57
     - top, congestion trials to global routing
     - placed and routed trials
     - n/a
     - n/a
     - n/a
     - 339 before, 69 after (one rail stack in three)
     - n/a
     - 292.464 um wide
   * - R015
     - 5ad1544
     - top, PEEK-decode mutant
     - proof by k-induction under the interface's input rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R016
     - 21d0453
     - tile, full sign-off
     - SIGNOFF PASS
     - +186.7
     - 0
     - +9.9
     - 0
     - 0
     - 66.96 x 80 um, 2,897 um2 of cells
   * - R017
     - c019bb0
     - top, full sign-off
     - SIGNOFF FAIL (IR drop VSS 3.30%, VDD 1.91%)
     - +94.4
     - 0
     - +1.8
     - 69 over the reserve, 0 over the tracks
     - 0 (168 of 840 windows)
     - 292.464 x 274.75 um, 19,668 um2 of top cells
   * - R018
     - 929f837, 5767027
     - top, grid stage and sign-off power and IR only
     - IR: VSS 2.02% with the rails fed at both ends; VDD 1.32%, VSS 1.73% with the bumps shifted
     - +89.9 (flow)
     - 0
     - +5.0 (flow)
     - 349; 286 over the reserve, 0 over the tracks
     - not run
     - 292.464 x 274.75 um
   * - R019
     - cbe81e0 (checks b0a9b81)
     - both, make signoff from a fresh clone
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows
     - tile +186.7, top +97.8
     - 0
     - tile +9.9, top +1.5
     - tile 0; top 286 over the reserve, 0 over the tracks
     - 0, 0 (top 168 of 840 windows)
     - 292.464 x 274.75 um, 19,481 um2 of top cells
   * - R020
     - b0a9b81
     - both, make handoff on the R019 layouts
     - 35 views with MANIFEST.csv; SDCs read back within 0.039 ps of the sign-off
     - as R019
     - 0
     - as R019
     - n/a
     - n/a
     - n/a
   * - R021
     - 5767027 layout
     - top, drc at seeds 2, 3, 4
     - pass; 336 of 840 windows drawn over four runs (40.0%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged in each run
     - n/a
   * - R022
     - b0a9b81
     - both, make signoff from a fresh clone (release 1.0)
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows; make stopped at ci-top-shift (no DEF given)
     - as R019
     - 0
     - as R019
     - as R019
     - as R019
     - as R019
   * - R023
     - 68bf5e7, e145495
     - top, bench and mutants
     - control mutants 16 of 20 before, 20 of 20 after (case lane_diagonals, planted coupling fault)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R024
     - 68bf5e7, 13f49a1
     - top, ten trials against the overflow, judged at global routing
     - trial 8 chosen: route, ECO and finish stages of the flow
     - +108.3 (flow, SS)
     - 0
     - +5.0 (flow, FF)
     - 286 before, 23 after, 0 over the tracks
     - n/a
     - 292.464 x 274.75 um
   * - R025
     - e5f0a14
     - both, make signoff from a fresh clone, stopped in the top's DRC
     - tile SIGNOFF PASS; top: every finished check passes but placement, which found 16 end taps in the notch mouth blockages beside its 'tool:' findings
     - +108.3 (flow)
     - 0
     - +5.0 (flow)
     - 23 over the reserve, 0 over the tracks
     - not run
     - 292.464 x 274.75 um
   * - R026
     - f33d334
     - both, make signoff from a fresh clone (release 1.1)
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows; every project check passes
     - tile +186.7, top +110.5
     - 0
     - tile +9.9, top +2.5
     - top 23 over the reserve, 0 over the tracks
     - 0 (168 of 840 windows)
     - 292.464 x 274.75 um, 19,750 um2 of top cells
   * - R027
     - f33d334
     - both, make handoff on the R026 layouts
     - 35 views, SDCs read back within 0.042 ps of the sign-off
     - as R026
     - 0
     - as R026
     - as R026
     - as R026
     - as R026
   * - R028
     - f33d334
     - top, DRC at seeds 2 and 3
     - 0 judged markers; 315 of 840 windows drawn over three draws (37.5%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R029
     - f33d334 with each trial's change
     - top, nine trials and router probes against the overflow, judged at global routing
     - none adopted; release 1.1 layout stands
     - n/a
     - n/a
     - n/a
     - 2 to 40 over the trials, 23 for release 1.1
     - n/a
     - 292.464 x 274.75 um
   * - R030
     - f33d334
     - top, DRC at seeds 4 to 11; placement and macros checks again
     - 0 judged markers; 411 of 840 windows drawn over eleven draws (48.9%); the 'tool:' rows' findings unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R031
     - f33d334 (DRC); 9fe7cd0 with each trial's change (trials)
     - top, four overflow trials judged at global routing; DRC at seeds 12 to 24; tile DRC at seeds 2 to 9
     - no trial adopted; 0 judged markers; top 476 of 840 windows drawn over 24 draws (56.7%); tile 54 of 56 (the other two in the notch)
     - n/a
     - n/a
     - n/a
     - 15 to 38 over the trials, 23 for release 1.1
     - 0
     - 292.464 x 274.75 um
   * - R032
     - a4aeda1 with each trial's change; e6d5aaa takes four of them
     - top, router probes on release 1.1's tree and 22 trials against the overflow, judged at global routing
     - causes found: clock nets' double spacing behind the clock gates, the scan pins in one channel, the rows along the tiles' pin edges and the reference SRAMs' corner; trials 2 to 10 edges
     - n/a
     - n/a
     - n/a
     - 2 to 10 over the trials
     - n/a
     - 292.464 x 274.75 um
   * - R033
     - e6d5aaa
     - both, ``make signoff`` (release 1.2); DRC at seeds 2 to 5 after it
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows only; own checks pass
     - +98.3 (top), +186.7 (tile)
     - 0
     - +2.5 (top, FF)
     - 2 (top)
     - 0
     - 292.464 x 274.75 um
   * - R034
     - e6d5aaa
     - both, ``make handoff RUN=R033``
     - every view of both levels with its manifest; the SDCs read back within 0.045 ps of R033's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 292.464 x 274.75 um
   * - R035
     - e6d5aaa, eb163c3
     - top, router and grid probes on R033's clock-tree database
     - the last 2 edges lie under VSS straps at rail stacks whose pads take the M3 and M5 tracks; two-cut stacks leave 0 on that placement
     - n/a
     - n/a
     - n/a
     - 0 to 6 over the probes
     - n/a
     - 292.464 x 274.75 um
   * - R036
     - eb163c3
     - both, ``make signoff`` with two-cut rail stacks
     - tile SIGNOFF PASS (tile built again, same DEF); top SIGNOFF FAIL on the VSS drop, 1.944% (13.61 mV) at the east end
     - +97.1 (top)
     - 0
     - +3.3 (top, FF)
     - 0 (top)
     - 0
     - 292.464 x 274.75 um
   * - R037
     - 21cf319
     - top, four-cut stacks at the east end only; stopped in the ECO stage
     - no gain: 2 edges after repair; IR estimates of grids against the sign-off
     - +89.6 (top, route stage)
     - 0
     - +1.6 (top, FF, route stage)
     - 2 (top)
     - n/a
     - 292.464 x 274.75 um
   * - R038
     - e6d5aaa
     - top, ``drc`` at seeds 6 to 12 on release 1.2's layout
     - 421 of 840 windows drawn with R033's and seeds 2 to 5 (50.1%), 325 of the spine's 360 (90.3%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 292.464 x 274.75 um
   * - R039
     - cc7a0fd, 7f7e842, 11d60f5
     - top, bench checks and crossings on the synthesized netlist, before and after the RTL mends
     - 75-base interval 118.83 -> 93.01 cycles; IDCODE from the first edge after trst_n 00000000 -> 15ce0001; crossings 1,964 unlisted -> pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R040
     - 53a1a73 (tile), 134ed08 (top)
     - both, ``make signoff`` (release 1.3)
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows only
     - +95.0 (top)
     - 0
     - +2.6 (top, FF)
     - 2 (top)
     - 0
     - 292.464 x 275.02 um
   * - R041
     - 134ed08
     - top, ``drc`` at seeds 2 to 12 on release 1.3's layout
     - 420 of 840 windows drawn with R040's (50.0%), 324 of the spine's 360 (90.0%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 292.464 x 275.02 um
   * - R042
     - b7c47a9, bca3c61
     - top, bench on the RTL before and after the segment-interval mend, with probes of the realigner and the reference slots
     - 62-base interval 89.64 -> 80.10 cycles; 75 and 108 bases unchanged (93.01, 126)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R043
     - 19835b5
     - both, ``make top``, the sign-off of each level (first layout of release 1.4)
     - tile SIGNOFF PASS; top SIGNOFF FAIL on IR (VSS 1.961%)
     - +87.7 (top)
     - 0
     - +2.2 (top, FF)
     - 0 (top; 1 after repair)
     - 0
     - 292.464 x 275.02 um
   * - R044
     - abef1a3
     - top, ``make top``, its sign-off and the routed checks (release 1.4)
     - top SIGNOFF OPEN on the two 'tool:' rows only
     - +52.9 (top)
     - 0
     - +2.9 (top, FF)
     - 2 (top)
     - 0
     - 292.464 x 275.02 um
   * - R045
     - abef1a3
     - top, ``drc`` at seeds 2, 3 and 5 to 11 on release 1.4's layout
     - 406 of 840 windows drawn with R044's (48.3%), 323 of the spine's 360 (89.7%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 292.464 x 275.02 um
   * - R046
     - 0819b35, 4dee0e1
     - top, bench cases for the realigner's look-ahead beat; function checks and gatesim
     - ahead_errors in the ends run, fabric reset at seed 2 outside the list; bench 17 of 17, mutants 29 of 30 and 20 of 20, gatesim 26 of 26
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R047
     - 7aec12a
     - top, ``+test=throughput`` (eight 62-base draws and 230-base reads) on release 1.4's RTL and on trial patches in ``runs/r047/``
     - release 1.4 fails: draw 6 at 81.03 (limit 80.5), reads_230 at 100.88 (limit 95.17); ring and 32-word queues pass every 62-base draw (78.91 to 78.99) but not reads_230 (100.83); no trial in the design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R048
     - 2537175
     - top and tile, the interval mend (four slots a group, 32-word write queues, one-cycle diagonal walk steps); sign-off of both levels
     - tile SIGNOFF PASS; top SIGNOFF FAIL on IR (VSS 1.909% at the west end), every other check passing or on its 'tool:' row
     - +80.4 ps
     - 0
     - +2.6 ps
     - 57, then 116 (top)
     - 0
     - 292.464 x 275.02 um
   * - R049
     - 53348cf, 881e7d7
     - top, release 1.5: bump columns 1.5 um east of the centre, rail stacks kept from 20 um out; sign-off and routed checks, hand-off
     - SIGNOFF OPEN on the two 'tool:' rows; VDD 1.24%, VSS 1.814%
     - +67.6 ps
     - 0
     - +2.3 ps
     - 70, then 120
     - 0
     - 292.464 x 275.02 um
   * - R050
     - 53348cf
     - top, ``drc`` at seeds 2, 7, 5 and 3 on release 1.5's layout
     - 358 of 840 windows drawn with R049's (42.6%), 304 of the spine's 360 (84.4%)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 292.464 x 275.02 um
   * - R051
     - cbfcc13, e6ce1b0
     - top and tile, built again from an empty build folder; bench case ``config_change`` with two reads at index_log2 25; sign-off of both levels and routed checks
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the two 'tool:' rows, every figure as in R049, coverage 99.08% and 97.06%
     - +67.6 ps
     - 0
     - +2.3 ps
     - 70, then 120
     - 0
     - 292.464 x 275.02 um
   * - R052
     - 734faa3, ad2d36b, 6f06621
     - top and tile: RTL of the interval mend (slot offer, packed direction words, two query buffers), bench cases ``reads_232`` and ``short_after_long``; tile sign-off, top layout and sign-off
     - tile SIGNOFF PASS; top SIGNOFF FAIL on VSS drop 1.913% and a 64.45 ps clock edge at TT
     - +60.2 ps
     - 0
     - +3.3 ps
     - 32, then 29
     - 0
     - 292.464 x 275.02 um
   * - R053
     - 440a29f, 3965b57
     - top, release 1.6: bump columns 2.75 um east of the centre, one SRAM a clock leaf; sign-off, routed checks, hand-off
     - SIGNOFF OPEN on the two 'tool:' rows; VDD 1.371%, VSS 1.866%
     - +86.4 ps
     - 0
     - +3.2 ps
     - 27, then 23
     - 0
     - 292.464 x 275.02 um
