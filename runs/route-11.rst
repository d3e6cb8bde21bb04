route-11: a 100 um channel between the page manager's SRAMs
=============================================================

The top was built again from route-10's synthesis (the RTL of commit
c649e45) with the floorplan of this run's commit, on route-7's partition,
unchanged. 4 threads, 12 in detailed routing, the ECO and the reroute
(detailed routing and what follows ran on 11 cores; the thread count, not
the core count, fixes the result).

Against route-10 only the floorplan changed (``flow/floorplan_top.tcl``):

- The descriptor and the page table face each other across 100 um instead
  of 60, centred as before in the gap between the port bands of
  partitions 1 and 2 (descriptor at y = 1243.83 um, page table at
  1462.31 um). The strip keeps the width that it had for 60 um, so the die
  stays 3631.20 x 3107.16 um.
- The middle pool pair's pin channel, which also carries the deframer
  link, is 88 um instead of 80 (banks 2 and 3 at y = 784.56 and 1209.18
  um); the pool column now ends at y = 2318.86 um, 1.5 um below the
  keep-out's halo.

Both answer route-10's experiments: with the 100 um channel alone, global
routing had ended with 5 overflows at the middle pair's west mouth.

Placement and clock tree
------------------------

Placed: core_clk +0.03 ns at slow, hold -0.29 ns before any hold repair,
as in route-10. The channel between the SRAMs, 596.5 x 99.7 um between
them and about 47,500 um2 of rows inside the halos, held 1,624 cells and
30,398 um2 after placement (64% of its rows), 1,928 and 37,787 um2 after
the tree (79%) and 2,015 and 39,311 um2 after the global-route stage
(83%; route-10: 68%, 90% and 99% of 23,700 um2).

The span rule split 29 long or distant leaves; the gate balancing read the
latest top register at 4.422 ns and put no buffer ahead of a clock gate.
After the tree: core_clk -0.05 ns on 1 endpoint, hold +0.02 ns; top sinks
3.580 / 3.839 / 4.196 ns at slow, skew 0.616 ns (route-10: 3.691 / 3.863
/ 4.355 ns, 0.663 ns); at fast 1.817 / 1.938 / 2.227 ns, skew 0.410 ns.
Hold repair at the tree put in 2,140 buffers for 1,470 endpoints.

Global routing
--------------

No overflow (Metal2 43.1%, Metal3 30.4%, Metal4 20.0%, Metal5 5.5%,
TopMetal1 3.2%). Before repair core_clk read -2.11 ns on 367 endpoints
and hold -0.82 ns on 277. The repair found 335 slew and 214 capacitance
misses and put in 557 buffers on 334 nets; setup repair reached +0.052 ns
by its own count, hold repair stopped at -0.077 ns (RSZ-0064). After the
legalisation (largest move 331.3 um) and the antenna repair (532 jumpers
on 361 nets, then 144, 14 and 2 diodes), core_clk read -2.20 ns on 25
endpoints and hold -0.22 ns on 6, with 17 slew, 5 capacitance and 17
fanout misses (route-10: -3.00 ns on 86, hold -0.82 ns on 27).

