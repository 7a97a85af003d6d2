Chapala-RCE plan
================

Chapala-RCE is one of the two reference-based read compressors of a
sequencer storage controller. It stores short reads as a reference position
plus edits. Reads arrive on a 64-bit AXI4-Stream and are cut into segments
of up to 108 bases. For each segment the engine finds up to 16 candidate
reference positions through a DRAM index, scores every candidate in a
banded edit-distance array, realigns the best one and emits its position
and edits on a second 64-bit AXI4-Stream. A segment that does not align
well enough leaves as raw bases.

The engine is built in ASAP7 at 1.1 GHz as eight hardened scoring tiles
(``rce_tile``) and a top (``rce_top``) that holds all other logic and the
seven SRAMs. What is seen at the ports is specified in ``interface.rst``.
This document gives the structure, the sizes and margins, the floorplan and
the clocking.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - Stream input
     - top
     - core_clk
     - Accepts ``s_axis`` beats, applies configuration packets, cuts each
       read into segments and writes each segment into the pending SRAM
   * - Minimizer
     - top
     - core_clk
     - Hashes every 15-mer of a segment (one a cycle), keeps the window
       minimizers and selects the four with the lowest hash
   * - Fetch
     - top
     - core_clk, fabric_clk
     - AXI4 read master. Reads an index bucket for each minimizer and a
       reference window for each candidate, splits bursts at 4 KB, realigns
       the windows into the reference SRAMs
   * - Dispatch
     - top
     - core_clk
     - Assigns segments to lane groups and streams query and reference
       bases to the tiles. Its last stage for each tile sits in that tile's
       notch
   * - Scoring tile
     - tile
     - core_clk
     - Four lanes of ``BAND_WIDTH`` cells. Returns the score and end
       diagonal of each candidate
   * - Select
     - top
     - core_clk
     - Picks the best candidate of each segment and applies the threshold
   * - Traceback
     - top
     - core_clk
     - Two lanes of 16 cells that realign the best candidate, write 2-bit
       directions and walk them back into an edit list
   * - Encoder
     - top
     - core_clk
     - Emits position plus edits, or the raw segment, in input order
   * - TAP
     - top
     - tck
     - IEEE 1149.1 controller with BYPASS, IDCODE and the BIST registers
   * - Memory BIST
     - top
     - core_clk
     - March controller for all seven SRAMs at core speed

A segment passes through the units in this order. Each unit hands on to
the next through a valid and ready handshake, so a slow unit stalls the ones
before it and loses nothing.

Throughput
----------

A candidate takes ``2L + B`` cycles in a lane, 248 at ``L`` = 108 and
``B`` = 32. Sixteen candidates every 124 cycles need
16 x 248 / 124 = 32 lanes busy in every cycle, so no lane may idle between
candidates. The lanes run in two lock-step groups of 16: tiles 0 to 3 form
the north group and tiles 4 to 7 the south group. The four lanes of a tile
share the query stream, and the 16 lanes of a group score the 16
candidates of one segment side by side.

Each segment is assigned, when its first index bucket returns, to the group
with the least queued work among the groups with a free reference slot, and
a group starts its next segment in the cycle after the last one ends. The
index reads need no slot, so a segment does not hold one through the index
round trip. Segments are assigned in input order. The interval then
follows the mean of ``(2L + B)/2`` over the segments: with 108-base
segments the groups alternate with starts 124 cycles apart, and at another
band width the interval is ``(216 + B)/2`` cycles.

With mixed lengths, fetch, dispatch and each group's traceback must keep
up wherever a long segment meets a short one. Fetch offers a slot's words
to the next segment 64 cycles before the slot's scoring ends (Fetch).
Dispatch keeps two query buffers, and an engine takes its next launch two
cycles before it is done. A 15-base segment takes 66 cycles, four fewer
than the launch lead of ``B + 34``, so the segment after it must launch on
the other engine two cycles before that engine's last base. A traceback
pass never waits for the walk of the segment before it (Traceback). Reads
cut into 108, 62 and 62 bases come 95.16 cycles apart, against a mean of
95.33 over the records measured, those cut into 108, 61 and 61 come 94.74
against 94.67, and reads of 108 and 15 bases in turn come 79.45 against
79.33 (79.5 over whole pairs), all by ``make throughput`` in run R052.

