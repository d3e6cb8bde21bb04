Integration
===========

``ddc_top`` is delivered as one hard block with its four lane partitions
inside. This page lists what the chip integrator receives and what the chip
must provide around the block. Ports and registers are in the Interface
document, and the reasons behind every figure here are in the Specification.

Hand-off views
--------------

=================== ==========================================================
View                Content
=================== ==========================================================
GDS                 The routed block with the partitions merged in
LEF                 Abstract of ``ddc_top``, pins and obstructions on every
                    layer up to TopMetal2
Liberty             Timing model of ``ddc_top`` at the slow, fast and typical
                    corners, written from constraints without a driving cell
Netlist             Verilog of ``ddc_top`` and of ``ddc_lane``, with scan
SPEF                Extracted parasitics of both levels at each corner
SDC                 One file per mode (``func``, ``shift``) with the clocks,
                    port budgets and crossings
Gray-bus report     Arrival and spread of every Gray bus bit, see below
=================== ==========================================================

Every view comes from the same routed database. Figures that rest on a
typical-only or abstract SRAM view are marked as estimates in the reports.

Outline and layers
------------------

The die is 3629.76 x 3107.16 um (route-8), sized from the synthesised
netlist, and the LEF gives the outline of each build. The northeast corner,
725.9 x 776.8 um (x from 2903.8, y from 2330.4), is left for the chip's
process monitor. The block puts no
cell or wire on any layer there and keeps a 10 um halo around it. Signals are
routed up to TopMetal1 and power on TopMetal2, so no chip route may cross the
block outside the keep-out.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``tbus<i>_data[7:0]``, ``tbus<i>_spe``, ``tbus<i>_j1v1``,
       ``tbus<i>_par``, ``lane_clk<i>`` and ``lane_rst_n<i>``, in lane order
       with lane 0 at the north
     - 52
   * - East
     - ``dfr_data[31:0]``, ``dfr_group[5:0]``, ``dfr_valid`` and
       ``dfr_ready``, below the keep-out
     - 40
   * - South
     - the register port (``reg_*``, 82 pins), ``core_clk``, ``core_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[10:0]`` and ``scan_out[10:0]``
     - 108

The port budgets assume that every input is driven by an ``sg13g2_buf_2``
or stronger cell and that every output drives 10 fF.

Clocks
------

======================= ========== =============== ============================
Clock                   Period     Latency         Note
======================= ========== =============== ============================
``lane_clk0`` to ``3``  51.44 ns   at most 2.7 ns  Forwarded by each framer with
                                                   its data, duty 45 to 55%
``core_clk``            9.645 ns   at most 5.1 ns  4.1 to 4.2 ns at the
                                                   deframer link registers
``reg_clk``             20 ns      reported        Host side
======================= ========== =============== ============================

The clocks are asynchronous to each other and need no phase relation. In scan
shift every clock runs at 40 ns (25 MHz). The latencies are from the block's
pin to its registers and are reported from the routed block at each corner.

The deframer link is timed from ``core_clk`` at the block pin, with the
launch latency of the link registers included. The deframer may therefore
take its clock from the chip's tree at the point that feeds the block pin.
Note that ``dfr_ready`` has a minimum input delay of 0 ns, which holds only
when the deframer's launch of ``dfr_ready`` comes no earlier than the link
registers' clock. A deframer clocked at the block pin must add about 4.2 ns
of hold delay on ``dfr_ready``, or take its clock from a point balanced to
the link registers' latency.

The Telecom bus is source synchronous. Each framer launches its bus on the
falling edge of the ``lane_clk`` it forwards, and the block captures on the
rising edge, so bus and clock must be routed together with the delays below.

Port timing
-----------

================================= ========== ============== ===============
Ports                             Clock      Input delay    Output delay
================================= ========== ============== ===============
``tbus<i>_*``                     lane i     2 to 18 ns     
                                             after falling
``dfr_ready``                     core       0 to 4.3 ns
``dfr_data``, ``dfr_group``,      core                      4.3 ns
``dfr_valid``
``reg_req``, ``reg_wr``,          reg        0 to 9 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``,       reg                       9 ns
``reg_irq``
``scan_in``, ``scan_out``         own chain  40% of period  40% of period
================================= ========== ============== ===============

``lane_rst_n<i>``, ``core_rst_n``, ``reg_rst_n``, ``scan_en`` and
``scan_mode`` are asynchronous or static and have no clock.

Resets
------

Every reset pin is active low and may be asserted at any time without a
clock. Each is released through a two-flop synchroniser in its own clock
inside the block, so the chip drives the raw reset and needs no synchroniser
of its own. The clock of the domain must run for the release to take effect,
two to three cycles after the pin rises. After ``core_rst_n`` rises the block
initialises its tables for about 300 core cycles (2.9 us), and no register
access is acknowledged until that is done (``STATUS[0]``). A reset of one
domain alone leaves the others running, as the Interface document gives.

Gray-bus report
---------------

The block's three Gray buses cross from one clock to another inside each
partition: the time base (``core_clk`` to ``lane_clk``) and the elastic
buffer's write pointer (``lane_clk`` to ``core_clk``) and read pointer
(``core_clk`` to ``lane_clk``). A Gray bus is read correctly only if its bits
arrive close together, and the crossing constraint alone does not check
that. The report gives, for each partition, bus and bit, the arrival at the
first synchroniser flop from the launching clock's edge at the level's clock
port, at the slow and the fast corner, and for each bus the latest arrival
and the spread over its bits.

=================== =========
Figure              Limit
=================== =========
Latest arrival      8 ns
Spread over a bus   1.5 ns
=================== =========

All three buses start and end inside a partition, so the chip cannot change
them. The report is part of the hand-off as evidence for the chip's
clock-domain crossing review.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The chip connects them to the
block's TopMetal2 straps, which run over the whole block and stop at the
keep-out. The SRAM array supply is joined to ``VDD`` inside the block.

The block's static IR drop limit of 3% per rail is shared between its two
levels: 2.0% at the top, from the TopMetal2 straps to the top's cells and to
each partition's TopMetal1 straps, and 1.0% inside each partition. The chip's
own drop up to the block's TopMetal2 straps is not part of this share and
must be budgeted by the chip.

Test
----

There are eleven scan chains. Bits ``2i`` and ``2i + 1`` of ``scan_in`` and
``scan_out`` are lane i's lane chain and core chain, bits 8 and 9 the top's
core chains and bit 10 the register chain. Each chain stays in one clock
domain, so it is shifted by that domain's clock. ``scan_en`` and ``scan_mode``
are high in shift mode. ``scan_mode`` bypasses every reset synchroniser from
its pin, so the chip's tester controls the resets directly, and ``scan_en``
holds the clock gates open.
