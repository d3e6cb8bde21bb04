gray-4: the twelve Gray buses on route-23
=========================================

``make gray_report`` at commit a9364d2 on route-23's final top and
partition, timed flat at the slow and the fast corner in func mode, as in
gray-3. It ran after ``make -k own_checks``, beside the top's sign-off run
signoff-top-18, and wrote ``build/handoff/gray_report.txt``.

All twelve buses pass at both corners. The latest bit is 4.926 ns
(partition 1's time base, bit 3) at slow and 1.970 ns at fast, and the
largest spread 0.760 ns (the same bus) at slow and 0.288 ns at fast,
against 8 ns and 1.5 ns (gray-3 on route-22: 4.821 ns and 0.750 ns).

.. code-block:: text

   pass  gray_skew: every Gray bus within its spread and arrival limits, report in build/handoff/gray_report.txt

Partition, bus, corner, bits, spread and latest arrival in ns from the
launching clock's edge at the top's pin, the bit of the latest arrival:

.. code-block:: text

   u_lane0   u_time_sync.u_sync   slow   16/16    0.747    4.792       3  pass
   u_lane0   u_ebuf.u_write_sync  slow     9/9    0.337    2.302       8  pass
   u_lane0   u_ebuf.u_read_sync   slow     9/9    0.615    4.668       8  pass
   u_lane1   u_time_sync.u_sync   slow   16/16    0.760    4.926       3  pass
   u_lane1   u_ebuf.u_write_sync  slow     9/9    0.328    2.210       8  pass
   u_lane1   u_ebuf.u_read_sync   slow     9/9    0.628    4.804       8  pass
   u_lane2   u_time_sync.u_sync   slow   16/16    0.752    4.844       3  pass
   u_lane2   u_ebuf.u_write_sync  slow     9/9    0.337    2.294       8  pass
   u_lane2   u_ebuf.u_read_sync   slow     9/9    0.620    4.720       8  pass
   u_lane3   u_time_sync.u_sync   slow   16/16    0.754    4.865       3  pass
   u_lane3   u_ebuf.u_write_sync  slow     9/9    0.342    2.351       8  pass
   u_lane3   u_ebuf.u_read_sync   slow     9/9    0.622    4.742       8  pass
   u_lane0   u_time_sync.u_sync   fast   16/16    0.283    1.914       3  pass
   u_lane0   u_ebuf.u_write_sync  fast     9/9    0.136    0.897       8  pass
   u_lane0   u_ebuf.u_read_sync   fast     9/9    0.244    1.890       8  pass
   u_lane1   u_time_sync.u_sync   fast   16/16    0.288    1.970       3  pass
   u_lane1   u_ebuf.u_write_sync  fast     9/9    0.134    0.869       8  pass
   u_lane1   u_ebuf.u_read_sync   fast     9/9    0.249    1.946       8  pass
   u_lane2   u_time_sync.u_sync   fast   16/16    0.285    1.935       3  pass
   u_lane2   u_ebuf.u_write_sync  fast     9/9    0.136    0.895       8  pass
   u_lane2   u_ebuf.u_read_sync   fast     9/9    0.246    1.911       8  pass
   u_lane3   u_time_sync.u_sync   fast   16/16    0.286    1.943       3  pass
   u_lane3   u_ebuf.u_write_sync  fast     9/9    0.138    0.912       8  pass
   u_lane3   u_ebuf.u_read_sync   fast     9/9    0.246    1.920       8  pass
