signoff-top-3: the top of route-6, in six groups
================================================

``signoff run signoff/ddc_top.toml --only ...`` on route-6's top, from a
worktree at commit e0585cf, in six groups side by side, each with its own
``--out`` under ``build/so/top3_*`` and one or two cores. Gatesim was left
out for time, and mutants ran on their own (mutants-5). No group ran with
``--record``. The function checks ran at e9116f4 (lock, design, bench and
coverage pass, 15 of 15 bench items); the bench of e0585cf adds one check
to run ``resets`` and passed every run in mutants-5's run without a
mutant.

=========== ======== ==================================================================
Check       Result   Figure or failure
=========== ======== ==================================================================
size        open     54,399 logic cells against 51,000 (signoff-top-2: 54,724)
equiv       pass
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     open     33 shorts; 52 Metal4, 23 Metal5 and 11 TopMetal1 short faults and
                     3 spacing faults, over bank 6 and over the descriptor SRAM
antenna     open     20 nets, worst ratio 282 against 200 (signoff-top-2: 26, 956)
power       pass     44.83 mW at the typical corner on run workload, 26.22 mW of it in
                     the clock network (signoff-top-2: 44.50 mW)
ir          pass     0.058% (0.69 mV), fed over the TopMetal2 pins
drc         open     running at the time of this record; the router left 356 markers,
                     so it will fail
lvs         open     14 shorts, following the routing shorts; a net over bank 6 touches
                     both VDD and VSS
corners     pass
parasitics  pass
slack       open     setup -0.897 ns at func and slow on 78 of 26,705 endpoints; hold
                     met in every mode at every corner (signoff-top-2: setup -1.22 ns
                     on 149, hold -0.23 ns at slow)
clocks      open     241.7 ps of clock slew at typ on 13 register clock pins, worst
                     ``u_pool7.read_done`` (signoff-top-2: 271 ps on 59 pool-6 pins)
electrical  open     40 slew and 50 capacitance misses at slow, 28 and 3 capacitance
                     misses at typ and fast
sdc         pass
constrained pass
exceptions  pass
=========== ======== ==================================================================

Against signoff-top-2 the hold misses are gone, since pool 6's clock
subtree now lies in its channel (route-6). The LCAS-to-aligner path has
left the setup report. The worst setup path now runs from
``u_page_mgr.g_read_bank[1]`` through the pool read-data multiplexer to
``u_page_mgr.rr_data[44]``, where the data of pools 6 and 7 arrive from the
north channel on long wires.

The project's own scripts on route-6 (``make own_checks OWN_STAGE=final``,
log ``build/own_checks_route6.log``):

========================= ======== ============================================================
Script                    Result   Figure
========================= ======== ============================================================
scan_shift                pass     2 chains in the partition, 11 at the top
flat_timing               fail     func slow core_clk -1.003 ns at ``u_page_mgr.rr_data[44]``; every other
                                   clock, mode and corner met, hold at fast +0.022 ns or more
clock_tree                fail     core_clk insertion 4.844 ns at slow (limit 5.10, route-5: 5.615), skew
                                   1.405 ns (limit 0.80, route-5: 2.140), earliest 3.439 ns in a partition;
                                   lane_clk 1.998 ns, skew 0.244 ns
gray_skew                 pass     latest 2.418 ns, spread 0.393 ns at slow
check_area                fail     partition 59.82% against 53%; top channels south edge to the page table
                                   998.6 um, lane 0 to pools 6 and 7 538.1 um
ir_drop                   pass     VDD 0.094% + 0.827% = 0.921%, VSS 0.053% + 0.760% = 0.813%
xcheck                    pass
========================= ======== ============================================================

The check_area target stopped after the partition's failure, and the top's
channel check was run by hand with the same script.
