route-5: buf_1 out of every repair, gated branches balanced, the top routed at TopMetal1's legal pitch
=====================================================================================================

Both levels were built again with ``make -j2 gds_top`` from route-4's
synthesis (RTL ea5ddd9, flow of commit 937e201, 4 threads, 8 in the
partition's detailed routing and ECO, 12 in the top's). Against route-4 the
flow changed in three places. The ban on sg13g2_buf_1 now holds at the
tree, global-route and ECO repairs, not only in placement. The top's tree
step delays clock gates whose registers the builder left early
(``flow/gate_balance.tcl``). The top's global route lays TopMetal1 tracks
at 3.28 um, as in route-4's attempt 3, which is now the committed flow.

Partition
---------

Placement and the tree repeat route-4 exactly. From global routing on, the
repairs without buf_1 gave a slightly different layout.

================== ============== ============= ============== ==========================================
Stage              core_clk setup core_clk hold lane_clk setup Other
================== ============== ============= ============== ==========================================
placement (ideal)  +0.01          -0.16         +2.59          as route-4
clock tree         +0.02          +0.05         +2.51          core_clk 1.56 / 1.76 / 1.87 ns, skew 0.30; lane_clk 1.53 / 1.64 / 1.75 ns, skew 0.22
global route       +0.18          +0.05         +2.88          overflow 0 (route-4: +0.16)
detailed route     not timed      not timed     not timed      0 DRC markers
extracted, ECO in  -0.36 (9)      +0.03         +2.64          route-4: -0.29 (6)
ECO and extracted  0.00           +0.03         +2.64          124 nets routed again, 0 DRC markers, 0 antenna violations
shift, extracted   +0.04          +0.03         +20.93
================== ============== ============= ============== ==========================================

Sign-off on this layout (signoff-lane-5) reads +0.008 ns setup and
+0.031 ns hold.

Top
---

Placement repeats route-4 exactly (core_clk 0.00 ns, hold -0.29 ns before
the tree). The tree step delayed four gated branches, two of them in pool 7
by five buffers each:

.. code-block:: text

   gate_balance: latest top register 4.542 ns, gated branches raised to 3.842 ns
   gate_balance: _203972_, 64 registers, earliest 3.408 to 3.901 ns, latest 4.323 ns, 5 buffers
   gate_balance: _203973_, 80 registers, earliest 3.417 to 3.910 ns, latest 4.470 ns, 5 buffers

================== ============== ============= =============== ==========================================
Stage              core_clk setup core_clk hold recovery        Other
================== ============== ============= =============== ==========================================
clock tree         -0.35 (132)    +0.03         +1.49           core_clk 3.70 / 3.97 / 4.28 ns, skew 0.58 (route-4: 3.22 to 4.20, skew 0.98); early branch at 4.082 ns
global route       -1.11 (617)    -0.07 (2)     +0.15           overflow 0, TopMetal1 capacity 204,213
detailed route     not timed      not timed     not timed       48,003 violations after the first round, 368 markers after ten (route-4: 2,067 to 3,155)
extracted, ECO in  -2.35 (856)    -0.08 (42)    -0.61 (48)      173 slew, 69 capacitance violations
ECO and extracted  -1.24 (158)    -0.01 (1)     +0.66           2,368 nets routed again, 355 diodes, 271 markers, 26 antenna nets
hold at slow       not repaired   -0.25 (17)    not timed       pool 7 to pool 6 scan paths
shift, extracted   +20.11         -0.01 (1)     not timed       hold -0.25 ns (17) at slow
================== ============== ============= =============== ==========================================

Of the 368 markers after detailed routing, 352 were shorts and 16 spacing
faults (192 on Metal4, 122 on TopMetal1, 53 on Metal5). After the ECO, 219
of the 271 markers lie over the north pool pair. The TopMetal1 faults of
route-4 (about 2,000 between signal wires) are gone. What stays are wires
into the banks' blocked Metal4 and Metal5 and onto their supply pins.

The worst setup path after the ECO runs from ``u_lcas_ctrl.pend_group[4]``
to ``u_aligner.can_round[10]`` through about 30 gates, with one nand3_1 on
a long net taking 1.76 ns. The ECO's repair stops at a tenth of the failing
endpoints, and the path needs either more of it or a pipeline stage.

The hold misses at slow come from the north pair. Pool 6's clock gate
``_203974_`` sits in the pin channel between banks 6 and 7, while its
registers sit on both sides of bank 6. The tree put the gate's subtree root
at the bank's south edge, so the gate's output crosses the bank, where
Metal4 and Metal5 are closed. Routed, that net takes 1.64 ns from
sg13g2_slgcp_1, which brings pool 6's read registers to 5.52 ns, and the
scan paths into them from pool 7 miss hold by up to 0.25 ns. The flow
repairs hold only at the fast corner, so it did not see them. We tried
moving every clock gate to the centre of its registers ahead of the tree,
in a scratch run from route-5's placement. It moved 141 gates and gave
-0.33 ns (104) after the tree, but left ``_203974_`` where it was, since
its registers' centre lies on the bank. That change was dropped. The cure is
to keep pool 6's registers on one side of its bank, which is a floorplan
change.

The twelve balancing buffers were given their nets' names, and sign-off's
Yosys refused the netlist (equiv, rtl, structure and crossings stopped).
The finish stage now renames such cells, and was run again on the ECO
database (commit 1e95c07). That renamed 12 cells and changed no geometry.
The GDS and the final views above come from that second finish.
``flow/gate_balance.tcl`` now names its buffers apart, so a new build
needs no rename.
