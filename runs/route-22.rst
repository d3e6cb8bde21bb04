route-22: both levels from an empty build folder, with antenna rounds after the last ECO pass, port balancing and the port skew check
=====================================================================================================================================

``make -j2 gds_top`` at commit 953a4e6 from an empty build folder, from
23:34 to 03:10 (3 h 36 min): the partition to its views by 00:07, the top
to GDS. Threads as the flow pins them: 4, 8 in the partition's detailed
routing and ECO, 12 in the top's. The partition's sign-off run
(signoff-lane-18) ran beside the top's stages from 00:07.

Stages
------

Up to the last ECO pass the top is route-21's, stage by stage:

.. code-block:: text

   stage            this run                                        route-21
   synthesis        17,508 and 131,459 cells                        the same
   top clock tree   -0.03 ns on 2, skew 0.709 ns at slow            the same
   global route     +0.02 ns, overflow 0                            +0.02 ns
   detailed route   90 markers after six rounds (59 minutes)        90 markers
   top ECO          54 markers; reroute and clear leave 0           54 markers
   antenna stage    282 diodes in three rounds, one cell slid,      238 diodes, 2 nets over the ratio
                    3 nets over the ratio, 0 markers (24 minutes)
   last ECO pass    extraction of tidy: -0.14 ns on 9, hold          221 nets routed again, 0 markers
                    +0.01 ns; 21 cells sized up, 8 hold buffers;
                    estimate +0.10 ns, hold +0.03 ns; 205 nets
                    routed again, 0 markers (12 minutes)
   antenna_last     9 pins on 3 nets over the ratio, 9 diodes in     (no such stage)
                    one round, 0 nets over, 0 markers (7 minutes)
   balance          5 tree buffers moved, 2 removed, 3 nets routed   (no such stage)
                    again, 0 markers, 0 nets over the antenna
                    ratio (12 minutes with its extraction)
   final, func      core_clk setup +0.06 ns at slow, hold +0.02 ns   +0.08 ns, +0.02 ns
                    at fast; 9 slew, 2 capacitance and 40 fanout
                    misses (OpenSTA counts the diodes' inputs)
   port skew check  every port register within its bound, func and  (no such stage)
                    shift, three corners

Antennas
--------

The antenna stage (``flow/antenna.tcl``) now slides one single-row,
unclocked neighbour when a gate pin has no free three-site gap within
reach: ``wire22150`` moved by -0.96 um and ``fanout17972/A`` (net17969,
route-21's first net over the ratio) got its diode. From its second round
every gate pin of a net still over the ratio with no diode within 10 um
gets one, not only the reported pins: rounds 2 and 3 reported 15 and 6
pins and placed 45 and 15 diodes (222 in round 1). No round reported
net14843, route-21's second net. After the third round's detailed route
three pool write data nets were over the ratio that no round had reported;
the round's detailed route, which also moves neighbouring wires, had
changed them (inferred from the reports, not traced wire by wire): net14889 (``wdata_q[15]``), net14843 (``wdata_q[27]``) and
net21974 (``wdata_q[8]``). The last ECO pass routed 205 nets again and left the
same three, at 203.26 to 389.02 on Metal3 and Metal4. The stage's second
run on that pass's database (``antenna_last``) gave each of the nine pins
a diode, and its round left no net over the ratio and no marker. The
balancing stage's routing left none either (its ``check_antennas``).

Port registers
--------------

``flow/port_balance.tcl`` reads the antenna_last database and its own
extraction, and measures with sign-off's clock arrival helper (52
registers of core_clk on port paths, 69 of reg_clk). Its target is the
bound less 0.20 ns, 0.30 ns for core_clk:

.. code-block:: text

   before  core_clk slow  mean 3.787 ns, 3.689 to 4.272 ns, worst +0.485 ns (dfr_group[0]), 14 over 0.300 ns
           core_clk fast  mean 1.558 ns, worst +0.158 ns
   moves   span buffers of clknet_3_3__leaf__116888_ (two) and clknet_3_2__leaf__116888_ (one)
             to clknet_2_1_0__116888_; two of clknet_3_5__leaf__116888_ to clknet_2_2_0__116888_;
           2 buffers left with no load removed
   after   core_clk slow  worst +0.276 ns, 0 over 0.300 ns; fast +0.088 ns
           (estimate on the moved nets, extraction elsewhere)

The final stage's check (``flow/port_skew_check.tcl``) on the final
database and its extraction, one mode and corner a session:

.. code-block:: text

   mode   corner  core_clk mean   worst offset   reg_clk worst   bound (core_clk, reg_clk)
   func   slow    3.787 ns        +0.372 ns      -0.030 ns       0.5, 0.6 ns
   func   typ     2.360 ns        +0.213 ns      +0.020 ns       0.5, 0.6 ns
   func   fast    1.558 ns        +0.116 ns      -0.013 ns       0.5, 0.6 ns
   shift  slow    3.787 ns        +0.372 ns      -0.030 ns       1.2, 1.2 ns

and the same at typ and fast in shift mode. The check failed on a bad
input before it entered the flow: ``tests/cases/port_skew_late.tcl`` hangs
``dfr_group[0]``'s leaf buffer below a sibling, and on route-21's final
database the check then read one port register over the bound at func,
slow, and stopped with exit status 2.

The balancing stage no longer repairs timing after its moves (route-21's
trial stopped there with EST-0104); the final timing above is what the
routed moves gave.

Sign-off and own checks
-----------------------

signoff-top-17 is the whole sign-off run of this layout from a clean
checkout: SIGNOFF OPEN, with electrical (4 slew, 2 capacitance and 1
fanout misses at slow) its only open check; antenna, clocks (core_clk port
skew 0.367 ns at slow against 0.5) and every other check pass.
signoff-lane-18 is the partition's: SIGNOFF PASS.

``make handoff`` wrote the 22 views with their checksums, and its model
check passed (``view_compare``). ``make gray_report`` is gray-3. ``make -k
own_checks OWN_STAGE=final`` on both final databases:

.. code-block:: text

   scan_shift    pass: 2 partition and 11 top chains shift their length
   flat_timing   pass in every mode and corner: core_clk setup +0.064 ns at slow, hold +0.022 ns at fast
   clock_tree    pass: core_clk 4.507 ns, skew 0.746 ns at slow (1.861 ns, 0.313 ns at fast);
                 lane_clk 1.897 ns, skew 0.350 ns at slow
   gray_skew     pass: the partition's three buses
   check_area    partition utilisation 51.91% (limit 53%); FAIL on the top's channel from
                 partition 0 to banks 6 and 7, 379.2 um (limit 100 um), its pending row
   ir_drop       pass: VDD 0.078%, 1.875%, sum 1.953%; VSS 0.085%, 1.458%, sum 1.543%
   xcheck        pass
