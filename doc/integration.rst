Integration
===========

``ddc_top`` is delivered as one hard block with its four lane partitions
inside. This page lists what the chip integrator receives and what the chip
must provide around the block. Ports and registers are in the Interface
document, and the reasons behind the budgets are in the Specification.

Every figure on this page comes from the routed databases that the hand-off
is written from, both built from an empty build folder in route-14 and
handed off at commit 3c5d879. The top is ``build/ddc_top/final.odb`` (RTL of
commit c649e45) and the partition ``build/ddc_lane/final.odb``, whose GDS is
byte-identical to route-7's, placed four times in it. The top is not signed
off. Its whole sign-off run, signoff-top-10, leaves setup 0.100 ns short on
13 endpoints at the slow corner, 12 slew and 3 capacitance misses and one
net over the antenna ratio, with no router marker, and drc and lvs clean.
The views below are therefore for planning the chip, not for tape-out.

Hand-off views
--------------

``make handoff`` writes every view of both levels to ``build/handoff``, with
the partition's in ``ddc_lane`` and the top's in ``ddc_top``, and their
checksums in ``SHA256SUMS``. Nothing of it is committed. The target takes
the routed levels from the make flow and so builds them first in a clean
checkout. Before it copies anything, it checks that the top was routed
against the very partition views that go out with it, whose hashes the
top's final stamp holds, and it stops otherwise. On a checkout whose routed levels must stay as they are, they are
named old on the command line:

.. code-block:: text

   make handoff -o build/ddc_lane/final.odb -o build/ddc_top/final.odb \
       -o build/ddc_lane/views/ddc_lane.lef -o build/ddc_lane/ddc_lane.gds \
       -o build/ddc_top/ddc_top.gds

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
     - What it was compared with
   * - GDS
     - ``ddc_top.gds``, ``ddc_lane.gds``
     - Copied from the flow's GDS (``flow/gds.py``, KLayout), which merges
       the routed DEF with the cells' and SRAMs' GDS, and at the top with
       the partition's GDS
     - The partition's GDS is the one that passed drc and lvs in
       signoff-lane-12 and signoff-lane-13. The top's passed drc and lvs in
       signoff-top-10
   * - LEF abstract
     - ``ddc_top.lef``, ``ddc_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the slow corner's
       session. The partition's is the flow's own view
       (``flow/views.tcl``). The top's (``flow/handoff.tcl``) has the
       keep-out cut out of every layer's obstruction
     - The pins of the routed DEF (202 at the top, 156 in the partition)
   * - Netlist
     - ``ddc_top.v``, ``ddc_lane.v``
     - Copied from the final netlist that ``flow/finish.tcl`` writes, with
       scan, without fill and decap cells. The top instantiates
       ``ddc_lane`` four times
     - lvs and the gate-level runs of sign-off (signoff-lane-13 and
       signoff-top-10)
   * - SPEF
     - ``ddc_top_{slow,typ,fast}.spef``, ``ddc_lane_{slow,typ,fast}.spef``
     - Copied from ``flow/finish.tcl``, which extracts once with the kit's
       rules for typical and scales resistance and capacitance by 1.12 for
       slow and 0.88 for fast
     - Used for the flat timing below
   * - SDC
     - ``ddc_top_{func,shift}.sdc``, ``ddc_lane_{func,shift}.sdc``
     - ``write_sdc`` after reading the level's constraints in the mode
       (``flow/handoff_sdc.tcl``), with all three corners' SPEF loaded, so
       that each budget names the register nearest the mean clock arrival
       at every corner
     - Not compared. They are the constraints that sign-off reads, in one
       file without the sign-off tool's own procedures. Sign-off picks the
       reference register at each corner on its own and may name another
       one near the mean
   * - Liberty
     - ``ddc_top_{slow,typ,fast}.lib``, ``ddc_lane_{slow,typ,fast}.lib``
     - ``write_timing_model`` with one corner loaded in each session,
       since a session with several corners gives every view the slow
       clock-to-output. No driving cell on the ports. The partition's are
       the flow's own views, the top's come from ``flow/handoff.tcl`` on
       the top with its partitions as their models
     - Flat timing of the routed netlist and SPEF, see below
   * - Gray-bus report
     - ``gray_report.txt``
     - ``make gray_report``, see below
     - The limits of the Specification

