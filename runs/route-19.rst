route-19: both levels on the mended RTL, the partition's tree from buf_8
==========================================================================

Both levels were laid out again. The top's RTL is that of the LCAS hold
mend (ca1d0db), admission's early group total (5f79607, a4dc4f3) and the
aligner's retry mend (f44187a); the partition's RTL is unchanged. The flow
is that of 7cbe13f to b2c4a49. 4 threads, 8 in the partition's detailed
routing and ECO, 12 in the top's.

Partition
---------

The partition's clock tree took ``sg13g2_buf_16`` for 1,392 of its 1,406
buffers (63,141 um2) when it could choose ``sg13g2_buf_8`` as well. It is
now built from ``sg13g2_buf_8`` alone. On route-17's placement, after the
tree:

.. code-block:: text

   tree buffers          cells (um2)   core_clk setup   hold    skew at slow
   buf_8 and buf_16      627,628       +0.02 ns         +0.05   0.190 ns
   buf_8 only            596,695       +0.03 ns         +0.05   0.329 ns

The partition then went through routing with no router marker. The ECO's
antenna rounds gave ``fanout4841``, which its repair had left at seven
gates, three diodes, so that it drove ten inputs against the limit of 8.
The last ECO stage now moves the farthest gates of such a net behind a
buffer of their own (3 gates behind ``fanout_split_3``). The final timing
has core_clk setup +0.03 ns and hold +0.04 ns, and no slew, capacitance or
fanout miss. ``scripts/check_area.tcl`` reads 51.91% (597,192 um2 of a
1,150,384 um2 core) against 53%, where route-17 read 54.60%.
signoff-lane-17 passes on it.

Top
---

Route-18's worst path ran through 22 ``rebuffer`` cells in series (2.6 ns)
ahead of ``probe_half_need[0]``, strung by placement's setup repair. Every
setup repair is now followed by the removal of such chains. The 48-way
read of ``group_sum`` by stage 7's group, the other worst paths, now comes
a stage early with the same cycle's write forwarded (proven equivalent).
A register far from the driver of a tree net that also feeds tree buffers
gets a buffer at its place (``u_pool7.write_q``, 1,211 um from its driver,
and one other). The antenna repair at global route takes diodes only.

.. code-block:: text

   stage              route-18                          route-19
   synthesis          130,820 / 62,381 cells            131,459 / 62,595 cells
   placement          -0.28 ns (ideal clocks)           +0.01 ns (ideal clocks)
   clock tree         -0.15 ns on 4, skew 0.61 ns       -0.03 ns on 2, skew 0.71 ns at slow
   global route       -0.06 ns on 1 after repair,       +0.02 ns after repair (-0.74 ns on 753
                      no overflow                       before), no overflow, 947 diodes
   detailed route     0 markers, 69 minutes             90 markers after six rounds, 44 minutes
   extracted, pre-ECO -1.11 ns on 417                   -1.13 ns on 512
   ECO                1,337 nets routed again,          2,000 nets routed again, 49 markers after
                      0 markers, 168 antenna nets       five rounds, 177 antenna nets
   reroute, clear     0 markers                         0 markers (30 nets routed again)
   final, func slow   -0.24 ns on 48,                   -0.78 ns on 157 (TNS -42.06 ns), 8 slew,
                      9 slew and 9 capacitance misses   12 capacitance and 3 fanout misses
   final, hold        +0.03 ns                          +0.03 ns at fast

The diodes at global route did not help: 173 nets were over the antenna
ratio after detailed routing, against 151 in route-18, most of them 300 to
1,000 um long (half-perimeter) and driven by repair buffers and registers.
Global routing read them under the ratio, and why their detailed routes
read so much higher was not traced. The diodes
also left 73 nets over the fanout limit at global route, which the ECO's
repair takes up.

The first detailed route with the diodes came down to 90 markers in six
rounds (37 minutes), and a worker of the seventh had not ended 14 minutes
later, with its log silent. It was stopped, and the top's detailed route
and ECO now end after six rounds, leaving the rest to the ECO, reroute and
clear stages. With its global route margins (30%) the first ECO inserted
346 buffers and left 3,710 nets to route again, and its incremental global
route had not ended after 21 minutes. It was stopped as well, and the ECO
repairs at 10% and 20% again, with no antenna round at the top.

