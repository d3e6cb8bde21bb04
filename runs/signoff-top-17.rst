signoff-top-17: the top of route-22, SIGNOFF OPEN on electrical alone
======================================================================

``signoff run signoff/ddc_top.toml -j 12 --record --out build/signoff/ddc_top``
with signoff 1.6d, from a clean checkout of commit 8bbabf8 whose build
folder held route-22's layout (built by the flow of 953a4e6, which 8bbabf8
leaves unchanged), from 03:30 to 04:32, after the partition's run
signoff-lane-18 had passed. It ended:

.. code-block:: text

   SIGNOFF OPEN ddc_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

A first run of the same command at 953a4e6 was stopped after its first
checks: its antenna check found no net over the ratio and failed only on
the pending row that still listed two, so the rows of the antenna, the
port skew and the recorded figures were taken out (8bbabf8) before this
run.

=================== ================================ ==============================
Figure              signoff-top-16 (route-20)        signoff-top-17 (route-22)
=================== ================================ ==============================
setup, slow         +0.092 ns                        +0.072 ns
hold, fast          +0.024 ns                        +0.024 ns
antenna             2 nets over the ratio            0 nets
core_clk port skew  within 0.5 ns (clocks            0.367 ns at slow (dfr_group[5]
                    passed; 0.558 ns in a clean-     at 4.136 ns, mean 3.769 ns),
                    checkout run of efc022d)         0.213 ns at typ, 0.121 ns at
                                                     fast; 0 of 44 over 0.5 ns
reg_clk port skew   within 0.6 ns                    0.030 ns
clock slew, typ     within 150 ps                    128.42 ps
electrical          9 slew, 2 capacitance,           4 slew (3.037 ns against
                    1 fanout misses at slow          2.507), 2 capacitance (722.3 fF
                                                     against 600), 1 fanout (10
                                                     against 8) at slow
routing, DRC, LVS   pass (6, 3, 13)                  pass (6, 3, 13)
gatesim             22 of 22 runs                    22 of 22 runs
mutants             26 of 30, 19 of 20               26 of 30, 19 of 20 (survivors
                                                     10, 14, 18, 28, control 97)
coverage            98.6%, 97.3%                     98.6%, 97.3%
bench               19 of 19                         19 of 19, runs 150 s
power, typ          83.56 mW                         83.55 mW
excepted endpoints  406                              406
=================== ================================ ==============================

The run wrote 47 figures to ``runs/signoff.csv``; against signoff-top-16's
five changed: setup slack, hold slack (0.024256 to 0.024231 ns), power,
cell area (1.78487e6 to 1.78505e6 um2) and wire length. The count of
excepted endpoints is 406 again, as in signoff-top-16 and in an
``--only exceptions`` run of this command version on route-21's layout;
the 362 of the clean-checkout run of efc022d was not seen here, and its
cause was not found.

The electrical misses are those of the pending row: the ECO's repair
sees no slew or capacitance miss on its estimate, its routed nets read
these, and the last ECO pass sizes cells for setup only.
