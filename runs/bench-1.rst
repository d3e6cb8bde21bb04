bench-1: the first bench run on the whole RTL
=============================================

``signoff run signoff/ddc_top.toml --only bench`` at commit c3281d3.

========== ====== ===============================================================
Run        Result First miss
========== ====== ===============================================================
workload   FAIL   backlog of a 200 us stall not drained within 60 us (185.4 us)
vc12       FAIL   107 pages free after the stall, 108 before
vc3        PASS
lcas       FAIL   adds posted together got boundaries 346 and 358
resets     PASS
core_reset PASS
errors     FAIL   remove of a member whose lane stopped stays busy; MEMBER_STATE[15] reads 0
========== ====== ===============================================================

The workload run carried every byte correctly at 599.04 Mbit/s. The tool
noted "the runs took 1008 s in all; over 40 s makes gatesim and mutants
slow". The RTL simulates at about 55 us of simulated time per second. A
profile of the bench (``--prof-cfuncs``, 300 us of the workload run) put
most of the time in Verilator's trigger evaluation for the gated clocks:
there are about 820 of them (189 in each partition, 64 in the staging
buffer), and the clock gate model alone took 23%. A flip-flop model of the
gate instead of a latch gave only 1.7 times, so the count of gated clocks is
the cause. It stays open, because the gates replace an enable multiplexer
on every bit of the per-member state and the kit has no enable flip-flop.

The errors run led to three RTL fixes (next run). The remove stayed busy
because the engine's configuration access to a lane with a stopped clock
never completed, not because of the filler.
