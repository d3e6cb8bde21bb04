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
