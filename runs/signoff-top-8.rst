signoff-top-8: the top of route-11, whole run
=============================================

``signoff run signoff/ddc_top.toml -j 12 --record`` on route-11's final top
and route-7's partition (its GDS the bytes that signoff-lane-10 passed,
sha256 9277f200...), from a worktree at commit 95d8a76 (the commit that
built route-11), on twelve cores (taskset), started at 09:12 and ended at
10:52. The RTL is that of commit c649e45. Verdict: SIGNOFF FAIL (21
passed; failed routing, drc, lvs and levels; open size, antenna, slack,
clocks and electrical). Log and report: ``build/so/top11w``.

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
size        open     54,051 cells against 51,000, buffers and ties aside (113,449 in all,
                     12,689 registers)
placement   pass
bench       pass     15 of 15; the seven runs took 120 s in all
antenna     open     6 nets, among them net13982 on Metal5 at output7242/A (737.51
                     against 200)
structure   pass
grid        pass
crossings   pass
equiv       pass     with scan_en and scan_mode at 0
parasitics  pass
electrical  open     4 slew misses at slow and typ (worst _184754_/B 5.118 ns against
                     2.507 at slow) and 4 capacitance misses at slow, 2 at typ and fast
                     (worst _184748_/Y 396 fF against 300), in func and shift
corners     pass
slack       open     setup -0.582 ns at func and slow on 10 of 26,719 endpoints,
                     u_write_arb.full[1] to u_write_arb.wa_data[14]; hold -0.154 ns at
                     fast on 5 and -0.028 ns at typ on 1, u_write_arb.entry[110] to
                     u_write_arb.wa_data[38], in func and shift; the other 31 items
                     pass (recovery +0.99 ns, removal +0.26 ns at least)
coverage    pass     lines 98.387%, branches 97.012%
clocks      open     clock slew 405.8 ps at typ on 3 of 12,689 register clock pins, worst
                     u_aligner.ecfg_addr[28] (func and shift); reg_clk port skew 0.617
                     ns against 0.6 at slow in func, 5 of 67 port registers over
exceptions  pass
constrained pass
sdc         pass
macros      pass
lvs         fail     12 of 13: 13 shorts, one of them joining VDD, VSS and net13271; the
                     partition passes inside (signoff-lane-10)
power       pass     81.89 mW at typ on the workload run, each partition counted with
                     its own 9.477 mW
drc         fail     3 of 8: M2.b 7, M3.b 1, M4.b 2, M5.b 1, TM1.b 5, most at the
                     descriptor SRAM's northeast corner; density not checked
ir          pass
routing     fail     4 of 15: 76 shorts and the spacing and short rules on Metal2 to
                     TopMetal1, the reroute's 153 markers (runs/route-11)
rtl         pass     6 of 6, with scan_en and scan_mode at 0
gatesim     pass     all 14 runs on both netlists
mutants     pass     26 of 30 (86.7%) and 17 of 20 in control (85%); survivors 10, 14,
                     19, 28; 94, 97, 107, as in signoff-top-7
levels      fail     "build/signoff/ddc_lane/report.json says PASS, but changed since:
                     rtl/top/aligner.sv, rtl/top/lcas_ctrl.sv"
goals       pass
record      n/a      43 figures written to runs/signoff.csv
=========== ======== ==================================================================

Reading
-------

- The aligner's loss-of-alignment event and the LCAS command-done event,
  signoff-top-6's two worst setup paths (-0.464 and -0.380 ns), no longer
  miss: commit c649e45 did what it was made for. The setup miss is now in
  the write arbiter, and comes from placement: the sg13g2_a22oi_1
  ``_184748_`` south of the descriptor SRAM drives a gate 470 um away,
  north of the page table (3.66 ns on that stage), and the same pin is the
  worst slew and capacitance miss. The hold misses are new (signoff-top-6
  passed hold everywhere).
- routing, drc and lvs fail on the router markers that route-11's reroute
  left, nearly all at the descriptor's northeast corner.
- levels fails because the partition's whole run, signoff-lane-10 (commit
  a91569e), predates commit c649e45, which changed two top-level files
  only; the partition's RTL, views and GDS are those that it passed. A
  whole run of the partition on the present commit was not made in this
  session.
- Mutants, gatesim (the final netlist's runs included), rtl, power and ir
  pass, as in signoff-top-6.
