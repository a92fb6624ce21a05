CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit f8d2c74, with an empty
HOME and 8 threads, took 24 minutes: 11 steps passed and one failed as a
listed miss, so the run passed. The lock check is not applicable in a clone
that has no locked limits beside it; it passes in the project's checkout.
The later commits change documents and the pending rows' wording only. Steps
and times::

  === sign-off: lock, design, bench, coverage, mutants: passed in 484 s
  === layout through global placement, with its checks: passed in 58 s
  === equivalence of the placed netlist with the RTL: passed in 189 s
  === sign-off before routing: passed in 388 s
  === floorplan and scan targets: passed in 2 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 9 s
  === layout to the GDS: passed in 174 s
  === scan shift through every chain, and its bad inputs: passed in 12 s
  === own layout checks on the routed layout, and their bad inputs: passed in 99 s
  === clock trees at both corners: FAILED in 7 s, a listed miss (clock_report)
  === the clock report's bad input: passed in 4 s
  11 passed, 1 listed misses, 0 failed

The listed miss is the clock report's port register u_lookup.in_valid_q,
31.2 ps from the clk_core mean on the routed layout against 30 ps; its row
in signoff/pending gives the cause. The flow to the GDS runs in CI from a
clean build (174 s), so the layout checks, the scan shift and the clock
report judge the layout that the committed scripts make. The earlier record
of this file, for commit d5481f5, had five steps and the general mutant draw
as a listed miss; that draw now passes.
