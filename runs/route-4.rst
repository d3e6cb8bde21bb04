route-4: both levels rebuilt from synthesis, no sg13g2_buf_1 in repair trees, pool banks closed to Metal4 and Metal5
=====================================================================================================================

Both levels were built again from an empty build folder with ``make``
(RTL ea5ddd9, 4 threads, 8 in the partition's detailed routing and ECO,
12 in the top's). The machine was new, and each stage took a few minutes
where route-3 had taken hours.

Partition
---------

A first rebuild (route-4a, flow of commit c29a78d with the RC of the finish
and ECO stages scaled by 1.12 and 0.88, as sign-off scales capacitance)
repeated route-3's figures up to global routing. Its ECO started at
-1.41 ns (76 endpoints) and ended at -0.06 ns (one endpoint) once the
finished layout was extracted: the path from the assembler's entry
registers to ``u_assembler.state[0]`` ran through two chains of
sg13g2_buf_1 fanout buffers, 0.35 to 0.41 ns a stage. Placement now keeps
buf_1 out of the electrical repair at both levels, as the top already did
(commit 5b40407); the partition was built again from synthesis with it.

================== ============== ============= ============== ==========================================
Stage              core_clk setup core_clk hold lane_clk setup Other
================== ============== ============= ============== ==========================================
placement (ideal)  +0.01          -0.16         +2.59          56 input and 92 output port buffers, 54% of the core
clock tree         +0.02          +0.05         +2.51          core_clk 1.56 / 1.76 / 1.87 ns min / mean / max, skew 0.30; lane_clk 1.53 / 1.64 / 1.75 ns, skew 0.22
global route       +0.16          +0.05         +2.88          overflow 0 (route-4a: -0.01 ns)
detailed route     not timed      not timed     not timed      0 DRC markers, 0 antenna violations
extracted, ECO in  -0.29 (6)      +0.04         +2.69          route-4a: -1.41 ns (76)
ECO and extracted  +0.02          +0.04         +2.69          65 nets routed again, 0 DRC markers, 0 slew, capacitance or fanout violations
shift, extracted   +0.02          +0.04         +20.89
================== ============== ============= ============== ==========================================

Slack after the ECO is from the flow's own extraction, scaled as sign-off
scales it; the sign-off run on this layout (signoff-lane-4) reads
+0.033 ns setup and +0.033 ns hold. The routed core holds 600,233 um2 of
cells and SRAMs in 1,003,526 um2, 59.81% (``scripts/check_area.tcl``).

Top
---

The top was built from synthesis (114,909 cells, 54,747 logic cells
without buffers, as in route-3), floorplanned and placed against views of
route-4a's partition after its clock tree, and given its clock tree,
routing and ECO against route-4a's final views. Route-4's partition has the
same LEF; its timing views differ from route-4a's by its own ECO, and the
top's final timing and sign-off read route-4's.

================== ============== ============= =============== ==========================================
Stage              core_clk setup core_clk hold recovery        Other
================== ============== ============= =============== ==========================================
placement (ideal)  0.00           -0.29         +1.67           3451.20 x 3107.16 um, 47% of the row area in standard cells
clock tree         -0.28 (115)    +0.03         +1.32           core_clk 3.22 / 3.95 / 4.20 ns min / mean / max, skew 0.98; early branch 39 registers at 4.078 ns or less
global route       -1.04 (624)    +0.03         +0.68           overflow 0; 616 diodes at the partition edges
================== ============== ============= =============== ==========================================

Detailed routing was run three times from the same clock tree:

- attempt 1 (flow of commit 5b40407): 49,070 violations after the first
  round, 23,340, 22,657, then 3,423 and 3,392 by the fourth; after ten
  rounds 3,155 markers (2,243 shorts, 769 spacing, 128 cut spacing). 3,013
  of them lay over pool bank 6, the lower bank of the north pair: 1,956 on
  Metal4, 626 on Metal5, 291 on TopMetal1, mostly signal against VDD and
  VSS. The north pair's pin channel is open only to the west (the keep-out
  closes its east end), and the pool registers along it were reached
  straight from the strip to the south, across the bank, between its
  upright Metal4 supply pins and under its Metal5 straps, which the bank's
  LEF does not block. A first try with global-routing region adjustments
  over the banks was stopped: it raised the reported Metal5 capacity from
  1.56 M to 5.57 M and began to overflow.
- attempt 2 (Metal4 and Metal5 blocked over every bank by obstructions
  1 um inside its edge): global route without overflow; 49,463, 21,820, then
  3,491 after the fourth round with no Metal4 marker left, and 2,067
  markers after ten rounds: 1,042 TopMetal1 spacing and 892 TopMetal1
  shorts, between signal wires, again over bank 6. The LEF gives TopMetal1
  a pitch of 2.28 um, but its width and spacing are 1.64 um each, so
  neighbouring tracks cannot both carry a wire, while global routing counts
  every track.
- attempt 3 (TopMetal1 tracks at 3.28 um, commit a88dbf7): TopMetal1
  capacity 288,786 to 204,213, global route without overflow. After its
  second round it had 125 TopMetal1 markers where attempt 2 had 1,603 at
  the same round (22,580 against 21,820 in all, nearly all on Metal2 and
  Metal3, which the later rounds clear). It was stopped then, to give the
  cores to the ECO of attempt 2, so its end count is not known.

The ECO, finish, GDS and sign-off below are on attempt 2.

================== ============== ============= =============== ==========================================
Stage              core_clk setup core_clk hold recovery        Other
================== ============== ============= =============== ==========================================
extracted, ECO in  -1.68 (813)    -0.08 (59)    -0.35 (34)      lane_clk2 hold -0.02 (1)
ECO and extracted  -9.18 (138)    +0.02         +0.53           2,529 nets routed again; 5,078 markers; 22 antenna nets; 93 slew, 54 capacitance, 16 fanout violations
shift, extracted   +20.58         +0.01         not timed       the shift clock is slower; hold +0.01 ns at slow, +0.02 ns at fast
================== ============== ============= =============== ==========================================

The ECO resized 173 cells, inserted 85 buffers for slew and 160 for hold,
and estimated -0.87 ns at its end, on the flow's own scan_en bound into the
partitions. Routed again, the write arbiter's data nets to the north pool
pair went round bank 6, and ``sg13g2_buf_1`` wire repeaters that a repair after
placement had put on them (the ban on buf_1 holds only in
placement) then drive up to 1,128 fF: ``u_write_arb.full[1]`` to
``u_write_arb.wa_data[37]`` takes 5.06 ns in one a22oi_1 and 4.61 ns in one
buf_1. The rerouting round bank 6 also brought the TopMetal1 markers of
attempt 2 back from 2,067 to 5,078 (2,368 spacing, 2,130 shorts), with 225
diodes from the antenna round added in the same place.

The layout picture of the routed top (KLayout from the DEF, TopMetal2
straps uppermost) is ``doc/images/ddc_top_routed.png``.

Next: route the top from attempt 3's global route (TopMetal1 at its legal
pitch), keep buf_1 out of every repair stage, and consider a north pair
whose pin channel opens to the strip instead of only to the west.
