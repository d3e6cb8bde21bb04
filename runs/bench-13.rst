bench-13: three attempts at a shorter bench
===========================================

The eleven runs of ``ddc_top_tb`` took 86 to 89 s of one core together on
this machine at 9a75a73, against the 40 s that sign-off allows and the 49 s
of release 1.0. Runs admit and stops, which alone take 28 to 29 s, were
left as they were, since their checks were being extended for the LCAS
hold and the aligner's retry at the same time. We took time out of runs
errors and mfi, 1.6 s in all, with every check kept, and each check that
moved was shown to fail on a broken copy of the lane RTL. Two more
changes, in vc3 and vc12, saved about 1 s together but cost the mutant
check two control mutants, and were dropped.

None of these changes is in the bench of this release. Both levels' sign-off
runs of route-19 were made on the bench without them, and the partition's
run is counted at the top only on the same bench files, while the 1.6 s
they save lies within the load's noise on the total. They are described
below so that they can be taken up with the next change of the bench.

Changes
-------

Run errors checks lane 1's frame loss on the running group just after
member 64 is added again, and then locks lane 1 again in warm-up before the
H4 check. Before, group 0 was started again at the specified clocks after
the H4 relock only to carry the frame loss check, which took 1.3 ms. The
run ends at 8,048 us instead of 8,660 us, and its run length is now 8.4 ms.
The group restarts after the path jump and after the round limit are still
checked.

In run mfi, group 0 is disabled from the start gap on, so the start gap and
the core reset now run in warm-up with the core at its lock clock (40 ns)
instead of in brisk mode with the core at 5 ns. The lane reset sweep before
them keeps its 5 ns core clock, and lane 3's frame loss still comes in brisk
mode while group 0 runs, so that group 0's bytes stay checked meanwhile. The
run ends at 3,814 us instead of 3,908 us.

Checks on a broken design
-------------------------

We built the bench once against copies of ``mfi_extract.sv`` and
``lane_cfg.sv`` with mutations that are each switched on by their own
plusarg, and ran the changed runs with one mutation at a time. The copies
were kept in the build folder and are not part of any commit.

===================================== ====== =======================================================
Mutation                              Run    First error
===================================== ====== =======================================================
H4 disagreement ignored while locked  errors ``lane 1 keeps its MFI lock with a corrupted H4``
frame loss raises no lane alarm       errors ``register 0x002 reads 0x00000000, expected
                                             0x00000008``, then ``no loss of alignment after lane 1
                                             lost its frame``
every agreeing complete read locks    mfi    ``member 0 locked at the first complete read after two
                                             disagreeing H4 and a start gap``
slot's member field resets to 1       mfi    ``member 0 after a core reset: SLOT 0x0001, MEMBER_CTRL
                                             0x0000, MEMBER_STATE 0x0000``
===================================== ====== =======================================================

The H4 mutation acts on VC-4 and VC-3 members only. Each run stopped with
``BENCH FAIL`` at the check that its mutation aims at.

Before and after
----------------

Before is 9a75a73 and after is the bench with the errors and mfi changes, both built with ``make sim`` and
run side by side four at a time, three times, timed with ``/usr/bin/time``.
Other sessions kept the load at 11.6 to 13.3 on 15 cores. The table gives
the median and the range.

========== ============ ============ ================== ==================
Run        Simulated    Simulated    Wall before (s)    Wall after (s)
           before (us)  after (us)
========== ============ ============ ================== ==================
workload   2,166        2,166        2.0 (2.0-2.1)      2.0 (2.0-2.1)
vc12       24,288       24,288       25.0 (24.9-25.0)   25.8 (24.8-26.1)
vc3        2,526        2,526        2.3 (2.3-2.3)      2.3 (2.3-2.4)
lcas       8,253        8,253        8.5 (8.4-8.7)      8.5 (8.3-8.7)
resets     2,532        2,532        2.1 (2.1-2.1)      2.1 (2.1-2.1)
core_reset 3,758        3,758        3.2 (3.2-3.3)      3.2 (3.2-3.2)
errors     8,660        8,048        8.5 (8.3-8.5)      7.3 (7.3-7.4)
mfi        3,908        3,814        4.4 (4.3-4.5)      4.0 (3.9-4.0)
stops      8,916        8,916        8.9 (8.9-8.9)      8.8 (8.7-9.1)
admit      17,652       17,652       19.0 (18.6-19.1)   19.6 (19.5-19.9)
access     2,368        2,368        1.8 (1.8-1.9)      1.8 (1.8-2.0)
Total                                85.8               85.5
========== ============ ============ ================== ==================

