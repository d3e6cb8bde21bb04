signoff-lane-16: the partition of route-17, SIGNOFF PASS
========================================================

``signoff run signoff/ddc_lane.toml -j 6 --record --out build/signoff/ddc_lane``
at commit e84ef19 on route-17's partition, from 06:30 to 09:08, beside the
top's layout of route-17. The partition's RTL is that of cba07a2, with the
VC-12 signal label mend, and the bench that of bench-11 with the register
port's assertion waiting for the core reset (17d66e9). It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run at b655cfe failed gatesim on every run started from ones, as
runs/route-17 describes, and was stopped.

=================== ================================ ==============================
Figure              signoff-lane-15 (route-15)       signoff-lane-16 (route-17)
=================== ================================ ==============================
setup, slow         +0.009 ns                        +0.044 ns
hold                +0.023 ns                        +0.046 ns
power, typ          9.93 mW                          9.86 mW
cells               17,010 (route-15 synthesis)      16,175 (size check, no buffers)
bench               15 of 15, runs 104 s             15 of 15, runs 139 s
coverage            not recorded here                lines 99.2%, branches 97.4%
gatesim             22 of 22                         22 of 22
mutants             26 of 30, 19 of 20               28 of 30, 19 of 20
=================== ================================ ==============================

The checks for mutants 2 and 17 (6c08a8c) caught them. The survivors are
27, 32 and control 91, each analysed in signoff-lane-15 as changing nothing
at the ports:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 27 (all): rtl/lane/assembler.sv:285: u_assembler.pw_data is never reset
   survivor 32 (all): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' stuck at 1 ...
   survivor 91 (control): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' inverted ...

The run took 2 h 38 min. Gatesim took 8,668 s and mutants 9,137 s of it,
since run admit is now 16.5 ms of simulated time. The run wrote its 47
figures to ``runs/signoff.csv``. The top's layout of route-17 has had no
sign-off run.
