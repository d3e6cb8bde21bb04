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

Top
---

================== ============== ============= =============== ==========================================
Stage              core_clk setup core_clk hold recovery        Other
================== ============== ============= =============== ==========================================
placement (ideal)  -0.03 (1)      -0.29         +2.14           99 input and 80 output port buffers, 10,684 repair buffers, 3451.20 x 3107.16 um
clock tree         -0.66 (158)    +0.03         +1.92           core_clk 3.21 / 3.89 / 4.14 ns min / mean / max, skew 0.93; early branch 39 registers at 4.13 ns or less
global route       -1.41 (996)    -0.02 (1)     +1.64           overflow 0 (513 in route-1)
================== ============== ============= =============== ==========================================

Global routing now ends clean. In route-1 it overflowed by 513 (Metal5 358,
Metal3 141) in the pool's 60 um pin channels, where the cells sat at 80 to
100% density in 50 x 20 um bins and the SRAM supply straps took a third of
Metal5 over the banks. The channels are 80 um now, the straps come every
24 um instead of 12, and Metal3 keeps a reserve of 0.15 instead of 0.25.

The repair at placement no longer uses sg13g2_buf_1. In route-1 it had
strung chains of them on the die-wide nets, about 1 ns a stage, and the
core reset's recovery missed by 0.80 ns after the tree; here it is +1.92 ns.
The worst setup path after the tree runs from the LCAS command registers
through about twenty levels into an inferred clock gate's enable, which is
checked against the gate's clock 0.74 ns before the launching register's.

The path_delay group (-2.20 ns, 742 endpoints at global route) is the
flow's own 8 ns bound on scan_en into the partitions, which the partition's
views give 4.85 ns of setup. Both sign-off modes hold scan_en by case
analysis, so sign-off does not time it.

The first detailed route went from 51,178 violations after its first round
to 23,748, 23,005 and 3,799, then only to 3,352 by the eighth, about two
minutes a round, and was stopped. The router had warned that 156 pins of
each of pool banks 2 and 4 lie on no routing track (DRT-0418): the lower
bank of the second and third pairs sat 0.21 um off the 0.42 um grid. The
routing stage now moves such a bank onto the grid (both moved 0.21 um up,
inside their 10 um halos), the floorplan keeps every bank on it, and the
router stops after ten rounds at the top. The second detailed route, from
the same global route, gave no DRT-0418 warning.