Outline and layers
------------------

The die is 3631.20 x 3107.16 um (route-14). The northeast corner from
x = 2904.88 um and y = 2330.08 um to the die's edges (726.32 x 777.08 um)
is the chip's, for its process monitor. The block puts no cell or wire on
any layer there and keeps a 10 um halo around it, so its own geometry stops
at x = 2894.88 um and y = 2320.08 um. In ``ddc_top.lef`` every layer from
Metal1 to TopMetal2 is obstructed over the die except the keep-out. Signals
are routed up to TopMetal1 and power on TopMetal2, so no chip route may
cross the block outside the keep-out.

The partition is 1621.92 x 740.88 um and uses the layers up to TopMetal1.
Its supply pins are its TopMetal1 straps, which the top joins from
TopMetal2.

Pins
----

All signal pins sit on the die's edge, as 0.2 x 0.72 um rectangles (the
``core_clk`` pin 0.2 x 1.0 um), in route-14's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - Position (um)
   * - West
     - Metal3
     - ``tbus<i>_data[7:0]``, ``tbus<i>_spe``, ``tbus<i>_j1v1``,
       ``tbus<i>_par``, ``lane_clk<i>``, ``lane_rst_n<i>``, 13 for each
       lane, lane 0 at the north
     - 52
     - lane 0 at y = 2655.2 to 2737.1, lane 1 at 1808.5 to 1955.9, lane 2
       at 1092.8 to 1531.3, lane 3 at 311.6 to 750.1
   * - East
     - Metal3
     - ``dfr_data[31:0]``, ``dfr_group[5:0]``, ``dfr_valid``,
       ``dfr_ready``
     - 40
     - y = 1159.6 to 1208.8, below the keep-out
   * - South
     - Metal2
     - the register port (``reg_*``, 82 pins), ``core_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 107
     - x = 1672.3 to 1869.6, west of the page table
   * - South
     - Metal2
     - ``core_clk``
     - 1
     - x = 2199.84, between the page table and the descriptor
   * - North
     -
     - none
     - 0
     -

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are the block's
TopMetal2 straps, 5 um wide and horizontal, at a pitch of 60 um for each
net. The first ``VSS`` strap is centred at y = 28.84 um and each ``VDD``
strap lies 10 um above a ``VSS`` strap. The straps run from the west edge to
the east edge, and those in the keep-out's rows stop at x = 2892.88 um
(51 ``VDD`` and 55 ``VSS`` straps in route-14). The chip connects its
supply to the straps' ends, on the west edge and on the east edge below the
keep-out. The SRAM array supply is joined to ``VDD`` inside the block.

The Specification gives the block 3% of static IR drop per rail, 1.0% inside
a partition from its TopMetal1 straps and 2.0% at the top from the TopMetal2
straps. The static analysis at the typical corner, with OpenROAD's own
power of 233 mW for the block and its default supply points on the
TopMetal2 straps (``scripts/ir_drop.sh`` on route-14's top and
partition), gave these drops:

====== =========== ========= ========= ================================
Rail   Partition   Top       Summed    Left of the 3% to the chip
====== =========== ========= ========= ================================
VDD    0.138%      0.717%    0.855%    2.145%
VSS    0.198%      0.745%    0.943%    2.057%
====== =========== ========= ========= ================================

If the chip holds the whole path from its supply to the block's cells to 3%,
its own drop up to the TopMetal2 straps may take the last column. Against
the shares that the Specification allots (1.0% and 2.0%), the block keeps
nothing in reserve for the chip, and the chip's own drop is then a budget of
its own.

Clocks
------

======================= ========== ============== ===============================
Clock                   Period     Insertion      Note
======================= ========== ============== ===============================
``lane_clk0`` to ``3``  51.44 ns   at most 2.7 ns Forwarded by each framer with
                                                  its data, duty 45 to 55%
``core_clk``            9.645 ns   at most 5.1 ns Enters at the south edge
``reg_clk``             20 ns      reported       Host side
======================= ========== ============== ===============================

The clocks are asynchronous to each other and need no phase relation. In
scan shift every clock runs at 40 ns (25 MHz).

