signoff-lane-2: layout and timing checks of the partition after its ECO
=======================================================================

``signoff run signoff/ddc_lane.toml --only slack,clocks,electrical,sdc,
constrained,exceptions,parasitics,corners,crossings,structure,equiv,
placement,routing,antenna,grid,macros,design`` at commit a503bbe on the
partition of route-2. DRC, LVS, power, IR drop, gate simulation, mutants
and the RTL comparison were left out for time; they ran in
signoff-lane-1 on the layout before the ECO.

=========== ====== ===================================================
Check       Result Figure or failure
=========== ====== ===================================================
design      pass
placement   pass
grid        pass
routing     pass
macros      pass
corners     pass
constrained pass
clocks      pass   insertion and skew at the port registers
exceptions  pass
sdc         pass   both modes, with the shift-mode additions
slack       fail   setup -0.005 ns at slow, one endpoint (u_assembler.entry[14] to state[0])
antenna     fail   net3136 on Metal3, ratio 334.99 against 200
parasitics  fail   four clock nets from the tree's fanout split have none
electrical  fail   four 64x64 A_DIN pins at 0.665 ns against 0.595 ns slew; 144 ports without a buffer
=========== ====== ===================================================

The shift mode, which failed by 2.52 ns on the Telecom bus and by 37.74 ns
on the reset bypass in signoff-lane-1, now passes. The four nets without
parasitics share their names with the buffers that drive them, which also
made the written netlist illegal for Icarus; the tree script now names the
buffers apart, but this layout was built before that. The scan-shift
simulation passed on a copy of this netlist with those four buffers
renamed, and the Gray-bus report of ``scripts/gray_skew.sh`` passed.
