R003 Tile placed at a band width of 36
======================================

Commit ``470aea0``, ``make place-tile THREADS=4``. R002 had placed the tile
at a band width of 32 from commit ``aeda142``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R002 (width 32)
     - R003 (width 36)
   * - Cells after placement (flops)
     - 16,084 (3,157)
     - 18,072 (3,581)
   * - Tile width W
     - 62.640 um
     - 72.144 um
   * - Placed utilization
     - 54.2%
     - 53.2%
   * - Setup WNS at SS
     - +108.3 ps
     - +95.3 ps
   * - Hold WNS at FF, ideal clock
     - -15.1 ps
     - -15.1 ps
   * - SLVT share
     - 0.1%
     - 0.0%

R002 showed that placement repair takes about 2% of the scan netlist's
area, so the project's floorplan check failed it: a placed utilization of
54.23% against the 53.70% that leaves the plan's 8% for the clock tree and
later repair. The width now keeps a 10% reserve::

    Width pass 3: (1 + 0.10) x (2819.9 + 25.6 taps) / (0.58 x 75.0) = 71.956 um, rounded to 72.144 um
    Tile: W = 72.144 um, L-shaped area 5410.8 um2, utilization 52.6% now, 57.8% with the reserve

The worst register path is the cell recursion, about 650 ps of arrival with
13 levels. The hold misses are scan shift paths from the ``scan_in`` pins
and from QN into SI, with a hold budget of 0 at the pins; hold repair
follows the clock tree and was not run.

The early sign-off on ``build/rce_tile/5_place.def`` passes lock, placement
(taps), exceptions, constrained and sdc (SIGNOFF PARTIAL).
