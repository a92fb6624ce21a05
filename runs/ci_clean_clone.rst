CI run on a clean clone
=======================

Commit 906e5da
--------------

The test command (.ci/run) on a clean clone of commit 906e5da (the clock
cells' rail stacks, the stated-power drop estimate that fails above 3%, and
the records of run so12), with HOME set to a folder that does not exist and
8 threads, took 13 minutes 55 seconds and ended "15 passed, 0 listed misses,
0 failed". Nothing else ran beside it. Steps and times::

  === synthesis: passed in 14 s
  === layout through global placement, with its checks: passed in 49 s
  === equivalence of the placed netlist with the RTL: passed in 282 s
  === sign-off before routing: passed in 340 s
  === floorplan and scan targets, and their bad inputs: passed in 4 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 553 s
  === revision 2: lock, design and bench on the patched copy: passed in 26 s
  === speed grade: lock and design: passed in 7 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 8 s
  === unit bench of the free-node manager, and its bad inputs: passed in 17 s
  === unit benches of the updater, short runs, and the bad inputs of its checks: passed in 169 s
  === whole-block bench: the root separator shrink case and its bad input: passed in 39 s
  15 passed, 0 listed misses, 0 failed

CI stops at global placement, so the clock cells' stacks, which are laid at
the start of the global route, and the stated-power estimate run only in
``make signoff`` (run so12). The later commits change records only.

Commit f4b5fa9
--------------

The test command (.ci/run) on a clean clone of commit f4b5fa9 (the benches'
root separator shrink case, ``make bench-cases`` as a step of its own, and
the records of run so11), with HOME set to a folder that does not exist and
8 threads, took 18 minutes 29 seconds and ended "15 passed, 0 listed misses,
0 failed". Nothing else ran beside it. Steps and times, each lane printed
when it ended::

  === synthesis: passed in 18 s
  === layout through global placement, with its checks: passed in 67 s
  === equivalence of the placed netlist with the RTL: passed in 433 s
  === sign-off before routing: passed in 517 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 683 s
  === revision 2: lock, design and bench on the patched copy: passed in 38 s
  === speed grade: lock and design: passed in 11 s
  === four-state simulation after reset, and its bad inputs: passed in 4 s
  === power-up reset from a random start, and its bad inputs: passed in 14 s
  === unit bench of the free-node manager, and its bad inputs: passed in 27 s
  === unit benches of the updater, short runs, and the bad inputs of its checks: passed in 256 s
  === whole-block bench: the root separator shrink case and its bad input: passed in 58 s
  15 passed, 0 listed misses, 0 failed

The later commits change records only.

Commit fc23991
--------------

The test command (.ci/run) on a clean clone of commit fc23991 (the sources of
e34ebdc with the updater bench's edit-pass check, make unit-updater-cases in
the updater step, and runs/signoff.csv of run so10), with HOME set to a
folder that does not exist and 8 threads, took 11 minutes 26 seconds and
ended "14 passed, 0 listed misses, 0 failed". ``make sg-handoff-cases`` ran
beside it in the working tree. Steps and times, each lane printed when it
ended::

  === synthesis: passed in 12 s
  === layout through global placement, with its checks: passed in 46 s
  === equivalence of the placed netlist with the RTL: passed in 302 s
  === sign-off before routing: passed in 316 s
  === floorplan and scan targets, and their bad inputs: passed in 5 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 494 s
  === revision 2: lock, design and bench on the patched copy: passed in 29 s
  === speed grade: lock and design: passed in 7 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 9 s
  === unit bench of the free-node manager, and its bad inputs: passed in 18 s
  === unit benches of the updater, short runs, and the edit-pass check's bad inputs: passed in 115 s
  14 passed, 0 listed misses, 0 failed

The later commits change documents and records only.

Commit 9dd18ed
--------------

The test command (.ci/run) on a clean clone of commit 9dd18ed (the mended
delete walks, the workload run's streams of inserts and deletes alone, the
speed grade's routed step, and the records of rv2 and sg3), with a fresh HOME
and 8 threads, took 15 minutes 25 seconds and ended "14 passed, 0 listed
misses, 0 failed". The drop estimates and scan shift drop of rl5 (OpenROAD at
3 to 8 threads) and its hand-off cases ran beside it in another clone, after
rl5's whole sign-off had ended. Steps and times, each lane printed when it
ended::

  === synthesis: passed in 16 s
  === layout through global placement, with its checks: passed in 57 s
  === equivalence of the placed netlist with the RTL: passed in 366 s
  === sign-off before routing: passed in 479 s
  === floorplan and scan targets, and their bad inputs: passed in 7 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 595 s
  === revision 2: lock, design and bench on the patched copy: passed in 41 s
  === speed grade: lock and design: passed in 10 s
  === four-state simulation after reset, and its bad inputs: passed in 4 s
  === power-up reset from a random start, and its bad inputs: passed in 13 s
  === unit bench of the free-node manager, and its bad inputs: passed in 29 s
  === unit benches of the updater, short runs: passed in 90 s
  14 passed, 0 listed misses, 0 failed

