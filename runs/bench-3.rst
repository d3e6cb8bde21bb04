bench-3: overlapping rounds and filler for failed members only
==============================================================

``signoff run signoff/ddc_top.toml --only lock,design,bench`` at commit
0266375. Lock and design pass. Six of seven runs pass, and lcas fails as in
bench-2 ("adds posted together got boundaries 344 and 356").

============================= ========= ========
Figure                        bench-2   bench-3
============================= ========= ========
bench_payload_mbps            not taken 599.04
bench_drain_us (200 us stall) 183.8     59.4
bench_vc12_payload_mbps       548.35    548.35
runs passing                  5 of 7    6 of 7
============================= ========= ========

The drain came down in steps, measured in scratch runs of the workload:
deep count and a third round slot gave 88.3 us, starting the next round
without an idle cycle 69.9 us, letting a read and a write of one member
follow each other 62.9 us, and serving the read first 59.4 us. The margin
against 60 us is small, because the page manager takes one operation every
second cycle.

Not checked: timing of the new logic (no synthesis since), and overlap in
groups of fewer than four members, which is switched off because it gave a
wrong word in a one-member group after a remove. The runs took 648 s in
all against 40 s.
