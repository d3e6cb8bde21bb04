mutants-5: the top's mutants with the checks of mutants-3 and mutants-4
======================================================================

``signoff run signoff/ddc_top.toml --only mutants`` at commit e0585cf (RTL
of 37a5897), on three cores. It took 4,758 s. The bench holds the checks
added for the partition's survivors (mutants-3, mutants-4) and one new
check in run ``resets``. A first run at e9116f4, without the new check,
caught 25 of 30 and 17 of 20 in 5,057 s.

============== ========= ========= ========= ====================
Draw           mutants-2 e9116f4   mutants-5 Bar
============== ========= ========= ========= ====================
all modules    24 / 30   25 / 30   26 / 30   26 (85%), met
control logic  17 / 20   17 / 20   17 / 20   14, met
============== ========= ========= ========= ====================

New check
---------

Survivor 26 of the run at e9116f4 kept the core end of the register
handshake out of the register reset (``reg_rst_n & core_rst_n`` stuck at
1 at the input of its reset synchroniser). With running clocks the front
end's own synchronisers hide it. Run ``resets`` now raises a read of lane
0's LANE_STATUS, stops the core clock one core edge later, pulses
``reg_rst_n`` while it is stopped, restarts the clock and reads ID. By the
Interface document (Clocks and resets) a request in flight at the reset is
never acknowledged after it, so ID must return its own value. On a copy of
the RTL with the mutant the abandoned read completes the ID read:

.. code-block:: text

   2027.430 us ERROR register 0x000 reads 0x00000001, expected 0x44444301
   BENCH FAIL 1 errors

The check rests on the documented asynchronous assertion and clocked
release. The documents do not say outright that the core clock may stop;
the bench already stops it in run ``core_reset``.

Survivors
---------

=== ======= ===========================================================================
No. Draw    Why it survives
=== ======= ===========================================================================
10  all     a constant bit of a member's record clear in lane 1's assembler: every
            arm, enable or disable of a member restarts its byte position at zero
            before the member can send, and a lane reset empties the elastic buffer
14  all     ``request_wdata`` never reset: it is written before every use
19  all     lane 3's ``write_running`` never reset: not analysed further
28  all     the descriptor SRAM clocked on the other edge, which a zero-delay model
            does not show
94  control the write arbiter's free slot condition inverted for rounds: not analysed
97  control ``reached`` taking every held group as VC-12: not analysed
107 control ``d_drop`` taking every descriptor kind as a word: not analysed
=== ======= ===========================================================================

No mutant was run on the partition's netlist here; the partition's own
draw is in mutants-4.
