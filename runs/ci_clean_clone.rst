CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit d0b191f, with an empty
HOME and 4 threads (the release's whole sign-off ran beside it), took 45
minutes: all 13 steps passed, with no listed miss. The lock check is not
applicable in a clone that has no locked limits beside it; it passes in the
project's checkout. The later commits change records, documents and the
pending rows' wording only. Steps and times::

  === sign-off: lock, design, bench, coverage, mutants: passed in 774 s
  === layout through global placement, with its checks: passed in 87 s
  === equivalence of the placed netlist with the RTL: passed in 261 s
  === sign-off before routing: passed in 494 s
  === floorplan and scan targets: passed in 2 s
  === four-state simulation after reset, and its bad inputs: passed in 3 s
  === power-up reset from a random start, and its bad inputs: passed in 11 s
  === layout to the GDS: passed in 259 s
  === scan shift through every chain, and its bad inputs: passed in 11 s
  === own layout checks on the routed layout, and their bad inputs: passed in 103 s
  === clock trees at both corners: passed in 9 s
  === the clock report's bad input: passed in 4 s
  === hand-off views, their check and its bad inputs: passed in 669 s
  13 passed, 0 listed misses, 0 failed

The equivalence step runs the proof on two threads, on which the RTL with the
macro clock gates decides; on four it ends without an answer. The flow to the
GDS runs from a clean build, so the layout checks, the scan shift, the clock
report and the hand-off views judge the layout that the committed scripts
make, with the frozen outline.

The earlier record of this file, for commit f8d2c74, had 12 steps and passed
with one listed miss, the clock report's port register at 31.2 ps.
