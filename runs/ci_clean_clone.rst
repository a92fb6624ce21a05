CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit 683a822, which builds
the layout of run rl2, with an empty HOME and 8 threads (the shift drop of
rl2 ran beside it on three other cores), took 50 minutes: all 13 steps
passed, with no listed miss. The lock check is not applicable in a clone that
has no locked limits beside it; it passes in the project's checkout. The
later commits change records, documents and the pending rows only. Steps and
times::

  === sign-off: lock, design, bench, coverage, mutants: passed in 653 s
  === layout through global placement, with its checks: passed in 96 s
  === equivalence of the placed netlist with the RTL: passed in 445 s
  === sign-off before routing: passed in 583 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === four-state simulation after reset, and its bad inputs: passed in 3 s
  === power-up reset from a random start, and its bad inputs: passed in 13 s
  === layout to the GDS: passed in 229 s
  === scan shift through every chain, and its bad inputs: passed in 18 s
  === own layout checks on the routed layout, and their bad inputs: passed in 133 s
  === clock trees at both corners: passed in 11 s
  === the clock report's bad input: passed in 4 s
  === hand-off views, their check and its bad inputs: passed in 826 s
  13 passed, 0 listed misses, 0 failed

The floorplan step now runs the check's mutation cases too (5 of 5 caught in
each). The flow to the GDS gave the same global route as rl2 (298 edges in
its last pass) and no router violation, so the layout checks (M6 share 19.4%,
M7 19.0%, SLVT 17.4%), the scan shift, the clock report (worst port register
7.4 ps from the mean at SS, 6.1 ps at FF) and the hand-off views (model
margin less the block's -0.57 to +0.25 ps over 222 ports) judge rl2's layout.
The equivalence step runs the proof on two threads, on which the RTL with the
macro clock gates decides.

The record before this one, for commit d0b191f and the layout rl1, passed 13
of 13 steps in 45 minutes on 4 threads. The one before that, for commit
f8d2c74, had 12 steps and passed with one listed miss, the clock report's
port register at 31.2 ps.
