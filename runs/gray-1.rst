gray-1: Gray buses of all four partitions, timed flat in the top
================================================================

The Gray-bus report used to time the partition alone, from its own clock
ports. This run times the whole block flat instead: route-11's top netlist
with route-7's partition netlist in each of its four instances, each level
with its own extracted SPEF, at the slow and the fast corner in func mode.
Every arrival counts from the launching clock's edge at ``ddc_top``'s pin,
so it holds the launch clock's latency through the top's tree and the
partition's. The limits are those of the Specification (Crossings), 8 ns
for the latest bit and 1.5 ns for the spread, which is the latest late
arrival less the earliest early one.

``scripts/gray_skew.sh --top`` does this, and ``make gray_report`` runs it.
Without ``--top`` the script times the partition alone as before, and
``make gray_skew`` is unchanged. The report fails on any bus or bit that it
cannot find or time, on an arrival that is not a number, on fewer bus
verdicts than the twelve expected, and on any line of the sta session that
it does not know. The first run of the flat report failed that way, on 272
warnings from sta (no common period between ``core_clk`` and ``reg_clk``)
printed between its own lines. The script now silences that one message.

All twelve buses pass at both corners. Against the partition alone the
arrivals grow by the top's share of the tree, about 2.0 ns at slow for the
``core_clk`` buses and 0.2 ns for the write pointer, and the spreads grow
from 0.35 to 0.54 ns at most.

Results
-------

Arrivals in ns from the launching clock's edge at the top's pin. Bits is the
number of bits found and timed against the bus's width.

========= ================== ====== ====== ====== ======= ======= =======
Partition Bus                Corner Bits   Spread Latest  At bit  Verdict
========= ================== ====== ====== ====== ======= ======= =======
u_lane0   time base          slow   16/16  0.537  4.031   6       pass
u_lane0   ebuf write pointer slow   9/9    0.346  2.328   8       pass
u_lane0   ebuf read pointer  slow   9/9    0.482  4.072   6       pass
u_lane1   time base          slow   16/16  0.539  4.055   6       pass
u_lane1   ebuf write pointer slow   9/9    0.344  2.314   8       pass
u_lane1   ebuf read pointer  slow   9/9    0.485  4.098   6       pass
u_lane2   time base          slow   16/16  0.533  3.996   6       pass
u_lane2   ebuf write pointer slow   9/9    0.344  2.308   8       pass
u_lane2   ebuf read pointer  slow   9/9    0.479  4.038   6       pass
u_lane3   time base          slow   16/16  0.537  4.034   6       pass
u_lane3   ebuf write pointer slow   9/9    0.350  2.373   8       pass
u_lane3   ebuf read pointer  slow   9/9    0.483  4.076   6       pass
u_lane0   time base          fast   16/16  0.228  1.681   6       pass
u_lane0   ebuf write pointer fast   9/9    0.142  0.945   8       pass
u_lane0   ebuf read pointer  fast   9/9    0.197  1.700   8       pass
u_lane1   time base          fast   16/16  0.228  1.689   6       pass
u_lane1   ebuf write pointer fast   9/9    0.142  0.941   8       pass
u_lane1   ebuf read pointer  fast   9/9    0.198  1.708   8       pass
u_lane2   time base          fast   16/16  0.227  1.675   6       pass
u_lane2   ebuf write pointer fast   9/9    0.142  0.939   8       pass
u_lane2   ebuf read pointer  fast   9/9    0.196  1.695   8       pass
u_lane3   time base          fast   16/16  0.228  1.688   6       pass
u_lane3   ebuf write pointer fast   9/9    0.144  0.959   8       pass
u_lane3   ebuf read pointer  fast   9/9    0.198  1.707   8       pass
========= ================== ====== ====== ====== ======= ======= =======

The time base runs ``core_clk`` to ``lane_clk<i>`` (``u_time_sync.u_sync``),
the write pointer ``lane_clk<i>`` to ``core_clk`` (``u_ebuf.u_write_sync``)
and the read pointer ``core_clk`` to ``lane_clk<i>`` (``u_ebuf.u_read_sync``).

Commands
--------

.. code-block:: text

   make gray_report -o build/ddc_lane/final.odb -o build/ddc_top/final.odb

The two ``-o`` keep make from rebuilding the routed levels, whose flow
scripts were being changed in the same checkout. The target ran in 4 min
33 s on four cores, about 2 min 15 s for each corner, and wrote
``build/handoff/gray_report.txt`` with the sessions' logs beside it in
``build/handoff/gray_report``.

Since this run the target also checks that the top was routed against the
partition views in ``build/ddc_lane/views`` (``make handoff`` does the
same), so on such a checkout the views are named old as well:

.. code-block:: text

   make gray_report -o build/ddc_lane/final.odb -o build/ddc_top/final.odb \
       -o build/ddc_lane/views/ddc_lane.lef

That check fails on this checkout now. The partition in ``build/ddc_lane``
was replaced by a new build after this run, while ``build/ddc_top`` still
holds route-11, routed against route-7's views.

Bad inputs
----------

The report was run twice more on copies of the partition's netlist and SPEF
in a scratch folder, with route-11's top, by
``scripts/gray_skew.sh --top build/ddc_top --report REPORT --logs LOGS LANE_COPY``.

In the first copy bit 4 of the write pointer reaches its synchroniser
through six ``sg13g2_dlygate4sd3_1`` in a row. The hand-written SPEF nets
of the chain were not taken by sta, so the session's parasitics check
fails as well. The script exits with 1:

.. code-block:: text

   FAIL  parasitics: 56 drivers with loads have no parasitics, first u_lane0/detour_0/X
   FAIL  bus u_lane0 u_ebuf.u_write_sync slow bits 9 of 9 spread 4.008 latest 5.991 bit 4 limits 1.50 8.00
   ...
   FAIL  bus u_lane3 u_ebuf.u_write_sync fast bits 9 of 9 spread 1.671 latest 2.486 bit 4 limits 1.50 8.00
   FAIL  gray_skew: 10 failures, report in .../gray_detour/gray_report.txt

In the second copy the read pointer's synchroniser is renamed, so that the
bus is not found, and the write pointer's bit 5 register with it. The script
exits with 1:

.. code-block:: text

   FAIL  u_lane0 u_ebuf.u_write_sync[5] slow: no stage1 register
   FAIL  bus u_lane0 u_ebuf.u_write_sync slow bits 8 of 9 spread 0.346 latest 2.328 bit 8 limits 1.50 8.00
   FAIL  u_lane0 u_ebuf.u_read_sync slow: no stage1 register in the netlist
   FAIL  bus u_lane0 u_ebuf.u_read_sync slow bits 0 of 9 spread - latest - bit - limits 1.50 8.00
   ...
   FAIL  gray_skew: 32 failures, report in .../gray_renamed/gray_report.txt

What was not checked
--------------------

- The typical corner and the shift mode were not timed. In shift the
  synchronisers are ordinary scan flops.
- The figures are static arrivals with the constraints' 5% derates. No
  settling time or MTBF of the synchronisers was worked out.
- The top's SPEF is route-11's, which was extracted with the reroute's 153
  markers still in it. None lies on a Gray bus, which runs inside the
  partitions, but the tree that clocks the launching registers crosses the
  top.
- The path that brings the time base from the top into each partition is an
  ordinary ``core_clk`` path and is timed by the flat timing check, not
  here.
