release-1: the release run of 1.0
================================ ============================================= ====================
Step                             Result                                        Record
================================ ============================================= ====================
Partition to GDS                 timing met, no marker, GDS equal to route-7's runs/route-14
Top to GDS, ECO and reroute      setup -0.11 ns on 13, hold met, no marker     runs/route-14
``signoff run`` on the partition SIGNOFF PASS                                  runs/signoff-lane-13
``signoff run`` on the top       SIGNOFF FAIL (see its record)                                   runs/signoff-top-10
Own checks                       see below                                     this record
``make handoff``                 22 views, model comparison written            doc/integration.rst
``make gray_report``             12 of 12 buses pass at both corners           runs/gray-2
``.ci/run`` in a fresh clone     7 of 7 pass in 13 min 9 s                     this record
================================ ============================================= ====================

Own checks
----------

``make -k own_checks OWN_STAGE=final`` at 3c5d879 on route-14, run from the
main checkout while both sign-off runs went on (the target at the end of
``make signoff`` runs them again on the same databases):

================= ======== ===============================================================
Check             Verdict  Figure
================= ======== ===============================================================
scan_shift        pass     2 partition chains and 11 top chains shift their length exactly
flat_timing       fail     core_clk setup -0.111 ns at ``u_lcas_ctrl.pend_marker_time[49]``; hold met
clock_tree        fail     core_clk 4.409 ns, skew 0.814 ns at slow against 0.80; lane_clk 1.849 ns, 0.231 ns
gray_skew         pass     the partition's three buses, latest 2.127 ns, spread 0.345 ns at slow
check_area        fail     partition 52.80%; the top's channel from partition 0 to banks 6 and 7 is 379.7 um
ir_drop           pass     VDD 0.855% and VSS 0.943% summed over the levels
xcheck            pass     no control output unknown after reset
================= ======== ===============================================================

CI
--

``git clone`` of the main checkout at f200a29 into a folder of its own, then
``env -i HOME=$(mktemp -d) PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
bash .ci/run``. It ran beside the top's sign-off run, whose design rule
decks held four cores, and ended:

.. code-block:: text

   7 passed, 0 failed
   ci rc 0 in 789 s

Runs with the release bars
--------------------------

``signoff run signoff/ddc_lane.toml -j 6 --release`` ran from the same
worktree after the recorded runs (out folder ``build/so/lane_release``,
23:27 to 00:31) and ended:

.. code-block:: text

   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS ddc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release`` on the top was not run, since one
whole run of the top takes about two hours here and the session had no room
for it after the recorded run.
