signoff-lane-1: first whole sign-off run of the partition
=========================================================

``signoff run signoff/ddc_lane.toml`` at commit 501cb73, on the partition
of route-1 (routed, before the timing ECO), started at 03:15. The checks
below had reported when this record was written. Mutants had not, and the
run was not recorded (``--record``).

=========== ======== =====================================================
Check       Result   What failed
=========== ======== =====================================================
size        pass
placement   pass     (only a stale pending row)
grid        pass     (only a stale pending row)
antenna     pass     (only a stale pending row)
routing     pass     (only a stale pending row)
lvs         pass     SRAMs as the kit's black boxes
drc         pass     density not checked, no fill yet
corners     pass
coverage    pass     99.7% lines, 97.1% branches
equiv       pass     (only a stale pending row)
parasitics  pass     (only a stale pending row)
macros      pass     (only a stale pending row)
bench       pass     (only a stale pending row)
sdc         pass     (only a stale pending row)
constrained pass     (only a stale pending row)
clocks      pass     (only a stale pending row)
exceptions  pass     (only a stale pending row)
design      fail     the bench's top-level memories were missing from the design file
structure   fail     cfg_wdata[14:12] unread and not listed
crossings   fail     core_rst_n taken as a raw reset into a two-flop chain
electrical  fail     four 64x64 A_DIN pins at 0.600 ns against 0.595 ns slew; 144 ports without a buffer
slack       fail     setup -1.25 ns at slow (66 endpoints), hold -0.004 ns at fast
rtl         pass     (only a stale pending row); compared with scan_en and scan_mode at 0
power, ir   error    the workload's activity came from its warm-up, where lane_clk runs at 10 ns
gatesim     fail     every run fails from random start 3 on the page-grant latency assertion
=========== ======== =====================================================

What followed:

* design, structure and crossings: the design file lists the top's memories
  for the bench, the unused configuration bits are listed with their
  reason, and ``core_rst_n`` is declared synchronous in the partition,
  since the top releases it in ``core_clk``, with the re-timed
  ``core_reset_stage`` as its own reset crossing into ``lane_clk``.
  ``--only design,crossings`` then passed on the same layout.
* slack: the timing ECO stage (route-1) gave +0.05 ns of setup and
  -0.01 ns of hold on a copy of this layout.
* power and ir: the configuration now takes activity over the workload's
  measured window (``window_start_ns`` to ``window_end_ns``), where every
  clock runs at its own period.
* electrical: port buffers and the SRAM input slew are not fixed yet.
* gatesim: the assertion in page_mgr that bounds the page grant at five
  cycles fires at time 0 (``[0] %Error: page_mgr.sv:1106``), before reset
  has acted, because its condition reads ``init_done`` and ``wrap_seen``,
  which start at random values. The assertion has to wait for the reset.
