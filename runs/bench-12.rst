bench-12: shorter runs of the top's bench
=========================================

The eleven runs of ``ddc_top_tb`` took 129 to 151 s of one core together,
against the 40 s that sign-off allows, and the mutant check repeats them
for every mutant. We looked for time that no check needs and took some out
of runs vc12 and mfi. Every comparison, message and ``FIGURE`` line is kept,
and both runs pass with the same check lines. The bench as a whole stays
well above 40 s, for the reasons given below.

Where the time goes
-------------------

A ``perf`` profile of run stops puts nearly all of the time in the RTL. The
core clock's logic of ``ddc_top`` and Verilator's trigger evaluation lead,
then the four lanes. The testbench's clock process and its coroutine
scheduling take about 5%, and the scoreboard, the bus generator and the
message formatting do not show. Wall time therefore follows the number of
core and lane clock cycles that a run simulates, and core cycles cost the
most. A run gets shorter only by simulating fewer of them.

Most of the simulated time in the long runs is set by the Specification or
by the RTL, as follows.

========== ==================================================================
Run        What holds the run
========== ==================================================================
vc12       MFI lock of 252 VC-12 members (46 multiframes), 252 adds whose
           walk grows with the group, group starts that the aligner makes one
           at a time (group 2 aligns 2.8 ms after its enable), the 3.8 ms
           window of two page times after the stall, and admission's two
           windows and page time in its admission part
admit      two leads near the pool's size: member 42's add applies only
           once group K's rounds reach a boundary 39 frames ahead, and group
           3's release waits out 58,320 time base steps. A step is 16 core
           cycles, so that wait is about 930,000 core cycles at any clock
lcas       the remove at a page end can only be made 40 MFIs after group 0's
           start MFI, and the steps after it are LCAS commands in order
stops      group 1 is released 3.5 ms after its enable (lane 0 leads by
           3.0 ms), the 700 us stall, and the lane 3 reset 1.2 ms after the
           done
errors     group 5's release after a lead of 20 frames, pool exhaustion, and
           relock after the H4 step
mfi        relock after the J1 gap and after the frame loss (up to 50 frames
           each)
========== ==================================================================

Most fixed waits are already set by a rule of the Specification, and most
settling already ends on an observed event. Waits that count time base
steps (the 4,096-step windows, the release limit) cannot be sped up by a
faster clock, because a step is tied to the core clock.

Changes
-------

Run vc12 ends with the V5 and K4 checks of lane 0 slot 7, after every group
is disabled. They read only the member's MFI state, so they now run in
warm-up, and the lane 0 reset during the marker burst is back at the
specified clocks. The K4 wait is still three multiframes, scaled to the lane
clock.

In run mfi, each lane carries one VC-3 member, so brisk mode runs the core at
9 ns instead of 5 ns while group 0 carries traffic (a frame in 3,780 core
cycles instead of 6,804). The core is back at 5 ns for the sweep of lane
resets into a configuration read, whose offsets are set for that clock.

The run length of vc12, from which its watchdog is derived, is now 24.5 ms.

Tried and dropped:

- In run admit, the waits for group K's adds to apply (member 234's, then
  member 42's) in brisk mode with the lane clock at 15 ns. That saved
  3.5 s, but admission's figures from the brisk windows stay in force for
  the decisions right after them at the specified clocks. A copy with the
  lane clock at 14 ns in the first wait accepted member 170 beside pending
  member 42 (``ERROR adds for one boundary: member 170 not refused for the
  pool (CMD_STATUS 0x00018200)``), so the check of adds for one boundary
  would no longer see the conditions it was written for. Run admit is as
  before.
- Stopping the clocks of lanes 2 and 3 in run errors once group 5 is
  disabled. The LCAS engine's configuration accesses to those lanes then time
  out, which slowed the remove and add of member 64 (92 to 169 us) and moved
  group 0's start MFIs, and ``warm_end`` got no ``reg_ack`` from lane 2.
