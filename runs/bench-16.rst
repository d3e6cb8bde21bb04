bench-16: a group start that held its release until its confirming reads ended
================================================================================

Up to 05638a0, ``rtl/top/align_sequencer.sv`` reported a start's result
only once its confirming reads had ended, and ``rtl/top/aligner.sv`` armed
the group, which lets its rounds start, only then. It also kept a group out
of the round candidates for as long as the sequencer worked on it. The
lanes armed in the arm walk write every member from ``T`` on, so between
``T`` and the last confirming read nothing read the group. On a full VC-12
lane a confirming read takes up to a lane operation, and host reads of the
same lane's ``MEMBER_STATE`` make each one longer. Members with leads under
four word times then left their rings and took pages, which admission counts
as 0, and with the pool's pages admitted to other groups a grant could find
the pool empty.

From 7fb7328 the sequencer pulses ``arm_done`` after the last arm, the
aligner arms the group then, and the group stays a round candidate while
the sequencer confirms. A failed confirm clears the arm and starts the
group again, unless its rounds have released it meanwhile. A release needs a
word from every member, and a member that fails the confirm never delivers
one.

Check
-----

Run ``vc12``'s admission part (c8f6491) rebuilds group 2 while it is
disabled: 50 members of lane 3 and 13 of lane 2, with no leader and not
member 210, so that every lead is under four word times and admission
counts 0 pages. Groups 0 and 4 then hold the pool's 112 pages by admission
(30 pages free). Group 2 is enabled 350 us after an N2 of its members, and
from then on the bench reads four of lane 3's ``MEMBER_STATE`` words and
``GROUP_STATUS`` again and again until the group runs. Then every member of
group 2 must be unpaged, ``IRQ_STATUS[2:1]`` must read 0, and groups 0 and
4 must run with no loss of alignment.

Runs
----

The bench at c8f6491 was built by Verilator as ``make sim`` builds it. It
was built once with the RTL of 05638a0 and once with that of 7fb7328, each
with a monitor added outside the repository. The monitor printed the
sequencer's walk, group 2's state and ready count, and pool exhaustion.
Times are from group 2's enable (25,462.8 us):

.. code-block:: text

   RTL 05638a0  walks end at +417, +820, +1224 and +1639 us (stop, state
                reads, arms, confirming reads)
                first member lands +1428 us; group 2's own grant finds the
                pool empty at +1580 us; released after a second start at
                +3477 us
                ERROR IRQ_STATUS 0x00000004 after group 2's start beside
                groups 0 and 4 ...
                BENCH FAIL 1 errors
   RTL 7fb7328  walks end at +417, +820, +1224 and +1540 us
                members land from +1428 to +1477 us; released 48 ns after
                the last of them, 63 us before the confirming reads end
                every member of group 2 unpaged, IRQ_STATUS[2:1] 0
                BENCH PASS

The run now ends at 28 ms of simulated time instead of 24 ms. Its later
lane checks come at other phases, and two of them had depended on the phase
they met:

* The check of lane 0 slot 7's late V5 counted two N2s from before the V5
  moved. When an N2 fell between the count and the move, it read
  ``MEMBER_STATE`` one multiframe early (0x12d9, no continuity error yet).
  The two N2s are now counted from the move.
* The K4 corruption ran for three multiframes from wherever it began. The
  lane compares K4 only at MFAS positions 0 to 10 and 19, so three
  corrupted K4s at positions 26 to 29 left the lock in place (0x92dd). The
  corruption now starts after the K4 of position 31.

With the RTL of 7fb7328 all eleven runs pass. On a loaded machine (top
routing and a partition sign-off run beside them) they took 158 s together,
and run ``vc12`` took 47 s. The bench's time in sign-off is the one that its
next sign-off runs give.
