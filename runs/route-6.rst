route-6: the LCAS adjustment off the round path, pool 6's tree back in its channel
=================================================================================

The top was built again from synthesis with ``make gds_top`` (RTL 37a5897,
flow of commit 5aeec8a, 4 threads, 12 in detailed routing and the ECO).
The partition is route-5's, rebuilt from an empty folder at the start of
this run with the same figures (placed +0.01 ns, after the tree +0.02 ns,
0.00 ns setup and +0.03 ns hold after the ECO, 0 markers). Against route-5
three things changed.

- RTL: the aligner compares each group's surplus of ready members with the
  LCAS adjustment, which the LCAS control now computes from its pending
  entries alone (commit 37a5897). At synthesis, without wires, the worst
  ``can_round`` slack went from 0.06 ns to 2.36 ns.
- Clock tree: ``flow/clock_pull.tcl`` moves a tree buffer that lies more
  than 50 um outside the box of its loads to the box's centre.
- ECO: the top's setup repair takes every failing endpoint, not the worst
  tenth.

Clock tree
----------

In route-5 the whole subtree of pool 6's read clock gate, from its root to
its leaf buffers, had been legalised onto the rows south of bank 6, while
the gate and its 64 registers lay in the pin channel north of it. On
route-6's tree the new step moved 151 buffers, and that subtree now lies in
the channel:

.. code-block:: text

   GATE _202278_ at 2386 2714 leaves 64
     clkbuf_0__100907_ sg13g2_buf_16 2390 2706
       clkbuf_2_3_0__100907_ sg13g2_buf_16 2472 2714
       ...
   (route-5: clkbuf_0__101755_ at 2376 2317, every leaf buffer at y 2317 to 2328)

Pool 6's gated branches are now early rather than late, and the balancing
step raised three of them by four or five buffers. The hold misses at the
slow corner (-0.25 ns in route-5) are gone, and so is the 5.6 ns insertion
at pool 6.

Timing and routing
------------------

================== ============== ============= ========================================
Stage              core_clk setup core_clk hold Other
================== ============== ============= ========================================
placement (ideal)  +0.05          -0.29         route-5: 0.00
clock tree         -0.99 (32)     +0.04         core_clk 3.65 / 4.01 / 4.27 ns, skew 0.61 (route-5: 3.70 / 3.97 / 4.28, 0.58); early branch at 4.125 ns
global route       -1.71 (498)    -0.54 (42)    before its repair; -0.99 (461) and +0.02 after; overflow 0
detailed route     not timed      not timed     332 markers after ten rounds (route-5: 368)
extracted, ECO in  -3.45 (810)    -0.10 (7)     106 slew, 64 capacitance violations
ECO and extracted  -1.00 (82)     +0.03 fast    hold +0.07 ns at slow; 1,981 nets routed again, 309 diodes, 356 markers, 20 antenna nets
shift, extracted   +20.99         +0.03         hold +0.07 ns at slow
================== ============== ============= ========================================

The ECO's setup repair, now over all 1,187 failing endpoints, ended at
-0.715 ns on the flow's own scan_en bound into the partitions with seven
endpoints left. Extracted after routing, 82 endpoints miss by up to
1.00 ns. The worst run from the page manager's bank select
``u_page_mgr.g_read_bank[1]`` through the read-data multiplexer into
``u_page_mgr.rr_data``, where the read data of pools 6 and 7 comes from the
north channel on long wires (one a21oi_1 takes 1.77 ns). The rest are
clock-gate enables and SCE pins in the LCAS control. The LCAS-to-aligner
path of route-5 (-1.24 ns) no longer appears.

Markers
-------

Of the 332 markers after detailed routing, 262 lie over bank 6 and 70 over
the descriptor SRAM. Over bank 6 the router sent the nets from the pool
column to pools 6 and 7 straight north on TopMetal1 across the bank's east
end, and most markers are shorts between them in a band 90 um wide
(x 2,630 to 2,720 um), with Metal4 shorts where their vias reach the
channel. Over the descriptor SRAM, turned R90, they are Metal5 shorts
between signal nets, where the via stacks from its supply pins to the
TopMetal1 straps break up the Metal5 tracks. After the ECO 356 markers
remain (224 over the north pair, 132 in the strip).

We tried two global-route changes from route-6's tree, judged at global
route, and dropped both:

============================================== ====================== ==================================
Change                                         Overflow               Note
============================================== ====================== ==================================
TopMetal1 blocked over bank 6, Metal5 halved   540 (Metal5 468)       TopMetal1 demand 26,299 to 6,514
over the two R90 SRAMs
TopMetal1 halved over bank 6 by a region       507 (Metal5 459)       TopMetal1 resources read 724,065
adjustment                                                            against 204,105
TopMetal1 blocked over bank 6 alone            still overflowing      stopped after 12 extra rounds
                                               after 12 extra rounds
============================================== ====================== ==================================

Each overflowed at the west edge of the middle pool pair (x 2,600 to
2,800 um, y 900 to 1,300 um), far from bank 6. We did not find why a change
over bank 6 moves congestion there; the region adjustment's resource count
suggests that it also changes how global routing counts TopMetal1
elsewhere. Route-6 therefore kept route-5's global route settings.

The ECO's antenna repair was given three checks in its one round; the tool
warned that it should take one when its source is detailed routing
(GRT-0121), found 163 violations, inserted 309 diodes and left 20 nets
over the ratio (route-5: 26).

A second ECO round
------------------

To see what another round gives, the ECO was run once more on a copy of
route-6's ECO database (``build/ddc_top_eco2``, the same scripts, not part of
the flow). Its repair started from -1.003 ns on 132 endpoints and estimated
every core_clk endpoint met, with -0.626 ns left on the scan_en bound.
It routed 1,104 nets again.

================== ============== ======================================
After              core_clk setup Other
================== ============== ======================================
route-6's ECO      -1.00 (82)     356 markers, 20 antenna nets
second round       -0.94 (90)     147 markers (80 over the north pair), 19 antenna nets
================== ============== ======================================

Routed again, the repaired paths lost most of what the repair had
estimated, so setup barely moved, while the markers fell by more than half.
The round was not added to the flow, and sign-off did not read it.

Not done
--------

The markers over bank 6 and the descriptor SRAM, and the 82 setup misses,
are open. Layout picture: ``doc/images/ddc_top_routed.png`` (OpenROAD's
``save_image`` through ``scripts/layout_png.tcl``, 7 um a pixel).
