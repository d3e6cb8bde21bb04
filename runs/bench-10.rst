bench-10: faults at the ports, their mends and the runs mfi, stops, admit and access
====================================================================================

The release 1.0 RTL (3c5d879) was driven at the ports of ``ddc_top`` with
cases that break rules of the Interface and the Specification: a member whose
J1 goes missing kept its MFI lock with a stale count, a long ``dfr_ready``
stall ended in loss of alignment although the pool held it, admission let
groups set up while disabled and adds behind a running group overcommit the
pool, a lead that admission accepted could be too long for the group ever to
be released, a disabled group took pages and made another group lose
alignment, a group lost alignment to a reset of a lane where it no longer had
a member, ``reg_ack`` rose during a core reset, member records survived a core
reset, the continuity flag was set on a clean bus and ``FREE_PAGES`` read
128. One more fault, the lane reset's asynchronous fall sampled as data by
several ``core_clk`` flops, was found by reading the RTL.

Each fault was mended at its cause, and four new runs hold the rules. Each new
run was first run on the unmended RTL (commit ade8107, which adds only the
empty runs), where it fails for the stated reason, and then on the mended RTL
at commit 9a5a974, where it passes. The bench stops at its first error, so
to see every step fail some before-runs were scratch copies with each
``fail`` deferred to the end; those copies were not kept.

Mends
-----

=========================================== ======================================== ==============================
Fault                                       Mend                                     Files
=========================================== ======================================== ==============================
Stale MFI lock after a missed J1            count checked at every H4 and K4, lock   ``mfi_extract.sv``
                                            lost at two disagreeing checks, a missed
                                            start or a frame loss
Member records kept over a core reset       records on the flush reset               ``ddc_lane.sv``
Continuity flag on a clean bus              flag only for a locked member            ``mfi_extract.sv``
Lane reset sampled as data in ``core_clk``  two-flop lane state synchroniser feeds   ``ddc_lane.sv``
                                            the alarm edge and the configuration
Round limit counts a held round             round wait refreshed while the next      ``aligner.sv``
                                            round is ready or in flight
Stopping group takes pages                  its words dropped from the stop until    ``aligner.sv``,
                                            the last splice                          ``align_sequencer.sv``,
                                                                                     ``page_mgr.sv``
Lane set kept after a remove                lane set reloaded from each round        ``align_round.sv``,
                                                                                     ``aligner.sv``
Disabled groups admitted one at a time      an enable is checked against the pool    ``lcas_ctrl.sv``,
                                                                                     ``lcas_lead.sv``
Lagging add admitted without its growth     the group's growth charged to the add    ``lcas_lead.sv``
Lead too long for the release limit         largest lead per type, refusal 2         ``lcas_lead.sv``
``reg_ack`` during a core reset             front end reset by either reset          ``reg_if.sv``
``FREE_PAGES`` above 112                    free count kept at grant and return      ``page_mgr.sv``
=========================================== ======================================== ==============================

Before and after
----------------

Before (ade8107 with the new runs):

.. code-block:: text

   mfi:    MISS member 64 keeps MFI lock 8 frames into a J1 gap: MEMBER_STATE 0xde1b, H4 carries MFI 3620
           MISS group 0 released out of step after the J1 gap of member 64: 10896 words matched no round
           MISS member 192 keeps MFI lock with its frame lost: MEMBER_STATE 0x9447
           MISS member 0 after a core reset: SLOT 0x0000, MEMBER_CTRL 0x8e54, MEMBER_STATE 0xde5f
           ERROR MEMBER_STATE of member 0 reads 0x9e12 after lock on a clean bus: continuity error flagged
   stops:  ERROR group 2 lost alignment after 648.7 us of dfr_ready low with its rounds ready
           ERROR pool exhausted 10.5 us after group 2 was disabled, IRQ_STATUS 0x00000004
           ERROR pool exhausted 10.7 us after lane 3 stopped and group 2 lost alignment, IRQ_STATUS 0x00000006
           ERROR group 2 lost alignment to reset 1 of lane 3, where it no longer has a member: IRQ_STATUS 0x0000000b, count 2
   admit:  ERROR lagging add: member 213, 4.0 ms behind running group 1, not refused for the pool (CMD_STATUS 0x00015200), though its three members would need 147 pages
           ERROR lead beyond the release limit: member 106, 9.25 ms ahead of member 42, not refused with reason 2 (CMD_STATUS 0x00000002), so group 2 could never be released
           ERROR groups set up while disabled: group 4 enabled (GROUP_CTRL 0x00000001) beside group 3, though they need 108 + 13 pages of 112
   access: MISS FREE_PAGES read 128 free pages of 112 as the chains came back
           MISS reg_ack seen 55 ns after the core reset fell 115 ns after the request, while it was low, with 0x00000025

