route-23: both levels from an empty build folder on the RTL whose group starts release at the last landing
===========================================================================================================

``make -j2 gds_lane views_lane`` and then ``make -j2 gds_top`` at commit
7fb7328 (the flow's inputs are those of a9364d2) from an empty build
folder. The partition ran from 00:58 to 01:28. Its ECO stage ran twice,
because a second ``make`` started by mistake ran the same stage beside it
and was stopped; the stage was then run again from its start. The top ran
from 01:28 to 04:58 (3 h 30 min). Threads as the flow pins them. The
partition's sign-off run ran beside the top's stages from 01:28 to 03:36.

The partition's RTL and flow are those of route-22, and its sign-off run
gives route-22's figures to the digits that ``runs/signoff.csv`` keeps
(setup +0.064 ns, hold +0.045 ns, 7.94 mW at typ). The top's RTL differs
from route-22's only in ``rtl/top/align_sequencer.sv`` and
``rtl/top/aligner.sv`` (runs/bench-16).

Stages of the top
-----------------

.. code-block:: text

   stage            this run                                        route-22
   synthesis        131,613 cells, 62,832 logic cells               131,459 and 62,595
   top clock tree   -0.54 ns on 24, core_clk skew 0.623 ns at slow  -0.03 ns on 2, 0.709 ns
   global route     -1.06 ns before its repair, -0.05 ns on 12      +0.02 ns
                    after it; overflow 0
   detailed route   102 markers (73 minutes)                        90 markers (59 minutes)
   top ECO          extraction -1.38 ns, estimate after repair      54 markers
                    -0.38 ns on 9 endpoints; 103 markers; reroute
                    and clear leave 0
   antenna stage    274 diodes in three rounds, no cell slid, 10    282 diodes, 3 nets over
                    pins with no room, 3 nets over the ratio,
                    0 markers (38 minutes)
   last ECO pass    extraction of tidy: -0.10 ns on 14, hold        -0.14 ns on 9
                    +0.02 ns; 26 cells sized up, 4 hold buffers;
                    estimate +0.06 ns, hold +0.03 ns; 0 markers
   antenna_last     5 diodes, 0 nets over the ratio, 0 markers      9 diodes
   balance          no buffer moved (worst port register +0.295 ns  5 moved, 2 removed
                    at slow, under its 0.300 ns target)
   final, func      core_clk setup +0.07 ns at slow, hold +0.03 ns  +0.06 ns, +0.02 ns
                    at fast; 13 slew, 5 capacitance and 38 fanout
                    misses (OpenSTA counts the diodes' inputs)
   port skew check  every port register within its bound, func and  the same
                    shift, three corners: core_clk worst +0.295 ns
                    at slow, +0.184 ns at typ, +0.140 ns at fast

The top ECO's worst paths after its repair run from the page manager's
marker registers (``u_page_mgr.mk_member``) through the descriptor lookup
to clock gate enables, as in earlier layouts. The last ECO pass met them.

Scan chains
-----------

``flow/place.tcl`` moves a chain's last flop when it is a synchroniser's
first stage. Its test matched the name ``stage1`` only when a bit index or
the name's end followed, and Yosys names a single-bit register
``stage1$_DFF_PN0_``. In this placement the top's chain for ``scan_out[9]``
ended on ``u_core_rst_sync.stage1``, which the test did not see, and
sign-off's crossings check fails on it (below). In route-22 no chain ended
on a single-bit first stage. Commit 3cdfc20 mends the test, after this
layout; no layout has been built with it.

Sign-off and own checks
-----------------------

signoff-top-18 is the whole sign-off run of this layout from a clean
checkout of a9364d2: SIGNOFF FAIL. It fails crossings on the chain end
above, gatesim on run vc12 from seed 2 (an add refused for the pool on
both netlists) and mutants (25 of 30), and its electrical check is open
with more misses than route-22's (12 slew pins, worst 2.701 ns against
2.507, and 5 capacitance pins, worst 762.3 fF against 600, at slow; no
fanout miss). Setup +0.077 ns, hold +0.031 ns, antenna, DRC, LVS, routing
and clocks pass. signoff-lane-19 is the partition's: SIGNOFF PASS.

``make handoff`` wrote the 22 views with their checksums, and its model
check passed (``view_compare``; largest difference -0.223 ns at
``scan_en``, fast). ``make gray_report`` is gray-4.

``make -k own_checks OWN_STAGE=final`` on both final databases, beside
signoff-top-18:

.. code-block:: text

   scan_shift    pass: 2 partition and 11 top chains shift their length
   flat_timing   pass in every mode and corner: core_clk setup +0.071 ns at slow, hold +0.032 ns at fast
   clock_tree    pass: core_clk 4.520 ns, skew 0.607 ns at slow (1.881 ns, 0.293 ns at fast);
                 lane_clk 1.897 ns, skew 0.350 ns at slow
   gray_skew     pass: the partition's three buses
   check_area    partition utilisation 51.91% (limit 53%); FAIL on the top's channel from
                 partition 0 to banks 6 and 7, 379.2 um (limit 100 um), its pending row
   ir_drop       pass: VDD 0.078%, 0.497%, sum 0.575%; VSS 0.085%, 0.537%, sum 0.622%
   xcheck        pass

The top's static drop reads 0.497% on VDD at 0.234 W, where route-22's run
of the same script read 1.875%. The cause of the difference was not
looked into.
