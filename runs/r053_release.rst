R053: Release 1.6, the mended RTL laid out with the bump columns at 2.75 um and one SRAM a clock leaf
=====================================================================================================

Run R052's sign-off of the mended RTL (commit ``6f06621``) failed on the
VSS drop, 13.39 mV (1.913%) at the spine's east end, and on a 64.45 ps
clock edge at TT on a leaf that held two traceback SRAMs. Commit
``440a29f`` changed two layout settings, and nothing else:

- The bump columns stand 2.75 um east of the centre (1.5 um before), to
  even out the VSS drop between the spine's ends, by the flow's estimate
  of about 0.35 mV a micron at each end (run R052). Commit ``3965b57``
  wrote the sign-off's power sources again from the grid stage's bump
  list (``make bump-sources``; 735 points).
- The clock tree stage hangs each SRAM's clock pin on a leaf of its own,
  the nearest SRAM and leaf pairs joined first. ``u_traceback1`` SRAM 0
  keeps its leaf, 4.4 um away, and ``u_traceback0`` SRAM 1 moves to
  another, 34.5 um away.

``make top THREADS=8`` built the top again from the grid stage. Global
routing left 27 gcell edges over the derated capacity after the first
routing and 23 after repair, each over by one track, and detailed routing
left 0 markers. ``make signoff-top THREADS=8 RECORD=1``::

    PASS  ir           2 of 2 items passed, 3548 s
    PASS  clocks       33 of 33 items passed, 4360 s
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, record

The tile's sign-off of run R052 (SIGNOFF PASS, 27 passed) stands, since
nothing that it reads changed.

.. list-table::
   :header-rows: 1

   * - Top figure
     - R049 (release 1.5)
     - R052
     - R053
   * - Setup, func and mbist, SS
     - +67.6 ps
     - +60.2 ps
     - +86.4 ps
   * - Setup, shift, SS
     - +4.42 ns
     - +4.39 ns
     - +4.38 ns
   * - Hold SS / TT / FF
     - +10.9 / +7.2 / +2.3 ps
     - +5.4 / +5.3 / +3.3 ps
     - +6.9 / +6.6 / +3.2 ps
   * - Flat timing setup / hold
     - +67.5 / +2.0 ps
     - not run
     - +83.2 / +2.9 ps
   * - Worst clock edge at TT
     - within 60 ps
     - 64.45 ps
     - 48.39 ps
   * - Global routing overflow
     - 70, then 120
     - 32, then 29
     - 27, then 23
   * - Router markers
     - 0
     - 0
     - 0
   * - Power at peak
     - 165.48 mW
     - 167.42 mW
     - 167.46 mW
   * - IR drop VDD
     - 8.70 mV (1.24%)
     - not kept
     - 9.59 mV (1.371%)
   * - IR drop VSS
     - 12.70 mV (1.814%)
     - 13.39 mV (1.913%)
     - 13.06 mV (1.866%)
   * - Worst tile placement
     - 1.45% (u_tile7, VSS)
     - not run
     - 1.45% (u_tile0, VSS)
   * - Cells, synthesized
     - 102,772
     - 105,711
     - 105,711
   * - Cells, placed
     - 130,827
     - 130,240
     - 130,280
   * - Spine rows used
     - 68.6%
     - 71.7%
     - 71.7%
   * - Scan chains of the top, longest
     - 104, 388 flops
     - 108, 388 flops
     - 108, 388 flops
   * - gatesim
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Faults
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - Coverage, lines / branches
     - 99.08% / 97.06%
     - 98.95% / 97.00%
     - 98.95% / 97.00%
   * - Placement / macros 'tool:'
     - 8 and 8 / 78,242
     - 8 and 8 / 77,974
     - 8 and 8 / 77,974

The VSS drop is 13.06 mV at the spine's east end and 12.80 mV at its west
end (13.39 and 12.59 in run R052), so the shift moved each end by about
0.3 mV, as the estimate gave, and leaves 0.24 mV of the share. The DRC of
the run's own draw (168 of 840 windows) had 0 markers in judged rules
(340,375 stock markers); no other seed was drawn on this layout.

The project's routed checks passed on this layout: ``make
check-flat-timing`` (every mode at SS and FF), ``check-top-clock``
(core_clk 344.6 ps mean, skew 38.5 ps; fabric_clk 283.8 ps, 19.5 ps; tck
194.9 ps, 8.0 ps at SS), ``ci-top-shift`` (204 chains shift),
``ci-ir-placements`` (worst placement 1.45%, u_tile0 VSS) and, on the RTL
and the tile, ``ci-xcheck-rtl`` and ``ci-tile-shift`` (run R052's
layout, the same RTL and tile).

``make handoff RUN=R053 THREADS=8`` wrote 35 views of both levels with
their checksums in ``MANIFEST.csv``, and read each mode's stand-alone SDC
back against the sign-off's slack: 15 mode and corner runs, largest
difference 0.049 ps (tolerance 1.0 ps), ``CHECK PASS handoff_timing``.
The build ran while the records were being written, so the manifest names
commit ``f63b18f`` with a dirty tree for 28 views and commit ``7b4ec0c``
for the other 7; those commits differ only in records and documents.
CI from a fresh clone of commit ``f63b18f`` (``.ci/run``, empty ``HOME``)
passed 14 of 14 steps.
