route-17: both levels on the mended RTL, the pool's bank cells fenced into their pin channels
=============================================================================================

The partition was laid out again for the VC-12 signal label mend
(cba07a2), and the top from synthesis on the RTL of b9f66ae (bench-11) at
7fda8a6. 4 threads, 12 in detailed routing, the ECO and the reroute and
clear stages.

Partition
---------

The partition's flow ended with core_clk setup +0.03 ns and hold +0.05 ns
at the fast corner, lane_clk +2.53 ns and +0.05 ns, and no router marker
after detailed routing or the ECO.

Its sign-off run at b655cfe (``-j 6``) failed gatesim on every run started
from ones: the top's RTL registers around the partition's netlist start at
ones, and the register port's assertion ``ereg_addr_held`` fired at 5 ns,
before the core reset reached ``lcas_ctrl``. 17d66e9 starts the check once
the reset has acted, as ``page_mgr``'s checks do. The run again at e84ef19 is
signoff-lane-16, SIGNOFF PASS.

Top floorplan
-------------

The Specification's floorplan puts each bank's input and read capture
registers in its pin channel, and in route-16 the capture registers of
banks 4 to 7 stood 364 to 735 um from their ``A_DOUT`` pins. The floorplan
now makes a region of each pair's pin channel (between the banks' halos)
and puts in it the cells named after the pair's pool instances, with the
gates between each ``A_DOUT`` pin and its capture register. The global
placer keeps to no region, so ``flow/fence_top.tcl`` moves the region's
cells into it after global placement, and each cell that meets a bank pin,
or shares a two- or three-pin net with one that does, to that pin's x on
the bank's side of the channel. Measured on the placed database at
b655cfe's RTL:

.. code-block:: text

   A_DOUT loads, mean and worst distance from the pin (um)
                       banks 0 to 3      banks 4 to 7
   route-16            not measured      capture registers 364 to 735 mean
   fence, scaled       34 to 49 / 64     124 to 182 / 422
   fence, at pins      26 to 31 / 44     26 to 28 / 36

Flow
----

.. code-block:: text

   stage              route-16                route-17
   synthesis          128,895 / 61,267        130,625 / 62,397 cells, density 0.60
   placement          -0.03 ns                -0.02 ns, TNS -0.10 ns (ideal clocks)
   clock tree         -0.07 ns on 12          -0.33 ns on 45
   global route       -0.43 ns on 19          -0.14 ns on 76 after repair (-0.89 on 1,145 before),
                                              no overflow
   detailed route     30 markers, 49 minutes  202 markers, 87 minutes
   extracted, pre-ECO -1.10 ns on 298         -0.92 ns on 875
   ECO estimate       -0.04 ns, 50 markers    +0.02 ns (repair's own figure), 522 markers
                                              after two antenna rounds (180 before them)
   reroute            6 markers               see below

The tree's worst paths ran from ``u_lcas_ctrl.u_lead.seen`` through the
marker's count, the group select and the 16-bit compare to the D inputs of
``group_lead``, which c2d9945 moved out of the clock gates' enables. The
launching register's clock came 0.6 ns after the capturing one's, on the
gated branch. A registered update (2802bf4) passed the bench but was
reverted (e84ef19), since a second layout could not be routed and signed
off in the same session.

Markers
-------

The router's markers are Metal4 shorts over the banks of the east column,
to the SRAMs' supply pins and to the Metal4 blockage, on 14 nets after
detailed routing and 21 after the ECO. Each is a net that joins two pin
channels across a bank: the round data OR's inputs (``pool_rdata``), whose
capture registers now stand in the channels while a ``sg13g2_nor4_2`` of
the OR stands in another channel, and the write data fanout to six banks
(``net14624``, ``wdata[43]`` to ``u_pool0`` to ``u_pool5``). Their global
routes cross the banks on TopMetal1, and the detailed router left them on
Metal4 over the banks instead. With the capture registers outside the
channels (route-16) only one such net was left.

The clear stage (``flow/clear.tcl``) was first tried on route-16's reroute
database, whose six markers lay on ``net22001``. It took the net and 32
neighbours up, and detailed routing went from 226 markers to 0 in seven
iterations. One round of diodes then left one net over the antenna ratio, so
the stage now repairs up to three times.

On route-17's reroute database (21 nets, 290 markers) the clear stage took
17 marked nets and 497 neighbours up. Detailed routing went from 4,234
markers to 295 in eleven iterations and was still running when the session
ended, so route-17's top has no final database, GDS or timing report.

Not run
-------

The top's sign-off run, the project's own checks (clock tree, flat timing,
Gray buses, IR drop, channels) and the release runs were not made on
route-17. CI was not run on these commits.

Next
----

The nets that join two pin channels across a bank must not need a wire
over the bank: the round data OR's first gates can stand at the channels'
west mouths or with the capture registers of their own banks, and the
write data fanout can be split per channel. The registered largest-lead
update of 2802bf4 takes the tree's worst paths out of the gated branch's
skew.
