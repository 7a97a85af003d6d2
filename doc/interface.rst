Chapala-RCE interface
=====================

Chapala-RCE takes reads on an AXI4-Stream input, looks up candidate
reference positions through an AXI4 read master, scores every candidate in
the tile array, realigns the best one and emits a record for each segment on
an AXI4-Stream output. This document gives everything that is seen at the
ports and in the registers, in enough detail to build a reference model and
a testbench from it. The plan (``plan.rst``) explains how the design does it.

Bases and numbers
-----------------

A base is 2 bits: A = 0, C = 1, G = 2, T = 3. Wherever bases are packed into
a word, base ``k`` of the word sits in bits ``[2k+1:2k]``. All multi-byte
fields are little-endian, and a field ``[h:l]`` of a beat is an unsigned
integer unless the table says otherwise.

Top ports
---------

All stream and AXI ports are registered at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     -
     - AXI4 master clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - async
     - Fabric reset, active low
   * - ``s_axis_tdata[63:0]``, ``s_axis_tkeep[7:0]``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - core_clk
     - Input stream: configuration packets and reads
   * - ``s_axis_tready``
     - out
     - core_clk
     - Input stream ready
   * - ``m_axis_tdata[63:0]``, ``m_axis_tkeep[7:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - out
     - core_clk
     - Output stream: one record for each segment
   * - ``m_axis_tready``
     - in
     - core_clk
     - Output stream ready
   * - ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arvalid``
     - out
     - fabric_clk
     - Read address channel
   * - ``m_axi_arready``
     - in
     - fabric_clk
     - Read address ready
   * - ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``,
       ``m_axi_rvalid``
     - in
     - fabric_clk
     - Read data channel
   * - ``m_axi_rready``
     - out
     - fabric_clk
     - Read data ready
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - IEEE 1149.1 test access port, 25 MHz
   * - ``tdo``
     - out
     - tck
     - Test data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode; both 0 in function
   * - ``scan_in[195:0]``, ``scan_out[195:0]``
     - in, out
     - core_clk
     - Scan chains of the core domain (96 from the tiles, 100 of the top's own)
   * - ``scan_in[203:196]``, ``scan_out[203:196]``
     - in, out
     - fabric_clk
     - Scan chains of the fabric domain (8 of the top's own)

The AXI4 master has no ID, size, burst, cache or protection signals. Every
read is an INCR burst of 16-byte beats (ARSIZE is the bus width) with one
implicit ID, so data returns in request order. ``m_axi_arlen`` is 0 to 3.

Input stream
------------

A packet is one or more beats ended by ``s_axis_tlast``. ``s_axis_tuser`` on
its first beat selects the kind: 1 for a configuration packet, 0 for a read.
``s_axis_tuser`` on later beats is ignored. ``s_axis_tkeep`` is read only on
read data beats. Bits that no table names are ignored, and so are bases past
the read length.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has two beats. Beats after the second are ignored up
to ``tlast``. A packet that ends after one beat is dropped and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Reset value
     - Meaning
   * - 0
     - [7:0]
     - ``window``
     - 8
     - Minimizer window in k-mers. 0 is taken as 1, values over 15 as 15
   * - 0
     - [15:8]
     - ``band_offset``
     - 16
     - Bases between the seed's diagonal and the band's first diagonal
   * - 0
     - [23:16]
     - ``threshold``
     - 30
     - Largest score that still counts as aligned
   * - 0
     - [28:24]
     - ``index_log2``
     - 12
     - The index has 2^index_log2 buckets. Values over 24 are taken as 24
   * - 0
     - [63:32]
     - ``ref_length``
     - 0
     - Reference length in bases
   * - 1
     - [31:0]
     - ``index_base``
     - 0
     - Byte address of bucket 0. Bits [3:0] are ignored
   * - 1
     - [63:32]
     - ``ref_base``
     - 0
     - Byte address of reference base 0. Bits [3:0] are ignored

A configuration takes effect for every read whose header beat is accepted
after the configuration packet's last beat. Segments that entered earlier
keep the configuration that was current when they entered, for every step
of their processing. The engine holds up to four configurations at once. A
fifth configuration packet is held off (``s_axis_tready`` low on its first
beat) until every segment that uses the oldest one has been emitted. Slots
are reused in arrival order, so a packet waits for the segments of the
configuration four packets before it, even where a younger one is unused.

Read packet
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [15:0]
     - ``length``, the read length ``n`` in bases
   * - 0
     - [31:16]
     - ``read_id``, returned in every record of the read
   * - 1 onwards
     - [63:0]
     - 32 bases a beat, base ``32m + k`` of the read in bits [2k+1:2k] of
       data beat ``m``

The length field governs. Bases in a byte whose ``tkeep`` bit is 0 are read
as A. If ``tlast`` arrives before ``n`` bases, the missing bases are A. Data
beats after the one that holds base ``n - 1`` are dropped up to ``tlast``. A
read of length 0 produces no segment and no record.

A read is cut into segments as it arrives. With ``r`` bases left, the next
segment takes 108 bases if ``r`` > 216, ``ceil(r/2)`` bases if
108 < ``r`` <= 216, and ``r`` bases otherwise. A 150-base read gives 75 + 75,
a 217-base read 108 + 55 + 54, and a 100-base read one segment of 100.

A segment is in flight from the beat that holds its last base until its
record's last beat is taken. The input closes while 64 segments are written
to the pending SRAM and not yet emitted. The segment in the assembly
register and one more completed in the input stage are still taken, so 65
segments are taken while the output is stalled, and up to 66 are in flight
while it runs. Nothing is lost. ``s_axis_tready`` is also low while a memory
BIST run is active, while a configuration packet waits for a free slot, and
while the core reset is asserted. ``s_axis_tready`` can wait for
``s_axis_tvalid``: a packet's first beat is taken two cycles after it is
offered at the earliest.

Candidate search
----------------

This section defines the candidates of a segment of length ``L`` with
bases ``s[0..L-1]`` under its configuration.

Minimizers
~~~~~~~~~~

The k-mer length is 15. For ``p`` = 0 .. ``L`` - 15 the k-mer value is
``K(p) = sum over m = 0..14 of s[p+m] << 2(14-m)`` (the first base in the
most significant bits, 30 bits) and its hash is
``H(p) = (K(p) * 0x1D3B5A97) mod 2^30``. A segment shorter than 15 bases
has no k-mer and no candidate.

With ``N = L - 14`` k-mers and window ``w``, the windows start at
``u = 0 .. max(N - w, 0)`` and hold k-mers ``u .. min(u + w, N) - 1``. Each
window's minimizer is its k-mer with the smallest ``(H, p)``. The distinct
minimizer positions form a set, from which the four with the smallest
``(H, p)`` are selected in that order (fewer if the set is smaller). The
selection's rank is ``j`` = 0 to 3.

Index and candidates
~~~~~~~~~~~~~~~~~~~~

Selection ``j`` reads one index bucket, a 16-byte beat at
``index_base + 16 * (H mod 2^index_log2)`` (modulo 2^32). The bucket holds
four 32-bit entries, entry ``m`` in bits [32m+31:32m]. An entry of
0xFFFFFFFF is empty. Any other entry ``e`` is a reference position in bases,
and gives candidate ``c = 4j + m`` with the start

``cs = e - p - band_offset`` (a signed number; it can be negative).

Candidate slots of missing selections are empty. A bucket read whose
response is not OKAY (``rresp`` not 0) empties all four of its candidates.

Reference window
~~~~~~~~~~~~~~~~

A band width of ``B`` (``BAND_WIDTH``, 36) gives each candidate the window
``r[0 .. W-1]`` with ``W = L + B - 1``, where ``r[n]`` is reference base
``cs + n``. Reference base ``g`` is in the byte at ``ref_base + floor(g/4)``,
bits [2(g mod 4)+1 : 2(g mod 4)]. Only bases inside the reference can match.
Window base ``n`` is valid when ``vlo <= n < vhi``, with
``vlo = max(0, -cs)`` and ``vhi = min(W, ref_length - cs)``. A candidate
with ``vlo >= vhi`` is empty and is not read.

The engine reads the 16-byte beats that hold bases ``cs + vlo`` to
``cs + vhi - 1``, as one burst, or as two where the burst would cross a
4 KB boundary. A burst with any response other than OKAY empties its
candidate.

Scoring
-------

Each non-empty candidate is scored with the banded edit distance over the
``B`` diagonals ``d = j - i`` = 0 .. B-1 (``i`` query bases and ``j`` window
bases consumed):

- ``D[0][j] = 0`` on the band's row 0, so the alignment may start on any
  diagonal of the band;
- for ``i >= 1``, ``D[i][j] = min(D[i-1][j-1] + mm, D[i-1][j] + 1,
  D[i][j-1] + 1)``, where ``mm`` is 0 when ``s[i-1] = r[j-1]`` and window
  base ``j - 1`` is valid, and 1 otherwise;
- a neighbour outside the band counts as 255, and every sum saturates at 255.

The candidate's score is the minimum of ``D[L][L+d]`` over the band, and its
end diagonal is the smallest ``d`` that reaches it. The segment's best
candidate has the smallest score, and of equal scores the smallest ``c``.
The segment is aligned further only if that score is at most ``threshold``.

When segments of ``L`` bases arrive back to back, the output is never
stalled and reads are answered within 64 ``fabric_clk`` cycles, records come
``(2L + B)/2`` ``core_clk`` cycles apart on average: 126 at 108 bases, 93
at 75 and 80 at 62. When the segments' lengths differ, the interval is the
mean of ``(2L + B)/2`` over them: 94.67 cycles for reads cut into 108, 61
and 61 bases, 95.33 for reads cut into 108, 62 and 62, and 79.5 for reads
of 108 and 15 bases in turn. Two cases can be slower. Below about 56 bases
a segment the read channel sets the rate. A traceback walk that takes
longer than the group's next forward pass sets it, which needs long paths
with many up and left steps (reads of 108 bases with about 54 edits a
segment still come 126.03 cycles apart).

Traceback
---------

The best candidate is realigned in a band of 16 diagonals centred on its end
diagonal ``d*``. Traceback window base ``n`` is candidate window base
``t0 + n`` with ``t0 = d* - 8``, and is valid when ``vlo <= t0 + n < vhi``.
The recursion is the one above with ``B`` = 16, over traceback diagonals
``e`` = 0 .. 15. Each step records a direction, chosen in this order on
ties: diagonal (match when ``mm`` = 0, substitution when ``mm`` = 1), then up
(insertion, from ``D[i-1][j]``), then left (deletion, from ``D[i][j-1]``).

The traceback score is the minimum of ``D[L][L+e]``, with its smallest
``e*``. If it is over ``threshold``, the segment is emitted raw. Otherwise
the path is walked back from ``(L, L + e*)`` to row 0:

.. list-table::
   :header-rows: 1

   * - Direction
     - Step
     - Edit emitted
   * - match
     - ``i - 1``
     - none
   * - substitution
     - ``i - 1``
     - SUB at query offset ``i - 1`` with base ``s[i-1]``
   * - insertion
     - ``i - 1``, ``e + 1``
     - INS at query offset ``i - 1`` with base ``s[i-1]``
   * - deletion
     - ``e - 1``
     - DEL at query offset ``i``

The walk ends at row 0 on diagonal ``e0``. The alignment then starts at
reference position ``cs + t0 + e0``. Edits come out in walk order, which is
descending query offset.

Output records
--------------

Every segment gives exactly one record, and records leave in input order.
Each record ends with ``m_axis_tlast``. ``m_axis_tkeep`` is 0xFF except on
the last edit beat and the last base beat, as stated below.

.. list-table:: Header beat (first beat of every record)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``read_id``
     - From the read's header
   * - [16]
     - ``first``
     - First segment of its read
   * - [17]
     - ``last``
     - Last segment of its read
   * - [19:18]
     - ``kind``
     - 0 aligned; raw because of 1 no candidate, 2 best score over
       threshold, 3 traceback score over threshold
   * - [26:20]
     - ``length``
     - Segment length ``L``
   * - [34:27]
     - ``score``
     - Traceback score (kinds 0 and 3), best score (kind 2), 255 (kind 1)
   * - [63:35]
     -
     - 0

An aligned record (kind 0) continues with edit beats and one trailer beat.
An edit beat holds four 16-bit edits, edit ``k`` in bits [16k+15:16k]:
[1:0] operation (1 SUB, 2 INS, 3 DEL), [3:2] base (0 for DEL), [10:4] query
offset, [15:11] 0. Unused slots of the last edit beat are 0 and its
``tkeep`` marks the two bytes of each used slot. A record with no edits has
no edit beat. The trailer beat holds the reference start position modulo
2^32 in [31:0] (a negative start as two's complement), the number of edits
in [47:32] and 0 in [63:48].

A raw record (kinds 1 to 3) continues with ``ceil(L/32)`` base beats that
carry the segment's bases packed as on the input. On the last base beat the
bits above the last base are 0 and ``tkeep`` marks the bytes that hold
bases.

Resets
------

Each reset is asserted asynchronously, and the clocks must run while it is
held. ``core_rst_n`` and ``fabric_rst_n`` are released synchronously in every
domain that they clear. ``trst_n`` is released asynchronously, as IEEE 1149.1
assumes, with TMS held at 1.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Clears every segment in flight, the configurations (back to their
       reset values) and the output stream. ``s_axis_tready`` and
       ``m_axis_tvalid`` go low at once. Reads already issued on the AXI4
       master are drained and their data dropped; new reads start only after
       that. Reads queued before ``core_rst_n`` falls can still be issued for
       up to 6 ``fabric_clk`` cycles (three ``core_clk`` cycles to the
       bridge's down level, then its two-stage synchronizer), and they are
       drained too
   * - ``fabric_rst_n``
     - 32 ``fabric_clk`` cycles
     - ``m_axi_arvalid`` and ``m_axi_rready`` go low at once. Reads in
       flight are dropped and issued again after release. No segment is lost
       and the output is the same as without the reset
   * - ``trst_n``
     - one ``tck`` cycle
     - Resets the TAP to Test-Logic-Reset and clears MBIST_CTRL, which stops
       a BIST run and returns the SRAMs to function

The fabric reset must not be released while the interconnect or memory may
still return data for reads that this master issued before the reset:
release it only once those reads have been flushed, for example by
resetting the interconnect too. An R beat that arrives with no read
outstanding is a protocol error, and the engine's behaviour is then
undefined.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its reset
value is IDCODE, and Capture-IR loads 0101. Codes not listed select BYPASS.
``trst_n`` clears the TAP directly, so TMS moves it from the first rising
edge of ``tck`` after ``trst_n`` rises. Hold TMS at 1 while ``trst_n`` rises.
Test-Logic-Reset, by ``trst_n`` or by TMS, clears MBIST_CTRL.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x15CE0001 (version 1, part 0x5CE0, manufacturer field
       [11:1] 0), fixed in the hardened block
   * - MBIST_CTRL
     - 1000
     - 8 bits, read and write: [0] run, [7:1] SRAM enable mask
   * - MBIST_STATUS
     - 1001
     - 16 bits, read only: [0] busy, [1] done, [2] pass, [9:3] fail for
       each SRAM, [15:10] 0
   * - BYPASS
     - 1111
     - 1 bit

Bit ``k + 1`` of the mask and bit ``k + 3`` of the status belong to SRAM
``k``: 0 pending segments, 1 and 2 reference windows of the north and south
lane groups, 3 and 4 north traceback, 5 and 6 south traceback.

Memory BIST
-----------

Setting run starts a BIST run on the enabled SRAMs once the engine is idle
(no segment in flight). While it runs, ``s_axis_tready`` is low. The run
applies, for a solid and then a checkerboard background ``P``:

.. code-block:: text

   up    w(P)
   up    r(P)  w(~P) r(~P) r(~P) r(~P) r(~P)
   down  r(~P) w(P)  r(P)  r(P)  r(P)  r(P)
   up    r(P)

The four reads after each write fall on consecutive cycles, which exposes a
dynamic read-destructive fault. For the checkerboard, bit ``b`` of word
``a`` is ``a[0] ^ b[0]`` in ``P``. Status shows busy, then done with pass or
the failing SRAMs. From run set, busy reads 1 until done, and
``s_axis_tready`` stays low until run is cleared. A read whose last beat has
not arrived does not hold the run off, and its other beats are taken once
run is cleared. A run with an empty mask takes its full length and reports
pass. The status holds until run is cleared, which clears it to 0 and
returns the SRAMs to function.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Pending segment SRAM
     - Segment write, minimizer read, dispatch read, traceback read,
       encoder read
     - Each request targets one segment's word, and a word is written once
       before any read of it, so the order is free and only delays differ
   * - Reference window SRAM of a lane group
     - Window write (fetch), base read (dispatch), best-window read
       (traceback)
     - Each slot is written only while it is filling and read only after
       it is full, so the order is free, with two exceptions. A slot can
       be assigned over the words of an older slot whose scoring ends
       within 64 cycles, and its writes wait until those words are
       released. The older slot is released when traceback accepts its
       best candidate, before the best window is read. Traceback's reads win over the window writes, and
       its request holds from the release until the last word is granted,
       so every word is read before the next segment's writes reach it.
       Traceback reads five words of the candidate's row; those past the
       segment's own run belong to younger slots or to free words, and
       their bases lie outside the valid range, which traceback masks, so
       their order against those writes is free. Dispatch reads win over all,
       so that no lane waits
   * - Configuration slots
     - A configuration packet against segments in flight
     - A packet never changes a segment already accepted. It waits for a
       free slot
   * - Traceback SRAM pair
     - Forward pass of one segment, walk of an earlier one
     - Each segment takes one half of an SRAM, and the passes take the two
       SRAMs in turn. A pass and a walk in one SRAM never share a half. The
       pass writes in every other cycle and the walk's reads give way to
       its writes, so only delays differ
   * - All SRAMs
     - Memory BIST against function
     - BIST starts only while the engine is idle and keeps the input closed
       until run is cleared
