mutants-1: first mutant run of the top
======================================

``signoff run signoff/ddc_top.toml --only mutants`` at commit c4d1817, the
first commit at which all seven bench runs pass. It took 3,339 s.

============== ======= ===== ===========================
Draw           Caught  Bar   Result
============== ======= ===== ===========================
all modules    20 / 30 26    missed
control logic  15 / 20 14    passed
============== ======= ===== ===========================

Three mutants of the first draw were proved equivalent and one was set aside
by the tool's rule (idle SRAM pins, unused reads or scan mode), and 22 were
redrawn for those reasons. The survivors:

=== ======= ========================================================================
No. Draw    Mutant
=== ======= ========================================================================
0   all     ``align_round.sv:124``, a constant bit in the group pick comparison
4   all     ``lcas_ctrl.sv:819``, refusal code of ``REASON_MEMBERSHIP``
6   all     ``lcas_lead.sv:315``, bit 14 of the VC-3 lead product stuck at 1
7   all     ``aligner.sv:272``, a bit of ``group_count`` in the deep-round check
10  all     ``assembler.sv:319``, a constant bit of the record clear
14  all     ``reg_access.sv:107``, ``request_wdata`` never reset
19  all     ``ebuf.sv:46``, ``write_running`` never reset
25  all     ``time_sync.sv:14``, bit 6 of the time base in lane 3 inverted
26  all     ``reg_if.sv:97``, ``core_rst_n`` lost from the front end's reset
28  all     ``ddc_sram_256x48.sv:12``, the descriptor SRAM clocked on the other edge
91  control ``lcas_ctrl.sv:761``, marker member match stuck at 1
94  control ``page_mgr.sv:283``, round-read slot condition inverted
97  control ``aligner.sv:214``, group type check stuck at VC-12
103 control ``aligner.sv:551``, loss-of-alignment counter saturation inverted
107 control ``page_mgr.sv:470``, word-kind check in the drop logic stuck at 1
=== ======= ========================================================================

Each survivor gets a better test. The RTL is not changed to remove one.
Not done here: mutants of the partition's own configuration, and a run of
the check in CI, since one run takes about 56 minutes against CI's 20.