Only errors and mfi changed. The logs of the other nine runs are the same
as before, times included, so their differences here are the load's, and
the bench's total moves by less than that noise. An earlier set of the
same kind at load 4.3 to 5.8 gave errors 8.6 s before and 7.7 s after, and
mfi 4.8 s and 4.1 s. Every run passed in every repeat. The log of mfi is
the same as before apart from its end time, and every figure of the bench
is the same. In run errors the note of lane 1's ``LANE_STATUS`` after its
frame moved reads 0x0001 instead of 0x0000, since the move now falls at
another point of the lane's frame search. That note is not a check.

Mutants
-------

``signoff run signoff/ddc_top.toml --only bench,mutants -j 4`` ran on a
bench that held the two dropped changes as well:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 191 s
           note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2009 s
           note: survivor 95 (control): rtl/top/page_mgr.sv:1078: 'f_valid && f_kind[2]' stuck at 1 [...]
           note: survivor 97 (control): rtl/top/aligner.sv:223: 'group_type[hold_group] == TYPE_VC12' stuck at 1 [...]
           note: survivor 100 (control): rtl/top/lcas_ctrl.sv:414: the case match for 'if (ereg_req && init_done) begin' stuck at 1 [...]

The draw over all modules kept its four survivors (10, 14, 18 and 28), but
in control 95 and 100 survived beside 97, where signoff-top-12 has 97 only.
We rebuilt the mutant bench from that check's mutated netlist and ran the
two mutants on their own. On 9a75a73, run vc3 catches mutant 95 at
``expect_member`` after the round-robin window (``MEMBER_STATUS of 192 is
0x00046041, expected group 2 sequence 1 active``), and run vc12 catches
mutant 100 with the ``GROUP_CTRL`` write placed one core cycle ahead of the
loss of alignment. Both catches depend on the exact timing up to them, which
the vc3 and the vc12 change moved by about 1 us. With both changes dropped,
the changed bench catches both again with the same lines. The whole
mutant check was not repeated on the changed bench.

What holds the rest
-------------------

The runs are mostly waits for events that the Specification or the RTL
times, and bench-12 lists those of vc12, admit, stops and mfi. We found
these as well:

========== ==================================================================
Run        What holds the run
========== ==================================================================
lcas       the remove at a page end is made at the start MFI plus 40
           (3,780 words, 59 pages and 4 words), so every step before it ends
           no sooner, and each of the four steps after it waits for a
           boundary
errors     the reserve reads over three windows (2.6 ms) and group 5's
           release after its lead of 20 frames. At that release only 21 of
           the 112 pages are free, so a shorter lead would only make the
           wait for pool exhaustion longer
vc3        the parked slot's last read, two VC-12 multiframes after the park,
           which cannot move before the group starts without losing mutant 95
core_reset the reserve read in two windows after the restart
workload   the figures of the window, the stall and the drain
========== ==================================================================

In vc3 and vc12 any change of timing before the catches of mutants 95 and
100 has to be checked against both. With admit and stops at 28 s and vc12
at 25 s, the bench cannot come down to 49 s without shorter checks in those
three runs.

Tried and dropped:

- Run vc3 with slot 49 of lane 3 parked straight after lock, so that the
  1 ms before its last read passes during the group starts. The run ended at
  1,812 us instead of 2,526 us and took 1.7 s instead of 2.4 s (load 4.3 to
  5.8), and ``free_pages_vc3`` read 86 instead of 85. The two register
  accesses moved the group starts by about 1 us, and mutant 95 survived.
- Run vc12's lock with the core at 80 ns instead of 40 ns. The lock part
  took 2.4 s instead of 2.7 to 3.1 s, every check line and figure stayed the
  same, and the later times moved by 1.36 us. That was enough for mutant
  100 to survive.
- Run vc12's 252 adds with the warm-up core at 9.5 ns instead of 8 ns. The
  adds ended at 8,137 us instead of 7,621 us, and the part from the lock to
  group 1's enable took 5.25 s instead of 4.95 s. bench-12 found faster
  cores slower as well.

Not checked
-----------

The coverage and gate-level checks were not run on these changes, and the
whole mutant check ran only with the dropped changes in place, as above.
