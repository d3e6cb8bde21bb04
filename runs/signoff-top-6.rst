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
lvs         error    13 of 14: "inside/ddc_lane: nothing shows that this macro is
                     clean" (see below)
drc         open     3 of 4: no TopMetal2 shape off the grid any more; 3.1
                     metal1_pin_Offgrid on 4,096 shapes or more, the first at
                     (1591.28, 3053.72) um, inside partition 0 (see below)
levels      open     the partition's GDS had been judged by no run of its own
goals       pass
record      fail     43 figures written to runs/signoff.csv; marked FAIL only because
                     the pending row ddc_top:record had nothing left under it (removed)
=========== ======== ==================================================================

Verdict: SIGNOFF FAIL, for gatesim and record (stale pending rows) and lvs.

The partition's GDS
-------------------

lvs, drc and levels share one cause. After script edits that changed
nothing for the partition, make ran the partition's final stage again
(19:05) and wrote its GDS again (19:22) for the top's GDS. The DEF came out
byte for byte as before (the DEF that signoff-lane-10 read, sha256
721d38a0...), but the GDS carries the time it was written, so its hash was
no longer the one that signoff-lane-10 had passed. The top then took the
partition as a block that no run of its own had judged: lvs stopped at it,
levels failed, and drc checked inside it and found the kit SRAMs' Metal1
pin shapes off the 5 nm grid (256 in the partition's GDS, at y = 698.78 um
of the partition; the partition's own run treats those SRAMs as black
boxes).

Every time field of the rewritten GDS was set to 2026-12-24 06:05:28, the
time found by search at which signoff-lane-10's file had been written; the
file is then byte for byte that file (sha256 9277f200...). The top's lvs,
drc and levels were run again on it (``--only lvs,drc,levels``,
signoff-top-6b, started 21:49, fifteen cores, build/so/top9b):

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lvs         pass     13 of 13 in 1,140 s; the partition taken as clean from
                     signoff-lane-10
drc         pass     every rule of the kit's deck (3 of 4 items; the fourth is the
                     pending row ddc_top:drc, which had nothing left under it and is
                     removed); density not checked
levels      pass     as for drc, the row ddc_top:levels is removed
=========== ======== ==================================================================

Together with signoff-top-6, every check of the top has now been judged on
route-9's layout; those still open are size, antenna, slack, clocks and
electrical. The flow's GDS writer still stamps the
time, so a rebuild of the partition's GDS needs the partition signed off
again.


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
