R015: The input port's PEEK-decode mutant: equal at the ports
==============================================================

Draft. ``signoff run signoff/rce_top.toml -j 3 --only
lock,design,bench,mutants --out build/mut1`` on commit ``35390c6``, then
``tools/mutant_equiv.sh port|input|prop`` (``tools/mutant15/``) on commit
``ea799b0``. No RTL and no bench file changed.

The mutant
----------

The one survivor of the 30 drawn over all modules is sign-off mutant 15::

    15,all,survived,,"rtl/top/rce_input_port.sv:210: u_input.u_port.state[1]
    stuck at 1 in 'state == PEEK', in the logic of
    u_input.u_port.expect_first (Yosys's $logic_not, pin A, bit 1 of 2)"

The decode in the ``expect_first`` register reads ``{1'b1, state[0]} ==
PEEK``, which is never true, so ``expect_first`` stays 0 after reset and
``config_taken`` fires only for a configuration packet whose first beat is
taken in BLIND. Commit ``9783493`` said the mutant changes the cycles in
which ``s_axis_tready`` is high. Under the interface's rules it changes
none: ``expect_first`` is read
only by ``config_taken``, ``config_taken`` only by ``config_pending``,
``config_pending`` only by ``cautious``, and ``cautious`` only by the next
``tready_q`` in STREAM, where no last beat is taken and ``go``,
``ready_now`` and ``enough`` are high. A packet taken from PEEK was checked
there with ``config_ok`` (parser idle, port empty, next slot free). It
expects two beats, so ``enough`` stays low inside it, and the parser applies
it before the next packet's first STREAM cycle. So ``config_pending`` never
decides ``tready`` on its own.

What was tried
--------------

- A killing test. The interface (``doc/interface.rst``) says when
  ``s_axis_tready`` is low (64 segments in flight, BIST, a configuration
  waiting for a slot, core reset) and never when it must be high. The bench
  already has its limit of twelve runs. All twelve runs, built once with the
  original port and once with the mutant, give the same ``s_axis_tready``,
  ``s_axis_tvalid`` and ``m_axis`` handshake and data in every cycle after
  reset. The original's configuration packets set ``config_pending`` up to
  17 times a run, and the mutant's never, yet ``config_pending`` never
  decides ``tready`` alone. A differential bench of ``rce_input`` against
  its mutant (a legal AXI4-Stream source with gaps, reads that end early or
  late, configuration packets of 1 to 4 beats, stray ``tuser``, back-end
  stalls, 32-cycle core resets and BIST windows) ran 60 seeds of 2,000,000
  cycles: 42,402,192 beats, 6,044 core resets, 1,962,747 configuration
  packets taken by the original and 111,842 by the mutant's BLIND term,
  and 0 differences. With ``config_taken`` tied to 0 instead, it shows a
  difference within 11,000 cycles. No stimulus that the interface allows
  kills the mutant, so no bench plusarg was added or changed.
- eqcheck, ``rce_input_port`` alone (``tools/mutant_equiv.sh port``): NOT
  EQUIVALENT at ``config_taken`` in frame 8. That port is the parser's, not
  the interface's, so the proof has to include ``rce_input``.
- eqcheck, ``rce_input`` with free inputs: NOT EQUIVALENT in 217 frames.
  The witness pulses ``rst_n`` and ``core_rst_async_n`` for one cycle each
  and apart, which the interface's 32-cycle reset through the top's
  synchronizers cannot do. Replayed in Verilator, it shows that the port
  then inspects a stale beat in PEEK and takes another first.
- eqcheck, ``rce_input`` inside ``tools/mutant15/rce_input_env.sv``
  (``tools/mutant_equiv.sh input``, 1,200 s): INCONCLUSIVE (exit 2).
  It reports "the search for a relation used up its share at 942 s; no
  relation between the registers was found", and "no run was found that
  reaches a case in which the designs part". ``expect_first`` and
  ``config_pending`` differ between the two designs, and the relation that
  ties them is conditional, not one of names. This is no proof.

The proof
---------

``tools/mutant_equiv.sh prop`` proves a property of the original
``rce_input`` in the same environment with SymbiYosys (k-induction with
Yices, 20 steps of the global clock, on which the core clock toggles). The
property: wherever ``cautious`` decides ``tready_q``, it equals the
mutant's ``cautious``, whose ``config_pending`` is rebuilt from the
original's signals. By the read-by chain above, this makes the two designs
keep every other register equal from the core reset on, so every output of
``rce_input`` is equal. The rest of ``rce_top`` is the same in both
designs and sees only these outputs, so the top's ports are equal too,
as long as the top's back end keeps to the environment's rules below.
The result::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The constraints, all built into the environment and none assumed:

- core reset: the pin falls after a clock edge, stays low at least 32
  cycles and is released at an edge (interface, Resets). It reaches the
  port through the top's own ``rce_reset_sync`` and ``rce_sync``. Checks
  start once the reset has gone through both synchronizers;
- stream source: any AXI4-Stream source. A beat that tready did not take
  stays, with tvalid, until it is taken, and beats and gaps are otherwise
  free. The source is not reset;
- ``scan_en`` and ``test_mode`` are 0 (interface, Top ports);
- back end: free in its timing. The pending SRAM's arbiter grants only a
  request, as ``rce_pending_arb`` does. Retires are of segments that were
  written, each under its own slot: every segment gives exactly one record,
  and a configuration never changes a segment already accepted. Without
  this rule a retire can underflow a slot's count, and the port's
  bookkeeping fails. The top's encoder keeps to the rule in every bench
  run (records are compared, and ``rce_input``'s ``retire_in_flight``
  assertion holds), but no proof covers the encoder;
- ``bist_active`` is free.

The lemmas that make the property inductive are proved with it: the reset
synchronizers' states, the slot counts against the environment's written
segments, the skid buffer's pointers, the source holding an untaken beat,
and where a configuration in transit sits. The same property with the mutant's
``config_pending`` held at 0 (a port that never reports a configuration)
fails in a bounded run after 25 steps, with the reset minimum shortened to
2 cycles. So the case that the property guards is reached, and the property
is not vacuous.

Mutants
-------

The sign-off's mutant check, run again on ``ea799b0`` (``--out
build/mut2``, 1,041 s), with no design or bench change::

    PASS  mutants      2 of 2 items passed, 1041 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    note: survivor 15 (all): rtl/top/rce_input_port.sv:210: u_input.u_port.state[1]
    stuck at 1 in 'state == PEEK', in the logic of u_input.u_port.expect_first

The figures stay 29 of 30 over all modules and 16 of 20 in control logic
(control survivors 92, 96, 97 and 109 are unchanged). The sign-off's own
proof, which runs from a start of zeros with instances cut out, cannot
decide mutant 15 and knows nothing of this one. So mutant 15 still counts
as a survivor, now one shown equal to the original under the interface's
rules.
