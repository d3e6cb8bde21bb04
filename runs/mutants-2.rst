mutants-2: mutants after the survivor checks
============================================

``signoff run signoff/ddc_top.toml --only mutants`` at commit 7b5ecc9 (RTL
of ea5ddd9, with the R12 admission fix, and the bench with checks written
for the survivors of mutants-1). It took 2,925 s.

============== ========= ========= =====
Draw           mutants-1 mutants-2 Bar
============== ========= ========= =====
all modules    20 / 30   24 / 30   26
control logic  15 / 20   17 / 20   14
============== ========= ========= =====

The new checks caught mutants 0 (round order after a stall), 6 (now caught
by the R12 admission stage), 7 (deep-round count of group 15), 25 (lane 3's
time base), 91 (marker of a fourth pending command) and 103 (loss count of
group 5). Survivors:

=== ======= ====================================================================
No. Draw    Why no port shows it, or what was done
=== ======= ====================================================================
4   all     the refusal code of an undefined command was not specified; the
            Interface now gives reason 3 and run core_reset checks it (e199501)
10  all     a position cleared on a lane reset is restarted to 0 at every arm
            before the member's first byte
14  all     ``request_wdata`` is loaded at every request before it is read
19  all     ``write_running`` differs only in the first lane cycle after a flush
            reset, when no entry can arrive
26  all     the flops under that reset feed only the front end's synchronisers,
            which the same pin holds in reset longer
28  all     the descriptor SRAM on the other clock edge reads the same data in
            a zero-delay model, because operations enter every second cycle
94  control needs two writes of one member two slots apart; no run stalls the
            write path that long
97  control differs only 512 multiframes from the held boundary
107 control the flag is read only for word operations, where it is unchanged
=== ======= ====================================================================

The draw over all modules stays below its bar, since five of its survivors
change nothing a port can show in the bench's model.
