signoff-top-5: the top of route-8, whole run
=============================================

``signoff run signoff/ddc_top.toml -j 10 --record`` on route-8's final top
and route-7's partition, from a worktree at commit a62c966 (the commit that
built route-8 from global routing on), on ten cores (taskset), started at
14:37. The partition's whole run, signoff-lane-10, was put where the
top's lvs and levels checks read it (``build/signoff/ddc_lane``, the place
``make signoff`` writes it) 35 minutes into this run, before either check
had ended.

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
size        open     53,982 cells against 51,000, buffers and ties aside
placement   pass
bench       pass     15 of 15; the runs took 95 s in all
antenna     open     36 nets, the first named u_page_mgr.rr_data[25] (231), net9509
                     (249) and net9499 (238) against 200
structure   pass
grid        pass
crossings   pass
equiv       pass
parasitics  pass
electrical  open     25 slew misses at slow (edge_diode_586/A 4.485 ns against 2.507)
                     and 23 capacitance misses (fanout20245/X 722.5 fF against 600;
                     u_reg_if.u_front.reg_rdata[8]/Q 379.4 fF against 300); 2 slew and
                     13 capacitance at typ, 2 capacitance at fast
slack       open     setup -0.430 ns at func and slow on 8 of 26,687 endpoints,
                     u_page_mgr.g_read_bank[1] to u_page_mgr.rr_data[40]; hold
                     -0.069 ns at fast in func and shift on 2 endpoints, at
                     u_reg_if.g_lane[3].u_arb.owner_host/SCD
macros      pass
corners     pass
coverage    pass
exceptions  pass
constrained pass
clocks      open     792.45 ps of clock slew at typ on 20 of 12,673 register clock
                     pins, worst u_reg_if.g_lane[3].u_arb.owner_host (func and shift)
sdc         pass
lvs         pass     all 13 items of the layout; the one failing item is the pending
                     row ddc_top:lvs, which had nothing left under it and is removed.
                     The partition is taken as clean from signoff-lane-10
routing     pass     no open, short or spacing fault; as for lvs, the row
                     ddc_top:routing is removed
power       pass     8 of 8; each partition counts with the 9.477 mW of its own run
rtl         pass     6 of 6, with scan_en and scan_mode at 0
gatesim     open     11 of 14: the final netlist's run vc12 had no verdict within 20
                     minutes (patience 3), so core_reset and errors were not run on it
drc         open     3 of 5: only 3.1 topmetal2_drw_Offgrid and topmetal2_pin_Offgrid,
                     52 shapes each at x = 2891.81 um, the supply straps' ends at the
                     keep-out (see runs/route-8); every other rule of the deck passes,
                     density not checked
ir          pass     static, fed over the TopMetal2 pins (140 VDD, 146 VSS)
=========== ======== ==================================================================

Against signoff-top-4 (route-6): setup from -0.897 ns on 78 endpoints to
-0.430 ns on 8, routing from 75 shorts and 3 spacing faults to none, lvs
from 14 shorts to none, electrical from 40 slew and 50 capacitance misses
at slow to 25 and 23; hold now misses by 0.069 ns on 2 endpoints, antenna
nets rose from 20 to 36, and the clock-slew miss moved to the long leaf of
the register arbiter's gate (runs/route-8).
