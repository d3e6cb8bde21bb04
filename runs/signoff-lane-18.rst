signoff-lane-18: the partition of route-22, SIGNOFF PASS
========================================================

``signoff run signoff/ddc_lane.toml -j 4 --record --out build/signoff/ddc_lane``
with signoff 1.6d, from a clean checkout of commit 953a4e6 whose build
folder was route-22's, on route-22's partition, from 00:07 to 03:28,
beside the top's layout of route-22. The partition's RTL is that of
3a08e7e. It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================== ================================ ==============================
Figure              signoff-lane-17 (route-19)       signoff-lane-18 (route-22)
=================== ================================ ==============================
setup, slow         +0.064 ns                        +0.064 ns
hold                +0.045 ns                        +0.045 ns
power, typ          7.94 mW                          7.94 mW
cell area           489,180 um2                      489,182 um2
cells               16,175                           16,175
bench               15 of 15, runs 93 s              15 of 15, runs 134 s
coverage            lines 99.2%, branches 97.4%      lines 99.2%, branches 97.4%
gatesim             22 of 22                         22 of 22
mutants             27 of 30, 19 of 20               27 of 30, 19 of 20
=================== ================================ ==============================

The run wrote its 47 figures to ``runs/signoff.csv`` and the file did not
change: the partition that the flow builds from an empty folder has the
figures on record, to the five digits that the file keeps. The survivors are those of signoff-lane-17: 17
(``assembler.sv:203``), 27 (``assembler.sv:285``), 32 and control 91
(``lane_cfg.sv:323``). The bench's runs took 134 s, with the top's flow
using 12 threads beside them.
