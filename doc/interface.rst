Interface
=========

This page gives what is seen at the ports of ``ddc_top`` and ``ddc_lane``
and in their registers. Every value a testbench needs is here. Timing
budgets and the reasons behind the rules are in the specification.

Clocks and resets
-----------------

=================== ============ ================================================
Port                Direction    Description
=================== ============ ================================================
``lane_clk<i>``     in           Lane clock forwarded by framer i, 19.44 MHz
``lane_rst_n<i>``   in           Lane i reset, active low, asynchronous assert
``core_clk``        in           Core clock, 103.68 MHz
``core_rst_n``      in           Core reset, active low, asynchronous assert
``reg_clk``         in           Register port clock, 50 MHz
``reg_rst_n``       in           Register port reset, active low, asynchronous assert
=================== ============ ================================================

All six clocks are asynchronous to each other. Each reset is released
through a two-flop synchroniser in its own clock, so its effect ends two to
three cycles of that clock after the pin rises. In ``scan_mode`` every
reset synchroniser is bypassed from its pin.

Either ``core_rst_n`` or ``reg_rst_n`` clears both ends of the register
handshake. A request in flight at either reset is performed in full or not
at all, and is never acknowledged once the reset has begun.

Hold ``lane_rst_n<i>`` low whenever ``lane_clk<i>`` may stop (for example on
loss of signal at the framer). A LANE_CFG access to a lane whose clock has
stopped while its reset is released is never acknowledged, and the register
port then waits for it and answers no further request.

A reset of one domain alone does the following.

================= ================================================================
Reset             Effect
================= ================================================================
``lane_rst_n<i>`` Clears lane i's ``lane_clk`` logic: frame and MFI tracking,
                  the elastic buffer's write side and the lane copy of the slot
                  enables and arm state. The lane's configuration (held in
                  ``core_clk``) is kept and reloaded into the lane when the reset
                  ends. The pin reaches the lane's core side through a two-flop
                  synchroniser, so the lane alarm and the configuration port see
                  the reset two to three ``core_clk`` cycles after the pin falls.
                  The pin must stay low for at least two ``core_clk`` cycles
                  (19.3 ns), as ``STATUS`` needs too. The lane reports a lane
                  alarm on its pool write stream, and every group with a member
                  on lane i loses alignment (Specification, Loss of alignment,
                  gives which members count). Groups without a member on lane i
                  keep running without a byte lost.
``core_rst_n``    Clears every ``core_clk`` register at both levels and flushes
                  each lane's elastic buffer. After the reset ends the page
                  manager links pages 0 to 111 into the free list, writes every
                  descriptor row idle and fills the prefetch FIFO (init, about 300
                  cycles). Until init is done ``pw_ready`` is low, no ``cfg_``
                  request and no register request is acknowledged. All groups
                  and the LCAS state return to idle. Lane configuration is
                  cleared, so slots are disabled, and so are the lanes' member
                  records (MFI lock, arm, target). ``MEMBER_CTRL`` and
                  ``MEMBER_STATE`` read 0 until the slot is enabled again. The
                  register port front end is cleared too, asserted at once and
                  released through its own synchroniser in ``reg_clk`` two to
                  three cycles after the pin rises, so ``reg_ack`` falls at
                  once. A request cut by the reset is never acknowledged. If
                  the host still holds ``reg_req`` when the front end leaves
                  reset, the request is taken again and performed once init is
                  done, on the registers as they are after the reset.
``reg_rst_n``     Clears the register port front end and, synchronised into
                  ``core_clk``, the core end of the register handshake. The front
                  end leaves reset only when the core end is idle with its
                  acknowledge low, so no late acknowledge can complete the next
                  request. Control and status registers keep their values.
================= ================================================================

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low while either end of the register handshake is in reset
or init runs, ``dfr_valid`` is low during a core reset, and a lane in reset
samples nothing from its Telecom bus.

Telecom bus
-----------

