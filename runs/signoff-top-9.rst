signoff-top-9: whole run on route-11 with the bench of bench-7
================================================================

``signoff run signoff/ddc_top.toml -j 10 --record`` from a worktree at
commit 116643a (the bench of bench-7) on route-11's layout, which is
unchanged since signoff-top-8. It ran on ten cores (taskset) beside the
partition's whole run, from 13:07 to 14:28, and ended:

.. code-block:: text

   SIGNOFF OPEN ddc_top (not signed off): 21 passed; open: size, routing, antenna, drc, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

Every item that fails is in ``signoff/pending``, so the verdict is OPEN
where signoff-top-8's was FAIL. The layout checks (routing, drc, lvs,
antenna, slack, clocks, electrical) give the same figures as in
signoff-top-8, since the database, GDS and parasitics are the same.

The new bench
-------------

============== ========================== ==========================
Check          signoff-top-8 (95d8a76)    signoff-top-9 (116643a)
============== ========================== ==========================
bench          15 of 15, runs 120.5 s     15 of 15, runs 71.7 s
coverage       98.387% / 97.012%          98.204% / 96.929%
gatesim        14 of 14                   14 of 14
mutants, all   26 of 30                   26 of 30
mutants, ctrl  17 of 20                   18 of 20
mutants check  5,920 s on 12 busy cores   4,883 s on 10 busy cores
power, typ     81.89 mW                   81.84 mW
============== ========================== ==========================

The run times are those of a machine that also ran the partition's whole
run. Bench-7 measured the seven runs at 63.8 s.

Mutant 94 of the control draw (``wa_free`` with its round condition
inverted) is now caught, by run workload. The survivors are those of
signoff-top-8 but 94:

.. code-block:: text

   survivor 10 (all): rtl/lane/assembler.sv:329: bit 0 of a constant inverted in
     'clear_all ? '0 : write_back_record'
   survivor 14 (all): rtl/top/reg_access.sv:107: u_reg_if.u_access.request_wdata is never reset
   survivor 19 (all): rtl/lane/ebuf.sv:46: u_lane3.u_ebuf.write_running is never reset
   survivor 28 (all): rtl/common/ddc_sram_256x48.sv:12: ... clk inverted at pin A_CLK of
     u_page_mgr.u_descriptor.u_macro
   survivor 97 (control): rtl/top/aligner.sv:215: 'group_type[hold_group] == TYPE_VC12' stuck at 1
   survivor 107 (control): rtl/top/page_mgr.sv:470: 'c_kind == KIND_WORD' stuck at 1

Three mutants were proved equivalent and one set aside by rule (an idle
pin of pool 6's bank). Gate-level simulation passed every run on the
synthesised and the final netlist from all four starts, so the clock
process of bench-7 leaves no zero-length wait in the netlists either.

Levels
------

The levels check read the partition's run signoff-lane-10, which is older
than commit c649e45 (the partition's configuration lists the top's RTL
for its bench), and stayed open. The partition's whole run on this commit
is signoff-lane-11.

Not checked
-----------

The 43 figures replace signoff-top-8's in ``runs/signoff.csv``. The bench's
pool snapshots moved with the new bench, the payload stays at 599.04
Mbit/s, and power went from 81.885 to 81.839 mW. The record check
compared nothing, since the run wrote the table. Density is not checked
by the drc deck's run.