The band width is 36, the value of the accepted range whose tile comes
nearest the planned size (run R001), so a candidate takes 252 cycles and a
segment 126.

The read cut keeps segments long. While more than 216 bases remain, the
input unit cuts 108 bases. It splits a remainder of 109 to 216 bases into
two nearly equal halves, and a remainder of 108 or less is one segment. The
read length comes in the read's header beat, so the unit knows the
remainder at every cut and needs no buffer beyond one segment.

Fetch
-----

The fetch unit reads 4 index beats and at most 16 x 4 window beats for each
segment, since 139 bases from an arbitrary start span at most four 64-base
beats. That is 68 beats per 124 core cycles (112.7 ns), or 90 fabric cycles,
so the R channel is at most 76% busy. All reads use one ID, so data returns
in order.

Each burst holds a credit from its AR push to its last R beat popped on the
core side. With a read latency of 64 fabric cycles plus about 6 cycles of
crossing and pin registers, one segment's 20 bursts hold about 1,450
credit-cycles, which 16 credits would serve only in 90.5 fabric cycles,
above the 90 available. The unit therefore allows 32 outstanding bursts. A
window that would cross a 4 KB boundary is read as two bursts, and both
hold a credit. Below about 56 bases per segment the 32 outstanding bursts
over the read latency, not the lanes, set the rate, at about 71 to 73
cycles a segment (whole reads of 40 to 54 bases).

Windows are realigned on the way in. A window needs ``ceil((L + B -
1)/32)`` 64-bit words, three up to 61 bases a segment, four up to 93 and
five above (160 bases, for the ``L + B - 1`` = 143 needed at 108 bases),
and the realigner writes only the words up to the one that holds the last
valid base, at most one a cycle. Each group has its own reference SRAM of
256 words, laid out as 16 rows of 16 words, a row for each candidate. A
segment's slot is a run of as many words as its windows need, at the same
place in every row. The runs follow each other round the rows, and slots
are freed in assignment order, so the words in use form one run. A group
has four slot records, so it holds four segments of up to 93 bases (16
words) or three of 94 to 108 (15). A slot is freed when traceback accepts
the segment's best candidate. Its reads of the best window, five words
round the row, outrank the window writes on the port and hold it from that
cycle until the last word is granted, so the next segment's writes cannot
reach the slot before then. A slot is held from its assignment through the
fill, about 224 cycles at 62 bases and 230 at 108, the dispatch's launch,
``B + 34`` cycles ahead of the lanes' cycle 0, and scoring, together ``2L +
106`` cycles, and the select, 27 cycles: about 480 cycles at 62 bases,
against the 4 x 160 cycles that four slots give a group at ``(2L + B)/2``
(run R047). Each SRAM sees 80 writes and 85 reads per 252 cycles at 108
bases, 66% of its port, and 64 writes and 69 reads per 186 cycles at 75
bases, 72%.

Reads cut into 108, 62 and 62 bases need 5 + 4 + 4 words, so a group holds
only three of their slots, and each would be held about 590 cycles against
the 572 that three segments give the group. Dispatch therefore reports a
segment whose scoring ends in 64 cycles, and fetch counts that slot's words
as room for the next assignment, which still needs a free slot record,
because a record is held until its release. The new segment's window reads
then overlap the end of the scoring, the select and traceback's read of the
best window. Window bursts are issued in assignment order, and the
realigner holds the new slot's writes until every word of it has been
freed. Traceback accepts a best candidate while its pass works on the
segment before, because the load holds one segment of its own, so the
release follows the select. At a read latency of 64 fabric cycles the first
write then comes after the release, and no write waited in the cases of
``make throughput`` (run R052). At lower latencies, or when a slow walk
keeps the load full, the writes wait in the group's queue and then hold the
read channel, which delays later segments but loses nothing: at a read
latency of 4 every case of ``make throughput`` still passes.

