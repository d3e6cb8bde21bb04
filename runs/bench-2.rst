bench-2: after the fixes for a stopped lane, the continuity bit and idle adds
=============================================================================

``signoff run signoff/ddc_top.toml --only lock,design,bench`` at commit
e4f9da7. Lock and design pass.

========== ====== ===========================================================
Run        Result First miss
========== ====== ===========================================================
workload   FAIL   backlog of a 200 us stall not drained within 60 us (183.8 us)
vc12       PASS
vc3        PASS
lcas       FAIL   adds posted together got boundaries 344 and 356
resets     PASS
core_reset PASS
errors     PASS
========== ====== ===========================================================

The runs took 630 s in all (296 s of wall time, side by side). Figures:
``bench_vc12_payload_mbps`` 548.35, 107 pages free with a reserve of 4 at
the end of the VC-12 run.

The two remaining misses: a group's next round starts only after its
previous round's last read, so a 4-member round costs about 22 cycles and a
backlog drains at a third of the page manager's rate (finding R1). And an add
waits for its member's next marker before choosing a boundary two
multiframes ahead, so a second add posted with the first sees its lane
already at the first add's boundary (finding R5).
