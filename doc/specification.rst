Specification
=============

Mundilfari-DDC is the differential-delay compensation buffer of a four-port
STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2. The members of a virtual
concatenation group (VCG) reach the mapper over different paths, so the same
multiframe of two members arrives at different times. We store every member's
payload in a shared page pool until the slowest member of its group has caught
up, and then send the group's payload in sequence order to the GFP deframer.
LCAS adds and removes members at a multiframe boundary without losing or
repeating a byte of any other member.

The block has two levels. Four identical hardened lane partitions
(``ddc_lane``) each take one Telecom bus and write tagged 64-bit words of up to
63 members. The top (``ddc_top``) holds the page pool, the page manager, the
read aligner, the LCAS control and the register port. Ports, registers, formats
and the outcome of concurrent requests are given in the Interface document,
and the rules and sizes behind them here.

Design
------

========= ========== ============================== ============================ ========== ==========
Level     Copies     Clocks                         SRAMs                        Estimate   Planned
========= ========== ============================== ============================ ========== ==========
ddc_lane  4, all R0  ``lane_clk``, ``core_clk``     two-port 256x16, 64x64       15,000     15,000
ddc_top   1          four ``lane_clk<i>``,          8 x 1024x64, 256x16, 256x48  17,000     55,000
                     ``core_clk``, ``reg_clk``
========= ========== ============================== ============================ ========== ==========

The estimates are the plan's first figures, and the planned sizes those
that the limits are set from. The first synthesis of the top (logic cells
without buffers, partitions as black boxes) gave 66,201 cells at
``NUM_GROUPS`` = 32 and 52,610 at 16, so ``NUM_GROUPS`` is set to 16, the
bottom of its range. The top is still three times its estimate because the
estimate left out most of the aligner and the LCAS control: the aligner's
64-word staging buffer alone is 4,096 flip-flops, its per-group state comes
on top of that, and the LCAS control keeps admission totals for every
group. The top's planned size is therefore corrected to 55,000 cells, and
its limit is twice that (110,000). Nothing was padded or cut to reach either
figure. The partition came out at 14,589 logic cells, near its estimate.

The partitions are identical and take no parameters. Where the lane number
matters it is a tie-off at the top. The top's size parameter is ``NUM_GROUPS``
(set to 16, accepted 16 to 48), which mostly scales the aligner's per-group
state. Every SRAM is a kit macro behind a wrapper in ``rtl/common`` that ties
the BIST inputs off.

Bytes flow through the lane in this order:

#. ``tbus_rx`` captures the bus on the rising edge of ``lane_clk``, checks odd
   parity and tracks row and column.
#. ``slot_map`` maps every payload byte to one of up to 63 time slots and the
   slot to a local member number (0 to 62).
#. ``mfi_extract`` keeps each member's MFI and multiframe start.
#. ``ebuf`` writes one entry per lane cycle (byte, member, kind) into the
   two-port 256x16 and reads it in ``core_clk``.
#. ``assembler`` collects eight bytes per member in the 64x64 and sends a word
   or a marker on the pool write stream.

At the top, ``write_arb`` takes one entry per core cycle from the four
streams round-robin, ``page_mgr`` writes words into the pool, and the
``aligner`` reads one word of every member of a group per round and sends the
round on the deframer link. ``lcas_ctrl`` serves the commands and
``reg_if`` the register port.

Rates
~~~~~

The lane bus carries 19.44 Mbyte/s and the core runs at 103.68 MHz, so the
lane's core side has 5.33 core cycles for each bus byte. The member types give
these payload rates (one word is eight payload bytes):

======== ================= ============ ============= ============= ===============
Type     Payload per MFI   Payload      Words per s   Word time     Members at
         step                                                       full load
======== ================= ============ ============= ============= ===============
VC-4     2340 B / 125 us   149.76 Mb/s  2,340,000     0.427 us      4
                                                      (44.3 cycles)
VC-3     756 B / 125 us    48.384 Mb/s  756,000       1.323 us      12
VC-12    136 B / 500 us    2.176 Mb/s   34,000        29.41 us      252
======== ================= ============ ============= ============= ===============

Full load on all four lanes is four VC-4, twelve VC-3 or 252 VC-12 members.
The four VC-4 give 4 x 149.76 = 599.04 Mbit/s on the deframer link, which is
18.1% of its 32 x 103.68 = 3317.76 Mbit/s. The busiest case for the write
arbiter is VC-4, with 9.36 M words and 32,000 markers per second, one entry
every 11 core cycles. VC-12 has more markers (504,000 per second, one per
member per multiframe) but fewer words, 9.07 M entries per second in all.

Floorplan
---------

The outline follows from the measured cell area. The plan's first cut was a
die of about 2880 x 3040 um with 1420 x 720 um partitions, for the estimated
32,000 cells. The synthesised design is larger (about 15,000 cells in a
partition and 54,000 logic cells at the top with ``NUM_GROUPS`` = 16), so
the floorplan scripts size every region from the netlist, and the figures
below are those of route-7.

The partition's core is sized so that cells and SRAMs fill 53% of it after
routing, but never wider than the die-area goal allows. We take the cell
area after synthesis and grow it by 1.27, which is what the clock tree,
repair, hold buffers and diodes added in route-6 (1.25) with a little
margin. With the 409,643 um2 of route-15 and the SRAMs (108,010 um2), 53%
would need a core 1651 um wide. The goal allows 1601.76 x 718.20 um
(1.15 mm2), a partition of 1621.92 x 740.88 um (1.20 mm2), so the planned
utilisation is 54.6%. The MFI checks of every member's record are most of
the cells above 53%. The 64x64 is 784.48 um long, so a partition never gets
narrower than 800 um (R8).

The top's die is 3631.20 x 3107.16 um (11.28 mm2), the outline set at RTL
freeze, which a new floorplan may shrink but never grow. The northeast
corner, a fifth of the width by a quarter of the height (x from 2904.96, y
from 2330.37), is kept free of cells and wires on every layer, with a 10 um
halo.

The top's floorplan follows the nets between its units and macros. The
counts below are nets of the placed netlist of route-13 that join two units
or a unit and a macro (a net is counted once for each pair that it joins).
Registers keep their unit's name, and each other cell takes the unit of most
of its neighbours (``scripts/unit_png.py``, which also draws the placement
picture).

==================================== ====== ====================================
Between                              Nets   Consequence
==================================== ====== ====================================
``lcas_ctrl`` and ``page_mgr``       1,437  one core cluster of the three units
``aligner`` and ``lcas_ctrl``        1,428
``aligner`` and ``page_mgr``         789
each pool bank and its registers     350    registers in the pair's pin channel
``page_mgr`` and the pool registers  339    page manager central to the pool
``page_mgr`` and the descriptor      237    page manager at the SRAMs' pins
``page_mgr`` and ``write_arb``       139
each partition and ``write_arb``     95     arbiter inputs at each port band
``page_mgr`` and the page table      94
==================================== ====== ====================================

