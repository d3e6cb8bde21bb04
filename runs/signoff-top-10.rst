signoff-top-10: the top's whole run on route-14
===============================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` from a worktree at commit
3c5d879 ran ``signoff run signoff/ddc_top.toml -j 12 --record`` on route-14's
top, from 21:34 to 23:38, beside the partition's run (signoff-lane-13),
which started at the same time and ended at 23:10. It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_top (not signed off): 23 passed; failed: drc, lvs, clocks, levels;
     open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults, record

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
bench       pass     15 of 15, runs 66 s on the shared machine
coverage    pass     3 of 3
gatesim     pass     14 of 14, synthesised and final netlists
mutants     pass     26 of 30 and 18 of 20 in control; survivors 10, 14, 19, 28, 97
                     and 107, as in signoff-top-9
size        pass     the pending row ddc_top:size is gone
routing     pass     no router marker, route-11 had 153
slack       open     setup -0.100 ns at func and slow on 13 of 26,719 endpoints,
                     ``u_lcas_ctrl.cmd_group[0]`` to ``pend_marker_time[49]``; hold met
                     at every corner (+0.016 ns), route-11 had -0.582 and -0.154 ns
electrical  open     12 slew misses (worst ``u_pool5.wdata_q[24]/D``, 3.641 ns against
                     2.507) and 3 capacitance misses (``fanout20430/X``, 1099 fF
                     against 600), all listed
antenna     open     1 net, net13901 at ``u_pool1.wdata_q[0]/D``, 492.23 against 200
clocks      fail     every item passes; the pending row ddc_top:clocks had nothing
                     left under it
lvs         error    13 of 14: "inside/ddc_lane: nothing shows that this macro is
                     clean"
drc         fail     3 of 4: ``3.1 metal1_pin_Offgrid`` on 4,096 shapes or more from
                     (1591.28, 3053.72) um, inside partition 0
levels      fail     "no run of its own has judged this GDS"
power       pass     43.14 mW at typ, without the partitions (see below)
goals       pass     2 of 2, die area within 11,283,000 um2
=========== ======== ==================================================================

Against route-11's run (signoff-top-8 and signoff-top-9) the floorplan of
route-13 and route-14 removed the router markers, the drc and lvs faults at
the descriptor SRAM, the clock slew and reg_clk port skew misses and every
hold miss, and brought setup from -0.582 to -0.100 ns.

The partition's run ended after the top's checks had looked for it
-------------------------------------------------------------------

lvs, drc, levels and the power figure share one cause, the one of
signoff-top-6. The top's run reads the partition's own run to take the
partition as clean, and when its lvs (at 1,523 s), drc, levels and power
checks ran, signoff-lane-13 had not ended. lvs then stopped at the
partition, drc checked inside it and found the kit SRAMs' Metal1 pin shapes
off the 5 nm grid (the 64x64 SRAM of partition 0), levels failed, and power
counted the partitions only by what their Liberty states:

.. code-block:: text

   note: the power of ddc_lane is only what Liberty and power.macro_mw state, if anything,
     so power and IR drop are estimates

The 43.14 mW is therefore the top's own power, and about 81 mW with the four
partitions at 9.48 mW each (signoff-lane-13). The Makefile's ``signoff_top``
now waits for ``signoff_lane``, as the sign-off command's levels help asks.
After the partition's run had passed, ``--only lvs,drc,levels`` was run on
the same GDS at the same commit (out folder ``build/so/top_lvs_drc``):
all three pass, with the partition taken as clean from its own report.

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 957 s
           note: black boxes, not checked inside: ddc_lane (passed in build/signoff/ddc_lane/report.json)
   PASS  drc          3 of 3 items passed, 2470 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s

That is a run of three checks and no sign-off. The power check was not run
again, so the top's figure with its partitions counted by their own run is
not measured.

The clocks row
--------------

The pending row for clocks was written before the run from the flow's own
figures, which count the four partitions' lane_clk pins among the register
clock pins (0.33 to 0.40 ns of slew at typ). Sign-off's clock check does not
count a block's pins, so every item passed and the row failed as stale. It
is removed. The slew at those pins stays in the README's weaknesses.

What is open
------------

setup in the LCAS control, the write data broadcast to the eight banks from
one sg13g2_buf_2, and the one antenna net, all fixable on the routed
database by a last scripted ECO at the top.
