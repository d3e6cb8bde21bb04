route-12: a last fix on route-11's routed top, stopped
======================================================

We tried to clear route-11's last misses with one more scripted stage on
the reroute's database instead of a new placement: empty the rows under
the reroute's marker clusters, buffer the weak drivers of the long write
arbiter nets, split the clock leaf with the slow sinks, repair setup and
hold, and route again every net that changed or whose global route
crossed a cluster. The stage did not finish, nothing of it is in the make
flow, and build/ddc_top still holds route-11's final database and GDS.
12 threads, on RTL c649e45 and route-11's layout.

What the stage did
------------------

The reroute's 153 markers were counted in 40 um bins. Four bins with at
least eight markers gave four boxes, widened by 10 um: two at the
descriptor SRAM's northeast corner (54 and 56 markers, x = 2,266 to 2,321
um, y = 1,351 to 1,390 um), one just east of them (8) and one at the page
table's west side (11). Each got a placement blockage, and the detailed
placer moved the cells out of them (largest move 69.1 um). 523 nets had a
global route through a box.

Two sg13g2_a22oi_1 of the write arbiter (``_184748_`` and ``_184703_``,
396 and 390 fF at slow) and one sg13g2_mux2_1 at its capacitance limit got
an sg13g2_buf_8 beside them that takes the whole net. The clock leaf
``clknet_2_3__leaf__100129_``, which runs round the descriptor's west end
to ``u_aligner.ecfg_addr[28]`` and two more sinks south of it (405.8 ps at
typ in signoff-top-8), gave those three sinks to an sg13g2_buf_16 at their
centroid, and two core_clk leaves with one slow sink each were split the
same way. ``insert_buffer`` crashed (signal 11 in makeNewInstName), so the
buffers were made in the database. Setup repair resized 16 cells and
swapped 21 pins, hold repair put in 90 buffers for 87 endpoints with a
0.05 ns margin. With the new nets not yet extracted, core_clk read +0.04
ns setup and +0.05 ns hold.

Why it stopped
--------------

The first try took a hold margin of 0.08 ns (370 endpoints, 342 buffers)
and left 3,646 nets to route again. Its incremental global route was still
in its maze routing after 35 minutes and was stopped. The second try, with
the 0.05 ns margin, had 1,874 nets, and its global route kept to 10 rounds
and allowed congestion:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.

Detailed routing went from 16,633 violations to 89 in its ten rounds. Its
report holds 93 markers (81 shorts, 8 spacing, 4 rechecks; 44 on
TopMetal1, 33 on Metal4, 16 on Metal5), spread over both ends of the
descriptor and the page table's west side, where route-11 had 118 in one
corner. The antenna repair found 37 nets and put in 101 diodes, and the
detailed routing after it stopped at once:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

No database was written. Against route-11's reroute the stage had moved
the markers rather than removed them, and its global route, run without
the global-route stage's layer reserves, left the guides congested.

What it showed
--------------

- The worst setup paths and the electrical misses of signoff-top-8 go with
  one buffer after each of the two sg13g2_a22oi_1; a test of one such
  buffer, with every net on placement parasitics, gave +3.23 ns on
  ``u_write_arb.wa_data[14]``.
- Emptying the rows under the cluster does not help on a routed database:
  the cells move next door and the nets round the descriptor's east end
  still meet there. The cure stays at placement (a partial blockage at the
  descriptor's northeast corner, or a floorplan in which fewer nets run
  round its ends).
- An incremental global route over many changed nets in this region needs
  the same layer reserves as the global-route stage, and an antenna repair
  after a route that allowed congestion fails in detailed routing.

Nothing here was checked by sign-off. The open items of signoff-top-8
stand.
