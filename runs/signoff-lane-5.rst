signoff-lane-5: the partition of route-5, every check but mutants
=================================================================

``signoff run signoff/ddc_lane.toml --only`` with every check except
mutants, at commit 937e201 on route-5's partition, from a clean checkout of
that commit, with its output in ``build/so/lane5``. It ran on five cores
beside the top's routing and took 7,207 s, most of it in gate-level
simulation. Mutants ran on their own (mutants-3). It was not run with
``--record``.

=========== ======== ==================================================================
Check       Result   Figure or failure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     the bench runs took 129 s in all, against 40 s
coverage    pass
gatesim     pass     14 of 14, both netlists from every start (``patience = 3``)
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
power       pass     9.78 mW at the typical corner on run workload, 5.07 mW of it in
                     the clock network
ir          pass     0.036% (0.43 mV) against 1%
drc         pass     main rules; density not checked
lvs         pass
corners     pass
parasitics  pass
slack       pass     setup +0.008 ns (func, slow), hold +0.031 ns (func, fast)
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
goals       n/a      no goal has a bound at this level
record      fail     ``power_mw`` is not yet in ``runs/signoff.csv``
=========== ======== ==================================================================

Against signoff-lane-4 (route-4), setup fell from +0.033 to +0.008 ns and
hold from +0.033 to +0.031 ns, since the global-route and ECO repairs no
longer use sg13g2_buf_1. The partition's whole run still lacks its mutants,
which stand at 25 of 30 against 26 (mutants-3), so the top's levels check
does not take this GDS as clean.
