signoff-lane-12: the partition's whole run at 6c7be6d, SIGNOFF PASS
===================================================================

``signoff run signoff/ddc_lane.toml -j 5 --record`` on route-7's final
partition (GDS unchanged, sha256 9277f200...), from a worktree at commit
6c7be6d, on five cores (taskset) beside two CI runs, from 14:50 to 16:24.
It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============== ========================= =========================
Check          signoff-lane-10 (a91569e)  signoff-lane-12 (6c7be6d)
============== ========================= =========================
bench          11 of 11, runs 94 s        11 of 11, runs 70.5 s
coverage       99.7% / 97.1%              99.66% / 97.52%
mutants, all   26 of 30                   26 of 30
mutants, ctrl  19 of 20                   19 of 20
gatesim        14 of 14                   14 of 14
setup, hold    +0.086 ns, +0.019 ns       +0.086 ns, +0.019 ns
power, typ     9.477 mW                   9.478 mW
============== ========================= =========================

Mutant 23, which survived signoff-lane-11, is caught again by run vc3. The
survivors are 2, 16, 26 and 31 of the draw over all modules and 91 of the
control draw, as in signoff-lane-10.

The top's levels check, run alone from a worktree at the same commit
(``--only levels``) with this run as the partition's report, found the
partition's run passing on the top's GDS and RTL and failed only on the
pending row that it no longer needed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row ddc_top:levels: remove the row

The row was removed, and at commit d75a3c6 the same check
(``--only levels,lock,design``, out folder ``top16lv``) passes. The partition's figures replace those of
signoff-lane-10 in ``runs/signoff.csv``; only the bench's pool snapshots
changed.
