signoff-lane-19: the partition of route-23, SIGNOFF PASS
========================================================

``signoff run signoff/ddc_lane.toml -j 6 --out build/signoff/ddc_lane``
with signoff 1.6d, from a clean checkout of commit 7fb7328, on route-23's
partition, from 01:28 to 03:36, beside the top's layout of route-23. The
partition's RTL is that of 3a08e7e, as in route-22; the bench files are
those of 7fb7328, before the bench's new check of runs/bench-16. The run
was made without ``--record``, so that the top's levels check has a run of
this partition to count. It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared 49 items with ``runs/signoff.csv`` and passed:
the partition that the flow built from an empty folder again has the
figures on record (setup +0.064 ns, hold +0.045 ns, 7.94 mW at typ, 16,175
cells in its size figures, 17,508 from synthesis). Bench 15 of 15, the runs
taking 112 s together; coverage 99.2% of lines and 97.4% of branches;
gate-level runs 22 of 22; mutants 27 of 30 and 19 of 20, the survivors
those of signoff-lane-18 (17, 27, 32 and control 91).