Dispatch reads take a group's port in every other cycle for 32 cycles at a
time. A segment of 62 bases needs 16 four-word windows, 64 words, in its
80 cycles, so the realigner must write about 0.8 words a cycle. It writes
at most one a cycle, and takes the first beat of a window whose first word
spans two beats while the window before writes its last words, so that
windows follow without a gap. Each group's write queue holds 32 words, so
that the realigner runs on through two dispatch bursts, 16 reads each, in
one segment's fill, and into the other group's segment while this one
drains. A queue of 16 words fills at 62 bases, and the realigner then
sets the rate (run R047). Eight draws of 62-base segments come 79.47 to
79.78 cycles apart (run R048).

Scoring tile
------------

A lane computes the banded edit distance of ``interface.rst`` with one cell
for each diagonal. Cell ``d`` computes ``D[i][i+d]`` in cycle ``2i + d``
after the candidate's row-0 element, so one anti-diagonal is finished in
every cycle and each cell works in every other cycle. The query enters at
cell 0 and moves up one cell a cycle. Reference bases enter at cell
``B - 1`` and move down. Because the next candidate's first reference bases
must enter while the current candidate still runs, each lane has two
reference chains, used by alternate candidates and fed in opposite cycle
parities, so that candidates follow back to back. A minimum chain travels
with the query and collects ``D[L][L+d]`` as the last query base passes
each cell.

Each cell holds a mismatch add, the +1 increments, a three-way minimum with
saturation and the chain select, all in one cycle because of the
anti-diagonal dependence. There are ``4 x BAND_WIDTH`` cells, 128 at
``B`` = 32. The budget for that cycle is

.. code-block:: text

   909 ps period
   - 27 ps setup uncertainty
   - 93 ps LVT scan flop clock to Q at SS with a score bit's load
   - 24 ps setup
   - 15 ps skew
   = 750 ps, or 714 ps after the 5% late derate

A first count with LVT gates at SS gives about 490 ps for the recursion.
Flops stay out of SLVT, which is kept for the recursion within the 25% cap.
Every tile port is registered right at the pin on both sides, and the
partition budget is 60% of the period outside the tile and 40% inside.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - Core clock, and the core reset already synchronized by the top
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - Scan, 12 chains of at most 400 flops
   * - ``disp_qvalid``, ``disp_start``, ``disp_last``, ``disp_chain``,
       ``disp_qbase[1:0]``
     - in
     - Query element of the shared query stream
   * - ``disp_lane_en[3:0]``
     - in
     - Lanes that score the candidate, with ``disp_start``
   * - ``disp_rbase[7:0]``, ``disp_rvalid[3:0]``
     - in
     - One reference base and its valid bit for each lane
   * - ``res_valid[3:0]``, ``res_score[31:0]``, ``res_end[23:0]``
     - out
     - Each lane's result: valid, score and end diagonal

The port timing is counted from the cycle in which ``disp_start`` is
presented. Query element ``k`` (``k`` = 0 to ``L``) is presented in cycle
``2k``. Element 0 is the row-0 element and element ``k`` carries query base
``k - 1``. Reference base ``n`` of a lane is presented in cycle
``2n + 3 - B`` on chain 0 and ``2n + 2 - B`` on chain 1.

``disp_qvalid`` marks each query element. ``disp_start`` comes with element
0 and ``disp_last`` with element ``L``. ``disp_chain``, with every element,
names the candidate's reference chain, which alternates between a lane's
candidates. ``disp_lane_en`` is read with ``disp_start``. A start may fall in
either cycle parity. Each result is one ``res_valid`` cycle, in candidate
order for each lane.

Traceback
---------

Each group has its own traceback lane. A forward pass takes ``2L + 16`` =
232 cycles, one for each anti-diagonal. Cell ``e`` of the 16 works only in
cycles of the parity of ``e``, so the pass writes the even cells of cycle
``2p`` and the odd cells of cycle ``2p + 1`` as one 32-bit word ``p`` (16
cells x 2 bits). A segment then takes ``L + 8`` words, at most 116, and
each SRAM of the lane's pair holds two segments, one in each half of 128
words. The passes take the two SRAMs in turn, and a free half of the one
they take, and the pass writes in every other cycle. The walk reads the
words in the other cycles, and in every cycle while the pass works in the
other SRAM.

The traceback band is centred on the end diagonal of the best candidate,
and it can miss the scoring lane's path when the net insertion or deletion
exceeds 8 bases. The encoder therefore applies the score threshold to the
traceback score and emits the raw segment when it fails. It merges the two groups' records back into
input order.

