signoff-lane-11: the partition's whole run with the bench of bench-7, SIGNOFF FAIL on mutants
==========================================================================================

``signoff run signoff/ddc_lane.toml -j 5 --record`` on route-7's final
partition (GDS unchanged, sha256 9277f200...), from a worktree at commit
116643a, on five cores (taskset) beside signoff-top-9, from 13:07 to 14:44.
It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_lane (not signed off): 27 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, goals, faults, record

Every other check passed as in signoff-lane-10: setup +0.086 ns and hold
+0.019 ns at their worst corners, drc, lvs, routing, antenna, clocks,
gatesim (14 of 14), power 9.478 mW at typ. The bench's runs took 64.8 s
(94 s in signoff-lane-10), and coverage of the partition's RTL is 99.66% of
lines and 97.52% of branches.

The mutation check caught 25 of the 30 mutants drawn over all modules, one
short of its bar, and 19 of 20 in control logic:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   survivor 23 (all): rtl/lane/lane_cfg.sv:429: bit 49 of 'slot_enable[held_word] <= held_slot_on'
     stuck at 1

Mutant 23 keeps slot 49 enabled, which run vc3 disables on lane 3 to check
that its TU-12 member then stays as it is. In signoff-lane-10 that run
read the member about 1 ms after parking it and caught the mutant (``member
49 of lane 3 moved from 0x0009 to 0x000b with its slot disabled``). The
bench of bench-6 ends run vc3 once its round-robin check is done, about
400 us after the parking, before a slot that still runs moves its member's
state. The other survivors (2, 16, 26, 31; 91 in control) are those of
signoff-lane-10.

Commit 6c7be6d makes run vc3 read the parked member no sooner than 1 ms
after parking it. On a build of this run's mutated netlist with that bench,
run vc3 fails with mutant 23 (``2538.120 us ERROR member 49 of lane 3 moved
from 0x0009 to 0x000b with its slot disabled``) and passes with none. The
whole run on that commit is signoff-lane-12.

The figures that this run wrote to its worktree's ``runs/signoff.csv`` were
not taken into the table.
