signoff-lane-10: the partition of route-7, whole run, SIGNOFF PASS
=================================================================

``signoff run signoff/ddc_lane.toml -j 4 --record`` on route-7's final
partition, from a worktree at commit a91569e, on four cores (taskset)
beside the top's flow and signoff-top-4. It ran 10,194 s and ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every check passed: lock, design, size, structure, equiv, grid, crossings,
antenna, lvs, routing, placement, macros, parasitics, electrical, corners,
slack, drc, coverage, clocks, constrained, exceptions, sdc, bench, power,
ir, rtl, gatesim and mutants. signoff-lane-9, the whole run at f88203b, had
passed the first 27 and was stopped with the session while mutants ran;
this run is its repeat on the same database with the configuration of
a91569e, which differs from f88203b only in records.

The 43 figures that it wrote to runs/signoff.csv in its worktree equal
those of signoff-lane-7 already in the table (setup_slack_ns 0.086481,
hold_slack_ns 0.018723, power_mw 9.47747), so the table is unchanged.

Notes from the run:

.. code-block:: text

   PASS  bench        11 of 11 items passed
           note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VSS over its 105 pin shapes on TopMetal1; VDD over its 105 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed
           note: survivor 2 (all): rtl/common/ddc_sync2.sv:13: u_ebuf.u_write_sync.stage1 is never reset
           note: survivor 16 (all): rtl/lane/assembler.sv:203: 'stage_load && state == IDLE' inverted, in the logic of u_assembler.reset_alarm
           note: survivor 26 (all): rtl/lane/assembler.sv:285: u_assembler.pw_data is never reset
           note: survivor 31 (all): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' stuck at 1 ...
           note: survivor 91 (control): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' inverted ...

The survivors are those of mutants-4 and signoff-lane-7; they are listed
under the README's known weaknesses, and no better test for them has
landed yet. The bench time (94 s against 40 s) stays in the pending list.