``core_clk`` was timed flat across the hierarchy on route-14's final
netlists and SPEF (``scripts/clock_groups.tcl`` in sta). The table
gives the late arrival of its rising edge at each group of sinks, from the
edge at the block's pin.

=========================== ====== ============================= =============================
Sinks                       Count  Slow: earliest, mean, latest  Fast: earliest, mean, latest
=========================== ====== ============================= =============================
Deframer link registers     40     4.013, 4.069, 4.223 ns        1.638, 1.663, 1.722 ns
Top registers               12,574 3.595, 4.054, 4.409 ns        1.501, 1.684, 1.799 ns
Top SRAMs                   10     3.921, 3.991, 4.134 ns        1.655, 1.679, 1.726 ns
Partition 0 (``u_lane0``)   1,458  3.610, 3.769, 3.951 ns        1.492, 1.567, 1.648 ns
Partition 1 (``u_lane1``)   1,458  3.865, 4.024, 4.205 ns        1.598, 1.673, 1.754 ns
Partition 2 (``u_lane2``)   1,458  3.863, 4.022, 4.203 ns        1.600, 1.675, 1.756 ns
Partition 3 (``u_lane3``)   1,458  3.777, 3.936, 4.117 ns        1.564, 1.639, 1.720 ns
=========================== ====== ============================= =============================

The latest sink, ``u_aligner.u_skid.spare_group[5]`` at 4.409 ns, is within
the 5.1 ns limit. The skew over all sinks is 0.814 ns at slow against 0.8 ns,
from ``u_write_arb.entry[3]`` at 3.595 ns (``scripts/clock_tree.sh`` on
route-14), an open item of the top. At fast it is 0.307 ns.

The deframer link registers are the 39 registers that drive the ``dfr_*``
outputs and the one that takes ``dfr_ready``. The flow builds them an early
branch of the tree when they come out later than 4.2 ns after the tree
(``flow/early_branch.tcl``). In route-14 they read 4.362 ns at that stage,
so their clock gate was hung higher in the tree, which brought them to
4.033 ns, and they end at 4.01 to 4.22 ns at slow, within the 4.2 ns that
the Specification's window allows but for ``u_aligner.u_skid.dfr_group[4]``
at 4.223 ns.

``lane_clk<i>`` reaches the partition's registers at most 1.849 ns after
the partition's port, with a skew of 0.231 ns at slow (``scripts/clock_tree.sh``
on route-14). The top's ``lane_clk<i>`` net also carries the partition-edge
antenna diode, which stands up to 457 um from the partition's pin, so the
slew at the pin is 0.33 to 0.40 ns at typ.

Port timing
-----------

Every budget assumes that each input, clocks included, is driven by an
``sg13g2_buf_2`` and that each output drives 10 fF. Derates are 5% early
and late on every cell and net. The setup and hold uncertainty is 0.3 and
0.05 ns on ``core_clk``, 1.5 and 0.05 ns on the lane clocks and 0.6 and
0.05 ns on ``reg_clk``.

The ``core_clk`` and ``reg_clk`` budgets count from the clock's arrival at
a register inside the block, the one nearest the mean arrival of the top's
registers, and not from the clock pin. The SDC names it as the reference pin
of every input and output delay. In route-14's hand-off SDC these are
``u_aligner.u_round.buffer_data[1][25]`` for ``core_clk``, at about 4.05 ns
at slow and 1.68 ns at fast from the pin, and
``u_reg_if.u_front.xfer_wdata[18]`` for ``reg_clk``. A deframer or host clocked from the chip's tree must therefore
take its clock from a point balanced to that latency, or add it to its own
budget. The lane clocks have no register at the top, so the Telecom bus
counts from the ``lane_clk<i>`` pin.

====================================================== ============= =================== ===================
Ports                                                  Clock         Input delay         Output delay
====================================================== ============= =================== ===================
``tbus<i>_*``                                          lane i, fall  -3.144 to 18 ns
``dfr_ready``                                          core          0 to 4.3 ns
``dfr_data``, ``dfr_group``, ``dfr_valid``             core                              0 to 4.3 ns
``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``   reg           0 to 9 ns
``reg_ack``, ``reg_rdata``, ``reg_irq``                reg                               0 to 9 ns
``scan_in``, ``scan_out``                              own chain     0 to 40% of period  0 to 40% of period
====================================================== ============= =================== ===================