Word ``p`` holds the cell of diagonal ``e`` in row ``p - floor(e/2)``, so
every step of the walk stays in its word or moves to the one below. A word
is decoded three cycles after its read, because read data goes straight
into a register, so the walk reads up to four words ahead, one a cycle, and
takes one step a cycle in every direction. The walk holds the next scored
segment in a register of its own, so the pass of a segment starts while the
walk of the segment before the last one is still running. With reads of 108
and 15 bases in turn, a lane's passes and their five-cycle minimum searches
take 288 of every 318 cycles. A path with many indels takes longer and
stalls the group's next traceback, which lowers throughput but loses
nothing: reads with about 54 edits a path come 126.03 cycles apart (run
R052).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Place
   * - Pending segments
     - fakeram7_64x256
     - 1
     - 64 x 256
     - 33.25 x 46.80
     - spine, west
   * - Reference windows
     - fakeram_256x64
     - 2
     - 256 x 64
     - 16.72 x 42.00
     - spine, centre
   * - Traceback directions
     - fakeram7_256x32
     - 4
     - 256 x 32
     - 8.36 x 42.00
     - spine, east

All are single-port with a one-cycle read. Pins are on the left edge on M4,
and supply stripes run on M4. Reference SRAM 0 and traceback SRAMs 0 and 1
serve the north group, the others the south group. Their Liberty is typical
only, so they carry a 10% derate, and every figure that rests on them is an
estimate. Read data (218 ps after the clock) goes straight into a register.
Each macro sits behind a wrapper that holds the BIST multiplexer and
compare. The project writes its own behavioural models, because the kit
ships only an empty stub for fakeram7_64x256. The models can plant a
dynamic read-destructive fault at one word from a plusarg.

Floorplan
---------

.. code-block:: text

                  north edge: TAP, AXI4 master, clocks and resets
     +----------+--+----------+--+----------+--+----------+
     |  tile 0  |  |  tile 1  |  |  tile 2  |  |  tile 3  |   R0, 80 um
     +--+       |  +--+       |  +--+       |  +--+       |
   W |N |_______|__|N |_______|__|N |_______|__|N |_______|
   s | input, minimizer, pending | fetch, ref SRAMs, select | traceback, SRAMs, encoder | E m_axis
   _ |N |~~~~~~~|~~|N |~~~~~~~|~~|N |~~~~~~~|~~|N |~~~~~~~~
   a +--+       |  +--+       |  +--+       |  +--+       |
   x |  tile 4  |  |  tile 5  |  |  tile 6  |  |  tile 7  |   MX, 80 um
     +----------+--+----------+--+----------+--+----------+
                  south edge: scan ports, scan_en, test_mode

A tile is 80 um tall, two bump pitches. Utilization is the standard-cell
area with taps (fill and decap excluded) over the L-shaped core of the
routed tile, ``80 W - (W/4) x 20 = 75 W`` um2, and its target is 58%. The
width ``W`` follows from the scan-swapped netlist with taps plus a reserve
for repair and the clock tree, and is corrected after the first routed
tile. Placement repair took about 2% in the first placed tile, so the
reserve is 10%, which leaves the planned 8% for the clock tree and later
repair. At a band width of 36 this gives ``W`` = 72.144 um (run R003), not
the 110 um first estimated, because the tile has about 18,000 cells, not
28,000. The notch (N) is ``W/4`` by 20 um at the tile's spine-side
west corner. It holds the top's dispatch stage for that tile, and all tile
pins lie on the remaining ``3W/4`` of the spine edge. The south row is the
north row mirrored about the x axis.

Channels between tiles are 8.2 um (10 um at most). The spine was planned
60 um tall, the 46.8 um SRAM plus a pin-access channel, for a top of about
18,000 cells. The floorplan script sizes it from the netlist at 58% row
use, and stops at the die area goal of 80,500 um2. The top's 105,711
cells ask for 139.86 um, so the spine is 115.02 um with its rows 71.7%
used, and the die is 292.464 by 275.02 um (run R053). The clock tree,
repair and hold buffers add about 10 points of use after placement. At
65% (a 96.1 um spine, run R007) global routing left 2,671 gcell edges over
the derated capacity around the reference SRAMs. With the denser rows it
now leaves 27, none over the free tracks, and detailed routing is clean
(run R053). SRAMs are spread along the spine in data-flow order
so that no 80 um bump column pair feeds more than two of them: the pending
SRAM in the west, one reference SRAM on each side of the centre, and each
traceback pair beside its lane. SRAMs stay R0 or MY, with their pins facing
the logic that they serve. Tiles route M1 to M6, the top routes M1 to M7
(M7 over the tiles), and M8 and M9 carry power only.

