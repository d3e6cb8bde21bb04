signoff-lane-15: the partition on the mended RTL, SIGNOFF PASS
==============================================================

``make signoff_lane SIGNOFF_FLAGS=--record SIGNOFF_LANE_CORES=6`` at commit
9e0fc72 on route-15's partition, from 18:29 to 20:44, beside the top's
layout of route-16. The partition's RTL and layout are those of
signoff-lane-14. The bench is that of ed5c07a, with the vc12 check that
catches mutant 13. It ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants now meet both bars:

.. code-block:: text

   86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 2 (all): rtl/lane/mfi_extract.sv:218: 'record.locked | record.miss' stuck at 1, in the logic of u_mfi_extract.next
   survivor 17 (all): rtl/lane/assembler.sv:203: 'stage_load && state == IDLE' inverted, in the logic of u_assembler.reset_alarm
   survivor 27 (all): rtl/lane/assembler.sv:285: u_assembler.pw_data is never reset
   survivor 32 (all): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' stuck at 1 ...
   survivor 91 (control): rtl/lane/lane_cfg.sv:323: 'lane_state == LANE_IDLE && lane_request' inverted ...

Every other check passed with the figures of signoff-lane-14 (setup
+0.009 ns, hold +0.023 ns, 9.93 mW, gatesim 22 of 22, bench 15 of 15 with
the runs taking 104 s). The 47 figures it wrote to ``runs/signoff.csv`` are
the ones already there.

Survivors after the run
-----------------------

Two of the survivors got checks after the run, at 6c08a8c, each shown to
fail on the sign-off tool's mutated bench and to pass on the design:

.. code-block:: text

   mutant 2,  run mfi:  ERROR member 0 locked at the first complete read after two disagreeing H4 and a start gap: MEMBER_STATE 0x1e71, that H4 carried MFI 3697
   mutant 17, run vc12: ERROR no lane alarm for a reset of lane 0 during a burst of markers, IRQ_STATUS 0x00000000

Mutant 2 turns a member that lost its lock to two disagreeing checks into a
candidate when it then misses two J1, so that it locks at the next complete
read. Run mfi now leaves out two J1 of such a member and checks that the
next complete read does not lock it. Mutant 17 clears the lane reset alarm
one cycle after it is set unless the alarm is staged in that cycle, so the
alarm is lost when the lane's output stage is full. Run vc12 now moves lanes
1 to 3 onto lane 0's frame phase, so that all four lanes' N2 bytes come in
one burst, and resets lane 0 in the middle of it. That check depends on the
stage being full at the reset, which the run's timing gives, so a change of
the run's timing before it can take its power away.

Mutants 27, 32 and 91 were analysed as changing nothing at the ports:
``pw_data`` is read only under ``pw_valid``, which is reset and loaded with
it, and the held configuration word of ``lane_cfg`` is loaded again from
inputs that the core side keeps steady from before the request until after
the lane has left its load and operation states. No check was added for
them. The checks at 6c08a8c have not yet been through a sign-off run of the
partition.
