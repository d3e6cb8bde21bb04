route-15: both levels on the mended RTL
========================================

Both levels were built from an empty build folder on the RTL with the port
faults mended (bench-10), the partition at commit 7c401fe and the top at
commit c7f0410 with the flow of 7c401fe (no top script changed after
c7f0410 except the floorplan's density limit, 7d13da1). 4 threads, 8 in the
partition's detailed routing and 12 in the top's detailed routing and ECO.

The partition
-------------

The MFI checks put two bits and their load logic into each of the 63 member
records, and the lane state synchroniser two flops. After synthesis:

============== ============ ============
Figure         route-14     route-15
============== ============ ============
Cells          16,229       17,010
Flops          4,767        4,895
Cell area      394,891 um2  409,643 um2
============== ============ ============

The floorplan sized the core from the cell area for 53% and made the
partition 1670.88 um wide (1,237,920 um2), over the die-area goal of
1,202,000 um2. ``flow/floorplan_lane.tcl`` now caps the width at the goal,
1621.92 x 740.88 um (1,201,648 um2), and prints the planned utilisation:

.. code-block:: text

   floorplan: 1651 um of core needed for 53%, 1601.76 um allowed by the die-area goal, planned utilisation 54.6%

``scripts/check_area.tcl`` then reads 54.39% on the routed partition
(625,725 um2 of 1,150,384 um2), against 53% (route-14: 52.80%). This is
listed in ``signoff/pending``.

A first sign-off run on this partition (stopped after its electrical check)
failed on four SRAM data pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_assembler.u_rows.u_macro/A_DIN[41] 0.5989 ns (at most 0.5952)

Each was driven by an ``sg13g2_dlygate4sd3_1`` that the ECO's hold repair
had put in front of the pin. The ECO's repairs see the nets that they make
without parasitics (EST-0027), and before the ECO these pins were below
0.536 ns. A larger slew margin for the ECO's electrical repair changed
nothing, for the same reason. A new stage, ``flow/eco_slew.tcl``, reads an
extraction of the ECO's database and puts an ``sg13g2_buf_4`` beside every
SRAM input pin over 95% of the limit:

.. code-block:: text

   eco_slew: u_assembler.u_rows.u_macro/A_DIN[33] at 0.599 ns, buffered
   eco_slew: u_assembler.u_rows.u_macro/A_DIN[25] at 0.599 ns, buffered
   eco_slew: u_assembler.u_rows.u_macro/A_DIN[41] at 0.599 ns, buffered
   eco_slew: u_assembler.u_rows.u_macro/A_DIN[17] at 0.598 ns, buffered
   eco_slew: 4 buffers
   eco_slew: 0 DRC markers

The partition's final timing in the flow: core_clk setup +0.01 ns at slow,
hold +0.05 ns at fast, lane_clk +2.15 ns and +0.04 ns, no slew or
capacitance miss, one fanout miss (10 against 8, as in route-14), no
router marker. GDS sha256 ``a3acaf35...``.