===================== === =====================================================
Port                  Dir Description
===================== === =====================================================
``tbus<i>_data[7:0]`` in  Byte, bit 7 first on the line
``tbus<i>_spe``       in  High on bytes of the AU-4 (columns 9 to 269)
``tbus<i>_j1v1``      in  With ``spe`` low: first byte of the frame (row 0,
                          column 0). With ``spe`` high: the J1 byte of a VC-4
                          or VC-3, or the V5 byte of a VC-12
``tbus<i>_par``       in  Odd parity over ``data[7:0]``
===================== === =====================================================

The bus carries one byte per ``lane_clk`` cycle, 2430 bytes per 125 us frame
(9 rows of 270 columns). It is launched on the falling edge and sampled on
the rising edge. The framer has already interpreted the AU-4 and TU
pointers, so ``j1v1`` marks each path's first byte directly. A byte with bad
parity is still used, and the lane's parity error counter counts it.

Columns inside the VC-4 are numbered ``v = column - 9`` (0 to 260). Column 0
is the VC-4 path overhead. Without VC-4 mode the lane demultiplexes TUG-3s:
columns 1 and 2 are fixed stuff and column ``v`` (3 to 260) belongs to TUG-3
``k = (v - 3) mod 3`` at TUG-3 column ``q = (v - 3) / 3`` (0 to 85).

* A TUG-3 carrying a VC-3: column 0 holds H1, H2, H3 and fixed stuff, and
  columns 1 to 85 are the VC-3 (column 1 is its path overhead). The J1 is
  marked by ``j1v1``.
* A TUG-3 carrying TU-12s: columns 0 and 1 are fixed stuff and column ``q``
  (2 to 85) belongs to TU-12 ``t = (q - 2) mod 21``. Each TU-12 has 36 bytes
  per frame. Over the 500 us TU multiframe its 144 bytes hold V1 to V4 and a
  140-byte VC-12 that starts at V5 (marked by ``j1v1``). The VC-12 has V5, J2,
  N2 and K4 at byte 0, 35, 70 and 105 and 136 payload bytes.

Time slots are numbered per lane: slot 0 is the VC-4, slot ``21k`` is the VC-3
of TUG-3 ``k``, and slot ``21k + t`` is TU-12 ``t`` of TUG-3 ``k``.

Multiframe indicator
~~~~~~~~~~~~~~~~~~~~

Every member has a multiframe indicator (MFI) that spans 512 ms.

* VC-4 and VC-3: 12 bits, ``MFI = MFI2 * 16 + MFI1``. MFI1 is H4 bits 5 to 8
  (0 to 15, one step per frame). MFI2 bits 1 to 4 are in H4 bits 1 to 4 of
  the frame with MFI1 = 0, bits 5 to 8 in that of MFI1 = 1. Word boundaries
  fall on frames with an even MFI (4680 payload bytes, 585 words, per two
  VC-4 frames, 1512 bytes, 189 words, per two VC-3 frames).
* VC-12: 10 bits, ``MFI = frame_count * 32 + position``. The position
  (0 to 31) is the VC-12 multiframe's place in the 32-multiframe sequence
  found from the MFAS in K4 bit 1. The 5-bit frame count is in K4 bit 2 at
  positions 0 to 4, first bit most significant. Every VC-12 multiframe
  (136 bytes, 17 words) is a word boundary.

The lane keeps a count of each member's MFI, which advances by one at every
J1 or V5, and checks it against the overhead. A complete read is the H4 with
MFI1 = 1, which gives the whole MFI with the MFI2 high nibble of the frame
before, or for VC-12 the K4 at MFAS position 10, which ends the MFAS and
gives the frame count.

A complete read that disagrees with an unlocked count replaces it. The count
locks at the next complete read if that read agrees and every H4 or K4 in
between agreed. After a lane reset or a slot enable a VC-12 member needs a
whole MFAS sequence with its frame count before its first complete read,
which the second column includes:

========== ========================= ============================================
Type       Lock after the count      Lock after the slot is enabled or the lane
           is loaded                 leaves reset