Twelve clock nets and 236 signal nets run from one side of the descriptor
to the other (route-10: 20 and 209). With the stage's database routed
again in a session of its own (``global_route -allow_congestion``, so the
figures differ a little from the stage's), the worst paths run from
``u_write_arb.full[1]`` to ``u_write_arb.wa_data[4]`` (-2.08 ns): an
sg13g2_a22oi_1 at (1653.1, 1209.6) um, in the rows west of the
descriptor, drives 0.314 pF with 4.04 ns of slew to a nand2 at (1653.6,
1636.7) um, north of the page table, and the path also holds six of the
tree's hold buffers (sg13g2_dlygate4sd3_1, 0.65 to 0.77 ns each). The
deframer link's outputs follow at -0.69 ns.

Experiment: the deframer link over three pin channels
-----------------------------------------------------

A copy of this floorplan in a folder of its own (not committed) also
spread the deframer link's 40 pins over the three pool pairs' pin channels.
The tree came out the same (skew 0.616 ns), and global routing had no
overflow and read -0.89 ns on 3 endpoints and hold -0.17 ns on 2 after
repair. The architecture's floorplan has the link leave through the middle
pair's pin channel, with the skid buffer beside its pins, so the flow keeps
that.

Detailed routing and extraction
-------------------------------

Detailed routing ended its ten rounds with 164 markers (103 shorts, 61
spacing; 94 on Metal2, 42 on Metal4, 18 on Metal5; route-10: 235, route-9:
113) and 148 nets over the antenna ratio, in 1 h 48 min, of which the first
round ran on 4 cores. Extracted, core_clk read -2.34 ns on 365 endpoints,
with no recovery miss (+0.87 ns), hold -0.09 ns on 7 and lane_clk2 hold
-0.02 ns on 1, with 34 slew and 15 capacitance misses (route-10: -4.39 ns
on 437 and recovery -1.61 ns on 208; route-9: -2.11 ns on 233).

ECO and reroute
---------------

The ECO's electrical repair put in 47 buffers on 123 nets and resized 14
cells (22 slew, 17 fanout and 92 capacitance misses on its own margins).
Its setup repair went from -2.339 ns on 368 endpoints
(``u_write_arb.wa_data[29]``) to +0.021 ns by its own estimate, by 124
resizes and 37 pin swaps, with many RSZ-0075 warnings (makeBufferedNet
failed) on the write arbiter's and the page manager's drivers; hold repair
put in 55 buffers (-0.089 to +0.030 ns). It left 1,295 nets to route again
(route-9: 899, route-10: 2,665). Their detailed routing ended its ten
rounds at 191 violations; the first antenna round found 183 nets and put in
386 diodes, and the routing after it ended at 289; the second found 23 and
put in 41, and the routing after it stayed at 387 violations from its
fifth round to its tenth. 5 nets were left over the antenna ratio. The
ECO took 1 h 35 min.

331 of the 387 markers lie in one box of about 60 x 50 um, x = 2,277 to
2,334 um and y = 1,348 to 1,393 um, at the descriptor SRAM's northeast
corner (the SRAM ends at x = 2,278.4 and y = 1,362.6 um): 276 shorts and
55 spacing violations on Metal2 to Metal5. The rows there, about 70 x 60 um
at 71% cell area, hold 15 sg13g2_buf_16 beside the page manager's logic:
ten of the clock tree's (``clkbuf_1_0_0_core_clk`` near the root, and the
first levels of seven gated branches) and five of the global-route
stage's repair (``wire`` and ``max_cap`` buffers), on nets that run round
the descriptor's east end.

The reroute took the 87 nets named in the ECO's markers, supply nets
aside, and routed them again: its ten rounds went from 2,776 violations to
202, and it ended with 153 markers (134 shorts, 19 spacing), 118 of them
again at the descriptor's northeast corner (x = 2,200 to 2,400 um, y =
1,300 to 1,400 um), in 32 minutes. The top reached GDS with these
markers; route-9 had none left after its reroute.

Final timing
------------

From ``flow/final_timing.tcl`` on the final database and SPEF, each mode in
a session of its own (slow and fast corner):

============ ========================= =========================
Mode          core_clk setup (slow)     core_clk hold (fast)
============ ========================= =========================
func          -0.56 ns on 12 endpoints  -0.10 ns on 2 endpoints
shift         +20.64 ns                 -0.10 ns on 2 endpoints
============ ========================= =========================

