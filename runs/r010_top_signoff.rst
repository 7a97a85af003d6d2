R010 Top signed off but for its pending rows
============================================

``make top THREADS=8`` then ``signoff run signoff/rce_top.toml -j 8 --record
--out build/signoff/rce_top``, on commit ``c87c614`` (the fixes that run
R009 called for) with the tile views of run R008. The run took 44 minutes
and ended ``SIGNOFF OPEN rce_top``: 25 checks passed, and the four that
failed (``size``, ``placement``, ``macros``, ``goals``) fail only on rows
of ``signoff/pending``. The excerpt is in
``signoff/reports/rce_top_full.txt``, and ``runs/signoff.csv`` holds this
run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - R009
     - R010
   * - drc
     - FAIL: 76,632 V6 spacing, 8 M9 width, 16,416 shapes missing from
       the GDS
     - PASS, 0 (482,593 markers in rules that stock blocks break too)
   * - lvs
     - FAIL: 16,416 shapes missing from the GDS
     - PASS
   * - structure
     - FAIL: constant ARADDR[3:0] and ARLEN[7:2], unread RLAST
     - PASS, with the interface's reasons under ``[[allow]]``
   * - ir
     - VDD 1.61%, VSS 0.91% (12 um M9 straps)
     - VDD 1.77%, VSS 0.97% (three 1.92 um straps a column), limit 1.9%
   * - slack, worst setup
     - +47.5 ps
     - +72.8 ps (func and mbist at SS); shift +4.382 ns
   * - slack, worst hold
     - +1.3 ps
     - +0.5 ps (FF), +8.0 ps (SS), +3.9 ps (TT)
   * - clocks
     - latency 324.6 ps, skew 30.7 ps
     - latency 355.3 ps, skew 40.6 ps, port skew 16.0 ps, slew 45.4 ps
   * - power
     - 163.75 mW
     - 163.73 mW (clock 12.2 mW, leakage 1.1 mW, macros 115.6 mW)
   * - routing
     - 0 markers
     - 0 markers, 797,850 um of signal wire, 1,211,002 vias
   * - cells
     - 105,302 placed
     - 107,253 placed (87,701 synthesized, buffers and ties aside)

Global routing leaves 308 gcell edges over the 25% reserve of tracks, none
short of free tracks, in the same columns under the M7 straps as in run
R009; detailed routing ends with 0 markers.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make check-flat-timing``), each mode at SS and FF
     - setup +72.3 ps, hold +0.5 ps at FF and +7.9 ps at SS; 77 of
       257,467 drivers without parasitics
   * - IR drop at each tile placement (``make ci-ir-placements``)
     - worst 0.81% of the supply at 1.25 times peak power (u_tile3, VDD);
       the top's worst drop anywhere plus the tile's own gives 2.39%
   * - Clock tree (``make check-top-clock``), extracted, SS
     - core_clk 354.7 ps mean insertion (338.0 to 376.8), skew 38.7 ps;
       fabric_clk 234.4 ps, 9.4 ps; tck 261.4 ps, 1.6 ps
   * - Scan chains, shift, SLVT, floorplan, unknown outputs after reset
     - 188 chains, longest 364 flops, each shifts its own pattern through
       exactly its length; SLVT 0.12% tile, 1.12% top, 0.54% overall; the
       floorplan targets and the four-state check of the routed netlists
       pass

The first version of the flat timing check read the parasitics under scene
names that the timer did not apply, left 238,082 drivers without
parasitics, and reported hold misses of up to 36.7 ps through the scan and
TAP input ports. It now times one mode at one corner a run and fails when
more than 1% of the drivers lack parasitics.

Not run or not checked: the sign-off's DRC covers 173 of the die's 864
windows in each run (its own sampling), and the SRAMs are black boxes in
the GDS and in LVS. The IR figures take the SRAMs at the specification's
assumed power.
