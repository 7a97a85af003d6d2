R008 Tile rebuilt from a clean checkout and signed off again
============================================================

``make tile-views THREADS=8``, ``make build/rce_tile/8_finish.gds``, then
``signoff run signoff/rce_tile.toml -j 4 --out build/signoff/rce_tile``, on
commit ``5528235`` (the tile's RTL, constraints and flow are those of run
R006) and on a machine whose ``build/`` was empty. The run gave
``SIGNOFF PASS rce_tile`` with 27 checks passed, and every figure equal to
run R006's, so ``runs/signoff.csv`` was left as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - R006
     - R008
   * - Setup slack, worst mode and corner
     - +174.5 ps
     - +174.5 ps
   * - Hold slack, worst mode and corner
     - +9.7 ps
     - +9.7 ps
   * - Power at the workload
     - 9.485 mW
     - 9.485 mW
   * - Cells synthesized
     - 17,835
     - 17,835
   * - Wire length
     - 70,438 um
     - 70,438 um

The tile's flow took about five minutes from synthesis to the final
database with 8 threads. The mutant check passed with survivors that only
change a score cell's saturation (``~&score``), which the bar allows. The
excerpt of the report is in ``signoff/reports/rce_tile_full.txt``.
