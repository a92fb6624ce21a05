Deletes of routes that hold other routes
========================================

Requirement 4 asks for one insert or delete per 200 clk_core cycles,
sustained alongside the lookups. After the held-leaf mend
(runs/delete_throughput.rst) deletes of hosts and of random /24 routes took
about 140 cycles each, but a delete of a route that holds other routes took
272 to 303. Such streams come when one peer withdraws its aggregates while
others still announce the longer routes inside them. Revision 1, revision 2
and the speed grade share the updater, so all three layouts were made again:
rl6, rv3 and sg4.

Cause
-----

A delete edited lo's path and then hi1's path, each in a walk from the root,
and then took lo and hi1 again in removal walks. A removal walk started at the
held leaf only when its endpoint lay in the leaf of the last walk. The edit
passes end at hi1's leaf and the removal took lo first, so for a route whose
lo and hi1 lie in different leaves neither removal walk could start there.
Each made the root search, a level-1 read and a leaf read again, and each read
waited for an update slot. Counting the updater's states in the simulator
over the /20 stream below (seed 1, a scratch copy of the RTL with counters,
not kept) gave 262.5 busy cycles per delete from S_POP to S_FINISH: 112 in
the edit passes, 10 in the search of the root children inside the route and
141 in the removal phase. None of the 100 removal walks started at the held
leaf.

Mend
----

rtl/lpm_updater.sv, commits be479fe and e34ebdc (specification, Reserve and
refusal):

* A delete now edits lo's path, then the root children inside the route, and
  hi1's path last. An endpoint whose right span lies in the leaf its own pass
  has read is tested in that pass once the holders on the path have
  inherited, since the spans on both sides then show their final routes. This
  takes leaf keys, and a lo that separates two leaves under one level-1 node,
  for which lo's pass reads the leaf to its right even when it lies inside
  the route, and the sibling leaf for the left side. hi1's pass is the last
  edit and may merge and share. lo's pass rules out a level-1 merge, and a
  leaf share that could move spans still holding the route off hi1's path.
* Every other endpoint, a root separator or a lo left over, takes a removal
  walk afterwards, hi1 first while its pass's path is still held. lo's walk
  starts at the root child that lo's pass found unless a level-1 split or
  merge has moved the root's children.
* The held path covers the root child and the level-1 node as well as the
  leaf. A removal walk, and a delete's pass for hi1, starts at the deepest
  held node that contains its address. A separator that bounds the held leaf
  on the right takes its left side from that leaf, and a root key that bounds
  the held root child starts at the next child. Leaf merges and splits end
  only the leaf's hold.
* A delete's search of the root children starts at lo's root child, and its
  leaf and level-1 loops visit only the entries from lo to hi1.

be479fe held the first and third items without the level-1 separator test,
the hi1-first order and the walks that start at a root child. A scratch probe
of it (a copy of the bench with streams of its own, not kept) found bursts of
deletes above the limit: 25 /16 routes holding 16 hosts each, deleted in
ascending order after a random fill, took 216 cycles per delete by the bench's
measure and 211.6 to the last completion (seed 3). After that fill most of
their endpoints were level-1 or root separators and took removal walks from
the root. e34ebdc adds the rest.

Counting the updater's states over the /20 stream on be479fe gave 150 busy
cycles per delete. Of the 100 endpoints, 68 were tested in their own edit
pass, 28 took a removal walk from the held level-1 node and 4 a walk from the
root, and 30 of the 50 passes for hi1 started at lo's held level-1 node.

No node need, reserve or refusal limit changes. In the updater's unit bench on
e34ebdc (10 runs of 800 operations, two of them with 55 % deletes, churn of
20 rounds of 60 hosts, cover of 40 hosts and a slice run of 800 operations,
each with the rule and stored-key checks after every update) every run passed
and no delete took more than 3 level-1 nodes and 3 leaves.

Case
----

The workload run gained three streams of covering routes in commit cde430e
(verification plan, Sustained workload), each from the initial tree with a
lookup taken in every cycle that lkp_ready allows: 50 random /20 routes
holding 4 hosts each, 40 /24 routes in one /16 holding 5 hosts each, and 100
/16 routes holding a /24 each. The covering routes are deleted in random
order with the queue kept non-empty, the rest untimed, and the table must end
as the initial tree. The worst stream joins update_interval_delete, held to
200.

