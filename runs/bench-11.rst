bench-11: VC-12 signal label, adds for one boundary, in-phase markers, the LCAS hold and the lane set
=====================================================================================================

The RTL at 478830b was driven at the ports of ``ddc_top`` with five more
cases that break rules of the Interface and the Specification. A VC-12
member whose K4 carries an extended signal label never locked its MFI. Two
adds for one boundary were admitted without each other's needs. Two members
whose markers reach the top two core cycles apart both measured a lead of 0,
so their group's need read 0. The hold of a group's rounds while an LCAS set
applied lasted 13.6 us, so every member in its ring took a page that
admission never counted. A removed member's lane stayed in its group's lane
set while the link was slow, and a reset of that lane cost the group its
alignment.

Each was mended at its cause and each got a check in an existing run. Every
check was first run on the RTL before its mend, where it fails as listed,
and then on the mended RTL, where it passes.

Mends
-----

=================================== ============================================ =======================
Fault                               Mend                                         Files
=================================== ============================================ =======================
K4 label read as MFAS disagreement  K4 bit 1 compared only at the MFAS           ``mfi_extract.sv``
                                    (positions 0 to 10) and the 0 at 19
Adds for one boundary               an accepted add's need counts from           ``lcas_lead.sv``,
                                    acceptance until its listing, and is         ``lcas_ctrl.sv``
                                    given back if the add is refused later
Markers in phase                    a marker that moves the reference passes     ``lcas_lead.sv``
                                    its lead to the three behind it; an add's
                                    probe waits for the group's markers
LCAS hold of 13.6 us                only list edits and splices under the        ``lcas_ctrl.sv``
                                    hold; removed members' lanes are disarmed
                                    after the rounds go on
Lane set kept after a remove        the lane set is loaded with the remaining    ``lcas_ctrl.sv``,
                                    members' lanes when the set applies          ``aligner.sv``,
                                                                                 ``ddc_top.sv``
=================================== ============================================ =======================

The admission registers loaded in stage 7 take their load conditions from
flops decoded in stage 6 (c2d9945), for the layout's worst setup paths. That
change is meant to keep every register's value and cycle.
``scripts/rtl_equiv.sh 7a35866 lcas_lead NUM_GROUPS=16`` at c2d9945 ended
with EQUIV PASS, 3,261 cells proven and none unproven.

Before and after
----------------

.. code-block:: text

   vc12    before (mfi_extract.sv of 478830b, bench of cba07a2):
           7538.779 us ERROR member 62 never locks its MFI
           after (cba07a2): BENCH PASS, first member locked at 4488 us
   admit   before (478830b, adds for one boundary):
           ERROR adds for one boundary: member 170 not refused for the pool
           (CMD_STATUS 0x00018000), though it and pending member 42 need 59 + 59 pages
           after (7a35866): member 170 refused with 0x00000024 (reason 2)
   admit   before (478830b, markers in phase, lane 1 clock 5, 8 and 11 ns late):
           ERROR members in phase: FREE_PAGES 0x005c, though member 64 of group 3 is paged
           after (c118f98): reserve 1, the add of member 192 refused with 0x00000024
   stops   before (478830b): 4990.000 us ERROR no word for group 1 in 24.5 us
           after (0fecddb): BENCH PASS, hold of a six-member VC-3 remove 1.03 us
   lcas    before (478830b and 0fecddb):
           ERROR group 0 lost alignment to a reset of lane 0 at the done of its
           remove with the link slow, IRQ_STATUS 0x0000000b
           after (4e6b9de): BENCH PASS

The admit check of markers in phase was run before its mend on a copy of the
bench without the check of adds for one boundary, since a run stops at its
first error. The hold lengths were read with a probe on internal signals
that was not kept.

All runs
--------

At b9f66ae, the eleven runs side by side three at a time, one binary:

========== ========== ============ ==========
Run        Result     Simulated    Wall time
========== ========== ============ ==========
workload   BENCH PASS 2,166 us     3.7 s
vc12       BENCH PASS 26,178 us    47.4 s
vc3        BENCH PASS 2,526 us     4.4 s
lcas       BENCH PASS 8,253 us     17.1 s
resets     BENCH PASS 2,532 us     3.9 s
core_reset BENCH PASS 3,758 us     4.5 s
errors     BENCH PASS 8,660 us     14.3 s
mfi        BENCH PASS 3,908 us     9.2 s
stops      BENCH PASS 8,916 us     13.5 s
admit      BENCH PASS 16,491 us    29.9 s
access     BENCH PASS 2,368 us     3.1 s
========== ========== ============ ==========

The runs lcas, stops and admit grew by 2.0, 1.0 and 9.2 ms of simulated
time for their new checks, and take 151 s of one core together, against the
40 s goal.

Not checked
-----------

The LCAS hold still lasts as long as the command engine's current work when
the rounds reach the boundary while it serves another command of the same
group. That was found by reading and has no check. No timing run was made on
the stage 7 change alone; its effect is in the next layout.