The Telecom bus is launched on the falling edge of the forwarded clock,
taken at 55% of the period for setup. Its minimum delay is lowered by the
10% of the period between the duty cycle's extremes (2 - 5.144 ns), so hold
holds at 45%. In shift mode the bus keeps only its hold check.

The reset pins have an input delay of 0 ns in their own clock and a bound
of 8 ns from the pin to every endpoint, with no hold check. ``scan_en`` and
``scan_mode`` are held by case analysis, 0 in ``func`` and 1 in ``shift``.
In ``shift`` every clock runs at 40 ns, so a scan pin has 16 ns outside the
block.

Resets
------

Every reset pin is active low and may be asserted at any time without a
clock. Each is released inside the block through a synchroniser in its own
clock, so the chip drives the raw reset and needs no synchroniser of its
own. The domain's clock must run for a release to take effect. The resets
are independent of each other and may be released in any order. Hold
``lane_rst_n<i>`` low whenever ``lane_clk<i>`` may stop (for example on loss
of signal at the framer), because a ``LANE_CFG`` access to a lane whose clock
has stopped out of reset is never acknowledged and blocks the register port.
A lane reset must stay low for the least time given in the Interface,
section "Clocks and resets".

.. list-table::
   :header-rows: 1

   * - Pin
     - Release inside the block
     - After the release
   * - ``core_rst_n``
     - Two flops in ``core_clk`` at the top, then one re-timing flop at
       each partition's port and a matching stage for the top's own
       registers, so every ``core_clk`` register of both levels leaves reset
       in the same cycle, three ``core_clk`` edges after the pin rises (four
       when the first edge comes too close to the rise)
     - The page manager initialises its tables for about 300 core cycles
       (2.9 us). Until then ``pw_ready`` is low and no register access is
       acknowledged (``STATUS[0]``). The register front end is reset too and
       released through its own synchroniser in ``reg_clk``
   * - ``lane_rst_n<i>``
     - Two flops in ``lane_clk<i>`` for the lane logic, two in
       ``lane_clk<i>`` for the elastic buffer's write side, and two-flop
       synchronisers in ``core_clk`` for the lane's state seen by the core
     - The lane reloads its configuration from ``core_clk`` and locks its
       MFI again in the times given in the Interface, section "Multiframe
       indicator"
   * - ``reg_rst_n``
     - Two flops in ``reg_clk`` for the front end, and a copy synchronised
       into ``core_clk`` for the core end of the handshake
     - The front end leaves reset only once the core end is idle with its
       acknowledge low, so no late acknowledge completes the next request

A core reset also holds each elastic buffer's write side in reset (the
lane's flush synchroniser takes both pins), so after a core reset the lanes
start writing only once both are released. In ``scan_mode`` every
synchroniser and re-timing flop is bypassed from its pin, and the tester
drives the resets directly.

Test
----

There are eleven scan chains. Each stays in one clock domain and is shifted
by that domain's clock. ``scan_en`` and ``scan_mode`` are high in shift
mode, and ``scan_en`` holds the clock gates open. The lengths are those of
route-14's final netlist, which the scan shift simulation
(``scripts/scan_shift.py``) shifts through exactly.

========== ============== ============== ===============
Chain      Ports          Clock          Flops
========== ============== ============== ===============
lane 0     bit 0          ``lane_clk0``  3,311
core 0     bit 1          ``core_clk``   1,456
lane 1     bit 2          ``lane_clk1``  3,311
core 1     bit 3          ``core_clk``   1,456
lane 2     bit 4          ``lane_clk2``  3,311
core 2     bit 5          ``core_clk``   1,456
lane 3     bit 6          ``lane_clk3``  3,311
core 3     bit 7          ``core_clk``   1,456
top core   bit 8          ``core_clk``   6,307
top core   bit 9          ``core_clk``   6,307
register   bit 10         ``reg_clk``    75
========== ============== ============== ===============

The bit is that of ``scan_in`` and ``scan_out``. Chains 0 to 7 run through
the partitions, lane i's lane chain on bit ``2i`` and its core chain on bit
``2i + 1``.

