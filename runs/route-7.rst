route-7: partition sized for 53%, page manager SRAMs off the partition buses, north pair off the keep-out
========================================================================================================

Both levels were built again from synthesis (RTL 37a5897, 4 threads, 12 in
the top's detailed routing and ECO). The partition took the flow of commit
a3e17c2 and the top that of commit 64b1bbf. Against route-6 four things
changed.

- Synthesis keeps the RTL's state encoding (``synth -nofsm``). The one-hot
  recoding had left the partition's state registers without partners in
  the rtl proof (signoff-lane-6).
- The partition's core is sized from route-6's growth between synthesis and
  the final layout, so that it comes out at 53% after routing.
- The descriptor and page table lie side by side, mirrored, in the gap
  between the east port bands of partitions 1 and 2. In route-6 they stood
  turned R90 in front of those bands, and the buses crossed them.
- Banks 6 and 7 stand 120 um west of the pool column, so that their pin
  channel opens at both ends. In route-6 it opened only to the west, and
  about 300 nets crossed bank 6.

Partition
---------

Without state recoding the partition has 16,229 cells and 14,972 logic
cells (route-6: 15,672 and 14,472). The core is 1601.28 x 718.20 um, with a
die of 1621.44 x 740.88 um, and the floorplan check reads 47.3% after
placement.

================== ============== ============= ========================================
Stage              core_clk setup core_clk hold Other
================== ============== ============= ========================================
placement (ideal)  +0.02          -0.15         lane_clk +2.50
clock tree         +0.01          +0.04         core_clk 1.46 / 1.63 / 1.82 ns, skew 0.36; lane_clk 1.53 / 1.63 / 1.72 ns, skew 0.19
ECO and extracted  +0.06          +0.02 fast    0 markers, no slew, capacitance or fanout miss
================== ============== ============= ========================================

The first build of the ECO left one capacitance miss, an elastic buffer
output at 79.46 fF against the SRAM pin's 64 fF, which signoff-lane-7's
first start reported in its electrical check:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_ebuf.u_ram.u_macro/B_DOUT[2] 79.46 fF (at most 64)

The ECO's repair had put the net's repeater 200 um from the pin. With a
capacitance margin of 20% in the ECO's repair (commit a3e17c2) the pin is
within its limit, and setup and hold are unchanged. The partition's views
moved by a few picoseconds (a register's setup from 1.11001 to 1.11110 ns,
say); the LEF is the same. ``scripts/check_area.tcl`` reads 52.80% of the
core after routing (route-6: 59.82%).

The Gray-bus report (``make gray_skew``, ``build/ddc_lane/gray_skew.txt``)
passes at both corners:

============================== ================= =================
Bus                            Slow: spread, latest  Fast: spread, latest
============================== ================= =================
time base, core to lane        0.345, 2.017 ns   0.147, 0.834 ns
write pointer, lane to core    0.327, 2.127 ns   0.136, 0.882 ns
read pointer, core to lane     0.290, 2.054 ns   0.116, 0.850 ns
============================== ================= =================

Top
---

Synthesis gives 113,347 cells and 54,014 logic cells (route-6: 54,399 in
sign-off). The die is 3597.60 x 3107.16 um, the strip 1121 um wide. After
placement core_clk read +0.02 ns, and after the tree -0.72 ns on 29
endpoints (route-6: -0.99 ns on 32), with sinks at 3.58 / 3.82 / 4.23 ns and
a skew of 0.65 ns.

Global routing with route-6's settings ended in congestion:

.. code-block:: text

   Metal3          944648        346571           36.69%             3 /  0 / 13
   Metal5         1147833        127227           11.08%             5 /  0 / 106
   Total          3651984        905387           24.79%             9 /  2 / 122
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay at the west mouth of the middle pool pair's channel and
over the west ends of banks 2 and 3 beside it (x 2,800 to 2,950 um, y 986 to
1,325 um), the same place where route-6's global-route trials overflowed.
That channel carries banks 2 and 3 and the deframer link. A global route of
the same tree database with Metal3's reserve at 0.0 in place of 0.15 had no
overflow after 11 rounds, and the flow took that (commit 64b1bbf).

A second floorplan was tried beside it from placement, with the two page
manager SRAMs turned R270 on the pool column's west face on either side of
the middle channel's mouth. After the tree it read -0.99 ns on 56
endpoints, the worst from the page table's output to ``u_page_mgr.walk_busy``
through a gate that the placer had put 620 um away. Its global route ended
with 512 overflows (Metal5 440) at the same mouth, which the two SRAMs
narrowed to 100 um. It was dropped, and its commit was not kept.

================== ============== ============= ========================================
Stage              core_clk setup core_clk hold Other
================== ============== ============= ========================================
global route       -4.03 (697)    -0.29 (137)   before its repair; -3.06 (627) and -0.04 after; overflow 0
detailed route     not timed      not timed     192 markers after ten rounds (route-6: 332)
================== ============== ============= ========================================

Routed, the setup misses are mostly in the LCAS control. The placer put
its logic on both sides of the page manager SRAMs, which lie in a row
across three quarters of the strip, and the group-select paths cross the
row:

.. code-block:: text

   u_lcas_ctrl.edit_group[2] -> u_lcas_ctrl.group_count[62]  -2.38 ns
     _182698_ sg13g2_nor2_1  (2315, 1640)  1.62 ns into a wire across the row
     _182700_ sg13g2_inv_1   (2382, 1281)  1.60 ns

Of the 192 markers, 163 lie over the descriptor SRAM (x 1,682 to 2,278 um,
y 1,353 to 1,472 um): Metal4 and Metal5 shorts of nets that cross it north
to south between its own Metal4 shapes. Global routing blocks Metal4 and
Metal5 only over the pool banks, so it counted those tracks as free. 22 lie
over bank 6's east end, where the corridor's nets turn into the channel.

ECO
---

Extracted, the routed top read -8.74 ns on 976 endpoints, with 581 slew and
154 capacitance misses (route-6: -3.45 ns on 810). The ECO's setup repair
estimated -4.74 ns on 135 endpoints when it stopped, after many

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver wire7418/X
   [WARNING RSZ-0062] Unable to repair all setup violations.

and it left 6,015 nets to route again (route-6: 1,981). The incremental
global route of those nets ran single-threaded in FastRoute's maze routing
(``GlobalRouter::endIncremental``) for 2 h 40 min without an end, and it was
stopped. Route-7's top therefore has no final database, GDS or sign-off
run; the top's sign-off figures remain those of route-6 (signoff-top-3),
on route-6's partition.

Cause and next step
-------------------

The row of page manager SRAMs across three quarters of the strip is the
fault of this floorplan: it splits the LCAS control, whose long group-select
wires then miss by several nanoseconds, and global routing counts Metal4 and
Metal5 free over the descriptor, where the detailed router leaves its
shorts. The R270 trial shows that the pool column's face is no place for
them either. The next floorplan should keep the SRAMs on an edge of the
strip where no partition bus and no pin channel needs the space, and block
Metal4 and Metal5 over them in global routing as over the banks.

The partition of route-7 is final and signed off but for its whole run's
rtl item (signoff-lane-7, signoff-lane-8, signoff-lane-9). Layout picture:
``doc/images/ddc_lane_routed.png`` (``scripts/layout_png.py`` from the DEF,
since OpenROAD's ``save_image`` now fails on this machine with GUI-0078).