========== ========================= ============================================
VC-4, VC-3 16 frames (2 ms)          17 to 34 frames (2.1 to 4.3 ms)
VC-12      32 multiframes (16 ms)    about 42 to 75 multiframes (21 to 37.5 ms)
========== ========================= ============================================

Every H4 (once a frame) and every K4 (once a 500 us multiframe) is compared
with the count:

* VC-4 and VC-3: MFI1 in every frame, MFI2 bits 1 to 4 in the frame with
  MFI1 = 0, and the whole MFI in the frame with MFI1 = 1.
* VC-12: K4 bit 1 where G.707 fixes its value, that is the MFAS at
  positions 0 to 10, together with the run of ones that it ends, and the 0 at
  position 19, and K4 bit 2 at positions 0 to 4 against the frame count. The
  extended signal label (positions 11 to 18) and the reserved bits
  (positions 20 to 31) are not compared.

A locked member loses its lock on any of these:

.. list-table::
   :header-rows: 1

   * - Event
     - VC-4, VC-3
     - VC-12
   * - Two checks in a row disagree
     - at the second H4, 125 us after the first
     - at the second K4, 500 us after the first
   * - Two complete reads in a row disagree, even with agreeing checks
       between them
     - at the second, 2 ms after the first
     - at the second, 16 ms after the first
   * - Missed start: no J1 or V5 within one multiframe after the position
       where the count expects it, or one exactly a multiframe late
     - at the next expected position, 125 us after the first missing J1
     - at the next expected position, 500 us after the first missing V5
   * - Frame loss on the lane
     - every member of the lane at once
     - every member of the lane at once

A J1 or V5 that comes early, or late by less than a multiframe, sets the
marker's continuity error and advances the count by one. The member keeps its
lock, the moved start counts as one disagreement, and the H4 (69 us later) or
K4 (about 375 us later) of the same multiframe decides. If the move also
shifted that H4 or K4, as a pointer jump between the start and the H4 or K4
does, the member loses its lock. A lock lost to disagreeing checks comes back
in the times of the lock table's last column (after a slot enable).

After a missed start or a frame loss the count is kept as a candidate. The
member locks again at the first complete read that agrees with every check
since its next start, within 2 ms for VC-4 and VC-3 or 16 ms for VC-12, and
twice that when the count has to be reloaded. The MFI-locked bit of its
markers is 0 from the loss of lock until it locks again.

Deframer link
-------------

================== === =================================================
Port               Dir Description
================== === =================================================
``dfr_valid``      out A word is offered
``dfr_ready``      in  The deframer takes the word in this cycle
``dfr_data[31:0]`` out Four payload bytes, ``[31:24]`` first
``dfr_group[5:0]`` out Group of the word
================== === =================================================

A word moves in each ``core_clk`` cycle in which ``dfr_valid`` and
``dfr_ready`` are both high. While ``dfr_valid`` is high and the word has not
moved, data and group hold. ``dfr_ready`` may be low for any time, but a stall longer than the pool's
uncommitted pages can hold ends in loss of alignment. The block
sends rounds. A round of a group with ``k`` members is ``2k`` words: byte 0 of
every member in sequence order, then byte 1 of every member, up to byte 7,
packed four bytes to a word. The words of one round are contiguous on the
link. Groups with a round ready are served round-robin by group number.

Register port
-------------

=================== === ================================================
Port                Dir Description
=================== === ================================================
``reg_req``         in  Request, held until ``reg_ack`` rises
``reg_wr``          in  1 write, 0 read
``reg_addr[11:0]``  in  Word address
``reg_wdata[31:0]`` in  Write data
``reg_ack``         out Acknowledge
``reg_rdata[31:0]`` out Read data, valid while ``reg_ack`` is high
``reg_irq``         out Interrupt, high while an enabled IRQ_STATUS bit is set
=================== === ================================================

The port is a four-phase handshake in ``reg_clk``. The host raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack``, the host drops ``reg_req`` and the block drops
``reg_ack``. The host may raise the next request in the cycle after it sees
``reg_ack`` low. A read of an unused address returns 0 and a write to it does
nothing. Field positions not listed read 0, and writes to them are ignored.