The later commits change documents, records, runs/signoff.csv and
signoff/pending only.

Commit 8d85d62
--------------

The test command (.ci/run) on a clean clone of commit 8d85d62 (the four RTL
mends, revision 2 laid out from its RTL, the updater's unit benches added to
CI and the threshold swaps' pin-shape step removed with the ECO stages), with
an empty HOME and 8 threads, took 14 minutes 27 seconds and ended "14 passed,
0 listed misses, 0 failed". The drop estimates of sg2 (``make sg-ir-stated``
and two ``sg-shift-ir`` runs, OpenROAD at 3 to 8 threads) ran beside it in
another clone, with no whole sign-off running. Steps and times, each lane
printed when it ended::

  === synthesis: passed in 17 s
  === layout through global placement, with its checks: passed in 57 s
  === equivalence of the placed netlist with the RTL: passed in 359 s
  === sign-off before routing: passed in 428 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 575 s
  === revision 2: lock, design and bench on the patched copy: passed in 37 s
  === speed grade: lock and design: passed in 11 s
  === four-state simulation after reset, and its bad inputs: passed in 4 s
  === power-up reset from a random start, and its bad inputs: passed in 12 s
  === unit bench of the free-node manager, and its bad inputs: passed in 25 s
  === unit benches of the updater, short runs: passed in 92 s
  14 passed, 0 listed misses, 0 failed

The later commits change documents, records and signoff/pending only.

Commit 5fdb6f8
--------------