The tile abstract describes the L shape with OVERLAP obstructions, so that
the placer and legalizer accept the top's cells in the notch. ASAP7's
technology LEF has no OVERLAP layer, so the flow adds it in a run-time copy
outside the repository.

Power grid and IR drop
----------------------

Bumps are M9 pads at a 40 um pitch. Columns alternate between VDD and VSS,
so each M9 strap lies under pads of one net, and both tile rows, mirrored or
not, see the same nets. The bump grid is symmetric about the die's
horizontal centre line. The top runs 12 um M9 straps centred under the
16 um bumps of each column, M8 straps across them and M7 straps over the
tiles and the spine, with M5 and M6 macro grids over the SRAMs' M4 stripes.
The sign-off feeds each bump at 15 points over the area where the pad
covers its strap. A tile has M1 and M2 rails and
M3, M5 and M6 straps, with its supply pins on M6. Strap pitch and width
follow from the drop budget, sized for the tile placement with the fewest
bumps over it and for the SRAMs.

The limit is 3% per rail at 1.25 times peak power, which is 2.4% at the
peak workload's power, where the sign-off measures. It is shared as 0.5%
inside a tile, fed from its own pins, and 1.9% at the top, from the bumps to
the tile pins and the top's cells. The top has M8 and M9 to itself, so it
takes the larger share. The project's own script adds the worst top drop at
a tile's pins to the tile's own drop for each of the eight placements, the
mirrored ones included.

The peak load is the bench run ``+test=peak``. It sends 160 reads of 108
bases, each taken at its own random place in the reference, so no two reads
share bases. Every segment has 16 candidates, 15 of them at random places,
and every segment aligns, so each group's traceback lane realigns one
segment every 252 cycles and the SRAMs see the traffic of the throughput
section. The sign-off takes the activity between the headers of records 20
and 140, which the bench prints as ``peak_from_ns`` and ``peak_to_ns``. In
that span the bench counts the candidate windows read and turns them into
the share of cycles in which the 32 lanes are scoring, and the run fails
below 95%. The tile is tested where it stands in the top's bench, so its
power is that of ``u_tile0`` over the same span. Reads that have no place
in the reference, sent with the threshold at 255 so that they go through
traceback, do not keep the lanes busy. Their paths hold about 54 edits
each, and a segment takes 126.03 cycles (run R052).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.909 ns
     - 27 / 8 ps
     - everything not listed below
   * - ``fabric_clk``
     - ``fabric_clk``
     - 1.25 ns
     - 38 / 8 ps
     - AXI4 master side
   * - ``tck``
     - ``tck``
     - 40 ns
     - 38 / 8 ps
     - TAP

The three clocks are asynchronous. The core and fabric domains meet in two
asynchronous FIFOs with Gray pointers (AR requests out, R data in) and in
reset handshakes in both directions. TCK meets the core through a
synchronized BIST run level and synchronized status levels. Synchronizers,
clock gates and SRAMs are instantiated only through wrappers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held values
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST idle
     - as in the table above
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``core_clk`` and ``fabric_clk`` at 100 MHz, ``tck`` at 25 MHz
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST owns the SRAM ports
     - as in ``func``

Resets
------

Resets are ``core_rst_n``, ``fabric_rst_n`` and ``trst_n``, active low. Each
is asserted asynchronously, and the clocks run while it is held.
``core_rst_n`` and ``fabric_rst_n`` are released synchronously in the domain
that they clear. ``trst_n`` clears the TAP's flops directly and is released
asynchronously, as IEEE 1149.1 assumes, so that TMS counts from the first
rising edge of ``tck``: with TMS held at 1 during the release, every TAP
flop's next value is its reset value. ASAP7's scan flops have no reset pin,
so flops reset through D, and only the reset synchronizers and the TAP's
flops clear asynchronously. A reset synchronizer's output, asserted asynchronously,
forces the handshake outputs (``s_axis_tready``, ``m_axis_tvalid``,
``m_axi_arvalid``, ``m_axi_rready``) inactive at once, so no port accepts a
transfer while the logic behind it is in reset. Only these four output
gates take that level. The logic itself, the registers and clock gates that
a handshake writes included, takes the ungated handshakes and a further
synchronized copy of the reset, so that every flop of a domain sees the
reset in the same cycle, on assertion and on release.

