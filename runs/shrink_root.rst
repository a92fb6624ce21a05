Root separator shrink case
==========================

A delete that makes a root separator redundant replaces it by the first key
of the leaf to its right (specification, Endpoint redundancy). The leaf and
its level-1 node lose their first span, and each is hoisted as a split hoists
(specification, Range changes, Shrink): the longest route held by the node's
children that covers the node's new range goes into the node's root child
entry, and every child whose route covers that range inherits. The updater
does the level-1 part in S_SHRINK_L1_HOIST, a loop over the node's children.

A one-line change of that loop's end test (rtl/lpm_updater.sv,
``loop_index == b1_count`` turned into ``!=``, so that only child 0 is
searched) passed every test of CI on commit a58f522. This record gives the
test that was missing, and the sign-off of the three layouts with it. No RTL,
constraint or layout changed.

Why no test saw it
------------------

The change matters only when a child other than the first holds a route that
covers the node's new range. Such a route starts at the new root key, the
leaf's old first key, and covers the whole node to its right. The random runs
of the updater's unit bench replace 22 to 33 root separators in 800
operations (seeds 1 to 4, with the highest-entry rule checked after every
update), and none in front of such a node; the whole-block bench had no case
of it either. With the change, the node's children keep the route
explicitly. Lookups stay right while the route is installed, but a delete of
that route stops at the node's root child, which lies inside it
(specification, Delete), so the children keep answering with its next hop.

Case
----

Commit 72cbb34 adds the same sequence to both benches. From a fresh tree
over the whole address space: 15 /24 routes 10.129.0.0 to 10.143.0.0 in
descending order, 10.128.0.0/9, 10.127.0.0/16 and six /24 routes 10.16.0.0
to 10.21.0.0 in descending order. This leaves two root keys, 10.127.0.0 (the
/16's lo) and 10.136.0.0, and the level-1 node between them has four leaves,
the last three of which lie inside the /9 and hold it. The /16 is then
deleted, which makes 10.128.0.0 the root key, so that the node lies inside
the /9; then the /9 is deleted. The shape rests on this RTL's split points.

* Whole-block bench, in the split_merge run after the short covering route
  case (and alone as +test=shrink_root): the root key count is checked after
  the inserts and after the /16's delete, lookups in each /16 of the node
  are checked against the reference after each delete, with a sweep, and the
  table is emptied to the initial tree.
* Updater unit bench, +test=shrink_root (in ``make unit-updater``): the root
  keys themselves are checked (10.127.0.0 before, 10.128.0.0 after the
  /16's delete), then the highest-entry rule, the stored endpoints and
  lookups after each delete.

On a copy of the RTL with the change:

* ``make bench-cases`` (tests/cases/bench_shrink_root.sh) builds the
  whole-block bench from design.json's lists with Verilator and runs
  +test=shrink_root on the RTL, which passes, and on the copy, which fails::

    ERROR 14553070 ns [shrink_root] wrong result (or older than an earlier result): key 0a860100
    tag 1b33 accepted at cycle 14287 (v26 to v27), got hit 1 hop 240, expected one of: [v26 hit 1
    hop 240] [v27 hit 0 hop 0], floor v27

  The split_merge run fails the same way on the copy (first error at
  296,512,486 ns). On the RTL the twelve runs of the sign-off's bench passed
  in 20 s of CPU together, the split_merge run in 3.3 s; on revision 2's
  patched copy they passed too.
* ``make unit-updater-cases`` (tests/unit/updater/cases.sh, shrink_root_one)
  requires the updater bench to fail on the copy::

    RULE shrink_root /16 deleted: level-1 node 0 child 1 holds 490f0 covering its root child 1

  followed by wrong lookups after the /9's delete.

Both targets run in CI and in ``make signoff``.

Sign-off
--------

Run so11: the three layouts were made from an empty build folder on commit
72cbb34 (``make final``, ``make rt-final`` and ``make sg-final`` at 8
threads), whose RTL, constraints and flow are those of commit e34ebdc. Their
routed databases came out bit for bit as rl6, rv3 and sg4 of runs so9 and
so10 (sha256 of 5_2_route.odb: ea77735c, c98af855, 76458f13). ``make signoff
SIGNOFF_ARGS=--record`` then ran on commit e45b27c: the unit benches and
their bad inputs, ``bench-cases``, the project's own checks on each routed
layout, the three whole sign-offs and the drop estimates
(runs/signoff_so11.rst). runs/signoff.csv came out unchanged.

==============================  ================  ================  ================
Figure                          rv3               sg4               rl6
==============================  ================  ================  ================
verdict                         OPEN, 27 passed   OPEN, 27 passed   OPEN, 27 passed
open                            ir (tool row)     ir (design row)   ir (design row)
setup at SS (ps)                +43.8             +21.8 (0.909 ns)  +47.2
hold (ps)                       +7.6              +11.6             +4.8
power (mW)                      48.946            54.417            48.582
drop VDD / VSS                  3.838% / 4.182%   4.0591% / 4.586%  3.848% / 4.1759%
stated power alone              2.61% / 2.83%     2.84% / 3.04%     2.62% / 3.02%
scan shift drop                 2.61% / 2.98%     2.74% / 3.22%     2.60% / 2.98%
bench                           16 of 16          16 of 16          16 of 16
gate-level runs                 24 of 24          24 of 24          24 of 24
coverage, lines                 2,038 of 2,092    2,043 of 2,092    2,034 of 2,088
coverage, branches              961 of 989        963 of 989        959 of 987
mutants, general / control      26/30, 18/20      26/30, 18/20      26/30, 17/20
==============================  ================  ================  ================

Every figure is that of so10 except sg4's coverage, 2,041 lines and 962
branches there: the ifs at lines 1165 and 2119 of revision 2's copy of
rtl/lpm_updater.sv, in a delete's holder search under a covering route, were
reached this time. Which run reached them on the speed grade, whose clock
changes the bench's timing, was not traced. The draws left the survivors of
so10 (verification plan, Survivors): the change above is not among the
drawn mutants, and the new case catches none that the other runs miss.

``make signoff`` ended with an error at its last step, the speed grade's scan
shift drop (3.22% on VSS, over 3%), which signoff/pending lists as
sg_shift_ir; every step before it passed.

Left open
---------

* The whole-block case sees the tree's shape only through the root key
  count; if the split points changed, it would still pass but might test no
  root shrink. The updater bench's shrink_root run checks the root keys
  themselves and fails then.
* The case covers a root separator replaced on a delete's lo, with no
  covering route. The same hoist after a replacement on hi1, or under a
  covering route, has no case of its own.
* The drop rows of all three layouts stay open as before (signoff/pending).