======== ================ ==== ==============================================
Address  Register         Type Fields
======== ================ ==== ==============================================
0x000    ID               RO   0x4444_4301
0x001    STATUS           RO   [0] init done, [7:4] lane i in reset
0x002    IRQ_STATUS       W1C  [0] command done or refused, [1] loss of
                               alignment, [2] pool exhausted, [3] lane alarm
0x003    IRQ_ENABLE       RW   Same bits as IRQ_STATUS, reset 0
0x004    ROUND_LIMIT      RW   [15:0] round wait limit in time base steps,
                               reset 0x1000 (632 us). Time with a round
                               ready or in flight is not counted
0x005    FREE_PAGES       RO   [7:0] free pages (at most 112, see below),
                               [15:8] reserve
0x006    TIME             RO   [15:0] time base, binary
0x010    CMD              RW   [7:0] member, [13:8] group, [19:14] sequence,
                               [25:24] operation (1 add, 2 remove)
0x011    CMD_STATUS       RO   [0] busy, [1] done, [2] refused, [7:4] reason,
                               [19:8] boundary MFI
0x100+g  GROUP_CTRL       RW   [0] enable (an enable that the pool cannot
                               hold has no effect, see Commands)
0x140+g  GROUP_STATUS     RO   [1:0] state (0 idle, 1 aligning, 2 running),
                               [15:8] members, [23:16] loss of alignment count
0x200+m  MEMBER_STATUS    RO   [5:0] group, [11:6] sequence, [13:12] state
                               (0 idle, 1 armed from the member's arming by
                               a group start or an add until its first word
                               lands, 2 active from then on, 3 leaving while
                               its remove is scheduled), [14] paged,
                               [23:16] pages held
0x400+a  LANE_CFG         RW   Lane ``a[9:8]`` configuration word ``a[7:0]``,
                               data in [15:0]
======== ================ ==== ==============================================

``g`` is a group number below ``NUM_GROUPS`` and ``m`` a member number
``{lane[1:0], local[5:0]}``. Local member 63 does not exist.

The reserve in FREE_PAGES is the number of paged members of the enabled
groups, counted from their markers over windows of 500 us, so a listed or
removed member shows in it at most 1 ms after the command applies. The free
page count is never above 112. While a returned chain is being counted,
FREE_PAGES can read low by that chain's pages, and the count takes two or
more core cycles per page.

Commands
~~~~~~~~

A write to CMD posts a command when CMD_STATUS shows not busy, and is ignored
while busy. The command clears done and refused and sets busy. For a group
that is not running an add or remove applies at once. For an enabled group the
block picks a boundary MFI four multiframes past the newest MFI seen from any
member of the group, the new one included, rounded up to a word boundary. The
lanes arm added members for it, the rounds change their sequence list when
they reach it. A later add joins that boundary while its member's lane has not
reached it, and a later remove joins while the boundary is at least two
multiframes past the newest MFI. An add whose member's lane has already
reached that boundary waits until the pending set has applied and then gets a
boundary of its own, and reason 1 is given only when the lane has passed the
add's boundary by the time the member is armed, or the group's rounds reach it
first. Busy drops when the command is scheduled, with the boundary in [19:8],
and done is set when it applies. CMD_STATUS shows the last command written. A
set scheduled before it sets IRQ_STATUS[0] when it applies, but no done in
CMD_STATUS. Commands for one boundary apply together. When the rounds reach a
pending set's boundary, the set applies within a few core cycles, whatever
command is being checked, and that command is checked again afterwards. An add counts against the pool
from the moment it is accepted, so a later add for the same boundary is
checked with it. A set still pending when its group stops running (disabled,
or loss of alignment) applies at once. Refusal reasons:

===== =======================================================================
Code  Reason
===== =======================================================================
1     the boundary has already passed the added member's lane
2     the pool cannot hold the group's measured skew with the reserve, or
      the add would give its group a lead beyond 58,624 time base steps
      (VC-4, VC-3) or 54,272 steps (VC-12)