Workload run, mean clk_core cycles per update with seed 1, and in brackets
the range over seeds 1 to 4 (seeds 2 to 4 run by hand):

======================================  ================  ================  ================
Stream                                  5f32dd3           be479fe           e34ebdc
======================================  ================  ================  ================
50 /20 holding 4 hosts each, deleted    277 (272 to 277)  166 (156 to 166)  156 (156 to 161)
40 /24 holding 5 hosts each, deleted    279 (267 to 279)  165 (159 to 165)  153 (153 to 159)
100 /16 holding a /24 each, deleted     204 (192 to 208)  136 (134 to 136)  131 (131 to 136)
300 random /32 deleted                  143               116 (115 to 116)  116 (115 to 120)
300 random /24 deleted                  139               113 (112 to 116)  117 (116 to 120)
200 /32 deleted ascending from host 6   173               132 (132)         131 (131)
inserts alone (both streams)            91                91 (91)           91 (91)
mixed stream (update_interval_mix)      141               123 (123 to 132)  124 (124 to 140)
update_interval (limit 200)             279, fails        166               156 (156 to 161)
======================================  ================  ================  ================

On 5f32dd3 the run ends ``ERROR ... [workload] update_interval_delete 279
above 200`` and BENCH FAIL, every other check passing. On be479fe and
e34ebdc it passes.
The lookup figures stay at 7 and 8 lookups in any 8 cycles and a latency of
7. The other eleven runs of the bench pass on both, and scan_update, which is
outside the sign-off's bench, fails as listed in the verification plan.

The probe's worst streams, over seeds 1 to 12, as the bench measures them
(first word taken to the UPDATES_DONE read that counts the last) and to the
last completion. A burst of 22 to 30 deletes reads up to 11 cycles per delete
high by the first measure, because the counter is read about every 240
cycles.

==========================================  ===================  ===================
Stream (deleted in ascending order)         be479fe, worst       e34ebdc, worst
==========================================  ===================  ===================
25 /16 holding 16 hosts each                216 / 211.6          196 / 189.4
30 /20 holding 14 hosts each, cover /0      220 / 210.6          196 / 191.6
30 /12 holding 14 hosts each                212 / 208.9          188 / 185.0
22 /16 holding 18 hosts each, cover /12     212 / 208.2          201 / 192.7
40 /16 holding 10 hosts each                201 / 196.3          183 / 181.6
==========================================  ===================  ===================

On e34ebdc the means over the twelve seeds are 170 to 179 cycles to the last
completion (185 to 190 on be479fe). The 201 of the fourth stream is seed 2,
whose last completion came 8 cycles per delete before the counter read that
saw it (192.7).

Layouts
-------

The mend changes the updater's edit and removal passes throughout, so an ECO
on the routed databases would have rebuilt most of the updater; the three
layouts were laid out anew from the sources of e34ebdc with rl5's floorplan,
grid, feeds and settings, at 8 threads: rl6 (revision 1, ``make final``), rv3
(revision 2, ``make rt-final``) and sg4 (the speed grade, ``make
sg-final``). No constraint or flow file changed. Their routed databases are
rl6 ea77735c, rv3 c98af855 and sg4 76458f13 (sha256 of 5_2_route.odb), the
same in the working tree, in the clean clone of run so9 and in the working
tree of run so10, each laid out from an empty build folder. The detailed
route of each ended with no violation.

=====================================  ===============  ===============  ===============
Figure (layout flow)                   rl6              rv3              sg4
=====================================  ===============  ===============  ===============
worst setup at SS, flow report (ps)    +30.5            +28.1            +10.5
design area after the flow (um2)       33,530           33,644           33,975
final utilization (layout checks)      55.05%           55.24%           55.79%
SLVT share (layout checks)             18.70%           18.72%           20.52%
                                       (23,842 of       (24,290 of       (27,482 of
                                       127,480)         129,772)         133,921)
