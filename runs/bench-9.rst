bench-9: bench run time, from the simulator's schedule and the VC-12 adds
=========================================================================

``taskset -c 12-14 signoff run signoff/ddc_top.toml --only lock,design,bench
-j 3 --out build/so/bench_N`` on a working tree based on commit c7e25e4,
while another flow ran on the same machine. That flow's tools were not held
to the other cores and ran on cores 12 to 14 part of the time, so wall times
moved by up to 40% between identical runs. Only ``tb/ddc_top_tb.sv`` changed.
The bench that we kept (attempts 1 and 2 below) passes all 15 items with
every figure as before. Its runs took 49 s in ``build/so/bench_2`` and 66 s
in ``build/so/bench_final``, the latter beside a detailed routing on twelve
threads, against 72 s and 86 s for the committed bench (``build/so/bench_4``
and ``build/so/bench_6``). The 40 s target is still missed.

Where the time goes
-------------------

We profiled the signoff build of the bench (the command line in its
``compile.log.cmd``) with ``perf record`` and with valgrind's cachegrind and
callgrind, and timed each phase by stamping the bench's log lines with wall
time. Wall time follows simulated time steps, not traffic. At the specified
clocks every clock edge is a step of its own, 463 per microsecond (207 core,
156 lane and 100 register edges), and Verilator works through its trigger
and active-region schedule at each of them. In the committed bench the
profile of run vc12 began like this:

.. code-block:: text

   5.65%  Vbench___024root___eval_act__1
   5.56%  Vbench___024root___eval_act__0
   5.11%  Vbench_ddc_lane___nba_comb__TOP__ddc_top_tb__DOT__dut__DOT__u_lane0__5
   5.03%  Vbench___024root___eval_triggers_vec__act
   3.51%  Vbench___024root___eval_act__2

Three things in the bench made the steps dearer than they need be.

The reset and scan pins were written by the main sequence, a process with
delays. Verilator evaluates all logic that reads such a variable again
whenever any process with delays resumes, and the clock generator resumes at
every edge. The reset synchronisers drive their outputs through the
``scan_mode`` multiplexer, so every combinational block behind
``lane_running``, ``core_reset_n`` and the other reset nets ran at every
step, 63 slot-load decodes per lane among them. ``dfr_ready`` (written once
by the main sequence at time 0) and the bench's ``lane_frame`` assignment
did the same on a smaller scale.

The ``@(negedge core_clk)`` and ``@(negedge reg_clk)`` waits gave both
clocks a falling-edge trigger. Nothing in the design uses those edges, but
with the trigger present each of them took a second pass over the active
region.

The 251 adds to disabled groups in run vc12 took 3.18 ms at the warm clocks,
which was 4.3 s of wall time once the first change below was in. An add
walks its group's list once for the sequence check and a second time to find
where to link the member, and in rising sequence order the second walk goes
to the end of the list.

Timed against wall clock, run vc12 with all three attempts spends 2.0 s on VC-12
lock, 3.1 s on the adds, 3.6 s on the brisk starts of groups 1 and 0, 2.8 s
on the starts of groups 3 and 2 and the add of member 210 at the specified
clocks, 3.8 s on the 3.8 ms of full load (R2, R13), 0.9 s on the pointer
jump (R10) and 6.6 s on admission (R12).

What we changed
---------------

Attempt 1. The DUT's reset and scan pins are now copies made by
edge-triggered blocks from the bench's variables, so the reset trees are
evaluated only when a pin moves. ``dfr_ready`` takes its first value from its
declaration and ``lane_frame`` became a function. The logs of all seven runs
are identical to those of the committed bench line for line, apart from the
simulator's closing report.

Attempt 2. The bench waits for a falling edge of the core or register clock
through events that the clock generator raises only while some process waits
for one, and the register and task servers wait on a single trigger of their
busy flags instead of two. The logs are again identical.

Attempt 3. Run vc12 added the members of each group in falling sequence
order, so that each was linked at the head of its list. The adds took
2.40 ms instead of 3.18 ms and the run 22.29 ms instead of 23.07 ms, and
every check and figure of the run was unchanged. We did not keep it. It
changes the stimulus of 251 adds, so the mutants' results would no longer
carry over, they were not run on it, and the gain was a few seconds, within
the spread of the shared cores (54, 50 and 60 s in ``build/so/bench_3``,
``bench_5`` and ``bench_7``).

Instruction counts do not depend on the other flow's load, so we compared the
attempts by them. Each attempt was built with the bench check's own command
line into ``build/prof``, and its binary run as
``valgrind --tool=cachegrind --cache-sim=no bench +verilator+seed+1
+test=workload +watchdog_us=1400 +period_ns=9.645``, which stops the run
after 1.4 ms:

