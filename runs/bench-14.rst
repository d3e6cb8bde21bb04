bench-14: a disabled group started again after a failed start
==============================================================

Sign-off run signoff-top-12 failed gatesim on run admit from seed 1 and from
all ones, on both netlists. The RTL fails the same way when Verilator
randomises its initial values. Group 3 was still aligning when the bench
gave up on it:

.. code-block:: text

   14379.087 us ERROR group 3 not running, GROUP_STATUS 0x00000201, 0 words seen
   14379.287 us ERROR largest lead: group 3, whose members lead by 58,320 steps, not released within the release limit, GROUP_STATUS 0x00000201

The bench's wait is not too short. The time was lost before group 3 was
armed, because the sequencer was busy starting group 10, which had already
been disabled.

Cause
-----

In run admit, group K (10) is enabled for the ring lead check, and the add
of member 234 applies at once and restarts it. The bench disables group K
while that start is still running, and about 30 us later, right after
group 3's enable, it stops the clocks of lanes 2 and 3 for the largest lead
check. The start then
fails at member 149, because lane 2 no longer answers its state read. The
aligner's retry path set ``job_start`` back to 1 without looking at the
group's state. That replaced the stop job that the disable had posted with
a new start of an idle, disabled group.

While lanes 2 and 3 are stopped, every such start waits out three
configuration timeouts (41 us each at the brisk 5 ns core clock) and then
fails again. Groups 3 and 10 share the one sequencer, and which of them the
job scan reaches first after a pause depends on where the scan pointer
stands, so this varies with the start. A trace of ``u_aligner`` in run
admit, from seed 1 with random initial values:

=========== =================================================================
Time (us)   Event
=========== =================================================================
9,045.9     group 10 start job taken (``job_start`` 1) after the add applies
9,046.7     group 10 disabled, ``group_state`` idle, a stop job posted
9,073.8     group 3 enabled, aligning with a job pending
9,121.6     group 10 start fails on lane 2, retry sets ``job_start`` to 1
9,258.4 to  group 10 started and failed six more times, about 137 us each,
10,021.6    with group 4's stop (two more timeouts) between the last two
10,026.7    group 3 job taken
10,052.6    group 3 armed, target MFI 288
14,379.1    the bench's wait of 5.3 ms after the enable runs out
=========== =================================================================

From seed 2 the scan reached group 3 after the first failure, at
9,126.8 us. Group 3 was armed at 9,152.6 us and released at 13,955.9 us,
which is 60,041 steps after arming and inside the 0xF000 steps that the
Specification allows.

Once lanes 2 and 3 run again, the next start of the disabled group
succeeds (at 14,039.5 us from seed 2). Its members are armed in their
lanes, and their words land with no round to read them. So they take pages
until the group is enabled again or the pool runs out. The bench did not
look at that, and every run passed with the normal build.

Fix
---

At f44187a, ``rtl/top/aligner.sv`` sets ``job_start`` on a failed start only while
the group is aligning. A group that was disabled during its start keeps the
stop job of its disable, which disarms and splices its members. A disable
and a retry in the same cycle still end as the disable says, because the
write's assignment comes later. The Specification (Boundary choice) says
which groups a failed start is tried again for.

Run admit now reads ``MEMBER_STATUS`` of group K's four members after the
members in phase check, 8.5 ms after the disable. Each must be idle with no
page held. Before the fix, the normal build failed there:

.. code-block:: text

   17608.120 us ERROR disabled group: member 21 of group 10 not idle (MEMBER_STATUS 0x0029600a) 8561 us after the group was disabled
   17609.280 us ERROR disabled group: member 85 of group 10 not idle (MEMBER_STATUS 0x0029604a) 8562 us after the group was disabled
   17609.620 us ERROR disabled group: member 149 of group 10 not idle (MEMBER_STATUS 0x0000108a) 8563 us after the group was disabled
   17609.980 us ERROR disabled group: member 234 of group 10 not idle (MEMBER_STATUS 0x0000110a) 8563 us after the group was disabled

Members 21 and 85 were active with 41 pages each, and 149 and 234 were
armed.

Before and after
----------------

The normal build is ``make sim``'s Verilator command. The other build adds
``--x-initial unique`` and runs with ``+verilator+rand+reset+2`` (random)
or ``+1`` (ones) and ``+verilator+seed+N``.

====================== ============================== ==============================
Run admit              Before (bench with the check)  After
====================== ============================== ==============================
normal build           FAIL, group 10 members not     PASS, group 3 running at
                       idle (4 errors)                13,957.9 us
random, seed 1         FAIL, group 3 not running at   PASS, 13,957.9 us
                       14,379.1 us
random, seed 2         FAIL, group 10 members not     PASS, 13,957.9 us
                       idle (4 errors)
ones                   not run                        PASS, 13,957.9 us
====================== ============================== ==============================

All eleven runs were then made with the fix, three at a time, on the
normal build and from seeds 1, 2 and 3 and from ones. Every run passed, with
these wall times:

========== ========== ========== ========== ========== =========
Run        Normal (s) Seed 1 (s) Seed 2 (s) Seed 3 (s) Ones (s)
========== ========== ========== ========== ========== =========
workload   pass 2.4   pass 2.1   pass 2.3   pass 2.2   pass 2.5
vc12       pass 26.1  pass 25.3  pass 25.9  pass 25.5  pass 25.5
vc3        pass 2.4   pass 2.5   pass 2.3   pass 2.4   pass 2.4
lcas       pass 8.7   pass 8.7   pass 8.7   pass 8.6   pass 9.0
resets     pass 2.1   pass 2.1   pass 2.1   pass 2.1   pass 2.2
core_reset pass 3.2   pass 3.2   pass 3.3   pass 3.3   pass 3.2
errors     pass 8.7   pass 8.8   pass 8.6   pass 8.8   pass 8.8
mfi        pass 4.5   pass 4.5   pass 4.5   pass 4.5   pass 4.5
stops      pass 9.3   pass 9.0   pass 9.1   pass 9.1   pass 9.1
admit      pass 19.0  pass 19.1  pass 19.1  pass 19.6  pass 20.4
access     pass 1.9   pass 2.0   pass 2.0   pass 2.0   pass 1.9
========== ========== ========== ========== ========== =========

The normal build's eleven runs took 88 s together. Run admit ends at
17,652 us as before, and group 3 runs at 13,957.9 us from every start.

Not checked
-----------

Gatesim on the synthesised and final netlists, coverage and the mutant
check were not run, since this build folder holds no netlist. The fix
changes one assignment in the aligner, so the top needs a new synthesis and
route before the next sign-off run.
