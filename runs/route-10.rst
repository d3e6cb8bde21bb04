route-10: the event ORs after their registers, distant clock leaves buffered
============================================================================

The top was built again from synthesis on the RTL of commit c649e45 (the
aligner's loss-of-alignment event and the LCAS command-done event take
their OR after the registers; see the README's RTL freeze section), with
the flow of commit 5c9a321 up to the ECO and of ed4d819 from the reroute
on, on route-7's partition, unchanged. 4 threads, 12 in detailed routing,
the ECO and the reroute.

Against route-9 two things changed.

- The RTL change above: 18 registers more, the same function (proved by
  ``scripts/rtl_equiv.sh``), and the two worst paths of signoff-top-6
  lose the OR at their ends.
- ``flow/clock_span.tcl``: a tree load cell no longer keeps a leaf from
  the split, and a leaf whose registers lie together but whose driver
  stands more than 180 um from their centre gets one buffer at that centre
  (route-9's clock slew miss was such a leaf).

A second ECO round (commit 5c9a321) was withdrawn before it ran
(ed4d819); see the end of this record.

Synthesis and placement
-----------------------

113,449 cells, 54,059 logic cells without buffers, 12,689 flops, 361
clock gates (route-7's synthesis: 113,347 and 54,014). Placed: core_clk
+0.03 ns at slow, hold -0.29 ns before any hold repair.

Clock tree
----------

The span rule cut or buffered 31 leaves (16 split into groups, 15 given
one buffer at their registers, 180 to 360 um from their driver). The gate
balancing read the latest top register at 4.595 ns (route-9: 4.671 ns)
and put 1 buffer ahead of a clock gate (route-9: 53). After the tree:
core_clk -0.05 ns on 1 endpoint, hold +0.04 ns; top sinks 3.691 / 3.863 /
4.355 ns at slow, skew 0.663 ns (route-9: 3.742 / 3.898 / 4.427 ns, 0.684
ns); at fast 1.849 / 1.946 / 2.261 ns, skew 0.412 ns. 12 minutes.

Global routing
--------------

No overflow (Metal2 43.3%, Metal3 30.4%, Metal4 20.2%, Metal5 5.5%,
TopMetal1 2.8%). Before repair core_clk read -1.77 ns on 340 endpoints and
hold -1.13 ns on 557 (route-9: -2.65 ns on 332, hold -0.32 ns on 58). The
clock's latest register was ``u_page_mgr.a_data[32]`` at 5.84 ns: the
tree's delay chain ``delaybuf_219`` to ``delaybuf_213`` and three gated
branches of the write arbiter and the page manager run from one side of
the descriptor SRAM (1681.9 to 2278.4 um in x, 1264.0 to 1382.8 um in y)
to the other, and global routing takes them round it, since Metal4 and
Metal5 are closed over the SRAMs (0.26 to 0.37 pF on nets that placement
estimates at 0.04 to 0.10 pF). The tree's placement of route-9 had as
many crossings (19 clock and 216 signal nets; route-10: 20 and 209), but
not on its delay chain.

The repair found 354 slew and 233 capacitance misses and put in 558
buffers on 365 nets; setup repair reached +0.056 ns by its own count, and
hold repair stopped at -0.824 ns (RSZ-0064). After the legalisation and
the antenna repair core_clk read -3.00 ns on 86 endpoints and hold
-0.82 ns on 27, with 22 slew, 6 capacitance and 13 fanout misses
(route-9: -0.11 ns on 8, hold -0.04 ns on 1).

The legalisation after the repairs moved 608 cells by more than 40 um
(found by comparing the database before the repair with the stage's
result). They came from the 60 um channel between the descriptor SRAM and
the page table, where the repair's buffers joined the SRAMs' 157 tie cells
and the page manager's logic: tie cells, nand2 and nor2 gates, fanout
buffers and two of the tree's load inverters, moved up to 189 um, many of
them to the rows south of the descriptor, so that their nets now cross it.
The channel is 596.5 x 59.8 um between the SRAMs, and with the 10 um halo
on each side it holds about 23,700 um2 of rows. Cells in it: 770 and
16,063 um2 after placement (68% of the rows), 973 and 21,370 um2 after the
tree (90%; the tree's buffers are sg13g2_buf_16), 938 and 23,516 um2 after
the global-route stage (99%).

Detailed routing, ECO and reroute
---------------------------------

Detailed routing left 235 markers (route-9: 113) and 182 antenna pin
violations, in 76 minutes (route-9: 43). Extracted, core_clk read -4.39
ns on 437 endpoints, recovery -1.61 ns on 208, hold -0.47 ns on 11, with
74 slew and 36 capacitance misses (route-9: -2.11 ns on 233, no recovery
miss, 29 and 14). The ECO's repair went from -4.386 ns on 654 endpoints
to -1.024 ns on 4 by its own estimate (210 resizes, 51 pin swaps), put
in 131 hold buffers, and left 2,665 nets to route again (route-9: 899).

The ECO's detailed routing of those nets took 1 h 51 min and ended its
ten iterations with 611 violations (route-9: 40 markers). Its first
antenna round found 236 nets over the ratio and put in 497 diodes; the
routing that followed began again at 21,241 violations and stood at 1,505
after its 5th iteration. The build was stopped there, at 03:40, 2 h 20 min
into the ECO, since it was not converging and could not have reached
sign-off in the session. No ECO database, final stage or GDS was written;
``build/ddc_top`` holds route-10's stages up to detailed routing.

Withdrawn: the second ECO round
-------------------------------

Commit 5c9a321 added a second round of the ECO and the reroute, in a
folder of its own, for the electrical misses that route-9's first round
had left on nets that it made without seeing their wires. Once route-10's
extracted slack was known, its cause was plainly the placement above,
which another round cannot undo, and the round's 40 minutes would have
left no time for this run's sign-off in the session. Commit ed4d819
withdrew it while the first round was still running, and the build never
reached it (it was stopped in the first round's antenna repair, above).

Experiment: a wider channel
---------------------------

A copy of the flow in a folder of its own (not committed) placed the page
table 100 um above the descriptor instead of 60, on route-10's synthesis.
With the strip sized for the wider stack the die grew to 3641.76 um, and
global routing failed with 413 overflows (Metal5 356, Metal3 52) in the
pool column's pin channels at x = 2,840 to 3,010 um, which the wider die
had moved; after the tree the run had read core_clk -0.16 ns on 5
endpoints, skew 0.562 ns at slow. With the die held at route-10's
3631.20 um (the strip sized as for 60 um), the tree read -0.11 ns on 5 endpoints, hold
-0.01 ns, skew 0.676 ns, and global routing ended with 5 overflows
(Metal5 4, Metal3 1) at x = 2,887 um, y = 1,145 to 1,195 um, the west
mouth of the middle pool pair's pin channel, and stopped (GRT-0116), so
the repairs that overfill the channel were never reached. Neither copy
is in the flow.

Next
----

The channel between the descriptor and the page table needs room for the
repairs (a placement density limit in it, or a wider channel together
with a few more tracks at the middle pool pair's west mouth), and the
tree's buffers should not be split across the descriptor; until then the
top's timing after routing depends on where the placer happens to put a
few hundred cells there. Each of these is to be judged at global routing
before a run goes on to detailed routing.
