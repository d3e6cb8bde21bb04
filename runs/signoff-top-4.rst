signoff-top-4: the top of route-6, whole run, stopped at landing
================================================================

``signoff run signoff/ddc_top.toml -j 3 --record`` on route-6's final top
and route-6's partition, from a worktree at commit a91569e whose ``build``
held those two levels, on three cores (taskset) beside route-8's flow. It
was started as the top's first whole run while route-8 was still being
built, and it had not ended at landing, so it has no verdict and wrote no
figures. Its function checks are those of the RTL that route-8 also
carries.

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
size        open     54,399 cells against 51,000
structure   pass
antenna     open     20 nets, first named u_page_mgr.rr_data[25] at 282 against 200
crossings   pass
equiv       pass
placement   pass
grid        pass
bench       pass     15 of 15
coverage    pass
lvs         open     14 shorts, the first joining VDD, VSS and a signal net at a filler
                     on the north edge, others between nets over the descriptor; and
                     the partition not shown clean, since no run of the partition's
                     own was at the place the check reads
electrical  open     40 slew and 50 capacitance misses at slow, 28 capacitance at typ
parasitics  pass
slack       open     setup -0.897 ns at func and slow on 78 of 26,705 endpoints; hold met
corners     pass
routing     open     52 Metal4 and 23 Metal5 shorts, 2 Metal5 and 1 TopMetal1 spacing
exceptions  pass
constrained pass
clocks      open     241.72 ps of clock slew at typ on 13 pins (u_pool7.read_done)
sdc         pass
power       pass     8 of 8
drc         open     after 14,714 s: 2 M5.b and 3 TM1.b spacing faults; 4,096
                     metal1_pin shapes off the 5 nm grid, the first at (1404.13,
                     3053.72) inside partition 0's outline; 52 TopMetal2 drawing and
                     52 TopMetal2 pin shapes off the grid, at x = 2748.19 from
                     y = 2318.84
rtl, gatesim, mutants, macros, ir, levels: still running or not started at landing
=========== ======== ==================================================================

The drc findings are the first for any top. The spacing faults follow
route-6's routing faults. The TopMetal2 shapes off the grid are the supply
straps that stop 2 um short of the keep-out, whose box starts at 0.8 of the
die width less the 10 um halo and is not snapped to the grid; route-8's
GDS, read with a short KLayout script, has 52 such drawing and 26 pin
shapes ending at x = 2891.808 um. Route-8's GDS has no metal1_pin shape in
the top cell; where route-6's came from was not looked into.