- A faster warm-up core (4 and 2.5 ns instead of 8 ns) for the 252 adds of
  run vc12, and a slower warm-up lane clock (14 and 20 ns). Each took longer
  in wall time.

Before and after
----------------

Before is 48a0e83 and after is 35d071b, both built with ``make sim`` and run
side by side four at a time, three times. Another session's place and route
loaded the machine at the same time (load 10 to 15 on 15 cores), so the same
binary varied by up to 30% between repeats. The table gives the median and
the range.

========== ============ ============ ================== ==================
Run        Simulated    Simulated    Wall before (s)    Wall after (s)
           before (us)  after (us)
========== ============ ============ ================== ==================
workload   2,166        2,166        2.5 (2.5-3.1)      3.5 (3.2-4.1)
vc12       26,178       24,288       38.0 (37.0-49.1)   34.2 (30.7-48.2)
vc3        2,526        2,526        4.1 (3.3-5.3)      3.7 (3.5-4.5)
lcas       8,253        8,253        11.9 (10.5-12.9)   12.3 (11.3-13.4)
resets     2,532        2,532        3.2 (2.7-3.4)      3.4 (3.0-3.8)
core_reset 3,758        3,758        4.5 (4.4-5.2)      4.9 (4.1-6.3)
errors     8,660        8,660        16.1 (12.9-17.6)   14.7 (12.5-15.3)
mfi        3,908        3,908        8.3 (6.8-8.3)      6.9 (5.0-8.2)
stops      8,916        8,916        15.8 (11.9-17.4)   12.4 (10.9-15.2)
admit      17,652       17,652       30.9 (24.9-34.7)   29.9 (25.1-35.2)
access     2,368        2,368        2.5 (2.2-3.7)      2.9 (2.1-3.1)
Total                                138                129
========== ============ ============ ================== ==================

Only vc12 and mfi changed, and the differences in the other runs are the
load's. The changed steps were also timed inside runs made side by side,
which is less exposed to it:

========== ============================================= ========= ========
Run        Part                                          Before    After
========== ============================================= ========= ========
vc12       from ``reserve_admission_running`` to the end 3.3 s     0.8 s
mfi        whole run                                     9.2 s     7.5 s
========== ============================================= ========= ========

So vc12 and mfi take about 2.5 s and 1.7 s less, 4 s of the bench's 138 s.
Every run passed in every repeat. The check lines of all eleven runs are
the same as before apart from times, and in mfi the time of the restart
after the J1 gap moves from 1105.4 to 1105.6 us.

Mutants
-------

``signoff run signoff/ddc_top.toml --only bench,mutants -j 5`` at 35d071b
passed both checks. The bench check's own note gives the runs as 134 s in
all, where the reference run at 48a0e83 gave 143 s, and the mutant check
took 1,966 s against 2,118 s. Both were on a loaded machine.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 261 s
           note: the runs took 134 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1966 s
           note: survivor 10 (all), 14 (all), 18 (all), 28 (all), 97 (control)

Mutant by mutant against the reference at 48a0e83, the draw and each
mutant's change are the same and no verdict got worse:

========== ================== ================== =========================
Draw       Reference          35d071b            Changed verdicts
========== ================== ================== =========================
all        26 of 30, 10, 14,  26 of 30, 10, 14,  none
           18 and 28 survive  18 and 28 survive
control    18 of 20, 97 and   19 of 20, 97       108 caught by run admit
           108 survive        survives           (the ring lead check,
                                                 which the reference
                                                 predates)
========== ================== ================== =========================

The equivalent mutants (8, 15, 32) and the one set aside (22) are the same.
The run that the report names for a caught mutant moved for four of them
(two from vc3 to resets, one from access to resets and one from lcas to
stops), none of them to or from a changed run. An earlier mutant run at
22ec4fd, with the brisk waits in admit, gave the same verdicts.

Not checked
-----------

The coverage and gate-level checks were not run on these changes. The wall
times were taken on a loaded machine, so only the phase timings show the
gain with some confidence.