3     the member is already in a group, a removed member is not in it, or the
      command's operation code or group number is undefined
4     the sequence number is already used in the group
5     the member's lane is in reset or its MFI is not locked
6     the member's type differs from the group's
===== =======================================================================

A remove of a member that sends no words (its lane failed) still completes.
While it is pending the rounds take filler for that failed member's missing
words, eight 0x00 bytes in its place, so every round keeps its 2k words and
the rounds reach the boundary. If the group is not running, the remove
applies before it restarts.

A write that sets GROUP_CTRL[0] of a disabled group is acknowledged
2 x ``NUM_GROUPS`` + 3 core cycles (0.34 us at 16 groups) later than other
writes. It takes effect only if the group's need, the needs of the enabled
groups and those of accepted adds not yet applied are together at most 112
pages (Specification, Capacity and admission). Otherwise GROUP_CTRL[0] reads
0 and GROUP_STATUS shows the group idle. No interrupt or status bit reports a
refused enable, so the host reads GROUP_CTRL back. An enable written within
two windows (1.3 ms) of an add to the group is judged with the adds' bounds
and can be refused for a group that fits. Read GROUP_CTRL back and write it
again after that time.

An enabled group shows aligning in GROUP_STATUS until its rounds release it,
when its last member has landed its first word, and running from then on
(Specification, Alignment and rounds). The start's confirming reads of its
members' states can still be under way at the release. Host accesses to
LANE_CFG on the group's lanes lengthen the start's lane operations, so
they can delay the release only until the last arm has been sent.

Concurrent accesses
~~~~~~~~~~~~~~~~~~~

* A host write to GROUP_CTRL and a loss of alignment of the same group in one
  cycle: the write wins. Disabling takes the group to idle and frees its pages.
* From a GROUP_CTRL write that disables a group, and from a loss of
  alignment, the group's words are dropped within two ``core_clk`` cycles
  (19.3 ns) until every member has been spliced. A stopping group takes no
  page.
* IRQ_STATUS: a hardware set and a host clear of the same bit in one cycle
  leave the bit set.
* A host access to LANE_CFG and an arm issued by the block to the same lane
  are served one at a time in the order they arrive at the lane's port, with
  the block's arm first when both arrive in one cycle.
* A member touched by a pool write, a round read and an LCAS splice in one
  cycle: the page manager takes one descriptor operation per cycle, grants
  and releases of the member in flight complete first, then the splice. Words
  that arrive after the splice are dropped.
* Page table row: a grant's link write, a release's link read and a free-list
  append are ordered by the page manager pipeline. A release never reads a
  link whose grant has not landed, because a word at offset 63 counts as
  landed only after its grant's writes.
* Pool bank: one access per cycle. The write arbiter's write and a round's
  read of the same bank are served write first.

Lane partition
--------------

``ddc_lane`` has the Telecom bus ports without the lane digit, ``lane_clk``,
``lane_rst_n``, ``core_clk``, the scan ports, and these ports to the top, all
in ``core_clk`` and registered at both ends.

===================== === ======================================================
Port                  Dir Description
===================== === ======================================================
``core_rst_n``        in  Core reset, synchronised at the top and re-timed
``time_gray[15:0]``   in  Time base, Gray code, one step per 16 core cycles
``pw_valid``          out Pool write stream: an entry is offered
``pw_ready``          in  The top takes the entry
``pw_kind[1:0]``      out 0 word, 1 marker, 3 lane alarm
``pw_member[5:0]``    out Local member number
``pw_data[63:0]``     out Entry
``cfg_req``           in  Configuration request, held until ``cfg_ack``
``cfg_wr``            in  1 write, 0 read
``cfg_addr[7:0]``     in  Configuration word address
``cfg_wdata[15:0]``   in  Write data
``cfg_ack``           out One-cycle acknowledge
``cfg_rdata[15:0]``   out Read data, valid with ``cfg_ack``
``scan_en``           in  Scan enable
``scan_mode``         in  Test mode, bypasses reset synchronisers
``scan_in[1:0]``      in  Chain inputs, [0] lane chain, [1] core chain
``scan_out[1:0]``     out Chain outputs
===================== === ======================================================

