CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit 58f4f73, which builds
the layout of run rl3, with an empty HOME and 8 threads (the release bars of
rl3 ran beside it on eight more), took 41 minutes: all 13 steps passed, with
no listed miss. The lock check is not applicable in a clone that has no
locked limits beside it; it passes in the project's checkout and in rl3's
whole sign-off. The later commits change records, documents, the pending
rows and one comment of the grid script. Steps and times::

  === sign-off: lock, design, bench, coverage, mutants: passed in 605 s
  === layout through global placement, with its checks: passed in 79 s
  === equivalence of the placed netlist with the RTL: passed in 351 s
  === sign-off before routing: passed in 464 s
  === floorplan and scan targets, and their bad inputs: passed in 4 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 9 s
  === layout to the GDS: passed in 180 s
  === scan shift through every chain, and its bad inputs: passed in 12 s
  === own layout checks on the routed layout, and their bad inputs: passed in 103 s
  === clock trees at both corners: passed in 6 s
  === the clock report's bad input: passed in 3 s
  === hand-off views, their check and its bad inputs: passed in 670 s
  13 passed, 0 listed misses, 0 failed

The flow to the GDS gave rl3's global and detailed route exactly (the same
database hashes as the clean clone of rl3's sign-off), so the layout checks
(M6 19.5%, M7 19.5%, SLVT 14.7%), the scan shift (all eight chains), the
clock report (worst port register 9.5 ps from the mean at SS, 8.1 ps at FF)
and the hand-off views with their 23 bad inputs judge rl3's layout.

The record before this one, for commit 683a822 and the layout rl2, passed 13
of 13 steps in 50 minutes on 8 threads. The record before this one, for commit d0b191f and the layout rl1, passed 13
of 13 steps in 45 minutes on 4 threads. The one before that, for commit
f8d2c74, had 12 steps and passed with one listed miss, the clock report's
port register at 31.2 ps.
