route-2: the partition routed again with the tuned tree, and its timing ECO
==========================================================================

``make gds_lane views_lane`` at commit 501cb73 for the flow up to detailed
routing and a503bbe for the ECO (RTL 3d19781), 4 threads. The clock tree
script had changed (buf_8 and buf_16 only, a buffer every 200 um), so the
partition was rebuilt from its clock tree.

================== ============== ============= ============== ===========================
Stage              core_clk setup core_clk hold lane_clk setup Other
================== ============== ============= ============== ===========================
clock tree         -0.01 (1)      +0.05         +2.61          core_clk 1.75 / 1.87 ns mean / max, skew 0.31; lane_clk 1.64 / 1.75 ns, skew 0.22
global route       +0.02          +0.03         +2.99          overflow 0, 4 slew violations
detailed route     not timed      not timed     not timed      0 DRC markers, 0 antenna violations after two rounds
extracted, ECO in  -1.33 (79)     +0.02         +2.70
ECO and extracted  +0.04          +0.02         +2.70          207 nets routed again, 0 DRC markers, 1 antenna violation
shift, extracted   +0.08          +0.02         +17.78
================== ============== ============= ============== ===========================

The ECO resized and buffered the decode paths of the assembler on the
extracted wires, as in the trial of route-1, and routed only the nets whose
pins changed. One net that it routed again breaks the antenna rule
(cumulative ratio 335 against 200), since the ECO stage does not repair
antennas yet. The four slew misses are on the 64x64's ``A_DIN`` pins
(0.600 ns against 0.595 ns).

Areas of the final partition: standard cells 484,174 um2, SRAMs 108,010 um2,
core 1,003,526 um2 of a 1417.44 x 740.88 um die, so 59.0% of the core
without fillers.