Pool write stream
~~~~~~~~~~~~~~~~~

An entry moves in each cycle in which ``pw_valid`` and ``pw_ready`` are both
high. Entries of one member leave in the order their bytes arrived.

======== ================================================================
Kind     ``pw_data``
======== ================================================================
word     Eight payload bytes, the first in ``[63:56]``
marker   ``[11:0]`` MFI, ``[19:12]`` low 8 bits of the time base when the
         multiframe's J1 or V5 arrived, ``[20]`` word boundary,
         ``[21]`` continuity error, ``[23:22]`` type (0 VC-4, 1 VC-3,
         2 VC-12), ``[24]`` MFI locked
lane     ``[0]`` lane in reset, ``[1]`` elastic buffer overflow, ``[2]`` frame
alarm    lost. ``pw_member`` is 0
======== ================================================================

A marker is sent once per frame for VC-4 and VC-3 members and once per
multiframe for VC-12 members. It comes after the member's words of the
previous multiframe and may come after some words of its own. The
continuity error is set when the MFI did not advance by one, or when the
payload bytes written since the previous marker are not one multiframe's
worth (2340 for VC-4, 756 for VC-3, 136 for VC-12). Words are sent only for
armed members, from the first byte of the target multiframe on, which is
byte 0 of the member's first word.

Configuration port
~~~~~~~~~~~~~~~~~~

The top raises ``cfg_req`` with ``cfg_wr``, ``cfg_addr`` and ``cfg_wdata``
stable and drops it in the cycle after ``cfg_ack``. The next request may
start one cycle later. Configuration words are 16 bits.

======== ================ ==== ================================================
Address  Word             Type Fields
======== ================ ==== ================================================
0x00     LANE_CTRL        RW   [0] VC-4 mode, [3:1] TUG-3 k carries TU-12s
                               (else a VC-3)
0x01     LANE_STATUS      RO   [0] frame locked, [1] lane in reset,
                               [2] elastic buffer overflowed (cleared by
                               writing 1)
0x02     PARITY_COUNT     RW   [15:0] bytes with a parity error, every bus
                               byte, section overhead included, saturating,
                               cleared by any write
0x40+s   SLOT             RW   [15] enable, [5:0] local member of slot s
                               (0 to 62)
0x80+m   MEMBER_CTRL      RW   [15] arm, [11:0] target MFI of local member m
0xC0+m   MEMBER_STATE     RO   [11:0] last MFI, [12] MFI locked, [13] armed
                               and waiting, [14] writing, [15] continuity
                               error seen (see below)
======== ================ ==== ================================================

LANE_CTRL and a slot's member field may change only while the slots
concerned are disabled. A write that changes the member of an enabled slot
leaves the member unchanged. Slots that LANE_CTRL makes unused are ignored.
Two enabled slots must not name one member.

MEMBER_STATE[15] is set by the first continuity error of a locked member
after the slot was enabled, and a missed J1 or V5 counts as one. It is
cleared only by enabling the slot again, by a lane reset or by a core reset,
so it survives the disarm and re-arm that follow a loss of alignment.

A MEMBER_CTRL write with arm set makes the lane wait for the next multiframe
whose MFI equals the target and which is a word boundary, and write the
member's words from its first byte on. A write with arm clear stops the
member's words at once. The write is acknowledged once the lane has taken
it. While the lane is in reset the write is acknowledged and has no effect,
and MEMBER_STATE reads 0.

Test
----

``scan_en`` and ``scan_mode`` are high in shift mode. ``scan_in`` and
``scan_out`` have eleven bits at the top: bits ``2i`` and ``2i + 1`` are lane
i's lane chain and core chain, bits 8 and 9 the top's core chains and bit 10
the register chain.
