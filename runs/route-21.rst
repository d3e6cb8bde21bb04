route-21: both levels from an empty build folder, and the top's port registers
===============================================================================

Both levels were built from an empty build folder with the flow of
efc022d, which the commits of this run leave unchanged: 4 threads,
8 in the partition's detailed routing and ECO, 12 in the top's. A sign-off
run of efc022d from a clean checkout, made outside this project's runs,
had failed two items that ``signoff/pending`` did not cover:

.. code-block:: text

   ddc_top:clocks:port_skew/func/slow_1p08V_125C/core_clk: 0.55756 ns (at most 0.5),
       u_aligner.u_skid.dfr_group[0]$_DFFE_PN0P_/CLK at 4.26, mean 3.702; 4 of 44 port registers over
   ddc_top:record:excepted_endpoints: 362, recorded as 406 (within 0.02)

The same build reproduces
-------------------------

Every stage that this run reached gave route-19's and route-20's figures:

.. code-block:: text

   stage            this run                               route-19 / route-20
   synthesis        17,508 and 131,459 cells               the same
   top placement    +0.01 ns (ideal clocks)                +0.01 ns
   top clock tree   -0.03 ns on 2, skew 0.709 ns at slow   -0.03 ns on 2, skew 0.71 ns
   global route     +0.02 ns, 73 fanout misses             +0.02 ns, 73 nets over the fanout limit
   detailed route   90 markers after six rounds            90 markers
   top ECO          3,732 nets to route again, 54 markers  3,732 nets, 54 markers (route-20)
   antenna stage    238 diodes, 2 nets over the ratio      238 diodes, 2 nets (route-20)
   last ECO pass    221 nets routed again, 0 markers       221 nets, 0 markers (route-20)
   final, func      core_clk setup +0.08 ns, hold +0.02    +0.08 ns, +0.02 ns, 9 slew and 2
                    ns, 9 slew and 2 capacitance misses    capacitance misses (route-20)

So the top that sign-off read as route-20 is the one that the committed
flow builds, up to the stages this run reached (its GDS and sign-off run had not
ended when the session closed). signoff-top-16 measured
it with a sign-off command whose version it did not record; the run above
used version 1.6d, which this machine has.

Port registers of core_clk
--------------------------

Sign-off holds each register on a port path within 0.5 ns of the clock's
mean arrival over all its registers, at every corner. The deframer link's
output registers hang on an early branch aimed at 4.2 ns with placement
parasitics (``flow/early_branch.tcl``). Behind the skid buffer's clock
gate, the registers of ``dfr_group`` and ``dfr_data[2]``, ``[3]`` and
``[27]`` lie 700 to 900 um from the rest and are fed by span buffers one
level below the gate's third level. On this run's routed extraction before
the ECO stages (``route.odb`` with ``eco/*.spef``), the stage's own
measure (``flow/port_balance.tcl``, dry) reads, at slow:

.. code-block:: text

   mean over all core_clk registers   3.711 ns
   dfr_group[0]                       4.202 ns   +0.491
   dfr_data[27], [2], [3]             4.190 ns   +0.479
   dfr_group[1] to [5]                4.154 ns   +0.442
   at fast: mean 1.532 ns, worst +0.161 ns

which the ECO stages then take past 0.5 ns in the run above. A new stage
(``flow/port_balance.tcl``, meant to follow the last ECO pass) moves, while a
port register lies more than 0.40 ns from the mean, the lowest tree buffer
above it whose sinks are all port registers one level up the tree. On the
same extraction the dry run moved the three span buffers to
``clknet_2_1_0__116888_`` and removed ``clkbuf_3_2__f__116888_``, which
was left with no load: worst offset +0.357 ns at slow and +0.113 ns at
fast. Its measure takes 52 port registers, a wider set than sign-off's 44
(it also counts the reset synchronisers behind the reset ports).

Run whole on this run's tidy database (the antenna stage's output, tidied)
with its extraction, in a folder of its own, the stage measured dfr_group[0]
at +0.480 ns from a mean of 3.738 ns at slow (+0.156 ns at fast), moved
the same three span buffers and removed one buffer, and then stopped in
its setup repair (``repair_timing -sequence sizeup``, 40 endpoints within
its margin) with EST-0104, inconsistent parasitics state. The moves are
made on the database directly, after the extraction has been read; the
repair of the last ECO pass, which makes no such change first, runs. The
stage is therefore not in the flow, and ``make gds_top`` still ends with
the last ECO pass. Its margin is 0.30 ns, since its measure read
dfr_group[0] 0.08 ns nearer the mean than sign-off did on a like database.

Partition
---------

The partition's whole sign-off run at 3a08e7e (``-j 4 --record``), on
this run's partition with the new check in run access, had passed every
check that had ended when the session closed: lock, design, size,
structure, placement, antenna, equiv, crossings, lvs, parasitics,
electrical, corners, slack, routing, constrained, clocks, exceptions, sdc,
grid, coverage, bench (15 of 15), drc, power, macros, ir, rtl and gatesim
(22 of 22, 15,811 s). Its mutant check and verdict had not come.

Not done
--------

- The top's GDS and its whole sign-off run; so the port skew and the recorded figures are open.
- The reason why signoff-top-16 read 406 excepted endpoints and a passing
  port skew where the clean-checkout run read 362 and 0.558 ns, on a
  layout that the flow rebuilds alike, was not found; the version of the
  sign-off command that signoff-top-16 used is not on record.
