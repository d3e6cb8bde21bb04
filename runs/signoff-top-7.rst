signoff-top-7: the top's function checks on the changed RTL
============================================================

``signoff run signoff/ddc_top.toml --only lock,design,bench,coverage,mutants``
from a worktree at commit 5c9a321 (the RTL of c649e45, whose aligner and
LCAS control take the OR of two events after their registers), on three
cores (taskset), started at 23:43. Output in ``build/so/top10a``. These
checks read the RTL and the bench only, so they ran beside route-10's
flow.

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass     2 of 2
design      pass     14 of 14
bench       pass     15 of 15; the runs took 118 s in all, 196 s of wall time on
                     three cores shared with the flow
coverage    pass     lines 98.387% (3,232 of 3,285), branches 97.012% (1,169 of
                     1,205)
mutants     pass     26 of 30 (86.7%) and 17 of 20 in control (85%), in 5,847 s;
                     the survivors of signoff-top-6 again (10, 14, 19, 28; 94, 97,
                     107)
=========== ======== ==================================================================

Verdict: SIGNOFF PARTIAL (the other checks were not run). The bench's
figures are those of signoff-top-6: 599.04 Mbit/s on the workload run,
a backlog drained in 59.6 us, 548.35 Mbit/s on run vc12.

Before it, the same RTL, not yet committed, passed lock, design, bench
and coverage in ``build/so/rtl10`` (bench 15 of 15, 88 s).
