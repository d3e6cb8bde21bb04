signoff-lane-6: the partition's whole run with passing mutants
=============================================================

``signoff run signoff/ddc_lane.toml --record`` on the partition of route-5
(rebuilt in route-6 with the same figures), from a worktree at commit
66fef2d, started on three cores and given nine once the top's groups had
finished. It was still running when this record was written, in gatesim
(the bench on the synthesised and final netlists) and mutants. The checks
it had finished by then all passed:

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     11 of 11 items; the runs took 89 s of CPU in all
coverage    pass
size        pass
equiv       pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass
antenna     pass
power       pass
ir          pass
drc         pass
lvs         pass
corners     pass
parasitics  pass
slack       pass
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
=========== ======== ==================================================================

The mutant check at the same RTL and bench passed on its own (mutants-4,
26 of 30 and 19 of 20). Gatesim, mutants, rtl, levels, goals, record and
the project checks of this run have no verdict here. Because the run was
started with ``--record``, runs/signoff.csv is only renewed when it ends.
