route-8: page manager SRAMs stacked at the strip's west edge; the top's setup repaired at global route
========================================================================================================

The top was built again from its floorplan on route-7's synthesis (RTL
37a5897) and route-7's partition, with 4 threads and 12 in detailed routing
and the ECO. Floorplan, power grid, placement and clock tree ran with the
flow of commit a62c966 but the top SDC's earlier 8 ns bound on scan_en;
global routing, detailed routing, the ECO, the final stage and the GDS ran
with a62c966 itself. The SDC's change touches only the flow's own timing
of scan_en (both sign-off modes hold scan_en by case analysis), and the
stages before global routing were not run again for it, so a clean ``make``
at a62c966 repeats this run from synthesis only up to that difference.

Against route-7 three things changed.

- The descriptor and the page table stand one above the other at the
  strip's west edge, in the gap between the east port bands of partitions
  1 and 2, pins facing each other across a 60 um channel that opens east.
  The die grows to 3629.76 x 3107.16 um (strip 1153 um). In route-7 they lay
  side by side across three quarters of the strip and split the LCAS
  control.
- Global routing blocks Metal4 and Metal5 over every top SRAM, not only
  over the pool banks. In route-7, 163 of 192 router markers were Metal4
  and Metal5 shorts over the descriptor.
- The top's setup is repaired at global routing (``repair_timing -setup
  -setup_margin 0.05 -repair_tns 100 -max_passes 10``), where the repair's
  wires are routed with the rest, and the flow bounds scan_en at 20 ns in
  place of 8 ns (see below).

Placement and clock tree
------------------------

