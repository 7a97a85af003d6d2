R037: Four-cut stacks at the east end only, stopped after routing
=================================================================

``make -j2 signoff THREADS=8 RECORD=1`` in a fresh clone of commit
21cf319, its build folder started from run R036's (whose tile stamps match
the commit, so the tile was not built again). The grid keeps the rail
stacks four cuts wide beyond 30 um east of the last bump column of their
net and narrows the others to two cuts (VDD 4,837 and VSS 5,038 stacks
narrowed).

Global routing left 2 gcell edges over the reserve after the first
routing, at (203.49, 159.60) and (161.88, 174.99) um, and 2 after the
repair, at (203.49, 160.17) and (172.71, 168.15) um, each by one track,
none at the widened stacks: the tightest area was again north-east of the
reference SRAMs, at 107% of what detailed routing fills. Detailed routing
left 0 markers; setup at SS was +89.6 ps and hold at FF +1.6 ps after the
route stage (577 hold ends in its first repair round). With no gain over
release 1.2's 2 edges, the run was stopped during the ECO stage, before
the sign-off, to free the cores.

IR estimates against the sign-off
---------------------------------

To judge grids without a sign-off run, the flow's IR estimate
(``flow/top_ir.tcl``, ``IR_REGRID=1``) was given each sign-off's
per-instance power (``power/instances.tsv``, 164 mW) and, in a scratch
copy, the SRAMs' Liberty power on top of their assumed power, as the
sign-off counts them. On the final databases of R033 and R036, without a
new grid, it reads higher than the sign-off by 0.4 to 0.7 mV, and moves
with it:

=====================  ==================  ==================
VSS, worst in part     R033 est. / s-o     R036 est. / s-o
=====================  ==================  ==================
west, x < 41.7 um      13.32 / 12.80       13.47 / 12.78
middle                 12.06 / 10.85       12.90 / 11.44
east, x > 261.7 um     13.17 / 12.73       14.24 / 13.61
=====================  ==================  ==================

In mV. Grids built again on R036's final database (two-cut stacks unless
named), estimated:

============================================  ======  =====  =====  =====
Grid                                          VDD     West   Mid    East
============================================  ======  =====  =====  =====
two cuts (R036)                               12.24   13.47  12.90  14.24
four cuts beyond 30 um east (R037's grid)     12.24   13.47  12.90  13.81
four cuts beyond 40 um east                   12.24   13.47  12.90  13.81
two cuts, bumps shifted 1 um further east     12.33   13.76  13.18  13.87
two cuts, bumps 2 um further east             12.39   14.07  13.49  13.54
two cuts, bumps 3 um further east             12.47   14.38  13.78  13.19
R037's grid, bumps 1 um further east          12.33   13.76  13.18  13.44
============================================  ======  =====  =====  =====

Less the estimate's offset, every grid with two-cut stacks over most of
the die reads at or just under the 13.3 mV share at its worst end, with
no margin left; R037's grid, which would keep some, did not clear the
overflow. No grid was found that both routes without overflow and leaves
the VSS drop a margin, so release 1.2's grid stays (four-cut stacks,
commit e6d5aaa), and the commits of runs R036 and R037 are taken back in
the flow.
