R046: Bench cases for the realigner's look-ahead beat
=====================================================

After run R044, a probe bound into the realigner counted, over the bench's
runs on release 1.4's RTL, the first beats that it takes ahead of their
window: 2,548 in the workload run, 94 to 233 in each of the others. None
carried an error response, and no fabric reset landed while one was held,
so a fault in the look-ahead beat's error flag or in its clearing by the
fabric side could pass every run.

- The case ``ahead_errors`` (commit ``0819b35``), run after
  ``window_before`` in ``+test=ends``, sends 32 reads of 108 bases whose 16
  candidates all have windows that start 36 to 60 bases into a beat. The
  first beat of two other windows of each read, and of the own window of
  every other read, returns an error response. In the ends run at seed 5,
  77 of the 434 look-ahead beats carry one. A copy of the realigner that
  drops the look-ahead beat's error flag misses from record 3 on::

      MISS at 7251.548 ns, stream monitor: beat 10 (record 3): expected tlast 0 tkeep ff tdata 000000018ecb0004, got tlast 0 tkeep ff tdata 000000000ec30004

- ``+test=fabric_reset +seed=2`` lands the fabric reset while a
  look-ahead beat is held, and passes. A copy of the realigner that keeps
  the beat through the reset stops on its own burst-end assertion::

      %Error: rce_fetch_realign.sv:371: Assertion failed in rce_top_tb.dut.u_fetch.u_realign: 'assert' failed.

  The sign-off's design check allows at most 12 bench runs, and the list
  has 12, so this run stays outside it, like ``+test=long_traceback``. A
  single fabric reset cannot do both: the seed-12 run of the list abandons
  a window in mid-burst, which needs beats still to come, and a beat is
  taken ahead only once the window before has all of its beats.

The probe and the faulty copies ran with the bench built by Verilator and
are not kept. With the run in the list (commit ``0819b35``), ``signoff
run signoff/rce_top.toml --only lock,design,bench,coverage,mutants``
passed the bench 18 of 18, coverage and mutants, and failed the design
check on the 13th run; ``signoff run ... --only gatesim`` on release 1.4's
synthesized and final netlists passed 26 of 26, the seed-2 run among them.
With the list back at 12 runs (commit ``4dee0e1``) the same function
checks passed: bench 17 of 17, coverage 99.17% of lines and 97.10% of
branches (as in R044), mutants 29 of 30 (the PEEK decode of run R015) and
20 of 20 in control.
