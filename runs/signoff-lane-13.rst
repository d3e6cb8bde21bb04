signoff-lane-13: the partition's whole run at 3c5d879, SIGNOFF PASS
===================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` from a worktree at commit
3c5d879, whose build folder had started empty this session (route-14). The
target ran ``signoff run signoff/ddc_lane.toml -j 4 --record`` beside the
top's run on twelve cores, from 21:34 to 23:10, and it ended:

.. code-block:: text

   SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's GDS is byte-identical to route-7's, which signoff-lane-12
passed, and every layout figure is the same as there.

============== ========================= =========================
Check          signoff-lane-12 (6c7be6d)  signoff-lane-13 (3c5d879)
============== ========================= =========================
bench          11 of 11, runs 70.5 s      11 of 11, runs 67 s
mutants, all   26 of 30                   26 of 30
mutants, ctrl  19 of 20                   19 of 20
gatesim        14 of 14                   14 of 14
setup, hold    +0.086 ns, +0.019 ns       +0.086 ns, +0.019 ns
power, typ     9.478 mW                   9.478 mW
goals          not applicable             die area within 1,202,000 um2
============== ========================= =========================

The survivors are 2, 16, 26 and 31 of the draw over all modules and 91 of
the control draw, as in signoff-lane-12.

The bench took 67 s here against 49 s on a quiet machine (bench-9), since
both levels' runs shared the machine.

An earlier run of the same command at commit 6f5451d was stopped after its
gatesim had failed run vc12 at ``+verilator+seed`` 2 and 3 on the
synthesised and the final netlist:

.. code-block:: text

   fail final/test=vc12: fails from seed2, seed3: BENCH FAIL 1 errors, after: 9847.684 us
     ERROR add before the leader's N2 of MFI 693 got boundary 698, expected 698

The boundary was right. The bench's R14 check also required member 210's
newest N2 to be that of the leader's MFI when the add was done, and with the
lanes' phases of those seeds the next one had already gone out. The same
failure came on the RTL with seed 2. Commit 3c5d879 accepts that MFI or a
later one and prints it, and the RTL then passed run vc12 at seed 2. The
check of the boundary itself is unchanged.

The partition's figures replace signoff-lane-12's in ``runs/signoff.csv``;
only the bench's pool snapshots and the VC-12 payload (548.35 Mbit/s, with
the R14 add's timing) moved.
