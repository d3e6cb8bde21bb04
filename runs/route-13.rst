route-13: the top floorplan from the data flow, stopped in detailed routing
===========================================================================

The top was built with the floorplan and clock plan of commit 5253733 (the
Specification's Floorplan and Clock tree plan sections) on a partition
rebuilt from an empty folder at 9cea90e, whose timing and LEF equal
route-7's. 4 threads, 12 in detailed routing. The run stopped in detailed
routing when the session's machine was shut down, and its folder was lost
with the machine, so what follows is what was read from its reports while
it ran. Route-14 is the same floorplan with the register front end fenced,
built again from an empty folder.

What changed against route-11
-----------------------------

The descriptor and the page table stand side by side on the strip's south
edge, mirrored so that their pins face north, with nothing south of them.
Banks 6 and 7 moved east to 99.2 um from the keep-out's halo, which closes
route-11's 178.4 um corridor. Each partition's ``core_clk`` port gets delay
buffers so that its registers land in the top sinks' window
(``flow/gate_balance.tcl``), and the link registers' clock gate is hung
higher in the tree when it is too late (``flow/early_branch.tcl``).

Results
-------

=========================================== ===================== =====================
Figure                                      route-11              route-13
=========================================== ===================== =====================
core_clk setup, placed                      +0.03 ns              +0.01 ns
top sinks after the tree (slow)             3.580 / 3.839 / 4.196 3.840 / 4.043 / 4.443
partition registers after the tree (slow)   from 3.455 ns         3.78 to 4.36 ns
link registers, latest                      4.57 ns (C2)          4.163 ns
global routing overflow                     0                     0 (Metal2 42.7%)
core_clk setup after the global-route stage -2.20 ns on 25        +0.08 ns
hold after the global-route stage           -0.22 ns on 6         +0.03 ns
slew and capacitance misses, same stage     17 and 5              0 and 0
core_clk across the hierarchy, after GRT    not read              4.769 ns, skew 0.707
=========================================== ===================== =====================

The last row is ``scripts/clock_tree.sh`` on the stage's netlist with
global-route estimates, for the run's first tree. With the SRAMs out of the
strip's middle, the write arbiter's drivers no longer reach round the
descriptor, and the path behind route-11's -0.58 ns setup miss is gone at
global routing.

Not reached: detailed routing, the ECO, extraction, GDS and every sign-off
check on the routed top. ``scripts/check_area.tcl`` was not run on its
placement. On route-14's placement of the same floorplan it finds lane 0 to
banks 6 and 7 at 379.7 um and lane 3 to the page table at 311.5 um, both
with no logic, against 100 um.
