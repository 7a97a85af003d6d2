R012: tile at the 58% outline
=============================

The routed tile of R008 used 54.1% of its L shape against the 58% target.
The floorplan had sized its width with a 10% reserve over the scan netlist,
while routing added only 2.9%, and the floorplan check held 58% as a
ceiling, so the oversized tile passed.

Fix
---

The reserve is now the growth that the routed tile showed (2.67%, from
2,846 um2 of scan netlist and taps to 2,921 um2 routed). The width takes
the step of 0.432 um nearest the target, because 0.432 um is the common grid
of the sites and the tile's M5 pins: a width on it keeps the top's channels
at 8.208 um, where a width on the old 0.216 um grid (67.176 um) rounded them
up to 8.424 um. The M6 straps moved from 2.7 to 5.4 um apart, which gives
half of their tracks back to the lanes. The floorplan check now holds a
routed tile between 57.5% and 58.5%, and a placed one at that band over the
1.7% that the clock tree and route repair add.

::

    Width pass 3: (1 + 0.0267) x (2819.9 + 24.5 taps) / (0.58 x 75.0) = 67.135 um, rounded to 66.960 um
    utilization: 19268 cells with taps, 2920.7 um2 over the L-shaped 5022.0 um2 (75 W = 5022.0 um2) = 58.16%
    CHECK FAIL floorplan_targets/rce_tile: routed utilization 54.08% is below 57.50%, so the tile is wider than its cells need

The last line is the new check on the routed tile of R008.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R008
     - R012
   * - Width (notch)
     - 72.144 um (18.036 um)
     - 66.960 um (16.740 um)
   * - Utilization, routed
     - 54.1%
     - 58.16%
   * - First global routes, overflowing edges
     - 194 (M6 straps every 2.7 um, trial)
     - 92
   * - Overflow after global routing
     - 0
     - 0
   * - Setup, hold at FF (sign-off)
     - +174.5 ps, +9.7 ps
     - +186.7 ps, +9.4 ps
   * - IR drop VDD, VSS (0.5% share)
     - 0.137%, 0.13%
     - 0.161%, 0.169%
   * - Power
     - 9.485 mW
     - 9.458 mW

The IR drop keeps a margin of three times inside the tile's share, with M6
straps every 5.4 um. The 109 signal pins stand on the 50.2 um of spine edge
east of the notch, on M4 and M5, and both levels route to them with no
router marker.

The sign-off run of this layout passed every check but `record`, whose
figures differ from those recorded for R008, since the outline changed. The
recorded run of the final tile is R016.
