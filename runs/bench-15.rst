bench-15: a LANE_CTRL write that never reaches the lane
=======================================================

This fault in ``rtl/lane/lane_cfg.sv`` passed every bench run:

.. code-block:: text

   old: assign copy_ctrl = lane_state == LANE_LOAD && !held_reload && held_area == AREA_LANE
   new: assign copy_ctrl = lane_state == LANE_LOAD && !held_reload && held_area != AREA_LANE

With it, a ``LANE_CTRL`` write while the lane runs changes the core side's
copy only. The lane takes the new mode at its next reload, or at the next
write to word 0 of the slot or member areas, which copies ``LANE_CTRL`` as
well. Every run configures a lane by writing ``LANE_CTRL`` and then its
slots in order, and slot 0 is used in every mode (the VC-4, the VC-3 of
TUG-3 0 or its first TU-12). So the slot 0 write always came next and
copied the mode, and no run could tell the two apart.

Check
-----

Run ``access`` now takes lane 1 from VC-4 to three VC-3s while it runs,
after its VC-4 group has been disabled (Specification, Testbench runs). The
bench disables slot 0 first, as the Interface asks (Configuration port),
switches its bus generator to three VC-3s at a frame start, writes
``LANE_CTRL`` and then enables slot 21 only. No write to word 0 follows, so
member 85 (lane 1, slot 21) can lock its MFI only if the ``LANE_CTRL``
write reached the lane. ``wait_locked`` allows 50 frames at the warm-up
lane clock.

Runs
----

Both from the bench at this change, built by Verilator as ``make sim``
builds it, once on the RTL and once on a copy of it with the fault (the
copy was kept outside the repository):

.. code-block:: text

   RTL          2661.067 us member 85 locked, last MFI 65
                BENCH PASS, run ends at 2,966 us (4.7 s of one core)
   with fault   3395.387 us ERROR member 85 never locks its MFI
                BENCH FAIL 1 errors

The new check runs from about 2,061 us to 2,661 us of the run's simulated
time. The run's other checks are unchanged and come before it (the pool
stall) or after it (the core reset in a read, 64 cases, all as before).
The bench's whole time and the mutant figures of both levels come from the
next sign-off runs.
