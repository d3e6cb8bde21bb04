route-9: keep-out on the site grid, long register clock leaves split, electrical margins at the top
==================================================================================================

The top was built again from its floorplan on route-7's synthesis (RTL
37a5897) and route-7's partition, with 4 threads and 12 in detailed routing,
the ECO and the reroute. Floorplan to global routing ran with the flow of
commit be6e5f2, detailed routing and the ECO with 578104f, and the reroute,
final stage and GDS with cdd5cf3; the commits between them touch only
stages that had not yet run, so a clean ``make`` at cdd5cf3 repeats this
run. The partition is route-7's, unchanged (its clock tree and final stage
were run again by make after script edits and gave route-7's figures).

Against route-8 five things changed.

- The keep-out box is floored onto the 0.48 x 0.42 um site grid (fed1ce0),
  so the TopMetal2 supply straps that stop short of it end on the 5 nm
  grid.
- ``flow/clock_span.tcl``: after the tree, every clock net whose loads are
  all registers and span more than 400 um is cut into groups of at most
  150 um, each behind a buffer of the driver's type. Nets that feed clock
  gates, SRAMs or partitions are left alone (the trial after route-8 that
  split those too was not taken).
- ``flow/repair_design.tcl``: the top's electrical repairs (placement,
  global routing, ECO) run with the case analysis on ``scan_mode`` lifted;
  route-8's scan_mode net (2,344 um, 13 loads, one buf_2) was invisible to
  them and reached 4.48 ns of slew in sign-off.
- Global routing repairs the top's slew and capacitance with margins of
  30% (route-8: 11 and 3 misses there, 179 and 84 once extracted).
- The ECO takes two antenna rounds of one iteration at the top, as the
  partition does (route-8: one round of three iterations, 36 nets left).

After the ECO a new stage, ``flow/reroute.tcl``, routes again every signal
net named in the ECO's marker report (see below).

Clock tree
----------

The span split cut 15 nets, among them the arbiter gate's leaf
``clknet_2_0__leaf__100226_`` (1,166 um) into 4 groups; the others were
registers of the LCAS pacer, the aligner and the pools on gated leaves of
410 to 621 um. Each adds one buffer level, and the arbiter's far groups
became the top's latest registers (4.648 ns at slow with the late derate,
``u_reg_if.g_lane[3].u_arb.owner_host``). The gate balancing, which raises
gated branches to within 0.70 ns of the latest top register, read that
register at 4.671 ns (route-8: 4.434 ns) and put 53 buffers ahead of clock
gates (route-8: 0).

After the tree: core_clk -0.17 ns on 6 endpoints, hold +0.03 ns; top sinks
3.742 / 3.898 / 4.427 ns at slow, skew 0.684 ns (route-8: 3.610 / 3.881 /
4.204 ns, 0.594 ns); at fast 1.867 / 1.966 / 2.317 ns, skew 0.451 ns.

Global routing
--------------

No overflow (Metal2 43.3%, Metal3 30.2%, Metal4 20.1%, Metal5 5.2%,
TopMetal1 2.5%). Before repair -2.65 ns on 332 endpoints and hold -0.32 ns
on 58. The repair with margins found 332 slew and 191 capacitance misses
and put in 536 buffers on 326 nets (route-8 without margins: 131 and 110,
261 buffers). Setup repair went from -1.035 to +0.047 ns (32 buffers, 43
resizes); after hold repair, legalisation and the antenna repair (365 nets,
481 jumpers and 91 diodes in five rounds, 1 net left) core_clk read
-0.11 ns on 8 endpoints and hold -0.04 ns on one, with 3 slew and 6 fanout
misses. 22 minutes.

Detailed routing, ECO and reroute
---------------------------------

Detailed routing left 113 markers in 43 minutes (route-8: 42), nearly all
Metal4 shorts at the page-manager SRAMs' supply pins and over the north
pair. Extracted, the top read -2.11 ns on 233 endpoints with 29 slew and 14
capacitance misses (route-8: -1.83 ns on 240, 179 and 84). The ECO's repair
ended at -0.275 ns on one endpoint (by its own estimate), put in 27 hold
buffers, and left 899 nets to route again (route-8: 1,847). After its two
antenna rounds (18 nets, 60 diodes) 3 nets remained over the ratio and 40
markers, on five nets: Metal4 and TopMetal1 shorts where new repeater nets
ran along the page table's east edge over its upright Metal4 supply pins,
for example ``net19944`` from ``wire19948`` (1886.9, 1583.8) just north of
the page table to a load at (2317.4, 1425.1). The ECO took 31 minutes with
its extraction (route-8: 48).

The reroute stage destroyed the five nets' wires and routed them again:
0 markers, 3 antenna nets, 9 minutes.

Final
-----

The final stage's own timing (``build/ddc_top/final_timing_func.txt``):

================== ============== ============= ==========================================
Corner             core_clk setup core_clk hold Other
================== ============== ============= ==========================================
slow               -0.48 (5)      +0.10         lane and register clocks met
fast               +3.91          +0.02         4 slew, 1 capacitance, 30 fanout misses
================== ============== ============= ==========================================

Route-8 ended at -0.46 ns (8) and -0.02 ns hold, with 25 slew, 23
capacitance and 38 fanout misses. The worst path now runs from
``u_page_mgr.mk_member[1]`` to ``u_aligner.loa_event`` through about twenty
levels of logic (the aligner's loss-of-alignment compare), the next from
``u_lcas_ctrl.cmd_group[2]`` to ``u_lcas_ctrl.ev_cmd_done`` (-0.40 ns) and
from the register port's address to the LCAS table read (-0.12 ns). These
are logic depth, not wires: the electrical repair now buffers the long
nets that made route-8's pool read-data path miss.

Time: floorplan to tree 20 min (of which gate balancing about 12),
global route 22 min, detailed route 43 min, ECO 31 min, reroute 9 min,
final stage and GDS 6 min.

Sign-off on this database is signoff-top-6. Layout picture:
``doc/images/ddc_top_routed.png`` (``scripts/layout_png.py`` from the
final DEF, with TopMetal1 and TopMetal2 hidden).
