bench-4: clock gates inferred at synthesis, LCAS boundary shared
================================================================

``signoff run signoff/ddc_top.toml --only lock,design,bench`` at commit
c4d1817. All seven runs pass, and the check itself failed only because the
pending row for run lcas had nothing left under it.

============================= ========= =========
Figure                        bench-3   bench-4
============================= ========= =========
runs passing                  6 of 7    7 of 7
CPU time of the runs          648 s     159 s
bench_payload_mbps            599.04    598.98
bench_drain_us (200 us stall) 59.4      59.6
bench_vc12_payload_mbps       548.35    548.35
============================= ========= =========

The runs were slow because of about 820 gated clocks: one
``ddc_clock_gate`` per member record in mfi_extract, assembler and lane_cfg
(189 in each partition) and one per staging row. Verilator evaluates every
gated clock and the logic in front of its enable at each time step of any
clock, so a gprof profile of the old bench showed most of the time in
``eval_act`` and ``eval_triggers``. These flops now have plain enables, and
synthesis infers ``sg13g2_slgcp_1`` for each group of eight or more flops
(136 in a partition, 310 at the top). The partition's own runs went from 601 s
to 156 s in a scratch run, and the top's staging rows took another 26 s off.
The rest is simulated time, mostly the VC-12 MFI lock (two 32-multiframe
sequences) and two page periods in run vc12, which alone takes about 55 s.

Run lcas failed because two adds posted together got boundaries 344 and 356.
The boundary came from the new member's MFI read when the command was
posted (342), not its newer marker (343), so 344 was only one step ahead,
and the second add's lane had already reached it. The newest MFI now
includes the new member's marker, and an LCAS boundary is four multiframes
ahead, so the three adds and the remove of that run all get 348.

Not checked here: mutants and coverage (started after this run), and the
40 s target, which is still missed by a factor of four.
