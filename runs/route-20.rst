route-20: the top's ECO with estimated wires, antenna diodes in free sites and a last sizing pass
=================================================================================================

The top was taken again from route-19's detailed route (``route.odb``),
with new ECO stages. RTL, synthesis, floorplan, placement, clock tree and
detailed routing are route-19's, and so is the partition, whose flow is
unchanged (signoff-lane-17 still counts). 12 threads in the ECO and
routing stages. A first chain of stages (4331cbd to fefdf8a) met timing
but left 400 nets unrouted, which its sign-off run found; the second
(d2fb68a) is the layout of this run.

Cause of route-19's setup miss
------------------------------

Route-19's ECO read its extraction and then repaired with nothing behind
it: a net that the repair made or split had no parasitics, and OpenROAD
timed it with none (EST-0027 in the log). Its new fanout buffers were
``sg13g2_buf_2`` on nets of 150 to 785 fF, a resized driver's net lost its
extracted wires as well, and the ECO's own figure of +0.016 ns became
-0.776 ns once routed. On the 18 nets of route-19's worst path the
extracted wire capacitance was a median 1.27 times the placement estimate
(from 0.96 to 1.46 times).

The ECO now estimates every net from placement, with the wire R and C
scaled by 1.25, and reads the extraction over the estimate, so that only
the nets that the repair touches take the estimate. Trials on route-19's
final database, each in a session of its own:

.. code-block:: text

   order in the session                                        result
   estimate, extraction, remove fillers, incremental route,    EST-0104 (inconsistent parasitics state)
     repair_design
   remove fillers, incremental route, estimate, extraction,    repair_design passes; repair_timing stops
     repair_design, repair_timing                              with GRT-0703 (no route to the pin)
   extraction only, repair_timing with pin swaps               crash in GlobalRouter::addDirtyNet
   remove fillers, estimate, extraction, repair_design,        -0.776 ns to +0.023 ns (estimate), with
     repair_timing, hold, legalise, then incremental route     106 + 20 buffers and 20 cells sized

The last order is the top's ECO now. Pin swaps stay out of its setup
repair, and each changed net has a pin taken off and put back once the
incremental route is open, so that the router takes it up.

Antenna diodes in free sites
----------------------------

``repair_antennas`` legalises its diodes by moving the cells beside them,
whose wires then stay where they were; route-18's round that way left the
router 11,566 markers. The new antenna stage (``flow/antenna.tcl``) puts
an ``sg13g2_antennanp`` in the nearest free sites, within six rows and
100 um, of each gate pin over the ratio, moves no other cell, and routes
only the nets that got a diode. A trial on route-19's clear database with
four rows and 60 um, and diodes kept out of every region's box, took 177
nets to 25 in one round with no router marker; 16 pins found no site, all
of them unfenced cells that the legaliser had left in the bank pairs'
boxes, where diodes may now stand too.

First chain
-----------

.. code-block:: text

   stage         what it did                                                   result
   eco           311 buffers in 258 nets (slew, capacitance, fanout), setup    estimate +0.01 ns, hold +0.03 ns,
                 on 720 endpoints (39 buffers, 88 cells sized, 6 removed),     no slew or capacitance miss;
                 46 hold buffers; 3,732 nets routed again, router stopped      markers 14,168, 3,473, 3,225, 115
                 after its fourth round                                        (28 minutes with the extraction)
   reroute       45 marked nets routed again                                   0 markers
   clear         nothing left to clear                                         0 markers
   eco_sizing    extraction of clear: -0.13 ns on 11 (TNS -0.82 ns),           estimate +0.064 ns; 87 nets routed
                 no slew or capacitance miss; 10 cells sized up,               again, 0 markers (14 minutes)
                 4 hold buffers
   antenna       187 nets over the ratio; rounds of 207, 17 and 5 diodes       229 diodes, every pin placed, 2 nets
                 (187, 13 and 4 nets routed again)                             over the ratio, 0 markers (22 minutes)
   tidy          nothing left to clear                                         0 markers
   final         (before the last pass)                                        setup -0.06 ns on 7, hold -0.02 ns at
                                                                               a descriptor SRAM's A_DIN[38]
   eco_last      extraction of tidy; 8 cells sized up at 0.10 ns of margin,    estimate +0.11 ns, hold +0.03 ns;
                 2 hold buffers                                                64 nets routed again, 0 markers
   final         func and shift modes, three corners                           core_clk setup +0.08 ns, hold +0.03 ns

The final reports (``final_timing_func.txt``) count no slew or capacitance
miss and 27 nets over the fanout limit of 8, where OpenSTA counts the
diodes' inputs as fanout. The two nets left over the antenna ratio are
``net14743`` (``u_pool2`` and ``u_pool3`` ``wdata_q[4]``, 414.49 on
Metal4) and ``net14665`` (``u_pool4.wdata_q[9]``, 388.93 on Metal4), write
data nets whose diodes the router joined above the violating layer.

The sizing pass's estimate (+0.064 ns at 0.05 ns of margin) and the
routed result after the diodes (-0.06 ns) differed by 0.12 ns, which is
why the last pass sizes at 0.10 ns of margin. Which part of the difference
the diodes' rerouting made and which the estimate was not measured.

signoff-top-15, the first sign-off run on this layout (at fefdf8a,
``-j 12 --record --out build/so/top_route20``, stopped after its routing
check), found 400 of 89,955 signal nets open, for example
``net21982`` from ``fanout21986``: every net that the ECO's repair had
made. The top's ECO had opened its incremental global route after the
repair, so as to keep the estimate from asking the router for routes, and
the router then gave those nets no guide; they kept no wire, and the
detailed router reported no marker for them. The stages' marker reports
could not show it, and the extraction gave those nets no wire, so their
delays in the final timing are too short. Its other checks up to
then passed (lock, design, placement, size, corners, crossings,
exceptions, constrained, clocks, sdc, coverage), with slack read as met.

