route-1: the partition routed, the top through its clock tree
=============================================================

``make route_lane`` and the finish stage at RTL commit 3d19781 with the
flow of 7b5ecc9, then the top from ``make place_top`` (RTL ea5ddd9) and its
clock tree and global routing run by hand against the views of this routed
partition. 4 threads.

Partition
---------

================== ============== ============== ================ ==============
Stage              core_clk setup core_clk hold  lane_clk setup   Other
================== ============== ============== ================ ==============
placement (ideal)  +0.01          -0.16          +2.69            53% utilisation
clock tree         +0.06          +0.05          +2.52            core_clk 1.95 / 2.05 ns mean / max insertion, skew 0.26
global route       +0.05          0.00           +2.84            overflow 0
detailed route     not timed      not timed      not timed        0 DRC markers, 0 antenna violations
extracted, func    -1.21 (64)     -0.02 (2)      +2.63            4 slew violations
extracted, shift   +0.09          -0.02          -2.52            recovery -3.03, path delay -37.74
================== ============== ============== ================ ==============

Detailed routing took 40 minutes and left no DRC marker after one round of
antenna repair (five diodes). Extraction then cost 1.26 ns on core_clk:

::

  u_assembler.entry[3]  ->  u_assembler.stage_data[10]   -1.21 (VIOLATED)
     1.14  hold4533/X (sg13g2_dlygate4sd3_1)
     0.34 .. 0.68  fanout2131 .. fanout1234 (sg13g2_buf_1, six in the path)

A hold delay cell from the global-route repair sits on the member decode of
the elastic buffer entry, and the decode's fanout is carried by chains of
buf_1 that the estimate underrated. The fix is a timing ECO on the routed
database from its own extraction (``flow/eco.tcl``). On a copy of this
database it took setup from -1.21 to +0.04 ns with 15 resized cells and
routed 86 nets again. A first try of the ECO stopped in repair_design on
the incremental global routes (RSZ-0074), and a second in detailed routing
on a wire that extraction had left non-orthogonal (DRT-1010), so extraction
now runs in a session of its own.

The shift-mode misses come from constraints, not from the layout. In shift
the Telecom bus capture flops take scan data, and the resets are held by
the tester, so ``sdc/ddc_lane_shift.sdc`` holds the resets released and keeps
only the bus's hold check. A partition core_clk insertion of 1.95 ns misses
the plan's 1.6 ns; with buf_8 and buf_16 only and a buffer every 200 um the
tree step later gave 1.75 ns mean and 1.87 ns max (skew 0.31 ns).

Top
---

=================== ============== ============= ===================================
Stage               core_clk setup core_clk hold Other
=================== ============== ============= ===================================
synthesis           not timed      not timed     54,814 logic cells, 12,682 flops, 361 clock gates
placement (ideal)   +0.02          -0.29         73% with macros
clock tree          -0.94 (434)    +0.04         top sinks 3.63 to 4.44 ns (skew 0.81); recovery -0.79; path delay -5.63
=================== ============== ============= ===================================

After the tree the worst core_clk paths are the round read data into
``u_page_mgr.rr_data`` and the enables of inferred clock gates, which are
checked against the gate's own clock, about 1 ns ahead of its flops. The
recovery misses end on the pool banks' input registers, whose reset comes
from the top's core reset stage across the die. None of these was repaired
in this run.

The top's global route (flow of a503bbe, no reserve on Metal5 and
TopMetal1) ended after 50 extra rounds with congestion:

::

  Metal3   38.80%   12 / 0 / 141
  Metal5   10.48%   11 / 0 / 358
  Total    23.83%   26 / 2 / 513
  [ERROR GRT-0116] Global routing finished with congestion.

The same settings had routed an earlier placement of the top without
overflow, so the hot spots of this placement (in ``congestion.rpt``) need
reading before the next run. The top has not been routed in detail.
