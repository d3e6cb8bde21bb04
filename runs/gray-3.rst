gray-3: the twelve Gray buses on route-22
=========================================

``make gray_report`` at commit 8bbabf8 on route-22's final top and
partition, timed flat at the slow and the fast corner in func mode, as in
gray-2. It ran after ``make handoff``, beside the top's sign-off run
signoff-top-17, and wrote ``build/handoff/gray_report.txt``.

All twelve buses pass at both corners. The latest bit is 4.821 ns
(partition 2's time base, bit 3) at slow and 1.920 ns at fast, and the
largest spread 0.750 ns (the same bus) at slow and 0.284 ns at fast,
against 8 ns and 1.5 ns. Against route-14 (gray-2, latest 4.446 ns,
spread 0.572 ns) the core_clk buses arrive 0.3 to 0.6 ns later and spread
0.1 to 0.2 ns more; the cause was not traced.

.. code-block:: text

   pass  gray_skew: every Gray bus within its spread and arrival limits, report in build/handoff/gray_report.txt

Arrivals in ns from the launching clock's edge at the top's pin.

========= ================== ====== ====== ====== ======= ======= =======
Partition Bus                Corner Bits   Spread Latest  At bit  Verdict
========= ================== ====== ====== ====== ======= ======= =======
u_lane0   time base          slow   16/16  0.744  4.755   3       pass
u_lane0   ebuf write pointer slow   9/9    0.337  2.304   8       pass
u_lane0   ebuf read pointer  slow   9/9    0.611  4.631   8       pass
u_lane1   time base          slow   16/16  0.743  4.742   3       pass
u_lane1   ebuf write pointer slow   9/9    0.336  2.290   8       pass
u_lane1   ebuf read pointer  slow   9/9    0.610  4.618   8       pass
u_lane2   time base          slow   16/16  0.750  4.821   3       pass
u_lane2   ebuf write pointer slow   9/9    0.336  2.289   8       pass
u_lane2   ebuf read pointer  slow   9/9    0.618  4.697   8       pass
u_lane3   time base          slow   16/16  0.740  4.711   3       pass
u_lane3   ebuf write pointer slow   9/9    0.342  2.353   8       pass
u_lane3   ebuf read pointer  slow   9/9    0.607  4.588   8       pass
u_lane0   time base          fast   16/16  0.281  1.890   3       pass
u_lane0   ebuf write pointer fast   9/9    0.136  0.898   8       pass
u_lane0   ebuf read pointer  fast   9/9    0.241  1.866   8       pass
u_lane1   time base          fast   16/16  0.281  1.889   3       pass
u_lane1   ebuf write pointer fast   9/9    0.136  0.894   8       pass
u_lane1   ebuf read pointer  fast   9/9    0.241  1.865   8       pass
u_lane2   time base          fast   16/16  0.284  1.920   3       pass
u_lane2   ebuf write pointer fast   9/9    0.136  0.894   8       pass
u_lane2   ebuf read pointer  fast   9/9    0.244  1.897   8       pass
u_lane3   time base          fast   16/16  0.279  1.874   3       pass
u_lane3   ebuf write pointer fast   9/9    0.138  0.913   8       pass
u_lane3   ebuf read pointer  fast   9/9    0.240  1.850   8       pass
========= ================== ====== ====== ====== ======= ======= =======

The script's failure on a bus with a bit detoured was shown in gray-1 and
not repeated here.
