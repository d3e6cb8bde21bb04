route-16: the top with its read paths mended at the cause
=========================================================

route-15's top was at -1.53 ns of core_clk setup before its ECO, with the
worst paths at the pool's round data (``u_page_mgr.rr_data``), the LCAS
register read data (``u_lcas_ctrl.ereg_rdata``) and the command engine's
group words. We took each at its cause in the RTL and laid the top out
again from synthesis on the partition of route-15, which did not change.
4 threads, 12 in detailed routing, the ECO and the new capture stage.

RTL
---

- The pool's round data is the OR of the eight banks (bebdf16). Each bank's
  read register is zero except in the cycle after its own read, so the
  eight-way bank select, whose select fanned out across the die and came
  back as 0.25 pF on an ``sg13g2_a21oi_1``, is gone. The read register loads
  only at a read and in the cycle after (2f9da45).
- The LCAS register port decodes its address into flops a cycle ahead.
  The register port holds the address from the cycle before its request
  until the acknowledge, which assertion ``ereg_addr_held`` checks. It was
  seen to fail on a copy of the RTL whose register port raises the request
  with the address. GROUP_CTRL and GROUP_STATUS are ORs under the one-hot
  decode. No access changes its latency.
- The command engine's per-group words are ORs under the group match, no
  longer a priority chain. ``scripts/rtl_equiv.sh`` proved this sequentially
  equivalent to the previous text (7,343 cells proven, 0 unproven).

All eleven bench runs pass on each step. Synthesis gave 128,895 cells,
61,267 of them logic without buffers (route-15: 127,581 and 60,800), and
the strip density stayed at 0.59.

Flow
----

.. code-block:: text

   stage              route-15                route-16
   placement          +0.03 ns                -0.03 ns, TNS -0.06 ns (ideal clocks)
   clock tree         not recorded            -0.07 ns on 12
   global route       -0.21 ns on 5           -0.43 ns on 19 after repair, no overflow
   detailed route     113 markers             30 markers, 49 minutes
   extracted, pre-ECO -1.53 ns on 299         -1.10 ns on 298
   ECO estimate       -0.41 ns                -0.04 ns, 50 markers
   reroute            stopped                 6 markers, all on net22001

The first attempt at bebdf16 ended at the tree with -0.88 ns at
``u_pool6.rdata``, which is why 2f9da45 went in. That did not move the
register's clock. At global routing of the second attempt bank 6's read was
still the worst path (-0.43 ns): the bank's clock comes at 4.50 ns and its
capture registers' at 3.66 ns, and the placer had taken the capture
registers of banks 4 to 7 a mean 364 to 735 um from their ``A_DOUT`` pins
(banks 0 to 3: 30 to 52 um). The Specification's floorplan puts them in the
pin channel.

``flow/capture.tcl`` is a new stage after the reroute. It moves every
capture register more than 100 um from its pin to the channel side of that
pin, with the single-load cells of its read path. It removes the repair
buffers on that path, adds an ``sg13g2_buf_4`` to drive the register's old
wire to the round data OR, and lets the tree buffers follow their registers
(``flow/clock_pull.tcl``). Then it routes every net whose pins changed or
moved. A trial on the global-route database with placement estimates left
the pool reads at +0.31 ns worst. On the reroute database it moved 246
registers, removed 265 buffers and routed 3,764 nets again, but detailed
routing stood at 813 markers after seven iterations and was stopped: the
channels hold the banks' input registers already, and the moved cells
crowded the macros' pin access. The moves are off since 2108a04, and the
stage only routes the reroute stage's marker nets again.

Those are six shorts of one net, ``net22001`` (pool 6's write data bit 27
to ``u_pool6.wdata_q[27]``, which sits in the channel north of bank 6).
Its wire runs up Metal4 across bank 6 at x = 2304 um, on the SRAM's upright
VSS pin. Routing it again, first as it was and then with Metal4 over every
SRAM taken out of the global router's capacity, gave the same six shorts,
so the top's GDS has a signal shorted to VSS on Metal4 over bank 6.

Final timing
------------

The ECO's repair took the aligner's and the LCAS control's paths, and ended
by its own estimate at -0.04 ns on bank 6's read, which is not among the
five worst paths of the final report. The flow's final report, in func:

.. code-block:: text

   core_clk     setup slow wns -0.28 tns -4.380 failing 62
   core_clk     hold  slow wns 0.17 tns 0.000 failing 0
   core_clk     hold  fast wns 0.03 tns 0.000 failing 0
   reg_clk      setup slow wns 6.39 tns 0.000 failing 0
   slew         violations 0
   capacitance  violations 3
   fanout       violations 34

The worst paths run from ``u_lcas_ctrl.u_lead.s7_valid`` to the enables of
admission's clock gates (``_229360_`` at -0.28 ns). Against route-14's
final -0.100 ns the top has 10% more cells, and the pool read and register
read paths that failed route-15 are gone from the list.

The worst paths before the ECO were the aligner's ``job_pending`` (an
``sg13g2_nor4_1`` and an ``sg13g2_nand4_1`` at 1 ns each, and 0.5 ns of
clock skew between launch and capture) and the LCAS control's
``group_count``. The ECO's repair took those, and its estimate ended at bank
6's read.

Mutants of the top
------------------

``signoff run signoff/ddc_top.toml --only lock,design,bench,coverage,mutants
-j 4`` at bebdf16 caught 25 of 30: a new survivor, mutant 1, inverted group
12's match in the command engine's new OR of member counts. It shows only
when group 12 has eight to fifteen members and a member is added or
removed. Run lcas now lists eight members in disabled group 12 and removes
them one at a time, checking GROUP_STATUS's count at each step (e4287c3).
On the tool's mutated bench that fails with ``ERROR group 12 lists 127
members after 1 of its eight were removed``, and the design passes. The
same command at 23e6a4d, with that check, passed with 26 of 30 and 19 of 20,
bench 19 of 19 items and coverage (out folder ``build/signoff/top_function2``).

The survivors 10, 14, 18 and 28 were read against the RTL and found to
change nothing at the ports. Mutant 10 leaves member 8's word position at 1
after a lane clear, and every clear comes with a flush reset, after which a
member writes only once a new arm has reset the position. Mutant 18 leaves
lane 3's ``write_running`` set while its write side is in reset, where the
write pointer is held at 0 and the stray word is overwritten before it can
be read. Mutant 28 clocks the descriptor SRAM on the falling edge. Its
inputs come from rising-edge flops and operations enter every second cycle,
so every read is unchanged when it is used. Mutant 14 leaves
``request_wdata`` without a reset, and it is always loaded before any
request that reads it. No check was added for them, and the tool's own
proofs did not settle them.

After the run, comments were corrected in ``rtl/top/pool.sv`` and
``flow/capture.tcl`` at the landing commit. Stamps follow content, so the
next ``make gds_top`` runs synthesis and the capture stage again, and
everything after the capture stage.