The write arbiter is the only unit that talks to every partition, and each
of its four input stages sits at its partition's port band. Everything else
meets in the page manager, which is joined to the LCAS control, the aligner,
the pool and its own two SRAMs, so the SRAMs stand where nothing but the
page manager needs to reach them.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement
     - Size check
   * - Lane partitions
     - West column at x = 10.08, lane 0 at the north, 40.32 um channels
     - 4 x 740.88 + 3 x 40.32 = 3084.5 um of the 3084.5 um core height
   * - Top strip
     - Between the partitions and the pool column, 1154.3 um wide (the
       die-area goal's width less the partition column and the pool column)
     - The top's cells (1,306,756 um2 after synthesis) grown by 1.15 take
       59% of the strip's rows, checked by the floorplan script against 60%
       (route-15). Admission's per-group lead figures are a tenth of them
   * - Page manager SRAMs
     - On the strip's south edge, side by side and mirrored so that their
       pins face north, the descriptor against the pool column's halo
       (x = 2220.0) and the page table 40 um west of it (x = 1943.0), both
       at y = 11.55
     - 236.8 + 40 + 596.48 = 873.3 um of the strip's width. The 40 um gap
       takes ``core_clk`` from its pin
   * - Pool banks 0 to 5
     - East edge from x = 2836.6, three pairs, the lower bank of each pair
       mirrored to face a pin channel of 80 um (88 um for the middle pair,
       which also carries the deframer link)
     - 2836.6 + 784.48 = 3621.1 um, the core's east edge, and the column
       ends at y = 2318.9, below the keep-out's halo at 2320.4
   * - Pool banks 6 and 7
     - A pair on the north edge, x from 2011.2 to 2795.7
     - 99.2 um to the keep-out's halo, the corridor by which the pool
       column and the strip reach the pair's east mouth

Nothing lies south of the page manager SRAMs, so no other unit's nets or
clock wires pass round them, and their pins open onto the page manager's
own rows. In route-9 to route-11 they stood in the strip's middle with logic
on both sides: the write arbiter's nets and the clock tree's buffers ran
round the descriptor's east end, and the router's markers, the worst setup
path (an sg13g2_a22oi_1 driving 470 um round the descriptor) and the slew
misses all lay there. In route-6 they stood turned R90 at the strip's west
edge in front of partitions 1 and 2, whose buses crossed them on Metal5 and
shorted.

The partitions' buses leave their east edges in bands about 420 um high
(y = 20 to 440 inside the partition). The write arbiter's input stage for
each partition lies at its band, and its merged stream runs south-east to
the page manager. The LCAS control and the aligner sit between the page
manager and the partitions, with the aligner's staging buffer north of the
page manager toward the middle pool pair, whose pin channel carries the
deframer link and its skid buffer to the east edge. The register port and
the test pins enter on the south edge west of the page table, and
``core_clk`` between the two SRAMs.

The register front end in ``reg_clk`` is fenced between the partition
column and the page table (x = 1671.8 to 1933.0, y = 11.3 to 140.3), at its
pins. The global placer keeps to no region, so ``flow/fence_top.tcl`` moves
the fenced cells into the box after global placement with their
arrangement scaled to fit, and the place stage legalises them. Left to the
placer, the front end sat about 700 um north of its pins, and the 311.5 um
of rows between partition 3 and the page table held no logic at all.

In each pool pair both banks face the pin channel, which holds their input
registers and read capture registers. The north pair stands 99.2 um from the
keep-out's halo, so its pin channel opens at both ends. In route-6 the pair
was flush with the keep-out, its channel opened only to the west, and about
300 nets crossed bank 6. Between partition 0 and the north pair lie 379.7 um
of rows that only lane 0's arbiter input stage and the nets into the pair's
west mouth use. This is wider than the 100 um that a plain channel may be,
and it stays open. With the pair moved against lane 0 (40.3 um), the
placed design left 438.6 um between the pair and the keep-out's halo with
no logic in it, so the channel only moves. The die-area goal leaves no
width to give up, and no unit but lane 0's arbiter input stage has its
nets there.

Inside a partition the Telecom bus and ``lane_clk`` enter on the west edge
and the lane logic fills the west part. The two-port SRAM is placed mirrored
on the south edge near the middle with its pins up. The 64x64 runs west from
the east edge along the north edge with its pins down, and the lane logic
takes the north-west corner beside it. The core logic fills the east part,
where the ports to the top leave.

Clocks and resets
-----------------

=============================== ===================== ============= ==============================
Clock                           Period                Enters        Sinks
=============================== ===================== ============= ==============================
``lane_clk0`` to ``lane_clk3``  51.44 ns, duty 45-55% west edge     one partition each
``core_clk``                    9.645 ns              south edge    top, 10 top SRAMs, partitions
``reg_clk``                     20 ns                 south edge    register front end
=============================== ===================== ============= ==============================

The six clocks are asynchronous to each other. In scan shift every clock runs
at 40 ns with ``scan_en`` and ``scan_mode`` high, and only shift paths are
live.

Clock tree plan
~~~~~~~~~~~~~~~

``core_clk`` may take at most 5.1 ns from the ``ddc_top`` port to any sink,
with at most 0.8 ns of skew across both levels. Inside each partition the
tree takes 0.99 to 1.32 ns from its port to its registers at the slow corner
(the min and max clock tree paths of route-7's slow timing view). The top's
tree is built for one window of 0.8 ns that every sink group lands in, and
the windows below are those of the slow corner, from the block port.

============================== ======= ================ =====================================
Sink group                     Sinks   Window (ns)      Built by
============================== ======= ================ =====================================
Top registers                  12,614  3.8 to 4.6       tree builder, leaves of at most eight
                                                        sinks, long leaves split by place
Gated branches                 in the  3.8 to 4.6       buffers ahead of the gate until its
                               above                    earliest register is within 0.7 ns
                                                        of the latest top register
Partition registers, each of   1,460   3.8 to 4.6       buffers ahead of the partition's
the four partitions                    (port 2.8 to     ``core_clk`` port until its registers
                                       3.3)             are within 0.7 ns of the latest top
                                                        register
Pool banks (eight 1024x64)     8       3.8 to the       macro clusters of the tree builder;
                                       earliest of its  a bank clock later than its capture
                                       capture          registers shortens the 1.2 ns read
                                       registers        budget
Page manager SRAMs             2       3.8 to 4.6       as the top registers
Deframer link registers (R15)  39      3.8 to 4.2       an early branch tapped from the tree,
                                                        and their clock gate hung higher in
                                                        the tree where it is too late
``reg_clk`` registers          75      spread at most   a tree of its own from the south edge
                                       0.6
============================== ======= ================ =====================================

The window ends 0.5 ns below the insertion limit. That margin is for what
routing and extraction add to the tree, which in route-11 was 0.75 ns at
the latest register. Most of that came from clock wires detoured round the
descriptor SRAM when it stood in the strip's middle, so the floorplan's
first job for the tree is to leave it no macro to go round. The tree is
checked with ``scripts/clock_tree.sh`` after the tree stage, after global
routing and on the final extracted database, at both corners. Neither the
ECO's repairs nor hold repair put buffers on a clock net.

The deframer link's registers are the exception (R15). Its output budget
counts from the clock edge at the block port, so the launch latency is part of
the path. These registers get their own early branch:

.. code-block:: text

   output budget            9.645 - 4.3 - 0.3          = 5.045 ns
   with 5% late derate      5.045 / 1.05               = 4.805 ns
   early branch latency     at most                      4.2 ns
   left for clock-to-output, buffer and wire            0.6 ns (est.)
   lower bound from skew    4.6 - 0.8                  = 3.8 ns

The aligner's path into the skid buffer loses up to 0.8 ns to this skew,
which a single register-to-register run across the pool pair can afford.

``lane_clk`` may take at most 2.7 ns from the partition port to any sink, with
at most 0.5 ns of skew inside the partition. Each ``lane_clk<i>`` pin of the
top sits on the west edge beside its partition's ``lane_clk`` port.

Crossings
~~~~~~~~~

Nothing crosses between clocks except the items below. Each is constrained
with ``set_max_delay 8 -ignore_clock_latency`` and ``set_false_path -hold``
and listed as a crossing in the level's sign-off configuration.

========================== ============== ==================================================
Crossing                   Direction      Form
========================== ============== ==================================================
Time base                  core to lane   16-bit Gray, registered in ``core_clk`` at the
                                          partition port, two flops in ``lane_clk``
Elastic buffer write ptr.  lane to core   Gray, two flops in ``core_clk``
Elastic buffer read ptr.   core to lane   Gray, two flops in ``lane_clk``
Lane configuration         core to lane   request and acknowledge through two flops each,
                                          data held stable while the request is high
                                          and copied into ``lane_clk`` flops before use
Register handshake         reg to core    four-phase, request and acknowledge through two
                                          flops each, address and data held stable
Resets                     pin to domain  asynchronous assert, two-flop release
Lane state                 pin to core    each ``lane_rst_n`` sampled as data by two flops in
                                          ``core_clk``, in the partition and at the top
========================== ============== ==================================================

The Gray buses have their own limits, because a Gray code is read correctly
only if its bits arrive close together. Every bit must reach its first
synchroniser flop at most 8 ns after the launching clock's edge at the level's
clock port (so the launch latency is included), and the spread over the bus
must stay within 1.5 ns, at the slow and the fast corner. The fastest Gray
bus is the elastic buffer's read pointer, which can step every core cycle, and
1.5 ns is well inside that 9.645 ns. The launching register of every Gray
bus is placed next to its synchronisers. This is why the time base is
registered again in ``core_clk`` inside each partition, so the long run from
the top is an ordinary synchronous path.

============================ ============================== ===============
Gray bus                     Arrival, partition port         Limit
============================ ============================== ===============
Time base                    1.6 + 0.5 = 2.1 ns (est.)      8 ns
Elastic buffer write ptr.    2.7 + 0.5 = 3.2 ns (est.)      8 ns
Elastic buffer read ptr.     1.6 + 0.5 = 2.1 ns (est.)      8 ns
============================ ============================== ===============

Seen from the top port the time base adds the top's 3.3 ns, which is 5.4 ns
and still inside the limit.

Resets
~~~~~~

Each domain has its own reset pin, asserted asynchronously and released
through a two-flop synchroniser in its own clock. ``core_rst_n`` is
synchronised once at the top and sent to the partitions as a ``core_clk``
signal. Each partition re-times it in one flop at its port, which asserts
with the pin and releases on the next ``core_clk`` edge, and drives all its
core resets from that flop. The top's own core registers take their reset
through one matching stage, so every core register at both levels leaves
reset in the same cycle. In ``scan_mode`` every synchroniser and re-timing
flop is bypassed from its pin. What a reset of one domain alone does is given
in the Interface document, section "Clocks and resets". The reasons and sizes
behind it are these.

* After a core reset the page manager links pages 0 to 111 into the free
  list, writes all 256 descriptor rows idle and fills the prefetch FIFO.
  The descriptor and the page table are separate SRAMs and are written side
  by side, so init takes about 300 cycles (2.9 us). During init the lanes
  keep receiving, and their elastic buffers absorb 2.9 us x 19.44 Mbyte/s =
  56 entries of their 256.
* A lane reset clears the lane's ``lane_clk`` state, including MFI lock. Its
  lane alarm makes every group with a member on that lane lose alignment
  (Loss of alignment). The lane keeps its configuration, which lives in
  ``core_clk``, and reloads it when the reset ends. Its members must lock
  their MFI again, in the times given in the Interface document, section
  "Multiframe indicator", so those groups can only release after that.
* A register reset must not complete the wrong access. Its synchronised
  copy also resets the core end of the handshake, and the front end leaves
  reset only once the core end is idle with its acknowledge low (R7). A core
  reset resets the front end as well, asserted at once, because the front
  end's acknowledge synchroniser would otherwise still carry an acknowledge
  from before the reset for two ``reg_clk`` cycles.

Lane partition
--------------

Each lane keeps a 50-bit record for each of its 63 members in flip-flops
(byte phase, MFI count and overhead history, lock, arm target and state,
continuity flags), which is most of the partition. Configuration (slot
structure, slot to member map, enables, arm commands) is written by the top
over the ``cfg_`` port in ``core_clk``. Values read in ``lane_clk`` change only while the slots
concerned are disabled, and the enables and arm commands cross by the
request and acknowledge handshake.

Markers
~~~~~~~

A multiframe start is written into the elastic buffer as a marker entry in
place of the member's own J1 byte (V5 for VC-12), which carries no payload.
Its data byte is the low 8 bits of the time base at that moment. The MFI
follows in the same member's next two overhead bytes (B3 and C2, or J2 and
N2). So a marker never competes with payload for the single write port, even
when all 63 VC-12 multiframes of a lane start in one row (R4). The
assembler sends the marker on the pool write stream once its MFI is
complete, which is two rows after J1 (27.8 us) for VC-4 and VC-3 and two
frames after V5 (250 us) for VC-12.

The MFI in a marker is the lane's own count for the multiframe that starts
there. It is predicted from the lock, and the H4 or K4 values only check it.
Words are written only for armed members, from the first byte of the target
multiframe, which becomes byte 0 of the member's first word. Markers are sent
for every enabled member, armed or not, because the top measures skews and
chooses boundaries from them before a member joins a group.

Continuity check
~~~~~~~~~~~~~~~~

A path change upstream (a protection switch, or a pointer jump with new data
flag) moves a member's J1 or V5 and repeats or skips payload, while the lane
keeps writing at the same rate. The aligner pairs words only by order, so
without a check the group would run on out of step with no alarm (R10). For
example, lengthening a VC-4 path by 50 us repeats 2340 x 50 / 125 = 936 bytes,
and the member is then 117 words out of step.

At every marker the lane checks that the MFI advanced by exactly one and that
exactly one multiframe of payload was written since the previous marker
(2340 bytes for VC-4, 756 for VC-3, 136 for VC-12). If not, it sets the
marker's continuity error bit, and the top raises loss of alignment for the
member's group, which restarts. The check runs whether the member is armed
or not.

Time base
---------

``time_base`` is a 16-bit Gray counter that steps every 16 core cycles:

.. code-block:: text

   step    16 x 9.645 ns       = 154.32 ns
   range   65536 x 154.32 ns   = 10.11 ms
   8 bits  256 x 154.32 ns     = 39.5 us

The top extends a marker's 8-bit stamp with its own time base when the marker
arrives, taking the latest time at or before the arrival whose low 8 bits
match. For VC-4 and VC-3 this is exact while the marker reaches the top
within 39.5 us of its J1, which leaves 11.7 us for the elastic buffer and the
write stream after the 27.8 us that C2 takes. Entries wait in the elastic
buffer only while the core side is stalled, and a stall of 256 lane cycles
(13.2 us) overflows it and raises a lane alarm anyway, so normal operation is
far inside this. A VC-12 marker arrives 250 us after its stamp, so its
extended time is 6 x 256 steps (237 us) late for every member alike. Leads
are differences of markers of one type, so the offset cancels as long as
every VC-12 marker's delay stays between 237 and 276 us.

A member's lead over its group is the time between its marker of some MFI
and the same MFI's marker of the group's slowest member, in time base steps.
The top keeps the latest marker of the slowest member of each group as the
reference and takes every other member's latest marker against it:

.. code-block:: text

   lead = (MFI - MFI of reference) x MFI step + (reference time - time)

with an MFI step of 810 steps (125 us) for VC-4 and VC-3 and 3240 steps
(500 us) for VC-12 after reset. From then on each type's step is measured
as the time between two markers with consecutive MFIs of one member of that
type, the first one seen, which is replaced when its markers stop for 2.5 ms.
A lead across a multiframe boundary therefore stays right when the line rate
and the core clock are not in their nominal ratio, for example while a
testbench runs the lanes on a faster clock. The two latest markers lie less
than one MFI step apart, so the 16-bit time difference never wraps, and the
MFI difference is taken modulo the MFI range. A lead is therefore unambiguous up to half of 512 ms,
far beyond what the pool holds. A member whose lead comes out negative becomes
the new reference.

Markers are measured in the order they arrive, each against the reference
that the markers before it left. A marker reads the reference three core
cycles before a marker can write it, so each of the up to three markers
ahead of it that moves its group's reference passes on its lead over the
reference before it, and the marker subtracts these leads from its own. Two
members whose markers arrive a few cycles apart, as with framers timed by one
network clock, therefore keep their true leads. An add's measurement waits
while a marker of its group is still on its way to the reference.

Page pool
---------

The pool is eight 1024x64 banks, which is 128 pages of 64 words (512 bytes).
A pool word address is ``{page[6:0], offset[5:0]}``, the bank is
``page[2:0]`` and the bank row ``{page[6:3], offset}``, so consecutive pages
of a chain lie in different banks. The global member number is
``{lane[1:0], local[5:0]}`` and indexes the descriptor.

Pages 0 to 111 are allocated on demand. Pages 112 to 127 hold a home ring of
four words for each of the 256 members. The ring of member ``m`` is page
``112 + m[7:4]`` at offsets ``{m[3:0], slot[1:0]}``. With rings, a member
takes pages only while more than four of its words are unread (R2). In steady
running these are the members that lead their group's slowest member by more
than four word times:

======== ================ ============== =============== ================
Type     Four words       Four words in  One page        One page in
                          steps          (64 words)      steps
======== ================ ============== =============== ================
VC-4     1.71 us          11             27.35 us        177
VC-3     5.29 us          34             84.66 us        549
VC-12    117.6 us         762            1882 us         12,198
======== ================ ============== =============== ================

Descriptor and page table
~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor (256x48) has one row per member:

========================= ===== ===============================================
Field                     Bits  Use
========================= ===== ===============================================
Write page and offset     13    where the next word goes
Read page and offset      13    the next word to read
Sequence number           6     order in the group
Next member               8     next member in sequence order
Group                     6     group of the member
State                     2     idle, armed, active, leaving
========================= ===== ===============================================

The 13 + 13 + 6 + 8 + 6 + 2 = 48 bits fill the row. Field groups are written
with bit masks, so the write side and the read side never overwrite each
other's fields in a read-modify-write. While a member is in its ring, the
page fields are not needed for a page, and they hold the ring position
instead.

The page table (256x16, rows 0 to 127) holds the next-page link of each page.
The free list is linked through the same table, with head and tail in
flip-flops, and a four-entry prefetch FIFO of free pages in flip-flops is
refilled from the head in idle table cycles. ``FREE_PAGES`` is a count of
its own, taken down at every grant and up at every release, and a spliced
chain is added once a walk of its links has counted its pages. Those pages
may be refilled into the FIFO before the walk ends, which is why the count
is not taken from the free list (Interface, Register port).

Page rules
~~~~~~~~~~

* A member writes into its home ring while it has fewer than four unread
  words there. When the ring is full, the next write takes a page from the
  prefetch FIFO and the member walks its own chain from there. The reader
  finishes the ring first and then follows into the chain.
* When a write takes offset 63, one page is popped from the prefetch FIFO.
  The table write (old page links to new) and the descriptor write (new page,
  offset 0) land in the same cycle (the page grant, below).
* When a write takes offset 63 and the member has at most four unread words,
  its next write goes to its home ring instead of a new page, and the reader
  follows into the ring after finishing that page (R13). The ring is empty at
  that point, because the reader has already passed at least 60 words of the
  page.
* When a read takes offset 63, the next page is read from the table and
  written to the descriptor, and the finished page is appended to the free
  list tail.
* A word at offset 63 counts as landed only once its grant's table and
  descriptor writes have landed, so the reader never follows a link that
  has not been written (R3).
* A grant that finds the prefetch FIFO empty drops the word, raises pool
  exhausted, and makes the member's group lose alignment.

The return to the ring matters after a stall. Take a VC-12 group of 63 in
which 59 members lead by two words, all in their rings. The deframer holds
``dfr_ready`` low for 150 us (about five words), so the rings fill and each
leader takes a page. Once the backlog drains the lead is two words again.
Without the rule a member would return to its ring only with an empty chain
at a page end, which never happens because the writer is already two words
into the next page, so at the next wrap the 59 would hold 118 pages of 112.
With the rule each leader has at most four unread words at its offset-63
write and goes back to its ring.

Page grant
~~~~~~~~~~

A page grant takes at most 5 core cycles from the cycle in which the wrap is
seen to the cycle in which both the table and the descriptor writes land,
when no other request holds either SRAM. The wrap is seen when the member's
descriptor row has been read and its write offset is 63. The new page comes
from the prefetch FIFO in flip-flops, so no table read lies on this path,
and the two writes go to different SRAMs and land together.

===== ========================================================================
Cycle Step
===== ========================================================================
0     descriptor read data shows write offset 63, so the wrap is seen
1     the new page is popped from the prefetch FIFO
2, 3  link and descriptor fields are formed
4     table write (old page to new) and descriptor write (new page, offset 0)
      are presented together and land at the end of the cycle
===== ========================================================================

Four cycles leave one in hand against the limit. An assertion in
``page_mgr`` checks the four cycles, and the cycle model checks the order.

Every pool write, round read and member operation goes through one
six-stage pipeline that reads the descriptor, decides, and writes the
descriptor and the table together in its last stage. Operations enter every
second cycle, so the reads and writes of each single-port SRAM never meet,
and the pipeline takes 51.84 M operations per second. An operation waits at
entry while another operation of the same member is in flight, with one
exception: a round read and a word write of one member may follow each
other, and the older one's descriptor write is then merged into the younger
one's descriptor in its decide stage. Operations of different members need
no forwarding. The cycle model checks the strict wait only, so the merge is
covered by the testbench alone. The descriptor's read data goes into the
decide stage's registers with only that merge in front of it, and the page
table and pool read addresses are formed in the decide stage, because the
256x48's clock-to-output of about 5.3 ns leaves too little of the cycle for
address logic. A round read therefore goes to its bank from the same stage
as a word write.

Splice
~~~~~~

A removed member, and every member of a group that loses alignment, returns
its whole chain in one splice: the free list tail links to the chain's first
page and the tail moves to its last page. The splice is one operation of the
page manager pipeline. It waits until no grant or release of that member is
in flight, marks the member idle so that later words for it are dropped, and
then splices from the descriptor's current pointers. A queued release can
therefore never append a page that the splice has already returned (R6).

Ready
~~~~~

A member is ready while its write and read pointers differ, that is while it
has landed words that are unread. The ready bit is recomputed from both
pointers at every descriptor update of either side, and each group keeps a
count of its ready members. A single set-and-clear bit would lose a word that
lands while the bit is already set, and a group would stay behind for good
after a short stall (R1).

Capacity and admission
----------------------

A member uses only its ring while its reads keep within four words of its
writes. This holds within four word times of the group's slowest member unless
back-pressure or other groups' rounds hold its reads back, and pages taken in
that case are not counted by admission. A paged member with a lead of ``L``
words holds at most ``ceil(L / 64) + 1`` pages, because its unread words span
at most that many pages at the moment the writer has just taken a new page and
the reader is still at the end of its old one. Members of a group that started
together wrap together, so every group must be able to hold that extra page at
the same time. Admission therefore counts, for every paged member of every
enabled group and of the group of the add, also when that group is still
disabled:

.. code-block:: text

   pages(member) = ceil(lead / page time) + 1     if lead > four word times
                 = 0                               otherwise

and refuses an add (reason 2) when the sum, the new member included, exceeds
112. An accepted add counts in admission at once, also while it waits for
its boundary, so that the next add sees it.
``FREE_PAGES[15:8]`` shows the reserve, the number of paged members of the
enabled groups, counted from their markers over windows of 500 us. It is a
status figure and takes no part in admission, so a member that is listed or
removed shows in it by the end of the window after its listing or removal,
at most 1 ms later.

A disabled group is checked only against the enabled groups, so two groups
set up while disabled can each fit and not fit together. Enabling is
therefore checked as well. A write that sets ``GROUP_CTRL[0]`` of a disabled
group takes effect only if that group's total and the totals of the enabled
groups are together at most 112 pages. Otherwise the group stays disabled
and idle. For example, a VC-4 group of two members 3.0 ms apart (111 pages)
and a VC-3 group of two members 1.0 ms apart (13 pages) are both accepted
while disabled, and whichever is enabled second stays disabled.

An add whose lead comes out negative lags its group by ``d``. It becomes the
slowest member and needs no page of its own, and every listed member's lead
grows by ``d``. Each group keeps, over the same windows as its total, its
largest lead and the largest lead ``u`` of a member in its ring. The add is
charged with what the group's total can grow by, and that counts as its
need:

.. code-block:: text

   growth = min(k, total / 2)     if u + d is at most four word times
          = k x pages(u + d)      otherwise

Here ``k`` is the number of listed members and ``total`` is the group's last
total. In the first case no member leaves its ring, and each paged member
(which holds at least two pages) takes at most one more. For example, three
VC-3 members on equal paths and an add 32 frames (4.0 ms) behind them give
3 x 49 = 147 pages, and the add is refused. An add 13 steps behind them is
accepted with no growth. An accepted add's leads enter its group's figures
at once.

Counting the extra page for the largest group only is not enough (R12). Two
VC-12 groups of 30 members leading by 40 words (1.18 ms) hold two pages each
for 40 of every 64 words, which is more than half the time, so their wraps
must overlap. They need 120 pages, while that rule counts 60 + 30 = 90.

Worked examples, with the leads measured from markers:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Paged members and lead
     - Pages each
     - Sum
     - Result
   * - VC-4-4v, three members ahead of the fourth
     - 0.25, 0.5 and 1.0 ms
     - 11, 20, 38
     - 69
     - accepted, 43 pages spare
   * - VC-4-4v, one member far ahead
     - 3.0 ms (110 pages of 27.35 us)
     - 111
     - 111
     - accepted; at 3.1 ms it needs 115 and is refused
   * - Two VC-12 groups of 30
     - 30 + 30 at 40 words (1.18 ms)
     - 2
     - 120
     - the first group (60) and 26 members of the second (112) are
       accepted, the 27th is refused
   * - Full VC-12 load, four VC-12-63v groups, one per lane
     - none, every lead under 100 us
     - 0
     - 0
     - accepted, 112 pages spare
   * - Full VC-12 load, one group of 56 members on lane 0 and 7 on lane 1,
       whose path is 1.2 ms longer, and every other group on paths of one
       delay
     - 56 at about 41 words
     - 2
     - 112
     - accepted with no page spare; a 57th paged member is refused

At full VC-12 load at most 56 members can be paged at all, because each
needs at least two pages.

A lead is also limited by the release limit of 0xF000 steps (Alignment and
rounds). The slowest member reaches ``T`` its lead after the leading member
does. ``T`` lies two MFIs past the newest MFI read at arming, rounded up to a
word boundary, so the leading member reaches ``T`` within three MFI steps for
VC-4 and VC-3 (2,430 steps) and two for VC-12 (6,480 steps). That leaves
59,010 and 54,960 steps. The limits keep 386 and 688 of those steps for the
first word (9 and 191 steps), the round start, and an MFI step measured one
step short over the lead's multiframes (up to 73 and 17 steps). An add is
refused with reason 2 if its lead is above the largest lead of its type. For
an add that lags, the lead counted is the group's largest lead plus the lag.

======== ======================= =========================================== ============
Type     Largest lead            Limited by                                  Pages at it
======== ======================= =========================================== ============
VC-4     19,492 steps (3.0 ms)   pool (the release limit alone allows        111
                                 9.05 ms)
VC-3     58,624 steps (9.05 ms)  release limit (the pool allows 9.40 ms)     108
VC-12    54,272 steps (8.38 ms)  release limit (the pool allows 209 ms)      6
======== ======================= =========================================== ============

Each group totals the needs of its members over windows of 4096 steps
(632 us), longer than a VC-12 multiframe. A member counts once in a window,
with its measured need at its first marker, or with the need it was admitted
with when it is listed in that window. Its listing also adds that need to the
group's last total, which admission reads. Between its acceptance and its
listing the need is held apart from the groups' totals, and the held needs
count with the enabled groups in every add and enable. An add that is refused
after its acceptance, or checked again from the start because another set
had to apply first, gives its need back. The held needs and the last totals
of the enabled groups are summed one group per cycle, and the total of the
group of the add is added when that group is disabled. An add counts for one
cycle both as held and as listed, and a removed member still counts until the
window after next, both of which err towards refusal.

An add to a disabled group is checked first with an upper bound on its lead,
so that it does not wait for a marker. The bound comes from the MFI that the
lane reports in ``MEMBER_STATE`` before the slot scan. That multiframe began
less than one MFI step before, and the reference's next marker is due within
one step, so the lead is below ``(MFI + 1 - MFI of reference)`` MFI steps.
VC-4 and VC-3 take one step more, because their markers arrive sooner than a
scan of the lane's slots may end. If the bound fits, the member is listed
with it and counted so until its own markers give the measured need. If not,
the add waits for the member's next marker and is measured as an add to an
enabled group, and so does an add whose bound lies behind the reference. A
group that has members but no reference yet, because none
of their markers has arrived since they were listed, waits up to 1 ms for
one.

Back-pressure
~~~~~~~~~~~~~

``dfr_ready`` may be low for any time, and while it is low every member's
unread count grows by one word per word time. The pool absorbs this from the
pages that admission has not committed. A VC-4-4v group at full load with a
200 us stall builds 468 words per member, nine pages each, 36 pages in all.
Afterwards the backlog drains at the round rate. The page manager's
51.84 M operations per second would allow 42.45 M round reads per second
beside the 9.39 M writes, which would drain the 1872 words in about 57 us.
The rounds do not reach that rate, because a group's next round starts only
after the last read of its previous round has returned and shows in the
ready count. A four-member round then takes about 20 cycles:

.. code-block:: text

   round rate      103.68 MHz / 20          = 5.18 M rounds/s
   arrival rate                               2.34 M rounds/s
   drain           468 / (5.18 - 2.34) M    = about 165 us (est.)

The design review asks for about 60 us (R1), which needs the next round to
start behind the previous one whenever every member has a second word landed.
That is not in the design, so the drain target is open.

At full VC-12 load with small skew the rings hold only four words, so a stall
longer than about 118 us minus the lead needs one page for every member, 252
of 112, and ends in pool exhaustion and loss of alignment. The groups then
come back one at a time, because the aligner stops and starts one group at a
time, 63 members each. We measured this in a simulation with the setup of
run ``vc12`` (bench-10): four VC-12-63v groups at full load, ``dfr_ready`` held low until
``IRQ_STATUS[2]`` showed the pool exhausted (121 us) and for 100 us more, and
``GROUP_STATUS`` polled every 10 us. All four groups lost alignment and were
released again about 1 ms apart:

=================== ==============================
Group, in order     Released after the stall ends
=================== ==============================
First               1.27 ms
Second              2.26 ms
Third               3.26 ms
Fourth              4.27 ms
=================== ==============================

These are one run's figures. The times vary with where the lanes'
multiframes stand when the stall ends: at the same load with a 250 us stall
the groups came back 1 to 1.5 ms apart, the fourth 5.0 to 5.4 ms after the
stall. Allow about 5.5 ms for the last group.

Alignment and rounds
--------------------

A group is idle, aligning or running. Enabling a group that has members takes
it to aligning. The aligner chooses a target MFI ``T`` at least two
multiframes past the newest MFI seen from any member, rounded up to a word
boundary (see Boundary choice below). It resets every member's descriptor to
its empty ring, sets it armed, and arms every member in its lane for ``T``.
The group is armed once its last member's arm has been sent, and from then
on its rounds may release it. The aligner then reads each member's state back
and confirms that the lane is either waiting for a ``T`` that it has not
passed or already writing. If any member fails, the group is no longer
armed and the aligner chooses again, unless the rounds have released the
group meanwhile. A member that fails never lands, so a group that has been
released has landed a word from every member, and it runs on. A group that
has not released within 0xF000 steps (61,440 steps, 9.48 ms) of arming is
started again, which covers a member that never delivers its first word. Admission keeps every lead within the
largest lead of its type (Capacity and admission), so a group whose members
were admitted is released before this limit.

The group is released when its last member has landed its first word, which
is byte 0 of multiframe ``T``, also while its confirming reads still run.
They take up to a lane operation for each member, and the members' lanes
write from ``T`` on, so a group that waited for them would leave its members'
words unread, and members within four word times of each other would leave
their rings and take pages that admission does not count. From then on the
aligner runs rounds. A round
reads one word from every member of the group in sequence order into a
staging buffer of 64 rows of 64 bits, walking the descriptor's next field from
the group's first member. It then sends byte ``j`` of every member in
sequence order for ``j = 0`` to ``7``, packed four bytes to a 32-bit word, so
a round of ``k`` members is ``2k`` contiguous words on the link. A round
starts only when every member of the group is ready, and groups with a round
ready are served round-robin by group number. The next round of the same group
sees the read pointers that the previous round wrote, so a backlog left by
back-pressure drains at the round rate.

The aligner counts the rounds since ``T`` to know the MFI of the words it is
reading. A boundary period is 585 rounds for VC-4 (two frames), 189 for VC-3
(two frames) and 17 for VC-12 (one multiframe). All members of a group have
one type (reason 6), so every round is one word time of every member.

The link is driven from a two-entry skid buffer in flip-flops beside the east
pins. ``dfr_ready`` goes straight into a register, so no path runs
combinationally from ready to valid.

Loss of alignment
~~~~~~~~~~~~~~~~~

A group loses alignment on any of these:

* a grant of one of its members finds the pool exhausted,
* a marker of one of its members has the continuity error set or the MFI not
  locked,
* a lane alarm arrives from a lane in the group's lane set (see below),
* the group is running, and for more than ``ROUND_LIMIT`` time base steps no
  round has completed while its next round was neither ready nor in flight,
* the group is armed and has not been released in the time allowed after
  its arming (Alignment and rounds).

The group's words are dropped from the loss of alignment on, so no member
takes a page. The group then disarms its members in their lanes, splices
every chain, counts the event in ``GROUP_STATUS[23:16]``, raises the
interrupt and starts aligning again. Dropping ends once the last member is
spliced, before the members are armed again.

A round is ready once every member holds a word, so time in which
``dfr_ready`` holds a ready round back is not counted against the round
limit. A stall therefore ends in loss of alignment only through pool
exhaustion. A member that stops sending still makes its group lose
alignment once its words are used up, 632 us later at the reset value. The
default limit of 0x1000 steps is 4096 x 154.32 ns = 632 us, which is 21
VC-12 word times and well above the longest normal wait between rounds.

The lane set holds the lanes on which the group's last round read a member.
While the group aligns, it holds the lanes on which its start found a member.
When an LCAS set applies at its boundary, the lane set is loaded with the
lanes of the members that stay, which each command collects while it walks
the list, and every added member adds its own lane. A removed member's lane
therefore leaves the set before ``CMD_STATUS`` shows done, however long the
next round waits for the link.

LCAS commands
-------------

The host posts an add or remove (member, group, sequence number) by writing
``CMD`` and polls ``CMD_STATUS``. Only one command is busy at a time. For a
disabled group, or one that is not running, the command applies at once. For
a running group it takes effect at a multiframe boundary that is also a word
boundary, which is every second frame (even MFI) for VC-4 and VC-3 and every
multiframe for VC-12. Busy drops as soon as the command is scheduled, with
the boundary in ``CMD_STATUS[19:8]``, so that a second command can join the
same boundary. Done is set when the boundary applies. A command for another
group or another boundary waits until the scheduled set has applied.

An add to an enabled group first waits for the new member's next marker,
which gives its type, MFI lock and time (at most one VC-12 multiframe, and a
member without a marker within 1 ms is refused with reason 5). Its lead is
then measured against the group's reference and the admission rule above is
applied. An add to a disabled group takes its type from the member's slot
and its lead from the bound given under Capacity and admission.

Boundary choice
~~~~~~~~~~~~~~~

The boundary ``B`` of a new set is four multiframes past the newest MFI seen
from any member of the group, the new member's marker included, rounded up to
a word boundary. Two of the four multiframes cover an MFI that is known only
late in its multiframe (R14), and a group start, which has no set to join,
takes its target ``T`` two multiframes past. The other two let more adds join
the set. Each add waits for its own member's next marker, so an add posted
just after the previous one was scheduled sees an MFI one step later, and with
``B`` at ``n + 4`` the second, third and fourth adds on the leading lane see
at most ``n + 3`` and join. A remove waits for no marker and joins a set while
its boundary is still at least two multiframes past the newest MFI. The newest
MFI comes from the leading member, which every other member follows, and it is
known only once its marker is complete. The margin between choosing ``B`` and
the leading member reaching it is therefore:

========== ============ ======================= ================= =================
Type       MFI step     MFI known at the top    ``B`` after n     Margin
========== ============ ======================= ================= =================
VC-4, VC-3 125 us       27.8 us after J1 (C2)   n + 4 or n + 5    >= 3 x 125 - 27.8
                                                (even)            = 347 us
VC-12      500 us       250 us after V5 (N2)    n + 4             >= 3 x 500 - 250
                                                                  = 1250 us
========== ============ ======================= ================= =================

With the first boundary past ``n`` instead, a VC-12 command posted between
the start of multiframe n + 1 and its N2 would get n + 1, which has already
begun.

A lane performs a configuration operation only in a cycle without a member
byte, which on a lane full of VC-12 comes in the overhead columns once a row
(13.9 us). A group start takes four lane operations per member (disarm,
state read, arm and confirming read), about 5 us each. ``T`` is chosen after
the state reads and lies at least 500 us ahead, and every arm must go out
inside that margin. The confirming reads can end after the members have
landed (bench-16), and the group's rounds may then release it before they
end (Alignment and rounds). These figures were measured at the specified clocks with four full
VC-12 lanes as in run ``vc12``, group g on all 63 slots of lane g
(bench-10). The group is armed when its last arm is sent:

.. list-table::
   :header-rows: 1

   * - Step
     - Measured
   * - ``T`` chosen, after the enable
     - 0.64 ms
   * - Last arm, after ``T`` is chosen
     - 0.32 to 0.35 ms
   * - Confirming reads ended, after the enable
     - about 1.28 ms
   * - Four such groups enabled together, confirming reads ended after the
       enables (one group is started at a time)
     - 1.4, 2.7, 4.0 and 5.3 ms
   * - Host read of ``MEMBER_STATE`` (held in the lane) on a full VC-12 lane
     - 0.39 to 13.25 us, mean 4.3 us
   * - Host read of ``SLOT`` (held in ``core_clk``)
     - 150 ns
   * - Host read of ``ID``
     - 90 to 110 ns

In run ``vc12``'s start beside a full pool (bench-16), a group of 50
members on lane 3 and 13 on lane 2 was started while the host read lane 3's
``MEMBER_STATE`` words back to back. Its four walks took 417, 403, 404 and
316 us, its members landed 1.43 to 1.48 ms after the enable, and its rounds
released it 48 ns after the last of them, 63 us before its confirming reads
ended. No member took a page.

A member armed after its lane has passed ``T`` would wait for an exact match,
so the confirming read finds it neither waiting for a newer ``T`` nor writing,
and the start fails. The aligner then rests about 10 us and starts the group
again from the beginning: it disarms and splices every member, reads the
states, chooses a new ``T``, arms and confirms. No loss of alignment is
counted, no interrupt is raised and no link data is lost, because a group is
released only once every member has landed its first word. Nothing limits
the number of attempts. At one operation per row, 63 arms can take up to
876 us, more than the 500 us minimum, for example with host ``LANE_CFG``
traffic on the same lane, and such a start may then fail again and again.
A start also fails when a lane does not answer, for example while its clock
is stopped. Only a group that is still aligning is started again. A group
disabled while its start runs gets the stop of its disable instead, which
disarms and splices its members, so a disabled group never takes a page.

The lane arms an added member for ``B`` at once, and the block reads the
member's state back to confirm that the lane is waiting and has not passed
``B``. If it has, the arm is cleared, the member's descriptor is returned to
idle and the command is refused with reason 1. The rounds are held at ``B``,
so they cannot pass it while commands are pending. Commands for one boundary
apply together. When the rounds reach ``B`` they change their sequence list
between two rounds: an added member's first word is byte 0 of multiframe ``B``, and
a removed member leaves the list and its chain is spliced. No byte of another
member is skipped or repeated.

The rounds are held at ``B`` only for the list edits and the splices, which
are member operations of the page manager. In run ``stops`` the hold lasts
about 1.0 us for a remove or an add in a VC-3 group of six members, short
against the four word times of a ring (5.3 us at VC-3). A removed member's
later words are dropped from its splice on, and its lane is disarmed after
the rounds have gone on. A lane can take up to a row (13.9 us) for a
configuration operation, so a disarm under the hold would make every member
of the group leave its ring.

For the same reason the set does not wait for other command work. The
rounds can reach ``B`` while the block is checking a later command, for
example walking a group's list with a lane read of each member's
``MEMBER_STATE``. The set then applies within a few core cycles, and the
later command is checked again from the start, so it joins no boundary that
has passed and gets one of its own. A lane read left in flight ends in the
aligner, and its result is dropped. An add that was being armed for ``B``
has missed it, so its arm is cleared, its descriptor returned to idle and the
command refused with reason 1. Only a page manager operation or an add's
probe already under way is waited for, which takes a few cycles.

Removing a failed member
~~~~~~~~~~~~~~~~~~~~~~~~

A member whose lane has failed never has another word, so rounds that wait
for it would never reach the boundary of its remove, and the wait limit would
restart the group with the member still listed (R11). While a remove is
pending for a member that has failed, the rounds therefore take filler for
its missing words. A member counts as failed when its lane is in reset or has
sent a lane alarm, or when its markers have stopped or show the MFI not
locked. A filler word reads no pool word and moves no pointer, and its eight
bytes go out on the link as 0x00 in the member's place, so every round keeps
its ``2k`` words until ``B``. A round still needs a landed word from at least
one member, so filler never lets the rounds run ahead of the lanes. If the
group is not running, the remove applies at once, before the group restarts.

Filler is kept to failed members because a healthy member with a pending
remove that is the slowest of its group would otherwise get filler whenever
its word is a little late, and its own bytes would then be one word late
until ``B``. The message model shows this case when the restriction is
turned off.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% derates, and
hold at the fast corner as well.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Budget
   * - Telecom bus, pin to capture flop
     - launched on the falling edge at 55% duty (28.29 ns), 18 ns input
       delay, 1.5 ns uncertainty, 0.2 ns setup:
       51.44 - 28.29 - 18 - 1.5 - 0.2
     - 3.45 ns. The capture flops sit at the partition's west edge. Hold has
       more than 25 ns (2 ns after the falling edge at 45% duty).
   * - Deframer link, outputs
     - 9.645 - 4.3 - 0.3, from the clock at the block port, launch latency
       included (R15)
     - 5.045 ns including at most 4.2 ns of clock latency
   * - Deframer link, ``dfr_ready``
     - 9.645 - 4.3 - 0.3
     - 5.045 ns to the capture register beside the pins
   * - Register port, each way
     - 20 - 9 - 0.6
     - 10.4 ns
   * - Partition to top, flop to flop in ``core_clk``
     - 9.645 - 0.3 = 9.345 ns, of which each partition keeps 1.5 ns for its
       own part
     - 1.5 ns inside the partition, 7.845 ns for the top, skew included
   * - 1024x64 read
     - clock to ``A_DOUT`` 7.27 to 7.44 ns, 7.81 ns with derate:
       9.645 - 0.3 - 7.81 = 1.53 ns, less setup and the wire to the register
     - about 1.2 ns, so ``A_DOUT`` passes one AND gate into a register at
       the bank. The bank clock may be early, never late.
   * - Round data, bank read register to ``rr_data``
     - each bank's read register is zero but in the cycle after its own
       read, so the eight banks are ORed with no select
     - one cycle of wire across the pool and three OR levels
   * - LCAS register read
     - the port holds ``ereg_addr`` from the cycle before ``ereg_req`` until
       the acknowledge (assertion ``ereg_addr_held``), so the address decode
       is registered a cycle ahead
     - one cycle from the decode flops through the 48-way OR to
       ``ereg_rdata``
   * - 64x64, 256x16, 256x48 reads
     - clock to output 5.0 to 5.4 ns, 5.7 ns with derate
     - about 3.6 ns of logic after the read
   * - Page grant
     - wrap seen to table and descriptor writes landed
     - at most 5 core cycles
   * - ``core_clk`` insertion
     - 0.99 to 1.33 ns in the partition after 2.8 to 3.3 ns at the top,
       every sink in 3.8 to 4.6 ns, link registers at 3.8 to 4.2 ns
     - 5.1 ns, skew 0.8 ns over both levels
   * - ``lane_clk`` insertion
     - inside the partition only
     - 2.7 ns, skew 0.5 ns
   * - Gray buses
     - from the launching clock's edge at the level's port
     - 8 ns arrival, 1.5 ns spread, both corners
   * - Static IR drop
     - 1.0% in a partition + 2.0% at the top
     - 3% per rail

The partition's port budgets are set in its constraints: every ``core_clk``
input and output of ``ddc_lane`` has 1.5 ns inside the partition, which is an
input or output delay of 9.645 - 0.3 - 1.5 = 7.845 ns. The top's paths
between a partition port and a top register then have 7.845 ns, from which the
0.8 ns of skew is taken. The longest of them, the time base run to lane 0 and
the pool write streams, are below 3 mm, which buffered takes well under the
7 ns left (estimate).

Power
-----

The partitions have Metal1 followpins, Metal5 stripes across their SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are their supply pins. The
top adds TopMetal1 straps over its own area and TopMetal2 straps over the die,
joined to every partition's TopMetal1 straps and to its SRAM grids. The
keep-out and its halo get a blockage on every layer before the grid is
built, so straps stop at its edge (R9). The supply nets are ``VDD`` and
``VSS``, and the SRAM array supply joins ``VDD``.

The static IR drop of the two levels adds, so the 3% per rail is shared out:
1.0% (12 mV at 1.2 V) inside a partition from its TopMetal1 straps, and
2.0% (24 mV) at the top from its TopMetal2 straps to its cells and to the
partitions' straps.

Test and verification
---------------------

Scan chains stay inside one clock domain, with no chain ending on a
synchroniser's first stage, and are about equal in length. Each partition has
a lane chain and a core chain, and the top has two core chains and a register
chain, eleven chains in all. Clock gates are the kit's ``sg13g2_slgcp_1``,
inferred at synthesis for every group of eight or more flops that share an
enable, with ``scan_en`` forcing them open. Our own scan shift
simulation shifts a pattern through every chain at both levels.

Protocol models
~~~~~~~~~~~~~~~

The LCAS and page protocol is model-checked in Murphi before its RTL is
written, at the smallest size at which requests collide. The message model
covers host commands, boundary choice, arming, rounds reaching the boundary
and the grant, release and splice messages between the write side, the read
side and the page manager, with two members at different delays, two adds
for one boundary and the remove of a member that stopped sending. The cycle
model covers the descriptor and page table pipeline cycle by cycle with all
its tables (descriptor rows, links, free list, prefetch FIFO, rings): grant,
release, return to ring, splice and ready. Both check that no page is in two
places or lost, that no word is lost, repeated or reordered, and that nothing
deadlocks. ``make model`` runs them outside CI.

Each rule that the models found necessary can be turned off in its model to
replay the fault it removes:

================================ ========== ==========================================
Rule                             Model      Fault without it
================================ ========== ==========================================
Boundary from the newest MFI     message    an add misses a skewed member's data (R5)
Splice waits for the member      both       a page freed twice or leaked (R6)
Filler for a pending remove      message    rounds never reach the boundary (R11)
Filler only for a failed member  message    a slow member's bytes shift by a word
Words only from the target MFI   message    words of an earlier multiframe are kept
Link lands with the grant        cycle      reader follows an unwritten link (R3)
Return to ring                   cycle      pages held after a stall (R13)
================================ ========== ==========================================

The message model leaves out home rings, page identity (a chain is a page
count), loss of alignment, a second group and pool exhaustion, and treats
every multiframe as a word boundary. The cycle model leaves out markers,
alarms, the READ and WRITE member operations, the sequence fields and init,
and uses two-slot rings and four-word pages. The message model, as run with
``make model`` on this checkout, explored 27,489,249 states in 42 s with no
error.

Testbench runs
~~~~~~~~~~~~~~

The testbench is self-checking and written from this specification and the
Interface document. It compares every byte on the deframer link with the
Python reference model, which builds the Telecom bus frames and the expected
rounds. Runs ``resets`` and ``core_reset`` make an access in the first
cycle after every reset that they apply, and runs ``mfi`` and ``access``
make one that is in flight when the reset falls. The runs and the findings
of the Design review that each covers:

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Stimulus and checks
     - Findings
   * - ``workload``
     - VC-4-4v as group 15, one member per lane with differential delay and
       the slowest member at sequence 0, lane clocks offset in ppm; payload rate over
       four whole frames after release, printed as ``FIGURE payload_mbps``
       (full load 599.04, goal 595); ``dfr_ready`` low for 1 us in every
       30 us, then a 200 us stall whose backlog must drain within 60 us
     - R1, R3
   * - ``vc12``
     - 4 x 63 VC-12 at full load in four groups across the lanes, small
       skew, equal pointers on lane 0, one member per lane a multiframe
       ahead; a 60 us stall pushes the leading members out of their rings,
       and they must return once their chains drain; the leaders' pages and
       free pages over 3.8 ms of full load after it; group starts around
       the leader's N2, and LCAS adds posted just after it and just before
       it; a paged member removed from a running group with the add and
       added again, its pages back on the free list and the reserve at five
       at once; a pointer jump on a VC-12 member, whose group alone loses
       alignment; 30 paged members in an enabled group and paged adds to a
       disabled group, refused at the 27th, and then both groups running
       past a page time with no loss of alignment
     - R2, R4, R10, R12, R13, R14
   * - ``vc3``
     - VC-3 groups within and across lanes, a mixed TUG-3 lane, random
       ``dfr_ready`` and parity errors; a 30 us stall, after which rounds
       follow the groups in round-robin order
     - R1, R13
   * - ``lcas``
     - VC-3-3v with one member 1 ms behind: an add on the fast path and two
       more adds posted together apply at one boundary with the remove of the
       slow member, refusals, admission of 1.25 ms of lead and refusal of
       8.75 ms; the slow member's lane stops before the boundary, so the
       rounds use filler up to it; a paged member removed at the boundary
       where its last read takes offset 63 of a page and its writer takes
       offset 63 in the same word time, its bytes checked to the boundary
       and the pool balanced after it, and added again; with the group at
       seven members, its only lane 0 member removed with ``dfr_ready``
       high one cycle in 40 from 21 rounds before the boundary and lane 0
       reset for 20 us as soon as the remove shows done, with no loss of
       alignment
     - R5, R6, R11, R14
   * - ``resets``
     - each lane reset alone in mid-traffic, each with its own lane alarm
       and loss of alignment before the round limit, the remove of a member
       whose lane has failed, a register reset while a read waits for its
       acknowledge, an access in the first cycle after each reset
     - R7, R11
   * - ``core_reset``
     - core reset in mid-traffic, an access in the first cycle after it, and
       the block brought up again; refusal codes, and a lane 3 member at the
       delay of lane 0 that must stay in its ring
     - R7
   * - ``errors``
     - pool exhaustion in group 5, whose pages come back while it is still
       enabled, with group 0 in its rings and running on, and ``FREE_PAGES``
       never above 112; a 56 us path jump on one lane (continuity error),
       loss of alignment by the round limit, remove of a member that stopped
       sending with filler rounds up to the boundary, loss of multiframe
     - R2, R10, R11
   * - ``mfi``
     - VC-3-3v on slot 0 of lanes 0 to 2 in brisk mode with ``dfr_ready``
       high 80% of the time, and a VC-4 member on lane 3 in no group; the
       continuity flag clear after lock on a clean bus; one member's J1
       missing for eight frames while H4 runs on, the member unlocked from
       the second missed J1 on, one loss of alignment, release aligned with
       fewer than one round of skipped words, and relock on the H4's MFI;
       lane 3's frame lost by moving the framing byte by 1000 bytes, its
       member unlocked while the frame is lost and locked again after; three
       frames of disagreeing H4 lose lock; ``lane_rst_n3`` falling at 20
       points 0 to 190 ns after a read of lane 3's ``MEMBER_STATE`` is
       raised, each reset with its lane alarm and each read answered; after
       a core reset in mid-traffic ``SLOT``, ``MEMBER_CTRL`` and
       ``MEMBER_STATE`` of the former members read 0
     - R7, R10
   * - ``stops``
     - VC-4-2v with one member 3.0 ms ahead, holding 110 pages, and VC-3-6v
       running in its rings on two lanes; a 700 us stall of ``dfr_ready`` at
       the reset round limit, with no loss of alignment and the backlog back
       in the rings within 200 us; both VC-3 lanes stopped at a 79 us limit,
       with loss of alignment after the limit and not at 50 us; with two
       pages free, a remove and an add of a VC-3 member at boundaries with
       both groups running on and the pool never exhausted, the VC-3 group
       disabled, and later losing alignment with
       one lane stopped at a 3.7 us limit so that its stop waits on
       configuration timeouts, each time with no pool exhaustion, no page
       held by its members, a balanced pool, and the VC-4 group running on
       with every byte checked; the VC-4 group disabled and all 112 pages
       free within 400 us; the VC-3 group's only lane 3 member removed at a
       boundary, then lane 3 reset for 20 us at 5 us and at 1.2 ms after the
       done, with no loss of alignment
     - R1, R2
   * - ``admit``
     - Four VC-3 lanes, lane 3 13 steps behind the others; in a running
       group of three members on equal paths, an add 32 frames (4.0 ms)
       behind them refused with reason 2 (3 x 49 = 147 pages), and an add 13
       steps behind accepted, the group then running with four; an add 74
       frames (59,940 steps, 111 pages) ahead refused with reason 2; two
       groups set up while disabled (108 and 13 pages); in one window, an
       add 57,523 steps behind taken for another group (106 pages), and the
       add 13 steps behind made again, with the 108-page group enabled,
       accepted with no growth; the second enable of the two groups
       without effect and that group idle; the first group, 58,320 steps
       apart, released within 0xF000 steps, in brisk mode at the specified
       ratio of lane to core clock; the group of three disabled while its
       start is under way, and its members idle with no page held after that
       start has failed on the stopped lanes
     - R12
   * - ``access``
     - VC-4-4v at full rate with ``dfr_ready`` held low until the pool is
       exhausted (about 0.77 ms), and ``FREE_PAGES`` read back to back
       through the stall and for 100 us after it: every read at most 112,
       the pool reported exhausted, and all 112 pages free after the group
       is disabled; lane 1 taken from VC-4 to three VC-3s while it runs,
       its VC-4 slot disabled first and ``LANE_CTRL`` written before only
       slot 21 is enabled, whose member must lock its MFI within 50 frames;
       a host read of ``SLOT`` 0 of lane 1 with ``core_rst_n``
       falling 1 to 379 ns after ``reg_req`` in 6 ns steps, for 1 to 2 us
       (64 cases): ``reg_ack`` low at every ``reg_clk`` edge while the reset
       is low, a read acknowledged before the reset returning the written
       value and one acknowledged afterwards coming after init with the
       cleared slot, and both outcomes seen
     - R7

Each reset alone in mid-traffic, and the access checked with it:

================= ============== ================================================
Reset             Run            Access
================= ============== ================================================
``lane_rst_n0``   ``resets``     ``LANE_STATUS`` of lane 0, first cycle after
``lane_rst_n1``   ``resets``     ``LANE_STATUS`` of lane 1, first cycle after
``lane_rst_n2``   ``resets``     ``LANE_STATUS`` of lane 2, first cycle after
``lane_rst_n3``   ``resets``     ``STATUS``, then ``LANE_STATUS`` of lane 3,
                                 first cycle after
``lane_rst_n3``   ``mfi``        a read of ``MEMBER_STATE`` of lane 3 raised
                                 0 to 190 ns before the pin falls, which must
                                 be answered
``core_rst_n``    ``core_reset`` ``STATUS``, which must show init done, first
                                 cycle after
``core_rst_n``    ``access``     a read of ``SLOT`` 0 of lane 1 held across
                                 the reset, acknowledged before it or after
                                 init
``reg_rst_n``     ``resets``     a write of ``IRQ_ENABLE``, read back, twice
                                 (core clock running and stopped), first
                                 cycle after
================= ============== ================================================

Run ``mfi`` holds the rule for the lane state synchroniser only. A
zero-delay simulation samples an asynchronous pin change identically at
every flop on the next clock edge, with no setup window, skew or
metastability, so flops in one module never take different cycles' values,
and the race between the lane alarm edge and the configuration decision
cannot be produced. Showing it needs a timed gate-level simulation with the
reset edge inside the flops' skew window, or a synchroniser model that
injects metastability.

The remove at a page end and at an offset-63 write (R6) is aimed from the
Telecom bus to the word. The grant of that write cannot be aimed at the
splice from the ports. An LCAS remove splices the member at ``B`` while its
lane still writes it, so a grant of that member can be in flight at the
splice, and the splice's wait keeps the page in one place. Run ``lcas``
checks the pool balance after that remove. After a loss of alignment the
aligner splices a member only once its lane has acknowledged the disarm,
which stops the member's words at once, so there a grant is in flight for
five cycles at most. The race is covered by both models only.

The reserve read just after member 210's add in run ``vc12`` may be four
or five, since the field is counted over 500 us windows (Capacity and
admission), and the read after the stall, more than 1 ms later, must be
five. A grant that finds the pool empty
makes its own member's group lose alignment, and admission keeps no page of
one group from another, so run ``errors`` expects a group to run on through
another group's pool exhaustion only while its members stay in their rings.

The bench's warm-up and brisk clocks are outside this specification. Brisk
mode (lanes at 14 ns, core at 5 ns) leaves 2.8 core cycles for each lane
byte instead of 5.33, and a lane's assembler takes three for a payload byte
and one more for each word, so a full VC-12 or VC-4 lane overflows its
elastic buffer there. The bench enables a group in brisk mode only while
every lane carries at most two thirds of what brisk mode allows.

Findings that no simulation covers are checked in the flow: R8 and R9 by the
floorplan and power grid checks, and R15 by the top's clock tree report,
which must show the link registers at 4.2 ns or less and every other sink
within 0.8 ns, with the link outputs timed from the port. A four-state
Icarus run checks that no control output is unknown after reset.
