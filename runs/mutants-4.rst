mutants-4: the partition's mutants with a reserve check on the time stamps
=========================================================================

``signoff run signoff/ddc_lane.toml --only mutants`` at commit e9116f4
(RTL of ea5ddd9, bench with a new check in run ``errors``), on three
cores. It took 5,034 s. The draw is the same as in mutants-3.

============== ========= ========= ====================
Draw           mutants-3 mutants-4 Bar
============== ========= ========= ====================
all modules    25 / 30   26 / 30   26 (85%), met
control logic  19 / 20   19 / 20   14, met
============== ========= ========= ====================

New check
---------

Survivor 9 of mutants-3 is bit 5 of the lane's time stamp stuck at 1. It
was caught once only from random initial values. Run ``errors`` now
configures lane 0 first, so that its member paces the MFI step, and
starts lane 1 nine bytes (three time-base steps) ahead of lane 0 and lane 2
twenty frames ahead of lane 3. By the admission rule of the specification
lane 1 then stays in its home ring and lane 2 is paged, so
``FREE_PAGES[15:8]`` must read one reserved page on nine reads 200 us
apart, over three counting windows. The reads fall while group 5 waits for
lane 3, so the run is only about 4 us of simulated time longer.

A hand-made copy of the RTL with the mutant fails it from zero, all-ones
and random initial values:

.. code-block:: text

   1980.070 us ERROR reserve 2 on read 2 with lane 1 3 steps ahead of lane 0, expected 1
   BENCH FAIL 6 errors

With all four lanes shifted together by 0 to 180 bytes (60 time-base
steps of phase) the mutant read 2 on at least two reads at every shift,
and the unchanged RTL read 1 on every read. Lane 1 started at 400 bytes
before this change, which paged it as well; now only group 5 can empty the
pool in this run, and the run's exhaustion checks still pass.

Survivors
---------

Mutants 2, 16, 26 and 31 (all modules) and 91 (control) survive, for the
reasons given in mutants-3. The unchanged bench passes every run with no
mutant on.
