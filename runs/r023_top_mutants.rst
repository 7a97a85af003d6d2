R023: Better tests for the top's four control survivors
=======================================================

The top's mutant check (``signoff run signoff/rce_top.toml -j 4 --only
lock,design,bench,mutants --out build/signoff/top-function``) was run on
commit ``68bf5e7`` and again on ``e145495``, with the RTL unchanged. The
draw is the same in both runs (the same 50 mutants with the same changes).

Survivors before
----------------

On ``68bf5e7`` four control mutants survived, as in run R019::

    note: survivor 92 (control): rtl/tile/rce_score_cell.sv:37: 'score <= left_score' stuck at 0,
      in the logic of u_tile4.lane[1].u_lane.diagonal[1].u_cell.diag_first
    note: survivor 96 (control): rtl/common/rce_mbist.sv:191: 'next_state == DRAIN' stuck at 0,
      in the logic of u_mbist.bist_en
    note: survivor 97 (control): rtl/tile/rce_score_cell.sv:31: u_tile1.lane[0].u_lane.diagonal[28].u_cell.ref_valid
      stuck at 0 in '~ref_valid', in the logic of ... u_cell.mismatch
    note: survivor 109 (control): rtl/tile/rce_score_cell.sv:59: u_tile4.lane[0].u_lane.diagonal[24].u_cell.score[1]
      stuck at 1 in 'score <= min_step;', in the logic of ... u_cell.score (Yosys's $mux, pin A, bit 1 of 8)

Each score cell mutant sits in one cell of one lane. Mutant 92 makes the
cell on diagonal 1 of south lane 1 skip the diagonal on a mismatch, so a
substitution costs 2 when the neighbours are higher. Mutant 97 makes the
cell on diagonal 28 of north lane 4 take every base as a mismatch. Mutant
109 sets bit 1 of the score on every cycle that the cell on diagonal 24 of
south lane 0 holds its value. None of them changes an output unless the
best candidate's alignment runs along that diagonal in that lane and the
lane's score reaches the record. The earlier cases end almost every
alignment near diagonal 16 (the band offset). Where the threshold lets the
segment through either way, a higher lane score with the same end
diagonal is also hidden, because traceback scores the segment again with
its own cells.

Mutant 96 drops ``bist_en`` while the BIST drains. The bus cycle that
carries the last read of the run (word 255 in the checkerboard pass of the
last March element) then no longer owns the macros, so that read is never
made or compared. Every fault that the SRAM models could plant showed at
an earlier read, so no run could tell.

Tests added
-----------

- Case ``lane_diagonals`` (``model/gen_cases.py``), sent at the end of the
  ``+test=indel`` run. It has 576 reads of 32 bases, one for each slot and
  each diagonal 0 to 35, with one candidate whose window holds the read on
  that diagonal with one substituted base. Each read goes in twice, so both
  lane groups score it, and threshold 0 makes every record raw with a score
  of 1 in its header. Every cell of every lane therefore lies on the path
  of one alignment with a match, a substitution and a hold.
- A coupling fault in the SRAM models (``+cf_inst``, ``+cf_aggressor``,
  ``+cf_victim``): a write that takes bit 0 of the aggressor word from 1 to
  0 clears bit 0 of the victim. From word 254 into word 255 only the last
  read of the checkerboard pass sees it. The first ``+test=mbist_fault`` run
  plants it in ``u_ref_arb1`` beside the read-destructive fault in
  ``u_pending_arb`` and expects both fail bits.

Before each commit, the four mutants were applied by hand to a copy of
the RTL outside the repository and the new runs were simulated on it.
The unmutated copy passed. Under mutant 92 the header of record 75 of
``lane_diagonals`` carried score 2 instead of 1, under 97 record 344
carried 13, and under 109 record 49 carried 3. Under 96 the BIST reported
fail bits 0000001 where 0000101 was expected.

Results
-------

::

    PASS  bench        17 of 17 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 753 s
            note: survivor 15 (all): rtl/top/rce_input_port.sv:210: u_input.u_port.state[1] stuck at 1 in 'state == PEEK', ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``68bf5e7``
     - ``e145495``
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 16 of 20
     - 20 of 20
   * - Mutant check
     - 1,114 s
     - 753 s
   * - Bench check (12 runs, 4 threads)
     - 46 s
     - 74 s
   * - ``+test=indel`` run
     - 10,147 core cycles, 0.85 s
     - 81,165 core cycles, 8.8 s
   * - First ``+test=mbist_fault`` run
     - 21,791 core cycles, 1.8 s
     - 21,791 core cycles, 2.2 s

The coverage check (``--only coverage``) on ``e145495`` passed with the
figures of run R019, lines 99.165% (2,018 of 2,035) and branches 96.951%
(922 of 951).

Mutants 92, 97 and 109 are caught in ``+test=indel`` and 96 in the first
``+test=mbist_fault`` run. The remaining survivor, 15, is the input port's
PEEK decode, which run R015 proved equal at ``rce_input``'s ports.

Not run
-------

The sign-off's ``gatesim`` was not run on the new runs, so neither has
been simulated on a netlist. The twelve runs now take about 25 s of
simulation together, under the sign-off's limit of 40 s.