global route, gcells over capacity     44               34               30
(congestion map, run so10)
tracks over, horizontal / vertical     46 / 0           36 / 0           33 / 1
peak tracks over in one gcell          3                3                5
=====================================  ===============  ===============  ===============

sg4's routed step found no setup path below 3 ps and moved no register; its
worst setup in the step's own report is 10.9 ps and its worst hold 12.0 ps.
The global route leaves more gcells over capacity than rl5's 26, rv2's 23 and
sg3's 17, in the logic west of the level-1 pair (runs/congestion_rl6.png,
congestion_rv3.png and congestion_sg4.png), and every detailed route
cleared them (signoff/pending, global_route_overflow).

Sign-off
--------

Run so10 ran the steps of ``make signoff`` one by one from an empty build
folder on the sources of e34ebdc (``make sg-checks``, the sign-off of sg4,
``sg-ir-stated``, ``sg-shift-ir``; ``make final``, the unit benches, rl6's
scan shift, layout checks, clock report and hand-off cases, the sign-off of
rl6, its stated-power drop estimate and scan shift drop; ``make rt-checks``,
the sign-off of rv3, ``rt-ir-stated``, ``rt-shift-ir``), each sign-off with
``--record``. Every own check on each layout passed but sg4's scan shift
drop, which is listed (sg_shift_ir). rv3's whole sign-off had run before in
run so9, on a clean clone of e34ebdc, and gave the same timing, drop, power,
coverage and bench figures; its mutant proofs decided only 91, and 96 and
99 survived, where so10 proved 96 equivalent and 113 survived.

==============================  ===============  ===============  ===============
Figure (whole sign-off)         rv3 (so10)       sg4 (so10)       rl6 (so10)
==============================  ===============  ===============  ===============
verdict                         OPEN, 27 passed  OPEN, 27 passed  OPEN, 27 passed
open                            ir, a tool item  ir, a design     ir, a design
                                                 miss             miss on VSS
setup, func, SS / TT / FF (ps)  +43.8 / +228.7   +21.8 / +170.4   +47.2 / +248.1
                                / +293.6         / +221.6         / +311.1
hold, worst at FF (ps)          +7.6             +11.6            +4.8
shift setup at SS (ps)          +184.5           +125.8           +193.9
port skew, clk_core (ps)        9.3 (SS)         8.8 (FF)         14.4 (SS)
drop VDD / VSS, views' power    3.84% / 4.18%    4.06% / 4.59%    3.85% / 4.18%
drop, stated power alone        2.61% / 2.83%    2.84% / 3.04%    2.62% / 3.02%
scan shift drop, views' power   2.61% / 2.98%    2.74% / 3.22%    2.60% / 2.98%
power at TT (mW)                48.946           54.417           48.582
cells synthesized / placed      108,594 /        107,790 /        107,222 /
                                129,772          133,921          127,480
coverage, lines / branches      97.42% / 97.17%  97.56% / 97.27%  97.41% / 97.16%
mutants, general / control      26 of 30 /       26 of 30 /       26 of 30 /
                                18 of 20         18 of 20         17 of 20
workload: interval, mix,        156, 124, 91,    156, 122, 91,    156, 124, 91,
inserts, latency                7                7                7
RTL check, points on random     3,637 of 45,864  3,664 of 45,864  3,709 of 45,864
runs
==============================  ===============  ===============  ===============

The speed grade's drop misses 3% on VSS with the stated power alone as well
(3.04%), as sg3's did (3.23%). rl6's stated-power estimate gives 3.02% on
VSS, at a node in the logic mid-way across the die, against rl5's 2.74%, so
revision 1's drop row is now a design miss as well (signoff/pending); its
cause was not traced. rl6's worst hold, +4.8 ps at FF from scan_in[3] into
u_lookup.a2_select_q[9], is the least of the three. The control draw of
revision 1 left a new survivor, 113 (leaf_loaded inverted), which in its own
run only slowed the updates (183 cycles per update against 156); the updater's unit bench gained a check that fails on that change
and on survivor 98 in their RTL copies (verification plan, Survivors, and
Unit benches of the updater).