With the SRAMs stacked, the placer puts the LCAS control wholly north of
them (flops at y = 1,614 to 2,200 um, 10th to 90th percentile, above the
page table's top edge at 1,561 um) and the page manager around their
channel (y = 1,187 to 1,622 um). Placed timing read +0.04 ns, and after the
tree -0.35 ns on 49 endpoints (route-7: -0.72 ns on 29), most of them
scan_en endpoints. core_clk sinks at the top: 3.610 / 3.881 / 4.204 ns at
slow, skew 0.594 ns.

Global routing
--------------

The first global route (flow as before the last two changes) had no
overflow and read -2.36 ns on 439 endpoints before its repair (route-7:
-4.03 ns on 697), and -1.13 ns on 390 after slew, capacitance and hold
repair. Grouped by start and end, the endpoints under -0.5 ns were almost
all scan_en's:

.. code-block:: text

   G 149 scan_en -> u_lcas_ctrl.u_lead.ref_time[*]$_DFFE_PN0P_/SCE
   G 92 scan_en -> u_lcas_ctrl.u_lead.ref_mfi[*]$_DFFE_PN0P_/SCE
   G 47 scan_en -> u_aligner.u_round.buffer_data[*][*]$_DFFE_PP_/SCE
   ...
   G 15 u_aligner.u_round.slot_loaded[*]$_DFF_PN0_/Q -> u_aligner.u_round.u_stage.g_row[*].value[*]$_DFFE_PP_/D
   G 13 u_lcas_ctrl.cmd_group[*]$_DFFE_PN0P_/Q -> u_lcas_ctrl.pend_marker_time[*]$_DFF_PN0_/D

and the path_delay group, which holds the bound on scan_en, read -2.04 ns
on 4,196 endpoints; the worst reaches ``u_lane1/scan_en`` at 7.25 ns
through nine buffers, against the partition view's 4.85 ns of setup there.
scan_en changes only between shift and capture at 25 MHz, so the flow now
bounds it at 20 ns, with that reason in the SDC. These misses had also
drawn route-7's ECO repair, which took every failing endpoint.

The second global route, from the same tree database with commit a62c966,
had no overflow (Metal2 43.1%, Metal3 30.1%, Metal4 20.1%, Metal5 5.2%,
TopMetal1 2.7%) and read -2.50 ns on 427 endpoints before repair (path_delay
met at +0.71 ns). Setup repair took 419 endpoints with 39 buffers and 54
resizes; afterwards core_clk read -0.13 ns on one endpoint and hold -0.06
ns on one, with 0 antenna violations.

Detailed routing, ECO and final
-------------------------------

Detailed routing left 42 markers after ten rounds in 43 min (route-7: 192).
Extracted, the routed top read -1.83 ns on 240 endpoints with 179 slew and
84 capacitance misses (route-7: -8.74 ns on 976, 581 and 154). The ECO left
1,847 nets to route again (route-7: 6,015, whose incremental global route
did not end), took 48 min with its extraction, and left 7 markers:

.. code-block:: text

   violation type: Short   Metal4 (2031.02, 1263.99) - (2031.22, 1382.77)   descriptor
   violation type: Short   Metal4 (1895.90, 1442.57) - (1896.10, 1561.35)   page table
   violation type: Short   Metal4, Metal5 at (2833.5, 1123.5)                 middle pool pair's channel mouth
   violation type: Metal Spacing  Metal4 (2031.22, 1383.34)                 descriptor's channel edge

Six of the seven lie on an SRAM's upright Metal4 supply pin, whose full
height the marker spans, where a signal wire in the channel reaches the
pin's end. The ECO's antenna round left 36 nets over the ratio.

The final stage's own timing (``build/ddc_top/final_timing_func.txt``):

================== ============== ============= ==========================================
Corner             core_clk setup core_clk hold Other
================== ============== ============= ==========================================
slow               -0.46 (8)      +0.09         lane and register clocks met
fast               +3.86          -0.02 (1)     25 slew, 23 capacitance, 38 fanout misses
================== ============== ============= ==========================================

The worst setup path runs from ``u_reg_if.u_access.request_addr[4]`` to
``u_lcas_ctrl.ereg_rdata[20]``, the register read of the LCAS tables, and
the next from ``u_page_mgr.g_read_bank[1]`` to ``u_page_mgr.rr_data[40]``
through the pool read-data multiplexer. Sign-off on this database is
signoff-top-5.

Own checks
----------

``make -k own_checks OWN_STAGE=final`` on route-8's final top and route-7's
partition (log ``build/own_checks_route8.log``):

========================= ======== ============================================================
Script                    Result   Figure
========================= ======== ============================================================
scan_shift                pass     2 chains in the partition, 11 at the top
flat_timing               fail     func slow core_clk -0.463 ns at ``u_page_mgr.rr_data[40]``; func and
                                   shift fast core_clk hold -0.014 ns at
                                   ``u_reg_if.g_lane[3].u_arb.owner_host/SCD``; every other clock met
clock_tree                fail     core_clk at slow 4.385 ns max (limit 5.10), skew 1.176 ns (limit
                                   0.80), earliest 3.208 ns in partition 2; at fast skew 0.541 ns;
                                   lane_clk 1.849 ns, skew 0.231 ns
gray_skew                 pass     partition's report unchanged from route-7
check_area                fail     partition 52.80%; top channels lane 0 to pools 6 and 7 299.0 um and
                                   pools 6 and 7 to the keep-out 178.8 um, against 100 um
ir_drop                   pass     VDD 0.138% + 0.917% = 1.055%, VSS 0.198% + 1.900% = 2.098%
xcheck                    pass
========================= ======== ============================================================

The latest core_clk sink and the hold miss share one cause. The clock gate
of partition 3's register arbiter drives a subtree whose leaf net
``clknet_2_0__leaf__100226_`` spans 1,166 um (half-perimeter) to 8 sinks
from one sg13g2_buf_16, from y = 400 um at partition 3's port band to
y = 1,489 um near the register front; the tree already had it so. With 8
sinks no clustering splits it, and its 792 ps of slew at typ is sign-off's
clock-slew miss.

A trial after this run split every clock net that reaches a register or
a memory and whose loads span over 400 um into groups of at most 150 um,
each behind a buffer of the driver's type, right after the tree was built
(on route-8's placement, in ``build/top_ctstrial``). It split 32 nets,
the arbiter gate's leaf into 4, but also four top-level leaves of up to
1,901 um that feed clock gates, and the gate balancing that follows then
worked through over 90 gates where route-8's tree had needed 2. It was
stopped unfinished after 35 minutes on a loaded machine, and the flow does
not take it: a split has to leave the nets that feed clock gates alone, or
come after the balancing.

Time: floorplan to tree 10 min, global route with repair 32 min, detailed
route 43 min, ECO 48 min, final stage 4 min, GDS under 40 min.

Layout picture: ``doc/images/ddc_top_routed.png`` (``scripts/layout_png.py``
from the final DEF, with TopMetal1 and TopMetal2 hidden).