Every other clock and the asynchronous checks meet (recovery +0.95 ns,
lane clocks +3.52 ns setup and +0.08 ns hold at least). 4 slew, 4
capacitance and 42 fanout misses (41 in shift). The worst setup paths run
from ``u_write_arb.full[1]`` to ``u_write_arb.wa_data[14]`` (-0.56 ns) and
from ``u_lcas_ctrl.hold_group[1]`` to ``u_write_arb.wa_data[18]`` (-0.48
ns), then ``u_aligner.u_round.picked_deep`` (-0.11 ns), an LCAS table
write (-0.09 ns) and a write arbiter input from lane 0's Telecom bus
(-0.06 ns). The aligner's loss-of-alignment event and the LCAS
command-done event, route-9's two worst paths, are no longer among them.
Hold misses: ``u_write_arb.entry[123]`` to ``wa_data[51]`` (-0.10 ns) and
``u_page_mgr.init_done`` to ``u_write_arb.wa_member[4]`` (-0.07 ns).
core_clk's latency runs from 1.38 ns (``u_lcas_ctrl.marker_start[2]``) to
5.19 ns (``u_write_arb.wa_member[1]``) at the top in func. 5 nets stay over
the antenna ratio after the ECO.

Against route-9 (final -0.48 ns on 5, hold +0.02 ns at fast, 4 slew, 1
capacitance and 30 fanout misses in the flow's own report, no router
marker), the worst slack is about the same on more endpoints, hold now
misses by 0.10 ns, and the top carries 153 router markers. The flow from
floorplan to GDS took 4 h 33 min.

Next
----

The markers sit where the write arbiter's and the page manager's nets and
ten of the clock tree's sg13g2_buf_16 meet at the descriptor's northeast
corner. The worst setup path has the same cause as at global routing: an
sg13g2_a22oi_1 of the write arbiter at (1665.6, 1084.9) um, south of the
descriptor, drives a nand2 at (1652.2, 1557.4) um, north of the page
table, along the SRAMs' west side (3.66 ns on that one stage); the
write arbiter's logic is spread along both ends of the SRAM stack. Keeping the tree's buffers and the
wire repair's buffers out of the rows at that corner (a placement blockage
a few rows deep, or a partial one), or turning the descriptor so that the
nets that run round its east end do not have to, is to be judged at global
routing by the fill of those rows and the nets round the corner.

Own checks
----------

Run by hand on route-11's final views, the commands of ``make own_checks
OWN_STAGE=final`` for the top (the partition's are unchanged), log in
``build/own_checks_route11.log``:

- ``scripts/flat_timing.sh``: func slow core_clk setup -0.559 ns at
  ``u_write_arb.wa_data[14]``; hold -0.102 ns at fast at
  ``u_write_arb.wa_data[38]`` in func and shift; every other clock met.
- ``scripts/clock_tree.sh``: core_clk insertion 5.190 ns at
  ``u_write_arb.wa_member[1]`` (limit 5.10), skew 1.734 ns over 18,456
  sinks at slow, earliest 3.455 ns in partition 2 (limit 0.80); at fast
  2.302 ns and 0.855 ns; lane clocks 1.849 ns and 0.231 ns at slow, pass
  (route-9: 4.810 ns, 1.476 ns at slow, 0.667 ns at fast).
- ``scripts/check_area.tcl``: the channels from lane 0 to pools 6 and 7
  (300.5 um) and from them to the keep-out (178.4 um) are over 100 um, as
  in route-9; the rest pass.
- ``scripts/ir_drop.sh``: VDD 0.138% partition, 1.650% top, 1.788% summed;
  VSS 0.198%, 0.714%, 0.912%; pass.
- ``scripts/scan_shift.py``: 11 chains of the top shift their length
  exactly; ``tests/xcheck/run.sh``: XCHECK PASS.

Sign-off
--------

The whole sign-off run on this build is signoff-top-8: SIGNOFF FAIL, with
setup -0.582 ns on 10 endpoints, hold -0.154 ns on 5 at fast, and routing,
drc and lvs failing on the reroute's markers (runs/signoff-top-8).
