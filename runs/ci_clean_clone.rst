CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit eb979db, which carries
the drop-trial scripts and the general handling of macro channels and pin
sides, with an empty HOME and 8 threads, took 42 minutes: all 13 steps
passed, with no listed miss. The lock check is not applicable in a clone that
has no locked limits beside it; it passes in the project's checkout. The
later commits change records and documents. Steps and times::

  === sign-off: lock, design, bench, coverage, mutants: passed in 531 s
  === layout through global placement, with its checks: passed in 61 s
  === equivalence of the placed netlist with the RTL: passed in 305 s
  === sign-off before routing: passed in 453 s
  === floorplan and scan targets, and their bad inputs: passed in 7 s
  === four-state simulation after reset, and its bad inputs: passed in 4 s
  === power-up reset from a random start, and its bad inputs: passed in 14 s
  === layout to the GDS: passed in 189 s
  === scan shift through every chain, and its bad inputs: passed in 16 s
  === own layout checks on the routed layout, and their bad inputs: passed in 135 s
  === clock trees at both corners: passed in 9 s
  === the clock report's bad input: passed in 3 s
  === hand-off views, their check and its bad inputs: passed in 819 s
  13 passed, 0 listed misses, 0 failed

The flow to the GDS gave rl3's global and detailed route exactly (the
flow's database hashes 82426a57 and c32526f4, as on the clean clone of rl3's
sign-off), so the layout checks, the scan shift, the clock report and the
hand-off views judge rl3's layout as before.

The record before this one, for commit 58f4f73 and the layout rl3, passed 13
of 13 steps in 41 minutes on 8 threads, the one before it, for commit 683a822
and the layout rl2, passed 13 of 13 steps in 50 minutes on 8 threads, and the
one for commit d0b191f and the layout rl1, passed 13 of 13 steps in 45 minutes
on 4 threads. The one before that, for commit f8d2c74, had 12 steps and passed
with one listed miss, the clock report's port register at 31.2 ps.