========= ================================ ================= ============== =====================
Attempt   Change                           Instructions (G)  Signoff run    Runs in all (s)
========= ================================ ================= ============== =====================
none      committed bench                  8.48              bench_0, 4, 6  80, 72, 86
1         pin copies                       6.74              bench_1        61
2         falling-edge events              6.09              bench_2        49
3         add order, not kept              6.09              bench_3, 5, 7  54, 50, 60
========= ================================ ================= ============== =====================

Attempt 3 changes run vc12 only. There the instructions up to the end of the
adds went from 32.87 G (to 7.62 ms, ``+watchdog_us=7621``) to 28.32 G (to
6.90 ms), on the build of attempt 2 and the final one.

We also tried starting run workload's group in brisk mode with the lanes at
24 ns, which keeps a VC-4 lane at two thirds of the assembler's rate. The
start took 321 us instead of 690 us and 4.60 G instructions instead of 5.91 G
up to the release, but ``reserve_workload`` read 4 instead of 3, which we take
to be its 500 us window spanning the change of clocks. Every other run that
could start this way reads the reserve or free pages within two windows of
the start, except run resets and the restart after the H4 fault in run
errors, which would gain about 1 s together. We left the starts at the
specified clocks.

Halving the core clock while the lanes lock (``+lock_core_ns=80``) cut the
instructions of run vc12 up to its lock from 12.65 G to 11.14 G, with the
lock found at the same MFI. Over all the runs' locks that is about 0.5 s, so
we kept the 40 ns of the committed bench.

Results
-------

Simulated time in ms and wall time in seconds, from each run's own
Verilator report. The kept bench is attempts 1 and 2, in ``bench_2`` and in
``bench_final`` (the latter on a loaded machine).

============ ========== ======================== ========== ========================
Run          before ms  before s (bench_4, 6)    after ms   after s (bench_2, final)
============ ========== ======================== ========== ========================
workload     2.17       2.6, 2.6                 2.17       1.9, 2.6
vc12         23.07      35.6, 50.8               23.07      23.1, 30.9
vc3          2.53       6.3, 3.0                 2.53       3.3, 4.2
lcas         6.13       8.4, 8.6                 6.13       6.1, 8.7
resets       2.52       2.7, 5.2                 2.52       2.0, 3.8
core_reset   3.78       4.4, 4.4                 3.78       3.1, 5.7
errors       9.06       11.7, 13.0               9.06       9.6, 10.3
total        49.26      72, 86                   49.26      49, 66
============ ========== ======================== ========== ========================

.. code-block:: text

   PASS  bench        15 of 15 items passed, 72 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow

What limits it
--------------

Of the 48.5 ms that the runs simulate, about 34 ms are at the specified
clocks, and nearly all of that is what the checks ask for. It is the 3.8 ms of full VC-12 load and the 1.95 ms
that both admission groups must run (R2, R12, R13), the admission itself,
whose needs are measured in time base steps against page times that are
constants, the four multiframes of the add of member 210, the 40 MFIs from
the start of run lcas to the boundary where member 64 ends a page, the
20-frame lead that fills the pool in run errors over three reserve windows,
and the group starts at the differential delays of each run. At the
specified clocks the bench now simulates about 1 ms in 1 s on a quiet core,
so these phases alone come to about 34 s, and lock, the adds and the brisk
starts add about 11 s.

The faster clocks help only where few core cycles per lane byte are enough.
Wall time goes mostly with core cycles, and a lane stays at two thirds of the
assembler's rate only with 4.5 of them per lane byte for VC-4 and 4.1 for a
full VC-12 lane, against 5.33 at the specified clocks. So the brisk start
above, at 4.8, saved only 22%. Brisk mode's 2.8 carries only light loads,
and the adds to disabled groups must keep the warm ratio, since a
faster core makes the bound of an add exceed the four-word ring and the add
then counts pages against the pool.

What failed or went unchecked
-----------------------------

- The runs take 49 s to 66 s in the signoff runs of the kept bench, over
  the 40 s target.
- Wall times were measured on cores shared with another flow, so single
  figures are uncertain by up to 40%. Instruction counts stand in for them
  where attempts are compared.
- Coverage is as in bench-7, 98.204% of lines and 96.929% of branches
  (``taskset -c 12-14 signoff run signoff/ddc_top.toml --only coverage -j 3
  --out build/so/coverage_9``).
- Gatesim and mutants were not run in this record. The kept bench gives the
  RTL the same stimulus as before, and its logs equal the committed bench's.
