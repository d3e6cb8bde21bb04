signoff-lane-17: the partition of route-19, SIGNOFF PASS
========================================================

``signoff run signoff/ddc_lane.toml -j 6 --record --out build/signoff/ddc_lane``
at commit 277011a on route-19's partition, from 17:57 to 19:32, beside the
top's layout of route-19. The partition's RTL is unchanged since cba07a2.
The bench is that of the top's mends of the LCAS hold (run stops) and of
the aligner's retry (run admit, runs/bench-14). It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================== ================================ ==============================
Figure              signoff-lane-16 (route-17)       signoff-lane-17 (route-19)
=================== ================================ ==============================
setup, slow         +0.044 ns                        +0.064 ns
hold                +0.046 ns                        +0.045 ns
power, typ          9.86 mW                          7.94 mW
cell area           520,052 um2                      489,180 um2
cells               16,175 (size check, no buffers)  16,175
bench               15 of 15, runs 139 s             15 of 15, runs 93 s
coverage            lines 99.2%, branches 97.4%      lines 99.2%, branches 97.4%
gatesim             22 of 22                         22 of 22
mutants             28 of 30, 19 of 20               27 of 30, 19 of 20
=================== ================================ ==============================

The partition's tree is now built from ``sg13g2_buf_8`` alone
(runs/route-19). The cells are 31,000 um2 smaller, and the power at typ
1.9 mW lower.

Mutant 17 survives again, beside 27, 32 and control 91:

.. code-block:: text

   90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 17 (all): rtl/lane/assembler.sv:203: 'stage_load && state == IDLE' inverted, in the logic of u_assembler.reset_alarm
   survivor 27 (all): rtl/lane/assembler.sv:285: u_assembler.pw_data is never reset
   survivor 32 (all): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' stuck at 1 ...
   survivor 91 (control): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' inverted ...

The check that caught mutant 17 in signoff-lane-16 needs lane 0's output
stage to be full at one lane reset, which only the run's exact timing
gives. Why it misses now was not traced, and no better test was written.

The run took 1 h 34 min, against 2 h 38 min for signoff-lane-16, since the
bench's runs now take 93 s where they took 139 s (the load of the machine
differs as well). It wrote its 47 figures to ``runs/signoff.csv``.
