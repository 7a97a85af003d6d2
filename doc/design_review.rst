Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through it step by step. Each
fault below was shown with a failing case, and the plan was changed.
Rows R2 to R5 come from the same review of later changes to the plan, the
R4 rows from the change of the reference slots, the write queues and the
traceback walk in run R048, and the R5 rows from the early offer of a
slot's words, the packed direction words and the dispatch's two query
buffers in run R052. The
last column names the bench run (``+test=NAME`` of the top bench), the case
folder under ``tests/cases`` or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A window whose first beat is one of the last three 16-byte beats of
       a 4 KB page is one INCR burst across the page boundary, which AXI4
       forbids
     - high
     - Such a window is read as two bursts, both counted as outstanding,
       and joined in the realigner
     - ``+test=ends`` (case ``page_ends``); the bench's AXI slave asserts
       that no burst crosses 4 KB in every run
   * - DR-2
     - 16 outstanding bursts hold 1,448 credit-cycles per segment at a
       64-cycle read latency, which needs 90.5 fabric cycles against 90
     - medium
     - 32 outstanding bursts, counted on the core side
     - ``+test=workload`` at a read latency of 64 fabric cycles prints
       ``segment_cycles``
   * - DR-3
     - A 150-base read cut greedily gives 108 + 42 bases, and fixed
       alternating groups leave one group idle half the time
     - medium
     - Near-equal cut, group chosen by least queued work, a group starts as
       soon as it is free
     - ``+test=mixed`` (case ``mixed_lengths``)
   * - DR-4
     - A core reset alone left the fabric half of the AR FIFO non-empty and
       stale R beats were read as new data; a fabric reset cleared a Gray
       pointer in one step
     - high
     - Either reset clears both FIFO halves through a handshake; the fabric
       side drains the beats still owed; the core issues only after a
       synchronized fabric-ready
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=all_resets``
   * - DR-5
     - Windows ran past the reference ends, positions below the band offset
       underflowed, and error responses were scored as bases
     - high
     - The configuration carries the reference length, windows are
       clamped, bases outside never match, an error response empties its
       slot or bucket
     - ``+test=ends`` (case ``ref_ends_errors``)
   * - DR-6
     - With band 32 and threshold 16, a 12-base deletion near base 60 passes
       scoring, but the 16-wide traceback band cannot follow it, and the
       record with about 45 mismatches was emitted with a flag
     - medium
     - The encoder applies the threshold to the traceback score and emits
       the raw segment (kind 3) when it fails
     - ``+test=indel`` (case ``indel_edge``)
   * - DR-7
     - A core reset 0.3 ns after an edge with ``s_axis_tvalid`` high left
       ``s_axis_tready`` at 1 for the next edge, because scan flops have no
       reset pin
     - medium
     - Flops reset through D; the handshake outputs are forced inactive by
       the asynchronously asserted reset
     - ``+test=core_reset`` and ``+test=fabric_reset`` check the handshake
       outputs in the cycle after assertion and access the port in the
       first cycle after release
   * - DR-8
     - Checkerboard bumps put VDD and VSS pads over one M9 strap
     - high
     - Bumps alternate by column
     - Top power grid script (run R004); the top's routing and LVS checks
       have not run yet
   * - DR-9
     - The top's IR share was exceeded at the tiles with the fewest bumps
       and at four packed 256x32 SRAMs
     - high
     - Shares of 0.5% tile and 1.9% top; straps sized for the sparsest
       tile; SRAMs spread so that no bump column pair feeds more than two
     - Tile sign-off IR of 0.137% (run R006); the top's own IR estimate of
       0.95% and the per-placement script, 0.91% at worst (run R004); the
       top's sign-off IR has not run yet
   * - DR-10
     - Tile width sized before scan, taps and the clock tree gave 66 to 76%
       utilization on the routed tile
     - medium
     - Utilization defined on the routed tile; width sized from the
       scan-swapped netlist with taps plus 8%
     - Tile floorplan script prints the derivation; the project's
       utilization check on the routed tile, 54.1% (run R006)
   * - DR-11
     - The cell budget used light-load SLVT flop figures
     - low
     - Budget with LVT scan flop figures; flops stay out of SLVT
     - Placed tile at SS, +95.3 ps (run R003); signed-off tile, +174.5 ps
       (run R006)
   * - R2-1
     - After a fabric reset alone, the memory still returns the rest of the
       first set of reads, and fetch takes them for the answers to the
       reissued reads, shifting every later window
     - high
     - The fabric reset may be released only after this master's reads
       have been flushed from the interconnect (``interface.rst``,
       Resets); the bench's slave flushes at the reset and asserts that no
       R beat arrives without an outstanding read
     - ``+test=fabric_reset``; the slave's assertion in every run
   * - R2-2
     - A core reset alone, a few picoseconds before a fabric edge, reaches
       the fabric-side FIFO flops through an asynchronously cleared
       synchronizer, so some flops sample it and others do not
     - high
     - Inside the logic each reset level is synchronized on assertion and
       release; only the four port handshake outputs use the
       asynchronously asserted level, and the registers and clock gates
       behind them take the ungated handshakes; the surviving side stops,
       clears its halves and acknowledges
     - ``+test=all_resets`` and ``+test=core_reset``; the crossings check
       of the sign-off
   * - R2-3
     - Cutting a read into near-equal segments needs its length before the
       read ends, so a long read filled any buffer and hung the engine
     - high
     - The read's header beat carries its length, and the cut is 108 bases
       while more than 216 remain, then two near-equal halves
     - ``+test=mixed`` (reads up to 400 bases) and the reference model
   * - R3-1
     - The routed tile used 54.1% of its L shape against the 58% target,
       and the floorplan check passed it, since it held 58% only as a
       ceiling
     - medium
     - The width takes back only the growth that routing showed (2.67%),
       on a 0.432 um grid, so the tile is 66.96 um wide; M6 straps every
       5.4 um give half their tracks to the lanes; the check holds a routed
       tile between 57.5% and 58.5%
     - Run R012 (58.16% routed, IR 0.169% of the 0.5% share); the check
       fails the R008 tile at 54.08%; sign-off run R016
   * - R3-2
     - The spine's east end lay 56 um from the last VDD bump column and
       carried the top's worst VDD drop
     - medium
     - The die follows the tile (292.464 um), and its seven centred bump
       columns put VDD at both ends; the spine is sized from the netlist at
       58% row use and stops at the die area goal of 80,500 um2
     - Run R017 measured VDD 1.91% and VSS 3.30%. The cause was the
       rails: pieces beside the SRAMs and at the die's ends were fed from
       one end only (run R018). Every rail piece now keeps its end stacks,
       the die's ends keep every stack, and the bump columns stood 5.5 um
       east of the centre: VDD 1.32%, VSS 1.73% (runs R018, R019), and
       at most 1.56% at any tile placement at 1.25 times peak power. With
       the four-cut stacks of R024, VDD 1.27% and VSS 1.89% (run R026)
   * - R3-3
     - Global routing left gcell edges over the derated capacity, in
       columns under the M7 straps where the candidate table is densest
     - medium
     - The rails' via stacks to the M7 straps are thinned to one in three;
       the overflow fell from 359 to 69 edges, none short of tracks. The
       stacks that the IR drop then needed brought it to 286 (R019). The
       AXI4 master's pins then moved from the centre channel to the one
       east of it, since the 128 read data bits ran past tile 2's notch
       and pins, and the stacks narrowed to four cuts: 23 edges (R024).
       Nine more trials (placement aimed at 0.9 of route capacity,
       straps on the router's gcells, thinner SRAM straps, a second
       seed) gave 2 to 40 edges, none zero (R029). Narrower M7 straps
       and hold repair with the kit's delay cells, alone and with that
       placement aim, gave 15 to 38 (R031). Traced with the router on
       release 1.1's tree (R032): the small clock trees behind the clock
       gates took double spacing among the candidate table (23 to 10
       without it on the same placement), all of the top's own scan pins
       stood in the centre channel with wires along the spine's south edge
       to every column (to 5), and the rows along the tiles' pin edges and
       the corner of the reference SRAMs were the places left. With bands
       of lower cell density there: 2 edges, each by one track, none short
       of free tracks (R033). Both lie under VSS straps at rail stacks,
       whose pads take seven M3 and five M5 tracks: with two-cut stacks
       global routing left none (R035, R036), but the VSS drop rose over
       its share at the die's east end (1.944%, R036), and with four cuts
       kept there 2 edges came back (R037); release 1.2's grid stands
     - Open, 2 edges: runs R014, R018, R019, R024, R026, R029, R031,
       R032, R033, R035 to R037; ``signoff/pending``
   * - R3-4
     - The flow had no ECO stage for the last fixes on the routed database
     - medium
     - Stage 7_1_eco of each level repairs hold, setup and limits on the
       extracted wires, routes the changes and fails on router markers
     - ``make eco-tile``, ``make eco-top``; run R017
   * - R3-5
     - The top's hold at FF was +0.5 ps, the thinnest figure of the design
     - medium
     - The ECO aims hold 5 ps past 0, and puts a buffer before each scan
       input that repair leaves under the margin
     - Runs R017, R019, R026 and R033: the sign-off reads +1.8, +1.5,
       +2.5 and +2.5 ps at FF (flow +5.0 ps); met, and still the thinnest
       figure
   * - R3-6
     - The input port's PEEK-decode mutant was argued, not shown, to be
       unobservable at the ports
     - low
     - A differential bench and the equivalence checker under the
       interface's input rules; the result stands in ``runs/``
     - Run R015: equal at ``rce_input``'s ports by k-induction; the
       sign-off still counts it as a survivor
   * - R3-7
     - The sign-off's DRC drew 173 of the top's 864 windows a run
     - low
     - The drc check is run again on the final layout with other seeds
     - Open: seeds 2, 3 and 4 beside R019's draw, 0 judged markers in
       each; 336 of 840 windows drawn (40.0%, run R021). On the release
       1.1 layout, seeds 2 to 11 beside R026's draw: 411 of 840 (48.9%,
       runs R028 and R030), 0 judged markers; seeds 12 to 24: 476 of
       840 (56.7%, run R031), 91% of the spine's rows and 31% of the
       tiles' rows; the tile's own draws at seeds 2 to 9 cover every
       window that holds its layout (54 of 56), 0 judged markers; on the release 1.2 layout, seeds 2 to 12 beside R033's draw: 421
       of 840 (50.1%, runs R033 and R038), 325 of the spine's 360
       (90.3%), 0 judged markers; on the release 1.5 layout, seeds 2, 7,
       5 and 3 beside R049's draw: 358 of 840 (42.6%, run R050), 304 of
       the spine's 360 (84.4%), 0 judged markers
   * - R4-1
     - With a fourth reference slot a group, 32-word write queues and their
       descriptors, the top's cells ask for a 134.46 um spine at 58% row
       use. The die goal of 80,500 um2 holds the spine at 115.02 um, so its
       rows are 68.6% used, past the 65% at which run R007 overflowed
       2,671 gcell edges
     - high
     - The die goal stands and the row use rises. Placement raises its
       own target density to fit, and the flow's global and detailed
       routing judge the result
     - Runs R048 and R049: 57 and 70 gcell edges over the derated
       capacity after global routing (2 in R044), none over the free
       tracks, and detailed routing clean; listed in ``signoff/pending``
   * - R4-2
     - A group's forward pass of a short segment waits for the walk of the
       long segment before it, because the direction SRAM pair allows one
       walk and one forward pass at a time. Reads of 108 and 15 bases in
       turn need about 353 traceback cycles for each pair of segments
       against 318 for the lanes
     - medium
     - Run R052, with the seven SRAMs kept: each direction word holds two
       cycles of the pass, so each SRAM holds two segments, the pass writes
       in every other cycle and the walk's reads give way to it, and the
       walk holds the next segment in a register of its own
     - ``+test=throughput`` (case ``short_after_long``, 300 reads): 79.45
       cycles against a limit of 79.83, 88.12 before (run R052)
   * - R4-3
     - About 4,300 more flops raise the top's power, and its VSS drop had
       0.10 mV of margin (run R044)
     - medium
     - The sign-off's IR check judges the new layout
     - Run R048 failed it, VSS 1.909% at the spine's west end. With the
       bump columns 4 um further west and every rail stack kept from 20 um
       beyond a net's outermost column, VSS 1.814% and VDD 1.24% (run
       R049)
   * - R4-4
     - The plan cited a run that had no record, kept a traceback interval
       of two-cycle walk steps, and the interface said that words past a
       slot's run belong to the next slot, where with runs of 2 words they
       can lie in the slot after it or in free words
     - low
     - The run record, the plan's power text and the interface's hazard
       row were corrected
     - Run R048's record
   * - R5-1
     - A slot offered to the next segment 64 cycles before its scoring
       ends is freed only when traceback accepts its best candidate. If
       the load still holds a segment then, because a slow walk holds the
       pass, the new segment's window data waits in the group's 32-word
       write queue and then stops the read channel for both groups
     - medium
     - None in the design: a wait delays later segments and loses
       nothing. The load holds one segment of its own, so in the bench's
       mixes the accept follows the select, and the plan states the case
     - ``make throughput`` (``+test=throughput``): no write waits at a
       read latency of 64, and every case passes at a latency of 4;
       ``+test=long_traceback`` at 126.03 (run R052)
   * - R5-2
     - The plan gave 79.33 as the mean for reads of 108 and 15 bases in
       turn, where whole pairs give 79.5, and figures below the mean of
       whole read patterns (95.16 against 95.33) need the measured window
       to be named
     - low
     - The plan gives the mean over the records measured and over whole
       pairs. The bench's limit is the mean over the records measured plus
       0.5 cycle
     - ``make throughput`` (run R052)
   * - R5-3
     - An early offer gives a group room in its words but not a slot
       record, and a record reused before traceback reads the best window
       would move that read
     - low
     - The plan states that an early offer needs a free record, which is
       held until the slot's release
     - ``make throughput``, case ``short_after_long`` (four records of 5
       + 3 + 5 + 3 words), and the sign-off's 12 bench runs (run R052)
   * - R5-4
     - The plan gave a lane's passes 288 of every 318 cycles for reads of
       108 and 15 bases, where the passes alone take 278, and the slot hold
       ``2L + 105`` cycles for the launch lead and scoring, which are ``2L
       + 106``
     - low
     - The plan counts the five-cycle minimum searches with the passes,
       and gives ``2L + 106``
     - Run R052's record
