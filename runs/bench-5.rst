bench-5: every run passes with the R12, R14 and survivor checks
===============================================================

``signoff run signoff/ddc_top.toml --only lock,design,bench,coverage`` at
commit e199501. Lock, design and coverage pass, and all seven runs pass;
the bench check failed only on the pending row of run vc12, which had
nothing left under it.

============================= ========= =========
Figure                        bench-4   bench-5
============================= ========= =========
runs passing                  7 of 7    7 of 7
CPU time of the runs          159 s     207 s
bench_payload_mbps            598.98    599.04
bench_drain_us (200 us stall) 59.6      59.6
bench_vc12_payload_mbps       548.35    548.35
admission_second_accepted     not run   26
lines / branches covered      not run   98.6% / 97.1% (coverage-1)
============================= ========= =========

The runs took longer partly because the machine ran three flow jobs beside
them, and partly because run vc12 now also carries the R12 and R14 checks.
The 40 s target is still missed.
