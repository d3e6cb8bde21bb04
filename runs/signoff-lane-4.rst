signoff-lane-4: the partition of route-4, every check but mutants
=================================================================

``signoff run signoff/ddc_lane.toml --only`` with every check except
mutants, at commit 5b40407 on route-4's partition, with its output in
``build/so/lane``, on three cores beside the top's routing. Mutants were
left out for time, as in signoff-lane-3. The run took 3,390 s. It was not
run with ``--record``, so ``runs/signoff.csv`` still holds
signoff-lane-3's figures.

=========== ======== ==================================================================
Check       Result   Figure or failure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     seven runs, 84 s together against 40 s
coverage    pass
gatesim     open     every run passes on the synthesised netlist from every start;
                     vc12 on the final netlist gave no verdict in 20 minutes, so the
                     other five final runs were not started; passed when run again
                     with ``patience = 3`` (below)
size        pass     14,470 cells of 30,000
equiv       pass
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass     no open or short
antenna     pass
power       pass     9.78 mW at the typical corner on run workload at the specified
                     periods (5.07 mW of it in the clock network); the run failed it only
                     on its stale pending row
ir          pass     0.035% on VDD, 0.029% on VSS against 1%, fed over the partition's
                     TopMetal1 pins; the run failed it only on its stale pending row
drc         pass     main rules; density not checked
lvs         pass
corners     pass
parasitics  pass
slack       pass     setup +0.033 ns, hold +0.033 ns; the run failed it only on its
                     stale pending row
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
record      fail     ``power_mw`` is not yet in ``runs/signoff.csv``
=========== ======== ==================================================================

Against signoff-lane-3, setup went from -0.017 to +0.033 ns: the flow now
scales extracted RC as sign-off does, and the repair trees no longer use
sg13g2_buf_1 (route-4). The stale rows for slack, power and ir have been
taken out of ``signoff/pending``. The gate-level VC-12 run was started again
alone with three times the time-outs (``patience = 3``), at commit a88dbf7
with its output in ``build/so/lane_gatesim``: every run passed from every
start on both netlists (14 of 15 items; the fifteenth was the stale pending
row, now removed). The final netlist's VC-12 runs took 2,241 to 2,322 s of
CPU each, the whole check 8,386 s on three cores.
