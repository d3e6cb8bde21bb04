signoff-top-12: the top on route-18, SIGNOFF FAIL on gatesim, clock slew and levels
===================================================================================

``signoff run signoff/ddc_top.toml -j 12 --record --out build/signoff/ddc_top``
at commit ea6ba8e on route-18's top, from 13:59 to 15:05, beside the project's
own checks. It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_top (not signed off): 24 passed; failed: gatesim, clocks, levels; open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults, record

- slack: setup -0.216 ns at func and slow on 45 of 29,314 endpoints (2.882
  ns in all), worst from ``u_lcas_ctrl.cmd_group[1]`` to
  ``u_lcas_ctrl.u_lead.probe_half_need[0]``. Hold is met at every corner and
  mode (worst +0.030 ns at fast).
- antenna: 168 nets over the ratio, worst ``net9517`` on Metal3 at
  537.63 against 200 (runs/route-18 gives the cause).
- electrical: 9 slew misses at slow, worst ``u_pool6.wdata_q[13]/D`` at
  3.567 ns against 2.507, and 9 capacitance misses, worst ``fanout21909/X``
  at 1,090 fF against 600 and ``u_pool2.rdata[57]/Q`` at 340.1 fF against 300.
- clocks: one clock pin over the slew limit at typ, ``u_pool7.write_q/CLK``
  at 274.97 ps against 150, in both modes. Its row was not yet in the
  pending list of ea6ba8e, so the check fails rather than stays open.
- gatesim: run admit fails from seed 1 and from ones on both netlists
  (``14379.087 us ERROR group 3 not running, GROUP_STATUS 0x00000201``).
  The RTL fails the same way from seed 1 with Verilator's random
  initialisation, and passes at 312413b, before run admit's check of ring
  leads of one group (15a4c47). The cause was not found in the session.
- levels: the partition's PASS (signoff-lane-16, at e84ef19) no longer
  counts, since its design lists ``rtl/top/lcas_lead.sv``, which the
  registered largest-lead update (312413b) changed. The partition's GDS and
  its own RTL are unchanged, but its sign-off run was not repeated.

Passed: bench 19 of 19 items (the runs taking 136 s), coverage (98.4% lines, 97.3% branches), mutants 26
of 30 and 19 of 20 (survivors 10, 14, 18, 28 and control 97), equiv, rtl,
crossings, lvs 13 of 13, routing, power, ir, grid, macros, sdc,
constrained, exceptions, corners, parasitics, goals and drc, which
reads the partition and the kit's SRAMs as black boxes and leaves density
out. Power is 91.02 mW at typ, each partition counted with its own 9.86
mW.

=========== ============================== ==============================
Check       signoff-top-11 (route-16)      signoff-top-12 (route-18)
=========== ============================== ==============================
setup       -0.260 ns on 60                -0.216 ns on 45
hold        +0.033 ns                      +0.030 ns
slew        0                              9 pins, 1 clock pin
capacitance 3 pins                         9 pins
antenna     0                              168 nets
gatesim     22 of 22                       20 of 22
mutants     26 of 30, 19 of 20             26 of 30, 19 of 20
router      6 markers over bank 6          0 markers
=========== ============================== ==============================

The figures of the run are the top's rows in ``runs/signoff.csv``.
