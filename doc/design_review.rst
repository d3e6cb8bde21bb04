Design review
=============

The plan was reviewed before design work, by reading and arithmetic only. Every finding R1 to R15 changed the plan. Findings R10 to R15 came from a second review of the plan, made the same way, and C1 to C10 from a review of the floorplan and clock plan at closure. The last two columns name the test or run for each finding and its result, with the run's record in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 30 8 25 20 17

   * - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1. A single ready bit per member loses a word that lands while the bit is already set, and a short back-pressure stall leaves the group behind for good.
     - high
     - A member is ready while its write and read pointers differ, recomputed at every descriptor write. An operation waits while another of the same member is in flight, so no update needs forwarding.
     - Workload run with lane clocks at +/-20 ppm and ``dfr_ready`` dropped for 1 us every 30 us, and a 200 us stall that drains.
     - Passed in bench-3, run workload: a 200 us stall drains in 59.4 us and the backlog of short stalls clears, every byte checked.
   * - R2. One page per member can't carry 252 VC-12 members, and members of a group wrap together and starve the free list.
     - high
     - Pages 112 to 127 hold a four-word home ring for each of the 256 members, and admission keeps a wrap reserve.
     - 4 x 63 VC-12 at full load for at least 4 ms, and a directed add up to the reserve past the next wrap.
     - Passed in bench-2, run vc12 (4 x 63 VC-12 for 4 ms, 548.35 Mbit/s, no refused add). The directed add up to the reserve is in run lcas.
   * - R3. The read side can follow a next-page link before the grant has written it.
     - medium
     - A word at offset 63 counts as landed only once its grant's table and descriptor writes have landed.
     - Cycle model with a release competing for the table, and a VC-4-4v run with the slowest member at sequence 0.
     - Passed: the cycle model (models-1) with the fault switch giving a counterexample, and the workload run in bench-2 with the slowest member at sequence 0.
   * - R4. Multiframe markers of 63 VC-12 members with equal pointers overrun the elastic buffer's single write port.
     - high
     - The marker replaces the member's own J1 or V5 byte, and the MFI follows in its next overhead bytes.
     - 63 VC-12 on one lane with equal pointers, and an assertion that the write port never gets two entries in one cycle.
     - Passed in bench-2, run vc12 (63 VC-12 on lane 0 with equal pointers). The write-port assertion is in the lane RTL and ran in that run.
   * - R5. An LCAS add at the read side's boundary misses data of a member on a faster path.
     - high
     - The boundary is the first one past the newest MFI seen from any member, the new one included.
     - VC-4-3v at 1 ms differential delay with an add on the fast path, and the message model.
     - Passed. The message model passes and its fault switch gives a counterexample (models-1). Run lcas passes in bench-4 and bench-5: the add on the fast path completes, and the three adds and the remove posted together all get boundary 348.
   * - R6. A remove splice races queued releases and grants of the same member and frees a page twice.
     - high
     - The remove is one page manager operation that waits for the member's grants and releases in flight.
     - Cycle model with a remove against a release and a grant, and removes at a page end and at an offset-63 write (run lcas).
     - Passed in both models (models-1). Run lcas passes in bench-7: a remove applies where the member's last read takes offset 63 and its writer takes offset 63 in the same word time, and the free and held pages add up to 112 after it. The grant in flight is not aimed to the cycle, and a design whose splice skips that wait passed every run.
   * - R7. A core reset leaves the page table and descriptors stale, and a register reset lets a late acknowledge complete the next access.
     - high
     - The page manager initialises every table and descriptor row after a core reset, and the register reset also clears the handshake's core end.
     - Four-state simulation with an access in the first cycle after reset, and mid-traffic resets of each domain.
     - Passed in bench-2, runs resets and core_reset, and in the four-state run tests/xcheck. Run resets also pulses the register reset while a read sits in the core's synchroniser with the core clock stopped, and the next read returns its own register (commit e0585cf, mutants-5).
   * - R8. The 64x64 SRAM (784 um long) doesn't fit the east half of the partition.
     - medium
     - It runs west from the east edge along the north edge, and the partition stays at least 800 um wide.
     - Partition floorplan stage with check_placement, and the early sign-off run on the placed database.
     - Passed: the partition's placement and floorplan check (place-1), and the early sign-off run on the placed partition.
   * - R9. TopMetal2 straps cross the northeast keep-out.
     - medium
     - A blockage on every layer covers the keep-out and its halo before the grid is built.
     - Floorplan check after the power-grid stage that counts shapes inside the keep-out.
     - Passed: the top's floorplan check after the power grid finds no shape in the keep-out (place-1).
   * - R10. A path change upstream (a protection switch adding 50 us, or a pointer jump) repeats 936 bytes of one VC-4 member. The lane keeps writing at the same rate, the aligner pairs words only by order, and the group runs on 117 words out of step with no alarm.
     - high
     - At every marker the lane checks that the MFI advanced by one and that one multiframe of payload (2340, 756 or 136 bytes) was written since the last. Otherwise the marker carries a continuity error and the group loses alignment and restarts.
     - A 50 us path jump and a pointer jump on one member of a running VC-4-4v group, with loss of alignment, restart and every byte after the new release checked.
     - Passed in bench-2, run errors (J1 moved by four rows). A member whose J1 goes missing for eight frames while H4 runs on loses its MFI lock at the second missed J1, so its group is released aligned (run mfi, bench-10).
   * - R11. A member whose lane has failed never has another word, so no round reaches the boundary of its remove. The wait limit restarts the group with the member still listed, and the group never releases again.
     - high
     - While a remove is pending, rounds take zero filler for the member's missing words and keep their length. A remove for a group that is not running applies at once, before the restart.
     - A running VC-4-4v whose lane 2 stops, with a remove that completes and three-member rounds after the boundary, a remove while the group is aligning, and the message model with a member that stops sending.
     - Passed in bench-2 and bench-3, run errors (remove of a member whose lane stopped), and in the message model. Filler goes only to a member whose lane is in reset, whose MFI is unlocked or whose markers stopped.
   * - R12. The wrap reserve covers only the largest group. Two VC-12 groups of 30 members leading by 40 words hold two pages each for more than half of every page time, so they need 120 pages of 112 while admission counts 90.
     - high
     - Admission counts one extra page for every paged member of every group.
     - Two VC-12 groups of 30 at 40 words lead, with the 27th paged member of the second refused and no loss of alignment past a page time.
     - Passed in run vc12 at commit ea5ddd9: with group 0 enabled at 30 paged members, 26 paged adds to the disabled group 4 are admitted and the 27th is refused. Each group keeps its members' need whether enabled or not. Two groups set up while disabled each fit alone, so an enable is checked against the pool as well, and run admit enables the second of two such groups (108 and 13 pages) without effect (bench-10). Loss of alignment past a page time is not checked with both groups enabled.
   * - R13. After a short stall, members with a small lead keep using pages, because their chain is never empty at a page end. At the next wrap 59 such members of a VC-12 group need 118 pages.
     - high
     - A write that takes offset 63 while the member has at most four unread words sends the next write to the empty home ring, and the reader follows after that page.
     - Full VC-12 load with a 150 us ``dfr_ready`` stall, then two page times with every page back on the free list, and ring to chain to ring in the cycle model.
     - Passed in the cycle model with its fault switch (models-1), and the 60 us stall in run vc12 of bench-2 returns every page.
   * - R14. A VC-12 MFI is complete only at N2, 250 us into the multiframe, so a start or command posted before then picks a boundary that has already begun. The member is armed too late and the group times out, and a remove misses its boundary.
     - high
     - A group start's target is two multiframes past the newest MFI seen, and an LCAS command's boundary four, rounded up to a word boundary, so that adds posted one after another still share it (two adds posted together first got boundaries 344 and 356). The block confirms that every lane is armed and that the rounds have not passed it, or chooses again.
     - Group starts and commands posted just before and just after N2 of a VC-12 group, each releasing or completing at the first try.
     - Passed in run vc12 at commit ea5ddd9: group starts posted just before and after the leader's N2 start at least two multiframes ahead, and an LCAS add posted just after N2 gets exactly the newest MFI plus four. An add posted just before N2 is not in the bench.
   * - R15. The deframer output budget of 5.045 ns counts from the clock at the block port, but the link registers balanced to 4.9 ns of insertion leave 0.145 ns for the register and the output buffer.
     - high
     - The link registers get their own early clock branch of at most 4.2 ns, every other sink stays within the 0.8 ns skew, and the launch latency is counted in the output budget.
     - The top's clock tree report, with the link registers at 4.2 ns or less and the link outputs timed from the port after clock tree synthesis.
     - Met after the top's clock tree in route-3, route-4 and route-5 (``flow/early_branch.tcl`` taps the tree early for the link registers): the 39 link registers' clock arrives at 4.128 ns (route-3), 4.078 ns (route-4), 4.082 ns (route-5) and 4.125 ns (route-6) at the latest, at the slow corner, against 4.2 ns. The link outputs timed from the port are in the sign-off run of the top (signoff-top-1, signoff-top-2, signoff-top-3).

