Design review
=============

The plan was reviewed before design work, by reading and arithmetic only. Every finding below changed the plan. No test or run covers any of them yet, because the RTL and testbench are not written. The last column names the test that is planned for each.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Planned test or run
   * - R1. A single ready bit per member loses a word that lands while the bit is already set, and a short back-pressure stall leaves the group behind for good.
     - high
     - A member is ready while its write and read pointers differ, recomputed at every descriptor update with in-flight updates forwarded.
     - Workload run with lane clocks at +/-20 ppm and ``dfr_ready`` dropped for 1 us every 100 us, and a 200 us stall that drains.
   * - R2. One page per member can't carry 252 VC-12 members, and members of a group wrap together and starve the free list.
     - high
     - Pages 112 to 127 hold a four-word home ring for each of the 256 members, and admission keeps a wrap reserve.
     - 4 x 63 VC-12 at full load for at least 4 ms, and a directed add up to the reserve past the next wrap.
   * - R3. The read side can follow a next-page link before the grant has written it.
     - medium
     - A word at offset 63 counts as landed only once its grant's table and descriptor writes have landed.
     - Cycle model with a release competing for the table, and a VC-4-4v run with the slowest member at sequence 0.
   * - R4. Multiframe markers of 63 VC-12 members with equal pointers overrun the elastic buffer's single write port.
     - high
     - The marker replaces the member's own J1 or V5 byte, and the MFI follows in its next overhead bytes.
     - 63 VC-12 on one lane with equal pointers, and an assertion that the write port never gets two entries in one cycle.
   * - R5. An LCAS add at the read side's boundary misses data of a member on a faster path.
     - high
     - The boundary is the first one past the newest MFI seen from any member, the new one included.
     - VC-4-3v at 1 ms differential delay with an add on the fast path, and the message model.
   * - R6. A remove splice races queued releases and grants of the same member and frees a page twice.
     - high
     - The remove is one page manager operation that waits for the member's grants and releases in flight.
     - Cycle model with a remove against a release and a grant, and removes at a page end and at an offset-63 write.
   * - R7. A core reset leaves the page table and descriptors stale, and a register reset lets a late acknowledge complete the next access.
     - high
     - The page manager initialises every table and descriptor row after a core reset, and the register reset also clears the handshake's core end.
     - Four-state simulation with an access in the first cycle after reset, and mid-traffic resets of each domain.
   * - R8. The 64x64 SRAM (784 um long) doesn't fit the east half of the partition.
     - medium
     - It runs west from the east edge along the north edge, and the partition stays at least 800 um wide.
     - Partition floorplan stage with check_placement, and the early sign-off run on the placed database.
   * - R9. TopMetal2 straps cross the northeast keep-out.
     - medium
     - A blockage on every layer covers the keep-out and its halo before the grid is built.
     - Floorplan check after the power-grid stage that counts shapes inside the keep-out.
