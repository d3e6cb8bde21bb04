route-14: the top from an empty build folder, register front end fenced
=======================================================================

Both levels were built from an empty build folder on a new machine, the
partition at commit c7e25e4 and the top at 6f5451d, which adds one change to
route-13's floorplan: the register front end in ``reg_clk`` is fenced
between the partition column and the page table, at its pins
(``flow/fence_top.tcl``). The flow's inputs are the same at 3c5d879, where
both levels' sign-off runs were made on these databases. 4 threads, 8 in the
partition's detailed routing and 12 in the top's detailed routing and ECO.

The partition
-------------

The rebuilt partition's GDS is byte-identical to route-7's (sha256
``bafa51e8...``), so this partition is the one that signoff-lane-12 passed.
Its final timing: core_clk setup +0.06 ns, hold +0.02 ns at fast, lane_clk
+2.51 ns and +0.02 ns, no slew, capacitance or fanout miss, no router
marker. It took 15 minutes from synthesis to GDS.

The fence
---------

The global placer keeps to no region. Left to it in route-13's floorplan,
the register front end sat about 700 um north of its pins, and
``scripts/check_area.tcl`` found the 311.5 um of rows between partition 3
and the page table empty. A first try that only created the region in the
floorplan left all 111 of its cells outside the box after global and
detailed placement, so ``flow/fence_top.tcl`` moves the region's cells into
the box after global placement, their arrangement scaled to fit, and the
place stage legalises them there:

.. code-block:: text

   floorplan: 75 register front end cells fenced at x 1671.84 to 1933.04, y 11.34 to 140.33 um
   fence: 75 cells of region reg_front moved from (1665.4, 740.4) to (1671.8, 11.3) um
         channel u_lane3 to u_page_mgr.u_page_table.u_macro: 311.5 um, logic region (12% logic)

reg_clk setup went from +8.30 to +6.86 ns at placement, since the front end
is now farther from the core end's synchronisers, and the reg_clk tree
became 0.842 to 0.902 ns (skew 0.060 ns) where route-13's was 1.27 to
1.36 ns.

We also tried banks 6 and 7 against partition 0 (x = 1671.84 um) to close
the 379.7 um channel between them. The placed design then left 438.6 um
between the pair and the keep-out's halo with no logic, and the
partition 3 channel still failed, so that floorplan was not kept.

Clock tree and global routing
-----------------------------

After the tree the top's sinks ran 3.833 / 4.040 / 4.439 ns at slow (skew
0.605 ns) and 1.924 / 2.036 / 2.327 ns at fast. The link registers' gate
was hung from ``clknet_4_12_0_core_clk`` (latest link register 4.362 ns
before, 4.033 ns after), the gate balancing put no buffer ahead of a clock
gate, and each partition's core_clk port got two delay buffers (registers
3.77 to 4.03 ns). Setup read -0.09 ns on 5 endpoints and hold +0.03 ns.

Global routing had no overflow (Metal2 43.0%, Metal3 28.0%, Metal4 20.7%,
Metal5 2.7%, TopMetal1 7.6%). Its repair found 155 slew and 109
capacitance misses (222 buffers), took setup from -0.846 ns on 252
endpoints to +0.066 ns by its own count and hold from -0.140 to +0.030 ns
(76 buffers). After the 616 partition-edge diodes, 432 jumpers and 72
diodes, the stage read core_clk +0.04 ns and hold -0.04 ns on 2, with 2
slew and 5 fanout misses.

Detailed routing, ECO and reroute
---------------------------------

Detailed routing took 40 minutes and ended with 9 markers and 119 nets over
the antenna ratio. Extracted, core_clk read -1.13 ns on 148 endpoints, hold
-0.07 ns on 18, with 34 slew misses. The worst paths were the pool's read
return (``u_page_mgr.rr_data[34]``, the review's C1) and the aligner's
sequencer (``u_aligner.u_sequencer.lanes[2]``, -1.05 ns). The ECO's repair
put in 21 buffers and resized 22 cells for the electrical misses, resized 43
cells and swapped 12 pins for setup (+0.024 ns by its own estimate), and put
in 79 hold buffers. Its 1,156 nets routed clean, and of its two antenna
rounds (125 nets, then 16) one net was left. The reroute stage found no
marker and nothing to route. The ECO took 27 minutes, and the top 1 h 44 min
from floorplan to GDS.

Final timing
------------

From ``flow/final_timing.tcl`` on the final database and SPEF:

=============================== =========================== ===========================
Figure                          route-11                    route-14
=============================== =========================== ===========================
core_clk setup, func, slow      -0.56 ns on 12 endpoints    -0.11 ns on 13 endpoints
core_clk hold, fast             -0.10 ns on 2 endpoints     +0.01 ns
shift                           hold -0.10 ns               setup +20.74 ns, hold +0.01 ns
slew, capacitance, fanout       4, 4, 42                    12, 3, 21
router markers at the end       153                         0
nets over the antenna ratio     5                           1
=============================== =========================== ===========================

The worst setup paths now run from ``u_lcas_ctrl.cmd_group[0]`` to
``u_lcas_ctrl.pend_marker_time[49]`` and its neighbours (-0.11 to -0.10 ns).
The write arbiter's paths, route-11's worst, no longer miss. The one net over
the antenna ratio is net13901 on Metal3 at ``u_pool0.wdata_q[0]/D``
(492.23 against 200).

What is open
------------

- The 13 setup endpoints in the LCAS control, and the electrical misses.
- Each partition's lane_clk net reaches its partition-edge diode up to 457 um
  away (``edge_diode_507`` at (26, 769) um for lane_clk3), since no row lies
  between the die's west edge and the partitions. The stub and the 0.123 pF
  pin behind an sg13g2_buf_2 give 0.33 to 0.40 ns of slew at typ at the
  lane_clk pins. A net that short needs no diode.
- The channel between partition 0 and banks 6 and 7 (379.7 um).
