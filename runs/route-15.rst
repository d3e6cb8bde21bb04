route-15: both levels on the mended RTL
========================================

Both levels were built from an empty build folder on the RTL with the port
faults mended (bench-10) and admission's lead figures rewritten (c7f0410),
with the flow of commit 7c401fe (the top's scripts are unchanged since
7d13da1). 4 threads, 8 in the partition's detailed routing and 12 in the
top's detailed routing and ECO.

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

The top
-------

Synthesis gave 127,581 cells, 60,800 of them logic cells without buffers
(route-14: 113,449 and 54,051). Admission's per-group lead figures are most
of the growth: 1,089 flops and their compare logic, after their rewrite at
c7f0410 had taken lcas_lead from 23,868 to 19,050 generic cells. The die
cannot widen, so the floorplan's strip limit is 60%, and the strip holds the
cells at 59%:

.. code-block:: text

   floorplan: cells 1306756 um2, strip 1154.3 um, density 0.59, die 3631.20 x 3107.16 um

Placement ended at +0.03 ns of core_clk setup with ideal clocks, and global
routing with no overflow and -0.21 ns on 5 endpoints after its repair.
Detailed routing took 53 minutes to 113 markers. The partition's SRAM slew
stage then changed the partition's Liberty views, which the top's clock
tree stamp includes, so the top ran again from its clock tree. Global
routing came out 32 bytes different, and detailed routing ran again, with
the same marker count. Before the ECO, with extracted wires:

.. code-block:: text

   core_clk     setup slow wns -1.53 tns -76.130 failing 299
   core_clk     hold  fast wns -0.03 tns -0.080 failing 3
   slew         violations 26
   capacitance  violations 4

The worst paths end at the pool's read data register ``u_page_mgr.rr_data``
(an ``sg13g2_a21oi_1`` driving 0.25 pF, 3.27 ns of slew), the LCAS register
read data ``u_lcas_ctrl.ereg_rdata`` and a clock gate's enable. The ECO's own
repair ended at -0.41 ns by its estimate, with 52 router markers left for
the reroute stage. The session ended while the reroute ran, so the top has
no final timing, GDS or sign-off run on route-15.