The two domains never reset each other directly. When one resets alone, the
other learns it through a synchronized level, stops using the FIFOs,
clears its own halves and acknowledges, and the two restart together once
both sides are out of reset.

- A core reset alone clears every segment in flight. The fabric side stops
  issuing and drains the beats still owed, counted by a register that only
  the fabric reset clears, before it accepts new requests.
- A fabric reset alone drops the reads in flight. The fetch unit issues
  them again once the synchronized fabric-ready level returns, so no segment
  is lost. The integrator must flush this master's reads from the
  interconnect before releasing the fabric reset, since otherwise the old
  data would be taken for the answers to the reissued reads.
- A TAP reset alone stops a BIST run and returns the SRAMs to function.

The minimum lengths of ``interface.rst`` cover the reset synchronizers
(three cycles), the handshake with the other domain (about eight of its
cycles) and the release, with margin.

Test
----

Every flop is on a scan chain except the TAP's and the reset
synchronizers', which clear asynchronously and are bypassed in test mode.
Chains hold at most 400 flops, stay within one clock domain and never end on
a synchronizer's first stage. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. A
tile's 12 chains come out on its spine edge and go straight to top ports.
The top has 100 core chains and 8 fabric chains of its own, sized for its
38,745 core flops at most 400 to a chain (388 in run R052), so the block
has 204 scan inputs and outputs. Clock gates are ASAP7 ICGs whose test
enable is ``scan_en``. The chip's pad ring holds the boundary-scan register, so the
block has none.

Memory BIST runs the March sequence of ``interface.rst`` on all seven SRAMs
in parallel at core speed. Each write is followed by reads of the same word
on four consecutive cycles, for both data values, in both address orders,
with solid and checkerboard backgrounds. This is the test for a dynamic
read-destructive fault described in "A New Built-In Current Sensor Scheme
to Detect Dynamic Faults in Nano-Scale SRAMs" (section II.A, Fault Model
Adopted) and in "Comparing different solutions for testing resistive
defects in low-power SRAMs" (section IV.B, the March RAW test).

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. Each
stream and AXI port is registered at the pin, so the paths inside the block
are a pin, a buffer and a flop.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside (period - outside - uncertainty)
   * - ``s_axis`` inputs, ``m_axis_tready``
     - 480 ps
     - 402 ps
   * - ``m_axis`` outputs, ``s_axis_tready``
     - 455 ps
     - 427 ps
   * - AXI4 master
     - 625 ps
     - 587 ps
   * - Tile inputs and outputs (inside the tile)
     - 545 ps (60%)
     - 337 ps (40% less uncertainty)

Repair margins
~~~~~~~~~~~~~~

Each level is repaired after the clock tree and on the global routes, and
once more after detailed routing in its ECO stage (``7_1_eco``), on the
extracted wires at both corners. The margins are in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, before routing
     - Hold, before routing
     - Setup, ECO
     - Hold, ECO
   * - Tile
     - 0
     - 10
     - 0
     - 10
   * - Top
     - 10
     - 3
     - 0
     - 5

The ECO stage times setup on the final wires, which the sign-off read
better still (by 74 ps on the tile in run R006 and by 5 ps on the top in
run R010), so it keeps no setup margin.

The tile's sign-off matched its hold of 10 ps within 0.1 ps. The margin is
kept because hold inside a block can read 4 to 6 ps worse in the top's flat
timing than in the block alone.

At the top, the ends that the flow held at 3.0 ps in run R010 read 0.5 ps
in the sign-off at FF. With the ECO's 5 ps the same layout read 1.9 ps, so
the sign-off reads up to 3.1 ps less than the flow there. The 2 ps more
took 5,402 hold buffers in the ECO, against 3,193 at 3 ps, and 1.0% more
cell area.