A first clock tree put a buffer at each partition's place, its south-west
corner, 1,769 to 2,296 um from the tree, while the partitions' clock pin
is on their east edge. That run was stopped at global route, and the pass
now leaves partitions and SRAMs to the tree. A first floorplan stopped on
its strip density limit of 60% (1,328,917 um2 of cells), which is now 61%.

The ECO's own estimate after its setup repair was +0.016 ns, and the final
extraction reads -0.78 ns. The worst paths now run from the LCAS command's
group register (``u_lcas_ctrl.cmd_group[1]``) into admission's
``admit_need``, through a decode whose fanout trees took new buffers in the
ECO's slew and capacitance repair (``fanout21982``, ``fanout21890`` and
``fanout21889`` on the worst path), where route-18 ended at -0.24 ns. The
three ECO attempts in this run left no room for a timing ECO on the routed
database.

.. code-block:: text

   u_lcas_ctrl.cmd_group[1]$_DFFE_PN0P_/Q   4.24
   fanout21982/X (sg13g2_buf_2)             4.87
   fanout21890/X, fanout21889/X             9.02
   u_lcas_ctrl.u_lead.admit_need[9]/D      13.48   required 12.71   slack -0.78

Sign-off
--------

signoff-lane-17 is the whole sign-off run of the partition: SIGNOFF PASS.

signoff-top-13 is a partial run of the top at 2ec3834
(``--only lock,size,structure,placement,antenna,parasitics,corners,electrical,slack,clocks,levels,goals``,
``-j 8``, ``--out build/so/top_route19``):

.. code-block:: text

   OPEN  antenna      177 nets, worst net12921 on Metal4 at fanout12776/A (ratio 285.22, at most 200.00)
   OPEN  electrical   8 slew (wire14938/A 2.791 ns), 12 capacitance (fanout21939/X 784.9 fF), 1 fanout (wire14125/X 10)
   OPEN  slack        setup -0.77311 ns, 157 of 29366 endpoints, 41.79 ns in all; hold +0.030751 ns
   FAIL  clocks       nothing fails under the pending row ddc_top:clocks: remove the row
   FAIL  levels       nothing fails under the pending row ddc_top:levels: remove the row
   ERROR goals        this run measured no figure bench_payload_mbps

signoff-top-14 is the top's function check at 2ec3834, as CI runs it
(``--only lock,design,bench,coverage,mutants -j 12 --out build/so/top_mut19``):
SIGNOFF PARTIAL with 5 passed. The bench passed 19 of 19 (the runs took 142
s), coverage 98.6% of lines and 97.3% of branches, and mutants 26 of 30 and
19 of 20 in 1,326 s, with the survivors of signoff-top-12 (10, 14, 18, 28
and control 97).

The clock slew and levels rows are removed from ``signoff/pending``, and
goals reads the bench's figures, which a partial run does not make. Its
note says that antenna diodes count as capacitance and not as fanout, so
the partition's fanout mend (``eco_slew.tcl``) was not needed for sign-off.
The top's whole run was not made: finishing the top took until 21:50, and
a whole run takes about 66 minutes here.


Own checks
----------

``make -k own_checks`` on the final databases of both levels:

.. code-block:: text

   scan shift             2 partition and 11 top chains shift their length exactly
   flat timing            core_clk setup -0.776 ns at u_lcas_ctrl.u_lead.admit_need[9]; hold met (+0.031 ns)
   core_clk, hierarchy    4.438 ns, skew 0.738 ns at slow (limits 5.10 and 0.80); 1.846 ns, 0.321 ns at fast
   lane_clk, partition    1.897 ns, skew 0.350 ns at slow (limits 2.70 and 0.50)
   Gray buses             every bus within its spread and arrival limits (partition)
   utilisation            51.91% (limit 53%)
   channels               lane 0 to banks 6 and 7 379.2 um (limit 100 um), as in route-18
   IR drop                VDD 0.078% partition, 1.875% top, 1.953% summed; VSS 0.085%, 1.458%, 1.543%
   four-state run         pass

The top's static drop on VDD is 1.875% against its 2.0% budget, where
route-18 read 0.850%. Why it rose was not traced in this session.

Not run
-------

The top's whole sign-off run (drc, lvs, routing, gatesim, power, mutants
on the layout) and the release runs were not made. No timing ECO on the
routed top was tried.

Next
----

The top's setup needs the ECO's repair kept off the LCAS command decode,
or a timing ECO on the routed database that sizes the decode's fanout
trees. The antenna nets need a repair whose diodes the router can finish,
since neither diodes at global route nor a diode round after routing has
served at the top.

