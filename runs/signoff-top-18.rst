signoff-top-18: route-23's top, SIGNOFF FAIL
============================================

``signoff run signoff/ddc_top.toml -j 11 --record --out build/signoff/ddc_top``
with signoff 1.6d, from a clean checkout of commit a9364d2 whose build
folder was route-23's, from 05:27 to 06:29, after signoff-lane-19 and
beside the own checks, ``make gray_report`` (gray-4) and ``make handoff``.
It ended:

.. code-block:: text

   SIGNOFF FAIL ddc_top (not signed off): 26 passed; failed: mutants, gatesim, crossings;
   open: electrical; not applicable: frozen, rebuilt, faults, record

The run wrote its 47 figures to ``runs/signoff.csv``.

=================== ==================================== ====================================
Figure              signoff-top-17 (route-22)            signoff-top-18 (route-23)
=================== ==================================== ====================================
setup, slow         +0.072 ns                            +0.077 ns
hold, fast          +0.024 ns                            +0.031 ns
port skew, core_clk 0.367 ns at slow                     0.296 ns at slow (dfr_data[8] at 4.208 ns,
                                                         mean 3.912 ns), 0.184 ns typ, 0.154 ns fast
clock slew, typ     128.42 ps                            74.85 ps
power, typ          83.55 mW                             83.73 mW
cells               62,518 (buffers and ties aside)      62,752
bench               19 of 19, runs 150 s                 19 of 19, runs 117 s
coverage            98.6% lines, 97.3% branches          98.6% lines, 97.3% branches
gatesim             22 of 22                             20 of 22: vc12 from seed 2 on both netlists
mutants             26 of 30, 19 of 20                   25 of 30 (FAIL), 18 of 20
crossings           pass                                 FAIL: chain end on u_core_rst_sync.stage1
electrical          4 slew, 2 capacitance, 1 fanout      12 slew (worst 2.701 ns), 5 capacitance
                                                         (worst 762.3 fF), no fanout miss
antenna, DRC, LVS   pass, 0, 13 of 13                    pass, 0, 13 of 13
excepted endpoints  406                                  362
=================== ==================================== ====================================

Failures:

* crossings: ``reset/core_rst_n``: stage 1 of ``u_core_rst_sync`` feeds
  ``scan_out[9]`` beside stage 2, since route-23's chain of that port ends
  there (runs/route-23; mended in 3cdfc20 for the next layout).
* gatesim: run vc12 with seed 2 fails on the synthesised and the final
  netlist alike: ``21135.944 us ERROR command on member 233 refused,
  status 0x00000024``. The add is the 26th of group 4 in the admission
  part, which the RTL run accepts. The bench of a9364d2 reaches these adds
  about 1.7 ms later than before, after rebuilding group 2
  (runs/bench-16). The RTL run with seed 2 and random reset values
  (``+verilator+seed+2 +verilator+rand+reset+2``) fails the same way on the
  bench of a9364d2 and passes on the bench of 7fb7328, where the add comes
  at 19,688.7 us. Whether the refusal comes from the bench's timing against
  the admission windows or from a fault was not looked into.
* mutants: 25 of 30, against 85%. The survivors of the draw over all
  modules are 10, 14, 18 and 28, as in signoff-top-17, and 7
  (``aligner.sv:531``, bit 5 of group 3's ``round_word`` stuck at 0). The
  control draw's are 91 (``aligner.sv:570``, the condition of the new
  ``arm_done`` branch inverted in the logic of ``round_word``) and 98
  (``aligner.sv:225``, the hold's type test stuck at VC-12). The draw
  changed with the RTL. No better test was written for 7, 91 or 98.

The run counted 362 excepted endpoints, the figure that a clean-checkout
run of efc022d outside this project had read, where signoff-top-16 and
signoff-top-17 read 406 on route-20 and route-22. Why the count differs
between layouts was not looked into.
