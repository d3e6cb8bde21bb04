gray-2: the twelve Gray buses on route-14
=========================================

``make gray_report`` at commit 3c5d879 on route-14's final top and partition,
both built from an empty build folder, timed flat at the slow and the fast
corner in func mode, as in gray-1. It ran beside both levels' sign-off runs
and wrote ``build/handoff/gray_report.txt``.

All twelve buses pass at both corners. The latest bit is 4.446 ns (partition
1's read pointer, bit 6) at slow and 1.848 ns at fast, and the largest
spread 0.572 ns (partition 1's time base) at slow and 0.242 ns at fast,
against 8 ns and 1.5 ns. Against route-11 (gray-1) the core_clk buses'
arrivals grew by 0.1 to 0.35 ns, since route-14's tree hands the partitions' core_clk ports
delay buffers that bring their registers into the top sinks' window
(3.6 to 4.2 ns at slow, where route-11's partitions began at 3.455 ns).

.. code-block:: text

   pass  gray_skew: every Gray bus within its spread and arrival limits, report in build/handoff/gray_report.txt

Arrivals in ns from the launching clock's edge at the top's pin.

========= ================== ====== ====== ====== ======= ======= =======
Partition Bus                Corner Bits   Spread Latest  At bit  Verdict
========= ================== ====== ====== ====== ======= ======= =======
u_lane0   time base          slow   16/16  0.548  4.150   6       pass
u_lane0   ebuf write pointer slow   9/9    0.339  2.259   8       pass
u_lane0   ebuf read pointer  slow   9/9    0.494  4.191   6       pass
u_lane1   time base          slow   16/16  0.572  4.405   6       pass
u_lane1   ebuf write pointer slow   9/9    0.344  2.315   8       pass
u_lane1   ebuf read pointer  slow   9/9    0.518  4.446   6       pass
u_lane2   time base          slow   16/16  0.572  4.403   6       pass
u_lane2   ebuf write pointer slow   9/9    0.344  2.308   8       pass
u_lane2   ebuf read pointer  slow   9/9    0.518  4.444   6       pass
u_lane3   time base          slow   16/16  0.564  4.317   6       pass
u_lane3   ebuf write pointer slow   9/9    0.351  2.380   8       pass
u_lane3   ebuf read pointer  slow   9/9    0.509  4.358   6       pass
u_lane0   time base          fast   16/16  0.231  1.720   6       pass
u_lane0   ebuf write pointer fast   9/9    0.140  0.924   8       pass
u_lane0   ebuf read pointer  fast   9/9    0.201  1.740   8       pass
u_lane1   time base          fast   16/16  0.241  1.826   6       pass
u_lane1   ebuf write pointer fast   9/9    0.142  0.941   8       pass
u_lane1   ebuf read pointer  fast   9/9    0.211  1.846   8       pass
u_lane2   time base          fast   16/16  0.242  1.829   6       pass
u_lane2   ebuf write pointer fast   9/9    0.142  0.939   8       pass
u_lane2   ebuf read pointer  fast   9/9    0.211  1.848   8       pass
u_lane3   time base          fast   16/16  0.238  1.792   6       pass
u_lane3   ebuf write pointer fast   9/9    0.144  0.961   8       pass
u_lane3   ebuf read pointer  fast   9/9    0.208  1.812   8       pass
========= ================== ====== ====== ====== ======= ======= =======

The script's failure on a bus with a bit detoured was shown in gray-1 and
not repeated here.
