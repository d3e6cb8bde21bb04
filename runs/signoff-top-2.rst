signoff-top-2: the top of route-5, in seven groups
==================================================

``signoff run signoff/ddc_top.toml --only ...`` on route-5's top, from a
clean checkout of commit 1e95c07 (bench of cf1d8b3), in seven groups side
by side, each with its own ``--out`` under ``build/so/top2`` and two cores.
Mutants and gatesim were left out for time. No group ran with
``--record``. A first start of the groups at commit e8a256b stopped in the
logic checks, since sign-off's Yosys refused the netlist, where twelve
clock buffers shared their nets' names. Those groups were stopped, the
finish stage was run again with the rename (route-5), and every group but
drc was started again. The drc group kept running on the GDS written
before the rename, which differs only in cell names.

=========== ======== ==================================================================
Check       Result   Figure or failure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     15 of 15 items, with the survivor checks of mutants-3
coverage    pass
size        open     54,724 logic cells against 51,000
equiv       pass
rtl         pass
structure   pass     reserved register bits now listed; the run failed it only on its
                     stale pending row
crossings   pass     lane reset pins now described; the run failed it only on its
                     stale pending row
placement   pass
macros      pass
grid        pass
routing     open     33 shorts and 108 rule faults (route-4: 310 shorts and about
                     3,000 faults), most over pool bank 6
antenna     open     26 nets, worst cumulative ratio 956 against 200
power       pass     44.50 mW at the typical corner on run workload, 25.89 mW of it in
                     the clock network
ir          pass     0.054% (0.65 mV), fed over the TopMetal2 pins
drc         open     the front-end and well rule sets found nothing; the back-end
                     set had run for over an hour without a verdict when this record
                     was written, and was stopped
lvs         open     11 shorts (route-4: 27), VDD to VSS at one filler among them
corners     pass
parasitics  pass
slack       open     setup -1.22 ns at func and slow (149 endpoints); hold -0.23 ns at
                     slow (18), -0.09 ns at typ (7), -0.007 ns at fast (1); setup met
                     at typ and fast
clocks      open     271 ps of clock slew at typ on 59 pool-6 register clock pins
electrical  open     49 slew and 36 capacitance misses at slow
sdc         pass
constrained pass
exceptions  pass
goals       pass
levels      open     the partition's whole run lacks passing mutants
record      open     not run with ``--record``
=========== ======== ==================================================================

Against signoff-top-1 (route-4), setup went from -9.08 to -1.22 ns, and
setup at typ now passes. The shorts fell from 310 to 33. All the hold
misses end at pool 6's read registers. Pool 6's clock gate drives its
subtree across bank 6, which takes the registers' clock to 5.5 ns at slow
(runs/route-5), and the flow repairs hold only at the fast corner.
