Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the fast corner for hold, with placement parasitics and ideal
clocks until a clock tree exists. Flow runs use 4 threads. Cells are all
cells and logic cells without buffers, from the level's synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - core_clk WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - :doc:`synth-top-1`
     - 26f8264
     - ddc_top
     - synthesis, ``NUM_GROUPS`` 32 and 16
     - not timed
     - not timed
     - not routed
     - not routed
     - 145,363 / 66,201 cells (32), 115,259 / 52,610 cells (16)
   * - :doc:`place-1`
     - 542bdc6
     - ddc_lane
     - placement with scan and repair
     - -1.07 / -72.08
     - -0.15
     - not routed
     - not routed
     - 15,729 / 14,589 cells, 1413.60 x 740.88 um, 54.3%
   * - :doc:`place-1`
     - 4894eef
     - ddc_top
     - placement with scan and repair, partition as an abstract
     - -0.84 / -1.68
     - -0.27
     - not routed
     - not routed
     - 115,259 / 52,610 cells, 3336.96 x 3107.16 um, 74.4% with macros
   * - :doc:`bench-1`
     - c3281d3
     - ddc_top
     - ``signoff run --only bench``
     - 
     - 
     - 
     - 
     - 3 of 7 runs pass, 1,008 s
   * - :doc:`bench-2`
     - e4f9da7
     - ddc_top
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 5 of 7 runs pass, 630 s
   * - :doc:`models-1`
     - 9696046
     - model
     - ``make -C model model``, both fault targets
     - 
     - 
     - 
     - 
     - no error; every fault switch gives a counterexample
   * - :doc:`bench-3`
     - 0266375
     - ddc_top
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 6 of 7 runs pass, 648 s, payload 599.04 Mbit/s
   * - :doc:`bench-4`
     - c4d1817
     - ddc_top
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 7 of 7 runs pass, 159 s, payload 598.98 Mbit/s
   * - :doc:`mutants-1`
     - c4d1817
     - ddc_top
     - ``signoff run --only mutants``
     - 
     - 
     - 
     - 
     - 20 of 30 and 15 of 20 caught
   * - :doc:`coverage-1`
     - ea5ddd9
     - ddc_top
     - ``signoff run --only coverage``
     - 
     - 
     - 
     - 
     - 98.6% lines, 97.1% branches
   * - :doc:`mutants-2`
     - 7b5ecc9
     - ddc_top
     - ``signoff run --only mutants``
     - 
     - 
     - 
     - 
     - 24 of 30 and 17 of 20 caught
   * - :doc:`bench-5`
     - e199501
     - ddc_top
     - ``signoff run --only lock,design,bench,coverage``
     - 
     - 
     - 
     - 
     - 7 of 7 runs pass, 207 s, payload 599.04 Mbit/s
   * - :doc:`route-1`
     - 3d19781
     - ddc_lane
     - detailed routing and extraction
     - -1.21 / -25.99 extracted
     - -0.02
     - 0
     - 0
     - 15,672 / 14,472 cells, 59% after routing
   * - :doc:`route-1`
     - ea5ddd9
     - ddc_top
     - clock tree
     - -0.94 / -121.91
     - +0.04
     - not routed
     - not routed
     - 115,006 / 54,814 cells, 3443.52 x 3107.16 um
   * - :doc:`signoff-lane-1`
     - 501cb73
     - ddc_lane
     - whole ``signoff run`` on route-1's layout
     - -1.25 / -28.99
     - -0.004
     - 0
     - 0 (drc passes)
     - LVS passes
   * - :doc:`route-2`
     - 3d19781
     - ddc_lane
     - detailed routing, timing ECO, extraction, GDS, views
     - +0.04 / 0 extracted
     - +0.02
     - 0
     - 0
     - 484,174 um2 cells, 108,010 um2 SRAMs, 59.0% of the core
   * - :doc:`signoff-lane-2`
     - a503bbe
     - ddc_lane
     - ``signoff run --only`` timing and layout checks on route-2
     - -0.005 / -0.005
     - +0.02
     - 0
     - 1 antenna net
     - clocks, sdc, constrained, exceptions, routing pass
   * - :doc:`route-3`
     - ea5ddd9
     - ddc_lane
     - placement with port buffers to GDS and views, ECO with slew and antenna repair
     - +0.02 / 0 extracted
     - +0.03
     - 0
     - 0
     - 485,054 um2 cells, 108,010 um2 SRAMs, 59.1% of the core
   * - :doc:`signoff-lane-3`
     - 71817e4
     - ddc_lane
     - ``signoff run`` with every check but mutants on route-3
     - -0.017 / -0.017
     - +0.032
     - 0
     - 0 (drc passes)
     - LVS, equiv, antenna, electrical pass; gatesim, power, ir open
   * - :doc:`route-3`
     - ea5ddd9
     - ddc_top
     - synthesis to detailed routing, no ECO
     - -1.41 / not recorded at global route
     - -0.02
     - 0
     - 3,114 router markers
     - 3451.20 x 3107.16 um
   * - :doc:`route-4`
     - ea5ddd9
     - ddc_lane
     - synthesis to GDS and views, no buf_1 in repair, RC scaled 1.12 / 0.88
     - +0.02 / 0 extracted
     - +0.04
     - 0
     - 0
     - 600,233 um2 cells and SRAMs, 59.8% of the core
   * - :doc:`route-4`
     - ea5ddd9
     - ddc_top
     - synthesis to GDS, three detailed routes, ECO on the second
     - -9.18 / -53.18 extracted
     - +0.02
     - 0
     - 5,078 router markers
     - 3451.20 x 3107.16 um
   * - :doc:`signoff-lane-4`
     - ea5ddd9
     - ddc_lane
     - ``signoff run`` with every check but mutants on route-4
     - +0.033 / 0
     - +0.033
     - 0
     - 0 (drc passes)
     - every check passes but record; gatesim passed on a second run with patience 3
   * - :doc:`signoff-top-1`
     - ea5ddd9
     - ddc_top
     - ``signoff run`` in seven groups, every check but mutants and gatesim, on route-4
     - -9.08 / -50.61
     - met
     - 0
     - 310 shorts, drc not finished
     - 44.23 mW; power, ir, equiv, rtl, placement, grid, sdc pass
   * - :doc:`mutants-3`
     - ea5ddd9
     - ddc_lane
     - ``signoff run --only mutants``, bench with survivor checks
     - 
     - 
     - 
     - 
     - 25 of 30 and 19 of 20 caught
   * - :doc:`route-5`
     - ea5ddd9
     - ddc_lane
     - floorplan to GDS and views, no buf_1 in any repair
     - 0.00 / 0 extracted
     - +0.03
     - 0
     - 0
     - 600,343 um2 cells and SRAMs, 59.8% of the core
   * - :doc:`route-5`
     - ea5ddd9
     - ddc_top
     - floorplan to GDS, gated branches balanced, TopMetal1 at 3.28 um
     - -1.24 / -39.45 extracted
     - -0.01 fast, -0.25 slow
     - 0
     - 271 router markers
     - 3451.20 x 3107.16 um
   * - :doc:`signoff-lane-5`
     - ea5ddd9
     - ddc_lane
     - ``signoff run`` with every check but mutants on route-5
     - +0.008 / 0
     - +0.031
     - 0
     - 0 (drc passes)
     - every check passes but record; gatesim passes
   * - :doc:`signoff-top-2`
     - ea5ddd9
     - ddc_top
     - ``signoff run`` in seven groups, every check but mutants and gatesim, on route-5
     - -1.22 / -36.58
     - -0.23 slow, -0.007 fast
     - 0
     - 33 shorts
     - structure, crossings, equiv, rtl, bench, coverage pass
   * - :doc:`mutants-4`
     - ea5ddd9
     - ddc_lane
     - ``signoff run --only mutants``, reserve check on the time stamps
     - 
     - 
     - 
     - 
     - 26 of 30 and 19 of 20 caught (bars met)
   * - :doc:`route-6`
     - 37a5897
     - ddc_top
     - synthesis to GDS, LCAS adjustment off the round path, tree buffers pulled to their loads, ECO on every endpoint
     - -1.00 / -13.96 extracted
     - +0.03 fast, +0.07 slow
     - 0
     - 356 router markers
     - 3451.20 x 3107.16 um
   * - :doc:`signoff-top-3`
     - 37a5897
     - ddc_top
     - ``signoff run`` in six groups on route-6, every check but gatesim and mutants
     - -0.897 / -12.51
     - met in every mode and corner
     - 0
     - 33 shorts
     - hold, rtl, equiv, structure, crossings pass
   * - :doc:`mutants-5`
     - 37a5897
     - ddc_top
     - ``signoff run --only mutants``, register reset with the core clock stopped
     - 
     - 
     - 
     - 
     - 26 of 30 and 17 of 20 caught (bars met)
   * - :doc:`signoff-lane-6`
     - ea5ddd9
     - ddc_lane
     - ``signoff run --record``, whole, on route-5's partition; unfinished at this record
     - setup passes
     - hold passes
     - 0
     - 0 (drc passes)
     - 25 checks pass, rtl fails (3,249 registers differ), gatesim and mutants still running
   * - :doc:`route-7`
     - 37a5897
     - ddc_lane
     - GDS, partition core for 53% after routing, no state recoding
     - +0.06 / 0.00 extracted
     - +0.02
     - 0
     - 0
     - 16,229 / 14,970 cells, 1621.44 x 740.88 um, 52.80% after routing
   * - :doc:`route-7`
     - 37a5897
     - ddc_top
     - detailed routing; ECO stopped in its incremental global route
     - -0.72 / -3.51 after the tree, -3.06 / -521.95 at global route, -8.74 extracted
     - -0.04
     - 0 (122 with Metal3 at 0.15; 512 with the SRAMs on the pool column's face)
     - 192 markers
     - 113,347 / 54,014 cells, 3597.60 x 3107.16 um
   * - :doc:`signoff-lane-7`
     - 37a5897
     - ddc_lane
     - ``signoff run --record``, whole, on route-7's partition
     - setup passes
     - hold passes
     - 0
     - 0 (drc passes)
     - 27 checks pass, rtl open (five merged registers); mutants 26 of 30 and 19 of 20
   * - :doc:`signoff-lane-7`
     - 37a5897
     - ddc_lane
     - signoff-lane-8 (``--only rtl``) and signoff-lane-9 (whole, ``--record``) at f88203b
     - setup passes
     - hold passes
     - 0
     - 0 (drc passes)
     - rtl passes; signoff-lane-9 had 27 checks passed and mutants running at landing
   * - :doc:`route-8`
     - 37a5897
     - ddc_top
     - GDS; page manager SRAMs stacked at the strip's west edge, setup repaired at global route
     - -0.35 after the tree, -0.13 / -0.13 at global route, -1.83 extracted, -0.46 / -1.65 final
     - -0.02 final
     - 0
     - 42 markers after detailed routing, 7 after the ECO
     - 113,347 / 54,014 cells, 3629.76 x 3107.16 um
   * - :doc:`signoff-lane-10`
     - 37a5897
     - ddc_lane
     - ``signoff run --record``, whole, on route-7's partition, at a91569e
     - setup passes (+0.086)
     - hold passes (+0.019)
     - 0
     - 0 (drc passes)
     - SIGNOFF PASS, 28 checks
   * - :doc:`signoff-top-4`
     - 37a5897
     - ddc_top
     - ``signoff run --record``, whole, on route-6's top, at a91569e; no verdict at landing
     - -0.897 / -12.51 (78)
     - hold passes
     - 0
     - drc: 2 M5.b, 3 TM1.b, shapes off the 5 nm grid
     - 54,399 cells against 51,000
   * - :doc:`signoff-top-5`
     - 37a5897
     - ddc_top
     - ``signoff run --record``, whole, on route-8's top, at a62c966; no verdict at landing
     - -0.430 / -1.517 (8)
     - -0.069 (2)
     - 0
     - routing and lvs pass; drc fails only 52 + 52 TopMetal2 shapes off the 5 nm grid
     - 53,982 cells against 51,000
   * - :doc:`route-9`
     - 37a5897
     - ddc_top
     - GDS; keep-out on the site grid, long register clock leaves split, electrical margins, reroute of the ECO's marked nets
     - -0.17 after the tree, -0.11 / -0.49 at global route, -2.11 extracted, -0.48 / -1.03 final
     - +0.02 final
     - 0
     - 113 markers after detailed routing, 40 after the ECO, 0 after the reroute
     - 113,347 / 54,014 cells (route-7's synthesis), 3629.76 x 3107.16 um
   * - :doc:`signoff-top-6`
     - 37a5897
     - ddc_top
     - ``signoff run --record``, whole, on route-9's top, at cdd5cf3; SIGNOFF FAIL (gatesim and record: stale pending rows; lvs, drc, levels: the partition's GDS rewritten with a new time stamp)
     - -0.464 / -0.978 (5)
     - hold passes (+0.016)
     - 0
     - routing passes; drc: only metal1_pin shapes off the grid inside the partition
     - 53,982 cells against 51,000
   * - :doc:`signoff-top-6` (6b)
     - 37a5897
     - ddc_top
     - ``signoff run --only lvs,drc,levels`` on route-9's top with the partition's GDS restored; all three pass (the FAIL marks are the removed pending rows)
     - not run
     - not run
     - 0
     - drc and lvs pass
     - not run
   * - :doc:`signoff-top-7`
     - c649e45
     - ddc_top
     - ``signoff run --only lock,design,bench,coverage,mutants`` at 5c9a321; all pass (26 of 30, 17 of 20 mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`route-10`
     - c649e45
     - ddc_top
     - ECO, stopped in its first antenna round (not converging); no GDS
     - -0.05 after the tree, -1.77 before and -3.00 / -52.46 after repair at global route, -4.39 extracted
     - +0.04 after the tree, -0.82 at global route
     - 0
     - 235 markers after detailed routing, 611 violations after the ECO's ten iterations
     - 113,449 / 54,059 cells, 3631.20 x 3107.16 um
   * - :doc:`route-11`
     - c649e45
     - ddc_top
     - GDS (flow of 95d8a76)
     - -0.05 after the tree, -2.11 before and -2.20 / -7.39 after repair at global route, -2.34 extracted, -0.56 / -1.55 final
     - +0.02 after the tree, -0.22 at global route, -0.10 final
     - 0
     - 164 markers after detailed routing, 387 after the ECO, 153 after the reroute
     - 113,449 / 54,059 cells, 3631.20 x 3107.16 um
   * - :doc:`signoff-top-8`
     - c649e45
     - ddc_top
     - whole sign-off run on route-11: SIGNOFF FAIL (routing, drc, lvs, levels fail; size, antenna, slack, clocks, electrical open)
     - -0.582 / -1.452 (func, slow)
     - -0.154 (func and shift, fast)
     - 0
     - 76 shorts in routing, 16 spacing misses in drc, 13 lvs shorts
     - 54,051 cells, buffers and ties aside; 81.89 mW at typ
   * - :doc:`bench-6`
     - c649e45
     - ddc_top
     - ``signoff run --only lock,design,bench`` and ``coverage`` on the cheaper bench
     - 
     - 
     - 
     - 
     - 7 of 7 runs pass, 78.3 s (129.3 s before on the same machine); 98.204% lines, 96.929% branches
   * - :doc:`bench-7`
     - c649e45
     - ddc_top
     - ``signoff run --only lock,design,bench`` and ``coverage``, with the R6 remove at a page end
     - 
     - 
     - 
     - 
     - 7 of 7 runs pass, 63.8 s; 98.204% lines, 96.929% branches
   * - :doc:`route-12`
     - c649e45
     - ddc_top
     - a last fix stage on route-11's reroute, stopped in detailed routing (DRT-0352); not in the flow
     - +0.04 estimated after repair, new nets unextracted
     - +0.05 estimated
     - congested (10 rounds, allowed)
     - 93 markers before the antenna round
     - route-11's
   * - :doc:`signoff-top-9`
     - c649e45
     - ddc_top
     - whole sign-off run on route-11 with the bench of bench-7: SIGNOFF OPEN (size, routing, antenna, drc, lvs, slack, clocks, electrical, levels open)
     - -0.582 / -1.452 (func, slow)
     - -0.154 (func and shift, fast)
     - 0
     - 76 shorts in routing, 16 spacing misses in drc, 13 lvs shorts
     - 54,051 cells, buffers and ties aside; 81.84 mW at typ; mutants 26 of 30 and 18 of 20
   * - :doc:`signoff-lane-11`
     - c649e45
     - ddc_lane
     - whole sign-off run of route-7's partition with the bench of bench-7: SIGNOFF FAIL on mutants (25 of 30)
     - +0.086 (func, slow)
     - +0.019
     - 0
     - 0 (drc, lvs and routing pass)
     - 16,229 / 14,970 cells; 9.478 mW at typ
   * - :doc:`signoff-lane-12`
     - c649e45
     - ddc_lane
     - whole sign-off run of route-7's partition at 6c7be6d: SIGNOFF PASS
     - +0.086 (func, slow)
     - +0.019
     - 0
     - 0 (drc, lvs and routing pass)
     - 16,229 / 14,970 cells; 9.478 mW at typ; mutants 26 of 30 and 19 of 20
   * - :doc:`bench-8`
     - c649e45
     - ddc_top
     - ``signoff run --only lock,design,bench`` with directed tests for R10, R12, R14, the reserve field, pool exhaustion and resets
     - 
     - 
     - 
     - 
     - 15 of 15 bench items pass, runs 57 s; mutant survivors traced to the ports
   * - :doc:`bench-9`
     - c7e25e4
     - ddc_top
     - ``signoff run --only lock,design,bench`` with the bench's reset pins and falling-edge waits reworked
     - 
     - 
     - 
     - 
     - 15 of 15 bench items pass, runs 49 s (66 s on a loaded machine) against 72 s and 86 s for the bench before
   * - :doc:`gray-1`
     - c649e45
     - ddc_top
     - ``make gray_report`` on route-11's top and route-7's partition, timed flat, slow and fast
     - 
     - 
     - 
     - 
     - 12 of 12 Gray buses pass at both corners: latest 4.098 ns, spread 0.539 ns at slow
   * - :doc:`route-13`
     - c649e45
     - ddc_top
     - floorplan from the data flow (5253733), stopped in detailed routing when the machine was shut down
     - +0.08 / 0 after the global-route stage
     - +0.03
     - 0
     - not reached
     - 3631.20 x 3107.16 um
   * - :doc:`route-14`
     - c649e45
     - ddc_top
     - both levels from an empty build folder to GDS (6f5451d), register front end fenced at its pins
     - -0.11 / -0.87 (flow's final timing)
     - +0.01
     - 0
     - 0 router markers, 1 net over the antenna ratio
     - partition GDS byte-identical to route-7's; top 3631.20 x 3107.16 um
   * - :doc:`gray-2`
     - c649e45
     - ddc_top
     - ``make gray_report`` on route-14, timed flat, slow and fast
     - 
     - 
     - 
     - 
     - 12 of 12 Gray buses pass at both corners: latest 4.446 ns, spread 0.572 ns at slow
   * - :doc:`signoff-lane-13`
     - c649e45
     - ddc_lane
     - whole sign-off run of route-14's partition (route-7's GDS) at 3c5d879: SIGNOFF PASS
     - +0.086 (func, slow)
     - +0.019
     - 0
     - 0 (drc, lvs and routing pass)
     - 16,229 / 14,970 cells; 9.478 mW at typ; mutants 26 of 30 and 19 of 20
   * - :doc:`signoff-top-10`
     - c649e45
     - ddc_top
     - whole sign-off run of route-14 at 3c5d879: SIGNOFF FAIL (drc, lvs, levels on the order of the two runs; clocks on a stale row); open: antenna, slack, electrical
     - -0.100 / on 13 endpoints (func, slow)
     - +0.016
     - 0
     - 0 router markers; 1 antenna net
     - die 11,282,700 um2; 43.14 mW at typ without the partitions; mutants 26 of 30 and 18 of 20
   * - :doc:`release-1`
     - c649e45
     - both
     - release run of 1.0 at 3c5d879: both levels from an empty build folder, both sign-off runs, own checks, hand-off, Gray report, CI in a fresh clone
     - 
     - 
     - 
     - 
     - partition signed off, top not; CI 7 of 7 in 13 min 9 s
   * - :doc:`bench-10`
     - 9a5a974
     - ddc_top
     - faults at the ports of release 1.0 mended, runs mfi, stops, admit and access, each failing before its mend and passing after
     - not timed
     - not timed
     - not routed
     - not routed
     - eleven runs in 100 s of one core; top mutants 26 of 30 and 17 of 20
   * - :doc:`route-15`
     - c7f0410
     - both
     - both levels from an empty build folder on the mended RTL; the partition's outline capped at the die-area goal, an SRAM slew stage after its ECO
     - partition +0.01
     - partition +0.05
     - 0
     - partition 0
     - 17,010 / 15,719 and 127,581 / 60,800 cells; partition utilisation 54.39%
   * - :doc:`signoff-lane-14`
     - c7f0410
     - ddc_lane
     - whole sign-off run of route-15's partition at 7c401fe: SIGNOFF FAIL on the mutants (25 of 30), every layout check passing
     - +0.009 (func, slow)
     - +0.023
     - 0
     - 0 (drc, lvs and routing pass)
     - 17,010 / 15,719 cells; 9.928 mW at typ; mutants 25 of 30 and 19 of 20
   * - :doc:`signoff-lane-15`
     - c7f0410
     - ddc_lane
     - whole sign-off run of route-15's partition at 9e0fc72: SIGNOFF PASS
     - +0.009 (func, slow)
     - +0.023
     - 0
     - 0 (drc, lvs and routing pass)
     - 17,010 / 15,719 cells; 9.928 mW at typ; mutants 26 of 30 and 19 of 20
   * - :doc:`route-16`
     - 2f9da45
     - ddc_top
     - the top from synthesis on RTL with the pool's round data as an OR of the banks, the LCAS register decode a cycle ahead and one-hot group words; capture stage after the reroute, its register moves tried and turned off
     - -0.28 / -4.380 on 62 (func, slow)
     - +0.03
     - 0
     - 6 shorts of net22001 to VSS on Metal4 over bank 6
     - 128,895 / 61,267 cells; top mutants 26 of 30 and 19 of 20
   * - :doc:`signoff-top-11`
     - 2f9da45
     - ddc_top
     - whole sign-off run of route-16 at 174a11c: SIGNOFF FAIL (antenna on a stale pending row; open: slack, electrical)
     - -0.260 / on 60 endpoints (func, slow)
     - +0.033
     - 0
     - drc, lvs and routing pass; the router's six shorts over bank 6 are not seen
     - 128,895 cells; 87.56 mW at typ; mutants 26 of 30 and 19 of 20
   * - :doc:`bench-11`
     - b9f66ae
     - ddc_top
     - VC-12 signal label, adds for one boundary, markers in phase, the LCAS hold and the lane set mended, each check failing before its mend and passing after
     - not timed
     - not timed
     - not routed
     - not routed
     - eleven runs in 151 s of one core
   * - :doc:`route-17`
     - b9f66ae
     - both
     - partition to GDS; top to the clear stage, with the pool's bank cells fenced into their pin channels
     - partition +0.03; top -0.14 / -4.34 at global route
     - partition +0.05; top +0.03 at global route
     - 0
     - partition 0 router markers; top 202 after detailed routing, 522 after the ECO
     - 130,625 / 62,397 top cells
   * - :doc:`signoff-lane-16`
     - e84ef19
     - ddc_lane
     - whole sign-off run of route-17's partition: SIGNOFF PASS
     - +0.044
     - +0.046
     - 0
     - drc, lvs, routing and antenna pass
     - 16,175 cells; 9.86 mW at typ; mutants 28 of 30 and 19 of 20
   * - :doc:`bench-12`
     - 35d071b
     - ddc_top
     - bench runs vc12 and mfi shortened with every check kept; bench and mutant checks pass
     - not timed
     - not timed
     - not routed
     - not routed
     - eleven runs in about 129 s of one core; top mutants 26 of 30 and 19 of 20
   * - :doc:`route-18`
     - 312413b
     - ddc_top
     - top to GDS with no net across a bank: gates between pin channels at the column's edge, TopMetal1 blocked over the SRAMs, the ECO's antenna round with jumpers only
     - -0.24 / -3.39 (final, func)
     - +0.03
     - 0
     - 0 router markers after detailed routing, the ECO, reroute and clear; 168 nets over the antenna ratio
     - 130,820 / 62,381 cells
   * - :doc:`signoff-top-12`
     - 312413b
     - ddc_top
     - whole sign-off run of route-18 at ea6ba8e: SIGNOFF FAIL (gatesim, clocks, levels; open: antenna, slack, electrical)
     - -0.216 / on 45 endpoints (func, slow)
     - +0.030
     - 0
     - drc, lvs and routing pass, and the router left no marker; 168 nets over the antenna ratio
     - 130,820 cells; 91.02 mW at typ; mutants 26 of 30 and 19 of 20
   * - :doc:`bench-14`
     - f44187a
     - ddc_top
     - run admit's gatesim failure traced to a disabled group started again after a failed start; the aligner's retry mended and a check of the disabled group's members added; every run passes on the RTL, normal and from seeds 1 to 3 and ones
     - not timed
     - not timed
     - not routed
     - not routed
     - eleven runs in 88 s of one core
   * - :doc:`bench-13`
     - 9a75a73
     - ddc_top
     - three attempts at a shorter bench: runs errors and mfi 1.6 s shorter with every check kept, shorter vc3 and vc12 dropped for control mutants 95 and 100; none of it taken into this release's bench
     - not timed
     - not timed
     - not routed
     - not routed
     - eleven runs in 85.5 s of one core, 85.8 s before at the same load
   * - :doc:`signoff-lane-17`
     - 277011a
     - ddc_lane
     - whole sign-off run of route-19's partition: SIGNOFF PASS, 29 passed
     - +0.064
     - +0.045
     - 0
     - drc, lvs, routing and antenna pass
     - 16,175 cells; 7.94 mW at typ; mutants 27 of 30 and 19 of 20
   * - :doc:`route-19`
     - 2ec3834
     - both
     - both levels to GDS on the mended RTL: the partition's tree from buf_8 (51.91%), rebuffer chains removed, admission's group total read a stage early, far tree registers buffered, diodes at the top's global route; the top's detailed route and ECO cut short after router workers did not end
     - partition +0.03 / 0; top -0.78 / -42.06 (final, func)
     - +0.04, +0.03
     - 0
     - partition 0 router markers; top 0 after reroute and clear, 177 nets over the antenna ratio
     - 17,508 / 16,177 and 131,459 / 62,595 cells
   * - :doc:`route-19`
     - 2ec3834
     - ddc_top
     - signoff-top-13, a partial sign-off run of route-19's top (antenna, electrical, slack, clocks, levels and the structural checks): SIGNOFF FAIL, clock slew and levels now pass
     - -0.773 / on 157 endpoints (func, slow)
     - +0.031
     - 0
     - 177 nets over the antenna ratio; 8 slew, 12 capacitance and 1 fanout misses
     - 131,459 cells
   * - :doc:`route-19`
     - 2ec3834
     - ddc_top
     - signoff-top-14, the top's function check as CI runs it (lock, design, bench, coverage, mutants): 5 passed
     - not timed
     - not timed
     - not routed
     - not routed
     - bench 19 of 19 (142 s); coverage 98.6% and 97.3%; mutants 26 of 30 and 19 of 20
   * - :doc:`route-20`
     - 2ec3834
     - ddc_top
     - route-19's top from its detailed route, with new ECO stages: estimated wires under the extraction, antenna diodes in free sites, a last sizing pass, a stop on unrouted nets; a first chain left 400 nets unrouted
     - +0.08 / 0 (final, func)
     - +0.02
     - 0
     - 0 router markers, 2 nets over the antenna ratio (238 diodes)
     - 131,459 / 62,595 cells
   * - :doc:`route-20`
     - 2ec3834
     - ddc_top
     - signoff-top-15, whole sign-off run of route-20's first chain at fefdf8a, stopped after its routing check: 400 of 89,955 signal nets open
     - not taken
     - not taken
     - 0
     - 400 open nets
     - 131,459 cells
   * - :doc:`route-20`
     - 2ec3834
     - ddc_top
     - signoff-top-16, whole sign-off run of route-20's top at 76c2876: SIGNOFF FAIL, 26 passed, slack and gatesim failing only on pending rows to remove, antenna and electrical open
     - +0.092 / 0 (func, slow)
     - +0.024
     - 0
     - DRC 0, LVS 13 of 13, routing 6 of 6; 2 nets over the antenna ratio; 9 slew, 2 capacitance and 1 fanout misses
     - 131,459 cells, 83.56 mW
   * - :doc:`bench-15`
     - efc022d
     - both
     - a LANE_CTRL write kept from the lane while it runs passed every run; run access now changes lane 1's mode while it runs and waits for the new member's lock, which fails with the fault and passes on the RTL
     - not timed
     - not timed
     - not routed
     - not routed
     - run access 4.7 s of one core
   * - :doc:`route-21`
     - efc022d
     - both
     - both levels from an empty build folder: every stage reached gives route-19's and route-20's figures; core_clk's port registers measured on the routed extraction, and a port balance stage tried on the top's tidy database; the partition's sign-off run and the top's later stages had not ended when the session closed
     - top +0.02 / 0 (global route)
     - +0.03
     - 0
     - top 90 markers after detailed routing, 54 after the ECO, 238 diodes and 2 nets over the antenna ratio, 0 after the last ECO pass (as route-20)
     - 17,508 / 16,177 and 131,459 / 62,595 cells
   * - :doc:`route-22`
     - 953a4e6
     - both
     - both levels from an empty build folder (3 h 36 min): antenna rounds again after the last ECO pass, port balance stage, port skew check in the final stage
     - top +0.06 / 0 (final, routed and extracted)
     - +0.02
     - 0
     - 0 markers after every stage from the last ECO pass on; 291 diodes, 0 nets over the antenna ratio
     - 17,508 / 16,177 and 131,459 / 62,595 cells
   * - :doc:`signoff-lane-18`
     - 953a4e6
     - ddc_lane
     - whole sign-off run of route-22's partition from a clean checkout: SIGNOFF PASS, 29 passed, figures as on record
     - +0.064
     - +0.045
     - 0
     - drc, lvs, routing and antenna pass
     - 16,175 cells; 7.94 mW at typ; mutants 27 of 30 and 19 of 20
   * - :doc:`gray-3`
     - 8bbabf8
     - ddc_top
     - ``make gray_report`` on route-22, timed flat, slow and fast
     - 
     - 
     - 
     - 
     - 12 of 12 Gray buses pass at both corners: latest 4.821 ns, spread 0.750 ns at slow
   * - :doc:`signoff-top-17`
     - 8bbabf8
     - ddc_top
     - whole sign-off run of route-22's top from a clean checkout, with --record: SIGNOFF OPEN, 29 passed, electrical open
     - +0.072
     - +0.024
     - 0
     - routing, DRC (0), LVS and antenna (0 nets) pass; core_clk port skew 0.367 ns at slow
     - 83.55 mW at typ; mutants 26 of 30 and 19 of 20; 406 excepted endpoints
   * - :doc:`bench-16`
     - 7fb7328
     - ddc_top
     - a group start held its release until its confirming reads ended; run vc12 now starts a VC-12 group of 63 unpaged members beside a full pool while the host reads its lane, which fails on 05638a0's RTL (pool empty) and passes on 7fb7328's
     - not timed
     - not timed
     - not routed
     - not routed
     - run vc12 ends at 28 ms instead of 24 ms; 11 of 11 runs pass
   * - :doc:`route-23`
     - 7fb7328
     - both
     - both levels from an empty build folder on the RTL whose group starts release at the last landing (the partition 30 minutes, the top 3 h 30 min); the scan chain of scan_out[9] ends on a synchroniser's first stage
     - top +0.07 / 0 (final, routed and extracted)
     - +0.03
     - 0
     - 0 markers after every stage from the last ECO pass on; 279 diodes, 0 nets over the antenna ratio
     - 17,508 / 16,177 and 131,613 / 62,832 cells
   * - :doc:`signoff-lane-19`
     - 7fb7328
     - ddc_lane
     - whole sign-off run of route-23's partition from a clean checkout: SIGNOFF PASS, 30 passed, its record check equal to runs/signoff.csv
     - +0.064
     - +0.045
     - 0
     - drc, lvs, routing and antenna pass
     - 16,175 cells; 7.94 mW at typ; mutants 27 of 30 and 19 of 20
   * - :doc:`gray-4`
     - a9364d2
     - ddc_top
     - ``make gray_report`` on route-23, timed flat, slow and fast
     - 
     - 
     - 
     - 
     - 12 of 12 Gray buses pass at both corners: latest 4.926 ns, spread 0.760 ns at slow
   * - :doc:`signoff-top-18`
     - a9364d2
     - ddc_top
     - whole sign-off run of route-23's top from a clean checkout, with --record: SIGNOFF FAIL, 26 passed, crossings (scan chain end), gatesim (vc12 from seed 2) and mutants (25 of 30) failing, electrical open
     - +0.077
     - +0.031
     - 0
     - routing, DRC (0), LVS and antenna (0 nets) pass; core_clk port skew 0.296 ns at slow
     - 83.73 mW at typ; mutants 25 of 30 and 18 of 20; 362 excepted endpoints
