coverage-1: line and branch coverage of all bench runs
======================================================

``signoff run signoff/ddc_top.toml --only coverage`` at commit ea5ddd9,
in 131 s. All seven runs pass there, including the R12 admission check.

======== ============= ====== ======
Measure  Covered       Result Bar
======== ============= ====== ======
lines    3,229 / 3,276 98.6%  90%
branches 1,170 / 1,205 97.1%  90%
======== ============= ====== ======

Among the points not reached are the lane configuration's word-63 branches,
state-machine default arms, and the arm-confirm failure path of the
sequencer, which needs a lane event inside the microsecond between arm and
confirm. No exclusion is used.
