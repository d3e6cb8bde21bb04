signoff-top-11: the top on route-16, SIGNOFF FAIL on setup, capacitance and a stale row
=======================================================================================

``signoff run signoff/ddc_top.toml -j 15 --record --out build/signoff/ddc_top``
at commit 174a11c on route-16's top, from 23:06 to 00:09, after
signoff-lane-15 had passed. Nothing else ran beside it. It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_top (not signed off): 27 passed; failed: antenna; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

- antenna fails only because the pending row of route-14's one antenna net
  no longer fails. No net is over the ratio, and the row is removed.
- slack: setup -0.260 ns at func and slow on 60 of 29,115 endpoints, all
  from ``u_lcas_ctrl.u_lead.s7_valid`` to admission's clock-gate enables.
  Hold is met at every corner and mode (worst +0.033 ns at fast).
- electrical: three pins over the capacitance limit at slow. Two are pool
  read registers driving the round data OR across the die (305.5 and
  303.3 fF against 300), a load that came with bebdf16. The third is bank
  4's ``A_DOUT[14]`` (66.3 fF against 64), whose capture register sits far
  from the bank. No pin misses its slew limit.

Everything else passed: bench 19 of 19 items, coverage (98.4% lines, 97.2%
branches), mutants 26 of 30 and 19 of 20, gatesim 22 of 22, lvs 13 of 13,
drc, routing, crossings, power (87.56 mW at typ) and IR drop.

=========== ============================== ==============================
Check       signoff-top-10 (route-14)      signoff-top-11 (route-16)
=========== ============================== ==============================
setup       -0.100 ns on 13                -0.260 ns on 60
hold        +0.016 ns                      +0.033 ns
slew        12 pins                        0
capacitance 3 pins                         3 pins
antenna     1 net                          0
mutants     26 of 30, 18 of 20             26 of 30, 19 of 20
cells       113,449                        128,895
=========== ============================== ==============================

Not seen by the run
-------------------

drc reads the kit's SRAMs as black boxes. The router's own report of
route-16 (``capture_drc.rpt``) still holds six shorts of ``net22001`` to
VSS on Metal4 over bank 6, where the wire runs on the SRAM's upright VSS
pin (runs/route-16). drc and lvs passed with it, so the GDS has a short
that the sign-off run does not see. It stays open as a known weakness.

The figures of the run are the top's rows in ``runs/signoff.csv``.