The ECO now routes the top globally anew after the repair, with the layer
adjustments of the global route stage, and every routing stage of the top
stops on a signal net of two or more pins with no wire
(``flow/unrouted.tcl``; it fails on that final database with 400 nets and
passes on the detailed route's). The middle sizing pass was dropped: the
antenna stage takes the cleared database, and the last pass sizes after
it.

Second chain
------------

Commit d2fb68a, with the last pass's fix of 76c2876. The ECO's repair is
the first chain's (same database, same code up to the global route):

.. code-block:: text

   stage         what it did                                                   result
   eco           311 buffers in 258 nets, setup on 720 endpoints (39           estimate +0.01 ns, hold +0.03 ns, no
                 buffers, 88 cells sized, 6 removed), 46 hold buffers;         slew or capacitance miss; markers
                 a fresh global route, 3,732 nets routed again in detail,      17,855, 3,000, 2,690, 223, 54;
                 stopped after the fourth round                                every net wired (18 minutes)
   reroute       26 marked nets routed again                                   0 markers
   clear         nothing left to clear                                         0 markers, every net wired
   antenna       199 nets over the ratio; rounds of 221, 14 and 3 diodes       238 diodes, 2 nets over the ratio,
                 (198, 13 and 2 nets routed again); one pin,                   0 markers (24 minutes)
                 fanout17972/A, found no free site
   tidy          nothing left to clear                                         0 markers, every net wired
   eco_last      extraction of tidy: -0.14 ns on 9 (TNS -0.89 ns), hold        estimate +0.105 ns, hold +0.030 ns;
                 -0.02 ns at one SRAM input, 9 slew and 2 capacitance          221 nets routed again, 0 markers,
                 misses; 21 cells sized up at 0.10 ns of margin, 9 hold        every net wired
                 buffers
   final         func and shift modes, three corners                           core_clk setup +0.08 ns, hold +0.02 ns;
                                                                               9 slew and 2 capacitance misses

The ECO's estimate after its repair read no slew or capacitance miss;
the tidy database's extraction reads 9 slew and 2 capacitance misses, and
the last pass sizes cells for setup only and does not repair them. The two nets left over the antenna ratio are ``net17969`` at
``fanout17972/A`` (241.12 on Metal4), whose pin found no free site, and
``net14843`` (``u_pool4`` and ``u_pool5`` ``wdata_q[27]``, 213.34 on
Metal4).

The last pass's first run stopped on its first sizing: OpenROAD crashed in
``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``, in a
session with no global route opened. The first chain's last pass had sized
eight cells in the same way without a crash. The pass now opens and
closes an incremental global route before its repair, and was run again on
the same extraction.

Sign-off
--------

signoff-top-16 is the whole sign-off run of route-20's top at 76c2876
(``signoff run signoff/ddc_top.toml -j 12 --record --out
build/so/top_route20``):

.. code-block:: text

   PASS  lock, design, placement, size, structure, equiv, bench (19 of 19), grid, parasitics,
         corners, crossings, coverage (98.6% and 97.3%), exceptions, clocks, constrained, sdc,
         macros, routing (6 of 6, no open net), power (83.56 mW), lvs (13 of 13), ir, rtl,
         drc (3 of 3, 0 violations), mutants (26 of 30, 19 of 20), levels, goals
   OPEN  antenna      2 nets: net17969 on Metal3 at fanout17972/A (ratio 234.14, at most 200.00),
                      net14843 on Metal4 at u_pool4.wdata_q[27]$_DFFE_PN0P_/D (213.34)
   OPEN  electrical   9 slew (_166688_/A 3.329 ns against 2.507), 2 capacitance
                      (fanout21943/X 775.8 fF against 600), 1 fanout (wire14125/X 10 against 8)
   FAIL  slack        36 of 37: setup +0.092 ns (func, slow), hold +0.024 ns (fast), and
                      nothing fails under the pending row ddc_top:slack: remove the row
   FAIL  gatesim      22 of 23: every run passes, and nothing fails under the pending row
                      ddc_top:gatesim: remove the row
   SIGNOFF FAIL ddc_top: 26 passed; failed: gatesim, slack; open: antenna, electrical
   (4,382 s)

Both pending rows (slack and gatesim) are removed, with flat_timing's,
since the own flat timing passes as well. The run's figures are in
``runs/signoff.csv``.

Own checks
----------

``make -k own_checks`` on the final databases of both levels (the
partition's are route-19's):

.. code-block:: text

   scan shift             2 partition and 11 top chains shift their length exactly
   flat timing            no negative slack in any mode or corner: core_clk setup +0.085 ns at
                          _234219_/GATE (slow), hold +0.022 ns at u_page_mgr.u_descriptor.u_macro/A_BM[16] (fast)
   core_clk, hierarchy    4.512 ns, skew 0.751 ns at slow (limits 5.10 and 0.80); 1.861 ns, 0.314 ns at fast
   lane_clk, partition    1.897 ns, skew 0.350 ns at slow (limits 2.70 and 0.50)
   Gray buses             every bus within its spread and arrival limits (partition)
   utilisation            51.91% (limit 53%)
   channels               lane 0 to banks 6 and 7 379.2 um (limit 100 um), as in route-19
   IR drop                VDD 0.078% partition, 1.875% top, 1.953% summed; VSS 0.085%, 1.458%, 1.543%
   four-state run         pass

Not run
-------

No partial ECO stage was timed on its own extraction other than those in
the table. The top's RTL and everything before its detailed route are
route-19's.
