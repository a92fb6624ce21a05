CI run on a clean clone
=======================

The test command (.ci/run) on a clean clone of commit d5481f5, with an empty
HOME and 8 threads, took 18 minutes and passed every step. The lock check is
not applicable in a clone that has no locked limits beside it. Excerpt::

  === sign-off: lock, design, bench, coverage, mutants
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 19 s
  PASS  coverage     3 of 3 items passed, 23 s
  OPEN  mutants      1 of 2 items passed, 484 s
  SIGNOFF PARTIAL lpm_slice (not signed off): 3 passed; open: mutants; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
  === sign-off: lock, design, bench, coverage, mutants: passed in 486 s
  === layout through global placement, with its checks
  === layout through global placement, with its checks: passed in 56 s
  === equivalence of the placed netlist with the RTL
  === equivalence of the placed netlist with the RTL: passed in 162 s
  === sign-off before routing
  PASS  placement    2 of 2 items passed, 14 s
  PASS  constrained  19 of 19 items passed, 340 s
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  sdc          23 of 23 items passed, 340 s
  SIGNOFF PARTIAL lpm_slice (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
  === sign-off before routing: passed in 340 s
  === floorplan and scan targets
  === floorplan and scan targets: passed in 2 s
  5 passed, 0 listed misses, 0 failed

The general mutant draw is a listed miss (24 of 30 caught against 26); its
row in signoff/pending gives the survivors and their reasons.
