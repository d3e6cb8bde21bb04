signoff-top-6: the top of route-9, whole run
============================================

``signoff run signoff/ddc_top.toml -j 12 --record`` on route-9's final top
and route-7's partition, from a worktree at commit cdd5cf3 (the commit that
built route-9's reroute, final stage and GDS), on twelve cores (taskset),
started at 19:26. The partition's whole run, signoff-lane-10, stands where
the top's lvs and levels checks read it (``build/signoff/ddc_lane``).
patience is 12 (signoff-top-5: 3), so that the final netlist's gate-level
run vc12 can end.

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
placement   pass
size        open     53,982 cells against 51,000, buffers and ties aside
bench       pass     15 of 15; the runs took 111 s in all
antenna     open     3 nets: _003292_ (Metal2, 207.55), net17752 (Metal3, 223.21),
                     net9440 (Metal4, 244.49) against 200
structure   pass
grid        pass
equiv       pass     with scan_en and scan_mode at 0
crossings   pass
macros      pass
coverage    pass
parasitics  pass
electrical  open     4 slew misses at slow in func and shift (worst _184003_/B 2.609
                     ns against 2.507) and 1 capacitance miss
                     (u_reg_if.u_front.reg_rdata[14]/Q 328.6 fF against 300); typ and
                     fast pass
slack       open     setup -0.464 ns at func and slow on 5 of 26,696 endpoints,
                     u_page_mgr.mk_member[1] to u_aligner.loa_event; the other 35
                     items pass, hold among them (worst +0.016 ns at fast)
corners     pass
clocks      open     346.09 ps of clock slew at typ on 4 of 12,673 register clock pins,
                     worst u_write_arb.wa_data[56] (func and shift)
exceptions  pass
constrained pass
sdc         pass
routing     pass     6 of 6
power       pass     8 of 8; each partition counts with what its Liberty states
ir          pass     2 of 2, static
rtl         pass     6 of 6, with scan_en and scan_mode at 0
gatesim     pass     all 14 runs on both netlists; marked FAIL only because the
                     pending row ddc_top:gatesim had nothing left under it (now
                     removed). The final netlist's vc12 runs took 4,013 to 4,057 s each
mutants     pass     26 of 30 (86.7%) and 17 of 20 in control (85%), the survivors of
                     mutants-5 (10, 14, 19, 28; 94, 97, 107), in 6,820 s
=========== ======== ==================================================================

Against signoff-top-5 (route-8): hold from -0.069 ns on 2 endpoints to
met, clock slew from 792 ps on 20 pins to 346 ps on 4, electrical from 25
slew and 23 capacitance misses at slow to 4 and 1, antenna nets from 36 to
3; setup moved from -0.430 ns on 8 endpoints (a wire-bound path through the
pool read-data multiplexer) to -0.464 ns on 5 (logic depth in the
aligner's loss-of-alignment compare).

A separate ``signoff run signoff/ddc_top.toml --only mutants`` at be6e5f2
(the same RTL and bench), started while route-9 was being built, gave the
same figures and survivors in 3,966 s on four cores. Another ``--only
rtl,coverage,bench`` at be6e5f2 passed all three (rtl in 212 s).

At this writing lvs, drc and levels had not ended, so the run has no
verdict yet.
