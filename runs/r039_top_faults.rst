R039: Three faults of the top's RTL, their tests and the reset crossings
=======================================================================

Three faults of the top's RTL (frozen at ``7608ea5``) were mended at their
causes in commits ``7f7e842`` and ``11d60f5``, each with a check that fails
before the mend and passes after it. The bench's checks came first, in
commit ``cc7a0fd``, and were run on the frozen RTL with ``signoff run
signoff/rce_top.toml --only design,bench``.

Segment interval below 95 bases
-------------------------------

The workload run's second phase sends 150-base reads (75 + 75), with 16
candidates a segment, ARREADY high and a read latency of 64, and fails
above (2 x 75 + 36)/2 + 0.5 = 93.5 cycles::

    short_segments: record headers 24 to 104: 9506 core cycles, 118.83 a segment
    MISS at 34778.795 ns, core cycle 38260: short_segments: 118.83 core cycles a segment, the limit is 93.50

The realigner wrote five words for every window and stalled on its
two-word queue while dispatch read bursts held the reference SRAM's port:
about 7 cycles a window in a probe of the realigner, 5 writes and 1.5
cycles of stalls. A window now ends at the word that holds its last valid
base, and each group's queue holds eight words. The depth was reasoned
from the dispatch's bursts and checked at 2, 4, 8 and 16 words:

===========================  ======  ============  =======  =======  ========
Segments (cycles a segment)  Before  Trim, 2 words  4 words  8 words  16 words
===========================  ======  ============  =======  =======  ========
75 bases, 16 candidates      120.59  95.53         93.48    92.99    92.99
90 bases                     122.84  108.02        108.02   108.02   108.02
60 bases                     107.28  86.58         83.53    78.66    78.60
108 bases (workload)         126.01  126.01        126.01   126.01   126.01
Long tracebacks              163.51  163.51        n/a      163.51   163.51
===========================  ======  ============  =======  =======  ========

These figures come from the realigner's own probe inputs (index_log2 12);
the bench's case reads 118.83 before and 93.01 after. The long-traceback
figure, reads with no place in the reference at threshold 255 (about 54
edits a path, ``+test=long_traceback``), is 163.5 on both RTLs; the 161
of run R011 came from other reads. The peak run still reads 126.00 cycles
with every lane busy. At seed 9 the fabric reset run no longer met the
realigner in mid-window, so it moved to seed 12, which does.

TAP after trst_n
----------------

The mbist run scans IDCODE with TMS at 0 on the first rising edge after
trst_n rises. The frozen RTL released its TAP through a reset synchronizer
on tck::

    IDCODE 00000000 scanned from the first edge after trst_n
    MISS at 3327.920 ns, core cycle 3661: IDCODE 00000000 from the first edge after trst_n, expected 15ce0001

After the mend (trst_n clears the TAP's flops directly) it reads
``15ce0001``.

Reset level in the bridge, and the reset crossing entry
-------------------------------------------------------

The last reset entry of the top's sign-off configuration waived every
crossing from core_rst_n and fabric_rst_n. It was removed, and the top was
synthesized and floorplanned from each RTL, with the floorplan DEF standing
in for the routed one, for ``signoff run --only crossings``. On the frozen
RTL 1,964 crossings in func mode had no entry, the bridge's among them::

    240 core_rst_n  u_bridge.u_ar_fifo.storage
      4 core_rst_n  u_bridge.u_ar_fifo.write_gray
      5 core_rst_n  u_bridge.u_r_fifo.read_gray
      1 core_rst_n  u_bridge.u_r_out.u_gate.u_icg.ENA
     28 fabric_rst_n u_bridge.ar_pin_addr
      1 fabric_rst_n u_bridge.r_in_valid
      1 fabric_rst_n u_bridge.u_r_in.u_gate.u_icg.ENA

With the bridge taking the ungated handshakes, 1,615 remained, all through
the test-mode select of the synchronized resets: synthesis built it as an
OA222 with a redundant term, which case analysis at test_mode 0 does not
close. The select became a kit AO22 cell (``rce_reset_bypass``), the
reset entries name the synchronizers' stages, trst_n's entry the TAP's
flops, and the shift mode's bypass has an entry of its own. The check then
passed 16 of 16. An entry naming the four port outputs matched no
crossing, since they have no register, so none is kept.

Not checked here: the race itself, which zero-delay simulation cannot
show; the routed top's crossings are judged in run R040.
