place-1: both levels through placement
======================================

``make place_lane`` and the top's placement with the partition's abstract
and timing views, at 4 threads, slow corner for setup and fast for hold,
ideal clocks.

========== ================= ================= =============
Clock      ddc_lane WNS (ns) ddc_top WNS (ns)  Target
========== ================= ================= =============
core_clk   -1.07 (TNS -72.1) -0.84 (TNS -1.68) -0.48 placed
lane_clk   +2.67             +2.79 each
reg_clk                      +6.36
recovery   -1.29             +0.80
crossings  -1.39             +0.02
========== ================= ================= =============

Neither level reaches the placed target of -0.48 ns. In the partition the
worst paths start at ports and come from the RTL's shape rather than from
placement: ``pw_ready`` fans out to about 70 flip-flops inside the 1.5 ns
that the partition keeps for itself, ``core_rst_n`` drives about 1,400 reset
pins with no re-register at the port, and the configuration crossing decodes
about 25 gate levels before its ``lane_clk`` flip-flops, which the 8 ns
crossing bound catches. The fix is in the RTL: register ``pw_ready`` and the
core reset at the port, and capture the configuration fields in ``lane_clk``
before decoding them. Hold is not repaired yet because there is no clock
tree.

The partition comes out at 54.3% utilisation on 1413.60 x 740.88 um against
53%. The top is 3336.96 x 3107.16 um at 74.4% with the partitions and SRAMs
counted, larger than the plan's 2880 x 3040 um because the top has 52,610
logic cells against 17,000. The floorplan and scan checks pass at both
levels (10 of 10 and 6 of 6 in the partition, 25 of 25 and 15 of 15 at the
top). Lane logic lies west of the core logic in the partition (median x 550
um against 822 um), but no region enforces it.

Not done here: the top was placed with partition views from before the
partition's last placement, routing, clock trees and a whole sign-off run.

Both checks were also run on an earlier stage's database of the partition,
to see them fail. ``scripts/check_floorplan.tcl`` on ``floorplan.odb``
(before the grid) exits 1 with "FAIL grid VDD: no grid", "FAIL supplies:
29184 supply pins off VDD and VSS" and 4 failed in all.
``scripts/check_scan.tcl`` on ``global_place.odb`` (before the chains) exits
with "FAIL coverage: 4717 scan flops on no chain, 0 on chains" and 4 failed
in all.