Floorplan and clock plan at closure
-----------------------------------

The top's floorplan and clock tree plan were changed for closure (the
Specification's Floorplan and Clock tree plan sections, commit 5253733) and
reviewed again before the flow ran on them, by a reviewer who had no part in
them, from the requirements and the plan, with arithmetic and sta on the
placed and tree databases of route-13's first tree.

.. list-table::
   :header-rows: 1
   :widths: 30 8 25 20 17

   * - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1. The read return from the pool has no budget in the plan. From ``u_page_mgr.g_read_bank[0]`` through the eight-way bank select to ``u_page_mgr.rr_data[34]`` the select travels to the north pair and the data comes back in one cycle, -0.061 ns after the tree with placement estimates.
     - high
     - The bank select is gone from the path: each bank's read register is zero except in the cycle after its own read, and the page manager takes the round data as the OR of the eight banks (``rtl/top/pool.sv``, ``rtl/top/page_mgr.sv``). Before that, the flow's repair took the path.
     - core_clk setup at global routing and in sign-off.
     - route-13: core_clk +0.08 ns after the global-route stage. Route-14: ``u_page_mgr.rr_data[34]`` -1.13 ns extracted before the ECO, met after it. Route-15, with the select: ``u_page_mgr.rr_data[36]`` -1.53 ns extracted before the ECO, the worst path of the top.
   * - C2. R15 does not hold on the reviewed tree. The 39 link registers launch at 4.31 to 4.57 ns and no early branch was built, because the skid buffer's clock gate itself passes the clock at 3.92 ns. The skid buffer also lies 1.1 to 1.9 mm from the east pins.
     - high
     - ``flow/early_branch.tcl`` hangs a link register's clock gate from a tree net higher up when the gate is too late for a branch (5253733). The skid buffer's position is left to the placer.
     - The tree stage's report of the link registers' latest arrival, and the link outputs in sign-off.
     - route-13's second tree: gate hung higher, link registers at 4.049 ns. Final tree: 4.163 ns without a branch. Route-14: gate hung higher, 4.362 ns before and 4.033 ns after.
   * - C3. Nothing keeps a bank's clock from arriving after its capture registers' clock. Bank 6's clock arrives at 4.29 ns against 3.87 ns for its registers, which takes 0.47 ns off the 1.2 ns read budget.
     - medium
     - The plan's bank window now ends at the earliest of the bank's capture registers. The flow does not enforce it yet.
     - The pool read paths in sign-off's setup check.
     - Open in the flow. Route-16: bank 6's clock at 4.50 ns against 3.66 ns for its capture registers at global routing, and bank 6's read the worst path there (-0.43 ns).
   * - C4. The bank window of 3.0 to 4.6 ns allows 1.6 ns of skew, against 0.8 ns.
     - medium
     - Window narrowed to 3.8 ns up to the earliest capture register.
     - ``scripts/clock_tree.sh`` over every sink.
     - route-13 after global routing: 4.769 ns, skew 0.707 ns at slow (first tree). Route-14 final: 4.409 ns, skew 0.814 ns at slow, 14 ps over the limit (pending core_clk_hierarchy).
   * - C5. The plan keeps 0.5 ns of insertion for routing, but routing added 0.75 ns in route-11.
     - medium
     - The floorplan leaves no macro for the tree to go round, which was the cause of most of route-11's growth.
     - ``scripts/clock_tree.sh`` after the tree, after global routing and on the final database.
     - route-13's first tree: latest 4.724 ns after the tree, 4.769 ns after global routing. Route-14: 4.439 ns after the tree, 4.409 ns final.
   * - C6. The rows between partition 0 and the north pool pair are a plain channel 379.7 um wide, with 2.3% of them filled.
     - medium
     - None yet. Closing it moves the pair against lane 0's port band or the keep-out, and a narrower die would put the strip near 70% density.
     - ``scripts/check_area.tcl``.
     - Open, in the pending list (channel_width). Route-14 fences the register front end in the channel between partition 3 and the page table, which now holds 13% logic.
   * - C7. After the tree the strip's rows are 53.8% full, above the 53% in the plan, since the cells grew 1.32 times over synthesis and not 1.15.
     - medium
     - The plan states the measured growth. The strip holds it without overflow at global routing.
     - Global routing overflow.
     - route-13: no overflow.
   * - C8. The budget table used 1.6 ns inside the partition, where its slow view gives 0.99 to 1.33 ns.
     - low
     - The table uses the view's figures.
     - Reading.
     - Fixed in the Specification.
   * - C9. Counted from the address cycle of the write at offset 63, the grant lands five cycles later, so the plan's cycle in hand does not exist.
     - low
     - None. The requirement counts from the wrap, which the plan defines as seen in the descriptor's read data, and from there the grant takes four cycles.
     - The assertion in ``page_mgr``.
     - Unchanged.
   * - C10. ``dfr_ready`` reaches a clock-gate enable through three gates before any register, where the plan puts it straight into a register.
     - low
     - None in the frozen RTL. The path has 1.825 ns of slack on the reviewed tree.
     - The input's port budget in sign-off.
     - Open, listed in the README.