After (9a5a974):

.. code-block:: text

   mfi:    group 0 running again 1105.4 us after the J1 gap, GROUP_STATUS 0x00010302
           member 192 locked, last MFI 1105
   stops:  group H stopped: 2 pages free and 110 held
           112 pages free 174.3 us after group 1 was disabled
   admit:  add member 213 group 1 sequence 3: status 0x00000024
           add member 106 group 2 sequence 1: status 0x00000024
           group 3 running, GROUP_STATUS 0x00000202
   access: 390 reads of FREE_PAGES in 100 us after the pool was exhausted, last 112, highest 112
           core reset in a read: 35 reads acknowledged before it, 29 after init, 0 wrong

In the before-runs ``reg_ack`` was high during a core reset in 10 of the 64
reset offsets, and ``FREE_PAGES`` read 128. After the mends, 0 of 64 and at
most 112.

Run times
---------

All eleven side by side, one thread each, on the mended RTL of 9a5a974, beside
the partition's detailed routing on eight threads (wall seconds):

======== ======== ===== ===== ====== ========== ====== ===== ===== ===== ======
workload vc12     vc3   lcas  resets core_reset errors mfi   stops admit access
======== ======== ===== ===== ====== ========== ====== ===== ===== ===== ======
3.9      29.2     4.1   11.7  4.1    3.6        10.9   6.6   11.7  11.8  2.6
======== ======== ===== ===== ====== ========== ====== ===== ===== ===== ======

Together the eleven runs take about 100 s of one core, and the longest, vc12,
about 30 s. The bench's 40 s target stays missed.

Mutants
-------

``signoff run signoff/ddc_top.toml --only lock,design,bench,coverage,mutants
-j 4`` on the mended RTL at 9a5a974 (before admission's lead figures were
rewritten at c7f0410) passed: 26 of 30 over all modules and 17 of 20 in
control logic. Bench 19 of 19 items, the runs taking 105 s, and coverage
passed. Two control survivors were new. Mutant 100 (``lcas_ctrl.sv``, the
register bus's idle branch always taken) writes ``GROUP_CTRL`` a second time
one cycle later, so a one-cycle loss of alignment right after such a write
is lost; run vc12 now puts a write of 1 to an enabled group's ``GROUP_CTRL``
a cycle or two ahead of the loss of alignment that a pointer jump causes and
expects the loss to count (af2c8c4). That check needs the write in one exact
core cycle, which was found by trial, so a change of the bench's timing
before it can take its power away. Mutant 98 (``aligner.sv``, the VC-12
width used for every type in the test of a boundary more than one behind)
changes the aligner only when a hold's boundary is 512 or more MFI steps from
the round position, which admission's largest lead and the boundary choice
never allow; no test was added for it.

Probe measurements
------------------

Two figures of the Specification come from probe copies of the bench, at
the specified clocks, on the mended RTL, which were not kept since they
take more simulated time than the bench allows. Both start from four full
VC-12 lanes with the pointers and MFIs of run vc12, group g on all 63 slots
of lane g.

* Boundary choice: the time from a ``GROUP_CTRL`` enable's ``reg_ack`` to the
  sequencer's choice of ``T`` and to the group's arming, read through
  hierarchical references, and 20 host reads each of ``MEMBER_STATE``,
  ``SLOT`` and ``ID``, from ``reg_req`` rising to ``reg_ack`` rising. One
  group was armed 1.28 ms after its enable, four enabled together 1.4, 2.7,
  4.0 and 5.3 ms after; no start was retried.
* Back-pressure: ``dfr_ready`` held low until ``IRQ_STATUS[2]`` showed the pool
  exhausted (121 us, polled every 20 us) and for 100 us more, then
  ``GROUP_STATUS`` polled every 10 us. All four groups lost alignment and
  were released again 1.27, 2.26, 3.26 and 4.27 ms after the stall ended.

Not shown
---------

No zero-delay simulation shows the lane reset race, since every flop then
samples the pin's fall at the same edge; run mfi only holds the rule, with 20
lane resets swept across a configuration read. No run has a VC-12 MFI step or
exercises the VC-12 lead limit, because VC-12 lock takes up to 37.5 ms.
