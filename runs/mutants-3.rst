mutants-3: the partition's mutants after checks for their survivors
==================================================================

``signoff run signoff/ddc_lane.toml --only mutants`` with the bench that
commit cf1d8b3 holds (RTL of ea5ddd9), run on three cores from the working
tree before that commit. It took 5,157 s. The draw is the same as in signoff-lane-4's mutant run.

============== ============== ========= ====================
Draw           signoff-lane-4 mutants-3 Bar
============== ============== ========= ====================
all modules    24 / 30        25 / 30   26 (85%), missed
control logic  17 / 20        19 / 20   14, passed
============== ============== ========= ====================

New checks
----------

We added three checks, each written from the Interface document and each
seen failing on a hand-made copy of the RTL with the survivor's change.

=================== ======================================================= ==========
Run                 Check                                                   Catches
=================== ======================================================= ==========
vc3                 slot 49 of lane 3 (TU-12 7 of TUG-3 2) is disabled in    23
                    traffic, and its member's MEMBER_STATE must not move
                    over the next 1 ms
vc3                 PARITY_COUNT is read twice on lanes 0 and 2 (11 and 37   92
                    errors injected) and keeps its value, and a write to
                    lane 2 leaves lane 0's count
core_reset          the core clock stops for 20 us with VC-4 members         90, 6
                    armed on lanes 0, 1 and 3: LANE_STATUS[2] is set on
                    those lanes and not on lane 2, IRQ_STATUS[3] is set,
                    the group loses alignment, writing 1 clears the flag,
                    and the first 16 rounds after the stop are exact
=================== ======================================================= ==========

A stopped core clock stalls the core side of every lane, so a buffer with
an armed member fills past its 256 entries. The entries that fit must still
come out whole and in order, which is what the 16 checked rounds test.
Mutant 6 (bit 1 of the lane's copy of the read pointer inverted) moves the
full point to 254 or 258 entries, depending on bit 1 of the read pointer
when the core side stops. At 258 the two oldest unread entries are
overwritten and the first word after the stop is wrong. To make that happen
on one of the two slowest members whatever the pointer is, lane 3 now runs
two bytes ahead of lane 0, so their buffers stop two entries apart.

Hand runs (bench built with Verilator as in the Makefile's sim target):

.. code-block:: text

   23  vc3         ERROR member 49 of lane 3 moved from 0x0009 to 0x000b with its slot disabled
   92  vc3         ERROR PARITY_COUNT of lane 2 is 0 on read 2, expected 37
   90  core_reset  ERROR LANE_STATUS of lane 0 reads 0x0001 after the core clock stop
   6   core_reset  ERROR group 0 round 2586 word 1 at 3508.921 us: expected 0xbd241938, got 0xbd241979

Survivors
---------

=== ======= ===========================================================================
No. Draw    Why it survives
=== ======= ===========================================================================
2   all     ``u_write_sync.stage1`` without reset: its input, the write pointer, is
            cleared by the flush reset, which asserts together with the core reset,
            and the partition's core reset spans at least three core_clk edges (two
            in the top's synchroniser, one in the re-timing flop). The stage holds
            zero before the second stage is released, so no port can show it.
9   all     bit 5 of the lane's time stamp stuck at 1: caught before only by the
            reserve check of run core_reset, and only from random initial values
            (the same bench passes from zeros). With lane 3 two bytes ahead the
            reserve stays at one, and a copy with lane 3 at offsets 6 and 10, or
            lane 0 ahead, also passes. This is a lost catch, not a proof.
16  all     ``reset_alarm`` cleared whenever the stage cannot load: the lane alarm
            of a lane reset is lost only when the reset reaches the core side while
            the pool write output and the stage register both hold an entry. The
            top holds ``pw_ready`` that long only during init, when a lane has no
            slot enabled and can send only alarms, which set the same IRQ bit. A
            probe on a copy of the RTL found the state only on lane 0 in run vc12,
            in single core cycles, about 55 times per 500 us, which no port can time.
26  all     ``pw_data`` without reset: it loads from the stage in every cycle in
            which ``pw_valid`` is low, the reset holds ``pw_valid`` low and the stage
            at zero, and it is read only with ``pw_valid``.
31  all     ``held_word`` loaded in every lane cycle: the core side changes its
            address only when it starts a request, which it can do only after the
            lane has dropped its acknowledge and gone idle, and the address then
            stays stable through the capture and the whole request, which is when
            ``held_word`` is used.
91  control the same register loaded in every cycle but the capture: by the
            capture the address has been stable for two lane cycles, so the
            register already holds it.
=== ======= ===========================================================================

Note that the pending list and the README name "lane_cfg parity_clear
condition stuck at 1" as one of the six survivors of the draw over all
modules. In the mutant table it is control mutant 92, and the sixth survivor
of that draw was 31.

Not done
--------

The draw over all modules stays one below its bar. Mutant 9 should get a
check that does not lean on initial values, for example an admission at a
lead within 5 us of a page boundary. The top's mutant check was not run
again with these checks, so mutants-2 stays its last figure. The bench
check (``signoff run signoff/ddc_top.toml --only bench``) passes with 15 of
15 items. The runs took 111 s of CPU on a loaded machine, against 82 s in
the last bench check, and run core_reset now simulates about 60 us more.
No run was shortened.
