signoff-lane-14: the partition on the mended RTL, SIGNOFF FAIL on one mutant
============================================================================

``make signoff_lane SIGNOFF_FLAGS=--record SIGNOFF_LANE_CORES=6`` at commit
7c401fe on route-15's partition, from 15:11 to 17:09, beside the top's
routing. It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every layout check passed, the electrical check among them once the SRAM
slew stage had buffered the four SRAM data pins of the run before it (see
route-15). The mutants missed the bar of the draw over all modules by one:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   survivor 2 (all): rtl/lane/mfi_extract.sv:218: 'record.locked | record.miss' stuck at 1, in the logic of u_mfi_extract.next
   survivor 13 (all): rtl/lane/mfi_extract.sv:373: u_mfi_extract.next[6] inverted in 'record <= next;', in the logic of u_mfi_extract.g_member[7].record
   survivor 17 (all): rtl/lane/assembler.sv:203: 'stage_load && state == IDLE' inverted, in the logic of u_assembler.reset_alarm
   survivor 27 (all): rtl/lane/assembler.sv:285: u_assembler.pw_data is never reset
   survivor 32 (all): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' stuck at 1 ...
   survivor 91 (control): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' inverted ...

Mutants 2 and 13 sit in the MFI checks that the port faults' mends added.
Bit 6 of a member record is its ``miss`` bit, so mutant 13 inverts it at
every write of member 7's record. Between two K4 bytes the record is written
three times (V5, J2, N2), so the inversions cancel at each K4 and the K4
checks behave as in the design. They do not cancel at the V5: a V5 that
moves within its multiframe is one disagreement in the design, and with the
mutant it finds ``miss`` set and drops the lock. Commit ed5c07a adds that
case to run vc12 (lane 0 slot 7's V5 80 bytes late, the member must stay
locked with a continuity error), which fails on a copy of the RTL with the
mutation written in and passes on the design:

.. code-block:: text

   mutant:  ERROR MEMBER_STATE of lane 0 slot 7 is 0x82d3 after its V5 came 80 bytes late, expected locked with a continuity error
   design:  lane 0 slot 7 after three multiframes of disagreeing K4: MEMBER_STATE 0x82d6
            BENCH PASS

The same commit makes lane 0 slot 7's K4 disagree for three multiframes and
checks that the lock is lost, the first run in which a VC-12 member loses
its lock through K4. Mutant 2 shows only when a member that lost its lock
to two disagreeing checks sees a frame loss before its next complete read,
and the partition's mutants are drawn in lane 0, whose members run mfi keeps
in its group; it stays a survivor. The other survivors are those of
signoff-lane-13 under new numbers (17 and 27 were 16 and 26 there, 32 was 31).

Figures of the run, which are the partition's rows in ``runs/signoff.csv``:

============== ========================= =========================
Check          signoff-lane-13 (3c5d879)  signoff-lane-14 (7c401fe)
============== ========================= =========================
bench          11 of 11, runs 67 s        15 of 15, runs 99 s
mutants, all   26 of 30                   25 of 30
mutants, ctrl  19 of 20                   19 of 20
gatesim        14 of 14                   22 of 22
setup, hold    +0.086 ns, +0.019 ns       +0.009 ns, +0.023 ns
power, typ     9.478 mW                   9.928 mW
cells          16,229                     17,010
die area       1,201,290 um2              1,201,648 um2
============== ========================= =========================

The same command was started again at ed5c07a (signoff-lane-15) and was
still running, at its gate-level runs, when the session ended, so it has no
result.
