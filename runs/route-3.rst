route-3: both levels to detailed routing with buffered ports and wider pool channels
===================================================================================

The partition was rebuilt from placement with ``make gds_lane views_lane``
(flow of commit 0a633fa, RTL ea5ddd9, 4 threads, 8 in detailed routing and
the ECO). Its detailed route stopped once at the end, when its script was
edited while it ran, and that stage was run again by hand with the same
command; the ECO, finish, GDS and views then came from make. The top was
built from synthesis in a build folder of its own, against the views of
route-2's partition (its LEF is identical to this run's), with the flow of
commit 71817e4 (12 threads in detailed routing).

Partition
---------

================== ============== ============= ============== ==========================================
Stage              core_clk setup core_clk hold lane_clk setup Other
================== ============== ============= ============== ==========================================
placement (ideal)  +0.01          -0.16         +2.59          56 input and 92 output port buffers, 53%
clock tree         -0.02 (1)      +0.04         +2.51          core_clk 1.78 / 1.87 ns mean / max, skew 0.25; lane_clk 1.64 / 1.75 ns, skew 0.22
global route       -0.01 (1)      +0.06         +2.87          overflow 0, 4 slew violations (64x64 A_DIN)
detailed route     not timed      not timed     not timed      0 DRC markers; 3 antenna violations repaired, 0 left
extracted, ECO in  -1.35 (72)     +0.03         +2.73
ECO and extracted  +0.02          +0.03         +2.73          126 nets routed again, 0 DRC markers, 0 antenna violations, 0 slew violations
shift, extracted   +0.06          +0.03         +17.61
================== ============== ============= ============== ==========================================

The ECO now repairs slew before setup, which cleared the four ``A_DIN``
misses, and repairs antennas after its incremental route. Every switching
port has its own buffer. Utilisation of the routed core is 59.10%
(593,064 um2 of cells and SRAMs in 1,003,526 um2, scripts/check_area.tcl).

The sign-off run on this layout (signoff-lane-3) still finds setup at
-0.017 ns on two endpoints at the slow corner. The flow scales the slow
corner's extracted RC by 1.11, where sign-off scales capacitance by 1.12,
so the flow's last figure (+0.02 ns) is slightly optimistic.