The test command (.ci/run) on a clean clone of commit 5fdb6f8 (release 1.4's
record; the speed grade's step now makes its own design description), with
an empty HOME and 8 threads and nothing else running, took 11 minutes 10
seconds and ended "14 passed, 0 listed misses, 0 failed". Steps and times,
each lane printed when it ended::

  === synthesis: passed in 14 s
  === layout through global placement, with its checks: passed in 48 s
  === equivalence of the placed netlist with the RTL: passed in 288 s
  === sign-off before routing: passed in 316 s
  === floorplan and scan targets, and their bad inputs: passed in 4 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 492 s
  === revision 2: lock, design and bench on the patched copy: passed in 24 s
  === speed grade: lock and design: passed in 7 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 9 s
  === unit bench of the free-node manager, and its bad inputs: passed in 18 s
  === threshold masters' pin shapes in the kit's LEFs, and their bad inputs: passed in 0 s
  14 passed, 0 listed misses, 0 failed

The later commits change records only.

Commit 25e6aa9
--------------

The test command (.ci/run) on a clean clone of commit 25e6aa9, which adds
the speed grade's lock and design step, with an empty HOME and 8 threads,
took 13 minutes 18 seconds and ended "14 passed, 0 listed misses, 0 failed".
make signoff of commit 8155499 ran beside it in another clone, building ec1
and pr1 (the sign-off's parasitics of ec1 among them), with no whole
sign-off running. Steps and times, each lane printed when it ended::

  === synthesis: passed in 17 s
  === layout through global placement, with its checks: passed in 55 s
  === equivalence of the placed netlist with the RTL: passed in 353 s
  === sign-off before routing: passed in 367 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 539 s
  === revision 2: lock, design and bench on the patched copy: passed in 28 s
  === speed grade: lock and design: passed in 7 s
  === four-state simulation after reset, and its bad inputs: passed in 3 s
  === power-up reset from a random start, and its bad inputs: passed in 10 s
  === unit bench of the free-node manager, and its bad inputs: passed in 20 s
  === threshold masters' pin shapes in the kit's LEFs, and their bad inputs: passed in 1 s
  14 passed, 0 listed misses, 0 failed

Commit b148ae4
--------------

The test command (.ci/run) on a clean clone of commit b148ae4 (release 1.3's
records, with layout pr1's stage and checks), with an empty HOME and 8
threads and nothing else running, took 12 minutes 13 seconds and ended "13
passed, 0 listed misses, 0 failed". Steps and times, each lane printed when
it ended::

  === synthesis: passed in 16 s
  === layout through global placement, with its checks: passed in 52 s
  === equivalence of the placed netlist with the RTL: passed in 301 s
  === sign-off before routing: passed in 359 s
  === floorplan and scan targets, and their bad inputs: passed in 5 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 508 s
  === revision 2: lock, design and bench on the patched copy: passed in 29 s
  === four-state simulation after reset, and its bad inputs: passed in 3 s
  === power-up reset from a random start, and its bad inputs: passed in 10 s
  === unit bench of the free-node manager, and its bad inputs: passed in 22 s
  === threshold masters' pin shapes in the kit's LEFs, and their bad inputs: passed in 1 s
  13 passed, 0 listed misses, 0 failed

The later commits change documents only.

Commit 0c4f33a
--------------

The test command (.ci/run) on a clean clone of commit 0c4f33a, which adds the
step for the pin-shape comparison of the kit's threshold libraries, with an
empty HOME and 8 threads, took 18 minutes 52 seconds and ended "13 passed, 0
listed misses, 0 failed". The ECO stage of layout pr1 ran beside it for part
of that time. Steps and times, each lane printed when it ended::

  === synthesis: passed in 21 s
  === layout through global placement, with its checks: passed in 80 s
  === equivalence of the placed netlist with the RTL: passed in 477 s
  === sign-off before routing: passed in 548 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 667 s
  === revision 2: lock, design and bench on the patched copy: passed in 46 s
  === four-state simulation after reset, and its bad inputs: passed in 4 s
  === power-up reset from a random start, and its bad inputs: passed in 15 s
  === unit bench of the free-node manager, and its bad inputs: passed in 28 s
  === threshold masters' pin shapes in the kit's LEFs, and their bad inputs: passed in 1 s
  13 passed, 0 listed misses, 0 failed

Later commits change the layout pr1's stage and its records; CI's steps are
those of 0c4f33a.

Commit d33167f: a full disk
---------------------------

The test command on a clean clone of commit d33167f ended with exit 1 after
78 s. Its log stops part-way through the floorplan stage, in the middle of a
line that reads the cell libraries, with no error message. The same command
on another clean clone of d33167f stopped at the same line: the disk of the
machine was full, taken up by the build folders of earlier layout and sign-off
runs kept under /var/cache (3.4 GB free after two of them were removed). With
those folders removed (61 GB free) the same command on a clean clone of
d33167f, empty HOME, 8 threads, took 15 minutes 18 seconds and ended "12
passed, 0 listed misses, 0 failed"; its build folder held 1.7 GB at the end.
The test command now checks for at least 10 GB of free disk space before it
starts and stops with that message otherwise (``CI_MIN_FREE_GB`` sets another
figure); it was seen to stop on 1,000 GB and on a figure that is not a
number. On a clean clone of commit 6b9fe23, which adds that check, with an
empty HOME and 8 threads and 61 GB free, the test command took 17 minutes 43
seconds and ended "12 passed, 0 listed misses, 0 failed".

Commit 0be7968
--------------

The test command (.ci/run) on a clean clone of commit 0be7968, with an empty
HOME and 8 threads and nothing else running, took 14 minutes 15 seconds and
ended "12 passed, 0 listed misses, 0 failed". The bench lane now ends with the
unit bench of the free-node manager and its two bad inputs. The lock check is
not applicable in a clone that has no locked limits beside it; it passes in
the project's checkout. The later commits change records and documents. Steps
and times::

  === synthesis: passed in 15 s
  === layout through global placement, with its checks: passed in 59 s
  === equivalence of the placed netlist with the RTL: passed in 356 s
  === sign-off before routing: passed in 419 s
  === floorplan and scan targets, and their bad inputs: passed in 6 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 530 s
  === revision 2: lock, design and bench on the patched copy: passed in 36 s
  === four-state simulation after reset, and its bad inputs: passed in 3 s
  === power-up reset from a random start, and its bad inputs: passed in 13 s
  === unit bench of the free-node manager, and its bad inputs: passed in 28 s
  12 passed, 0 listed misses, 0 failed

Commit b775852
--------------

The test command (.ci/run) on a clean clone of commit b775852, with an empty
HOME and 8 threads, took 13 minutes 40 seconds: all 11 steps passed, with no
listed miss. CI now runs synthesis, then two lanes side by side: the
bench lane (sign-off of the lock, design, bench, coverage and mutants;
revision 2's lock, design and bench on its patched copy; the four-state and
random-start simulations) and the layout lane (the flow through global
placement with its checks, equivalence, the early sign-off, the floorplan and
scan target check). The steps on the routed layout moved to ``make signoff``.
The whole sign-off of both revisions ran beside it on the same machine, so the
times are those of a shared machine. The lock check is not applicable in a
clone that has no locked limits beside it; it passes in the project's
checkout. The later commits change records and documents. Steps and times,
each lane printed when it ended::

  === synthesis: passed in 15 s
  === layout through global placement, with its checks: passed in 61 s
  === equivalence of the placed netlist with the RTL: passed in 368 s
  === sign-off before routing: passed in 372 s
  === floorplan and scan targets, and their bad inputs: passed in 4 s
  === sign-off: lock, design, bench, coverage, mutants: passed in 563 s
  === revision 2: lock, design and bench on the patched copy: passed in 30 s
  === four-state simulation after reset, and its bad inputs: passed in 2 s
  === power-up reset from a random start, and its bad inputs: passed in 10 s
  11 passed, 0 listed misses, 0 failed

The previous record, for commit eb979db, passed 13 of 13 steps in 42 minutes
with the routed steps inside CI: the flow to the GDS rebuilt rl3's global
and detailed route exactly (the flow's database hashes 82426a57 and
c32526f4), and the scan shift, own layout checks, clock report and hand-off
views passed on it.

The record before this one, for commit 58f4f73 and the layout rl3, passed 13
of 13 steps in 41 minutes on 8 threads, the one before it, for commit 683a822
and the layout rl2, passed 13 of 13 steps in 50 minutes on 8 threads, and the
one for commit d0b191f and the layout rl1, passed 13 of 13 steps in 45 minutes
on 4 threads. The one before that, for commit f8d2c74, had 12 steps and passed
with one listed miss, the clock report's port register at 31.2 ps.
