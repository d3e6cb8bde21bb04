signoff-lane-3: the partition of route-3, every check but mutants
=================================================================

``signoff run signoff/ddc_lane.toml --record --only`` with every check
except mutants, at commit 71817e4 on route-3's partition, with its output in
``build/signoff/ddc_lane``. Mutants were left out for time (the check took
about 50 minutes on all cores in mutants-2, and the cores were routing the
top). The run took 6,392 s on four cores.

=========== ======== ==================================================================
Check       Result   Figure or failure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     seven runs, 164 s together against 40 s
coverage    pass
gatesim     open     all seven runs pass on the synthesised netlist from every start, and
                     workload on the final one; vc12 on the final netlist gave no verdict
                     in 20 minutes, so the other five final runs were not started
size        pass     14,470 cells of 30,000
equiv       pass
rtl         fail     ``core_rst_n`` was declared synchronous; it resets only
                     asynchronously. Fixed in the configuration, and ``--only rtl,crossings``
                     then passed (below)
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass     0 router markers, no open or short
antenna     pass     the run failed it only on its stale pending row
power       open     the workload ran its warm-up with a 10 ns lane clock
ir          open     not run, as power
drc         pass     main rules; density not checked
lvs         pass
corners     pass
parasitics  pass     the run failed it only on its stale pending row
slack       open     setup -0.017 ns at func and slow, two endpoints
                     (``u_assembler.entry[3]`` to ``stage_data[10]``); hold +0.032 ns
clocks      pass
electrical  pass     the run failed it only on its stale pending row
sdc         pass
constrained pass
exceptions  pass
record      --       figures written to ``runs/signoff.csv``
=========== ======== ==================================================================

Against signoff-lane-2, the antenna net, the four clock nets without
parasitics, the SRAM data-pin slew and the 144 unbuffered ports are gone.
The remaining setup miss comes from the flow scaling slow-corner RC by 1.11
where sign-off scales capacitance by 1.12.

After the run, ``designs/ddc_lane.json`` calls ``core_rst_n`` asynchronous
and ``signoff/ddc_lane.toml`` lists it as a crossing of scheme ``other``.
``signoff run signoff/ddc_lane.toml --only rtl,crossings`` at commit 6d68b33
then passed both (rtl 6 of 6 items, crossings 12 of 12). ``[power]`` now
passes the bench plusargs that run the warm-up at the specified periods;
the workload then passes on RTL in 18.5 s of CPU.