Timing models against flat timing
---------------------------------

``make handoff`` compares each Liberty model with flat timing of its level
(``scripts/view_compare.sh``, report ``build/handoff/view_compare.txt``). One
sta session times the routed netlist with its SPEF, the top with its four
partitions as netlists, and another times the model in a wrapper, both with
the constraints that the model was written with. For every input, clock and
check it takes the setup or hold requirement at the port, and for every
output its early and late arrival from the clock edge at the port. The
difference is the model's value less the flat one.

========== ============ ============ =========================================
Corner     Partition    Top          Largest difference at
========== ============ ============ =========================================
slow       -0.177 ns    -0.592 ns    ``scan_en`` setup (partition), ``scan_in[1]`` setup (top)
typical    -0.106 ns    -0.352 ns    ``scan_en`` setup, ``scan_in[1]`` setup
fast       -0.065 ns    -0.220 ns    ``scan_en`` setup, ``scan_in[1]`` setup
========== ============ ============ =========================================

All 296 arcs of the partition and 361 of the top were found on both sides.
The outputs agree within 1 ps, except the top's ``scan_out`` bits, which
come out of the partitions' chains and arrive up to 0.050 ns earlier in the
model at slow (bit 1). Every input requirement of the
partition's model and every setup requirement of the top's is smaller than
flat timing gives, and the gap grows with the path. It is the 5% derate: a
model's delay arcs are derated again where the model is used, but its setup
and hold arcs are not, so the derate on the data path and the clock tree
inside the block is lost. With the derates set to 1.0 on both sides the
partition's model agreed with flat timing within 1 ps at slow. The top's
model is built on the partitions' models, and 41 of its hold requirements
(37 at the Telecom bus inputs, 4 at ``scan_in``) come out larger than flat,
by up to 0.114 ns at slow.

The largest gaps at functional ports, scan and reset pins aside, are these
at slow (0.148 and 0.056 ns at typical, 0.090 and 0.037 ns at fast), from
route-14's hand-off.

=================================== ============ ================================
Port                                Gap, slow    Model less flat
=================================== ============ ================================
``tbus<i>_*`` (top)                 0.260 ns     setup of ``tbus1_spe``
``dfr_ready`` (top)                 0.213 ns     hold
register port inputs (top)          0.196 ns     setup of ``reg_req``
``time_gray`` (partition)           0.089 ns     setup of ``time_gray[5]``
=================================== ============ ================================

A chip that times the block by its models should keep that much margin at
those inputs, or time the block flat from the netlists and SPEF. The top's
own sign-off times the partitions by their models too, so its checks at the
partitions' inputs are optimistic by up to 0.089 ns at slow on functional
paths and 0.177 ns on ``scan_en``.

Gray-bus report
---------------

Twelve Gray buses cross between clocks inside the partitions, three in each:
the time base (``core_clk`` to ``lane_clk``), registered again in
``core_clk`` at the partition's port, and the elastic buffer's write pointer
(``lane_clk`` to ``core_clk``) and read pointer (``core_clk`` to
``lane_clk``). A Gray bus is read correctly only if its bits arrive close
together, and the crossing constraint alone does not check that.

``make gray_report`` times ``ddc_top`` flat with its four partitions, from
the final netlists and SPEF, at the slow and the fast corner. For each bit
it gives the arrival at the first synchroniser flop, counted from the
launching clock's edge at the block's pin, so with the launch clock's
latency through the top and the partition, and for each bus the spread over
its bits, the latest bit and a verdict. It fails on any bus or bit that it
cannot find or time, and on any line of its own report it cannot read.

=================== ========= ==================== ====================
Figure              Limit     Route-23, slow       Route-23, fast
=================== ========= ==================== ====================
Latest arrival      8 ns      4.926 ns             1.970 ns
Largest spread      1.5 ns    0.760 ns             0.288 ns
=================== ========= ==================== ====================

All twelve buses pass at both corners (runs/gray-4). The latest bit and the
largest spread are those of partition 1's time base at both corners. All buses start and end inside a partition, so the chip
cannot change them. The report is part of the hand-off as evidence for the
chip's clock-domain crossing review.
