Static IR drop
==============

The sign-off of run rt5 (runs/signoff_first.rst) gave 7.50% on VDD at the
east leaf macro and 8.33% on VSS at the queue macro, against the
specification's 3%. This record holds the calibration of the project's own
estimate, the five attempts made against the drop, and what each gained.

Calibration
-----------

``make ir-estimate IR_SIGNOFF=<sign-off folder>`` reads the sign-off's layout
(layout/final.odb) and its instance powers (power/instances.tsv), adds the
stated macro power, feeds each net at the points of signoff/power_sources.toml
and solves the grid, then sets every node beside the sign-off's own
ir/NET.voltage.csv. On rt5:

=======  ==========  ==============  =============================
Net      Sign-off    Own estimate    Node differences
=======  ==========  ==============  =============================
VDD      52.5 mV     52.5 mV         +0.0 to +0.0 mV, all nodes
VSS      58.3 mV     58.3 mV         +0.0 to +0.0 mV, all nodes
=======  ==========  ==============  =============================

The estimate runs in OpenROAD, whose solver the sign-off also uses, in
49 seconds for both nets. The layout program's own solver was tried first
and gave 78.0 mV on VDD and 85.2 mV on VSS on the same inputs: it spreads a
macro's current over pin metal that no via reaches (its warning PSM-9101), so
it puts the macros 20 to 27 mV too low while the cells agree within 1 mV.
The two still differ there, and the layout program's solver is not used.

Where the drop comes from
-------------------------

At the workload's 68.9 mW the macros drew 57.4 mW: each view charges
1.345 pJ on every clock edge, enabled or not (2.69 mW at 1 GHz), and the
stated power (2.0 mW, 0.5 mW for the queue) is added to it. The drop map of
rt5 showed the whole east two thirds of the block at 20 to 30 mV on VSS, the
quiet west at 15 mV, and the macros at 40 to 58 mV. VSS has 18 feed points
inside the core against VDD's 24, and its bands below y = 50 um and above
y = 150 um are fed from one side only, 48 um deep. The grid reached a macro
through the one or two tap straps of each net that cross it.

Attempts
--------

The grid experiments rebuilt the grid on the routed rt5 database (signal
wires removed, placement kept), so that the instance powers of the rt5
sign-off stay valid, and solved it with the calibrated estimate. "Gated"
takes the leaf macros' view power at 0.36 and the queue's at 0.10 of rt5's,
which is what the macro clock gates of attempt 3 were expected to give.

==  =========================================  =======  =======  =======  ==========================
#   Grid and power                             VDD      VSS      M6, M7   Outcome
==  =========================================  =======  =======  =======  ==========================
0   rt5 grid, rt5 power                        7.50%    8.33%    19.3,    sign-off rt5
                                                                 19.0
1   every M7 strap stacked to the macros'      6.90%    7.28%    27.8,    share over 20% on M6
    M4 stripes, rt5 power                                        19.0
1g  the same, gated                            5.86%    5.39%    27.8     share over 20%
2g  stacks on every fourth stripe row, rail    3.81%    4.46%    n/m
    stacks every 5 um, gated
2u  combs and short M7 straps at each feed,    3.72%    5.33%    31.3,    share over 20%, VSS 3 to
    VSS 3 of 5 M7 straps, stacks on every                        21.5     VDD 2 on a 26-track period
    second row, rt5 power                                                 hit reserved tracks
2c  the same, gated                            2.64%    2.83%    31.3,    as 2u
                                                                 21.5
2d  M6 straps every 40 rails, combs 20 um,     2.99%    3.27%    22.5,    share over 20%
    27-track period, gated                                       20.1
2f  M6 straps every 60 rails, combs 20 um,     n/m      n/m      n/m      router left 6,877
    six feed straps, gated RTL (flow)                                     violations
2l  the rt5 grid with macro stacks on every    n/m      n/m      n/m      router left 7,263
    fourth row, edge taps, feed straps and                                violations
    the VSS-heavy M7 period, gated RTL (flow)
3   rt5 grid, gated RTL                        below    below    19.3,    sign-off of the release
                                                                 19.0     layout
==  =========================================  =======  =======  =======  ==========================

n/m: not measured.

Attempt 1, the macros join the grid. An ``add_pdn_connect`` pass over the
finished grid stacks every M7 strap that crosses a macro down to the macro's
M4 stripes of its net. The macros fell by 10 to 20 mV, but the stacks' M5 and
M6 pads over the macros took the M6 share to 27.8%, and cells above the leaf
row (first rows at y = 86.4 um) stayed at 48 mV, fed through rails whose
nearest stack was up to 10 um away.

Attempt 2, copper where the current is. The macro stacks kept only every
second or fourth stripe row and left the pin keep-out free, rail stacks came
every 5 um and on a strap just outside each side of every macro, and each feed
got a comb of five M6 strips over the rails of its net (20 to 30 um long,
run to the core's side where no feed of the net lies beyond) and six to twelve
short M7 straps on the free tracks beside it. VSS took three of every five M7
straps. With the gated power this brought the estimate to 2.6 to 3.3%, the
first time under the limit on both rails, but never with both shares at or
under 20%: the combs and the stacks' pads cost 5 to 12 points of M6 share,
and the short M7 straps put M7 at 20.1%. Two flows on the gated RTL, one with
combs and one with only the macro stacks, edge taps, feed straps and the VSS
period, both ended with thousands of router violations (6,877 and 7,263)
against 0 on the rt5 grid, with the global route 4,168 to 4,968 edges over
against 2,645. The pads of the stacks over the leaf row close the M5 and M6
tracks that the leaf row's east-west nets need. The first trial on a 26-track
period also put straps on reserved tracks, because a period that is not a
multiple of 3 does not keep the chip's tracks free; the grid script now
refuses such a period. Attempt 2 did not land.

Attempt 3, power where the function allows it. The macro clocks are gated to
their accesses (specification, Macro clock gates; design review DR-17), with
a stage a2 that registers the leaf pointer. The release layout keeps the rt5
grid with this RTL.

The stacked level-1 pair
------------------------

Run rl2 moves the level-1 pair to the core's north-east corner for the
global route's congestion (runs/congestion.rst, DR-18), with the rt5 grid
unchanged. The pair draws 9.4 mW, the most of any macros, and now stands east
of the last VDD feed column (x = 275 um) beside the east leaf macro.

=======  ===================================  ===================================
Net      rl1                                  rl2
=======  ===================================  ===================================
VDD      5.50%, 38.5 mV at leaf b2_span       6.31%, 44.2 mV at leaf b2_span
VSS      6.30%, 44.1 mV beside level-1        5.81%, 40.7 mV at level-1 macro 1
         macro 1
=======  ===================================  ===================================

The worse rail is unchanged within 0.01 points, but it is now VDD. Two probes
on the routed layout, with the calibrated estimate, looked for a cheap cure.
The pair centred on the VDD feed column (cg8 of the congestion record) gave
5.90% on VDD and 6.40% on VSS, since the band north of the VSS feed row at
y = 150 um is fed from one side. Turning the 48 VSS M7 straps east of
x = 277 um into VDD straps, with the share unchanged, moved VDD only from
44.2 to 43.6 mV and raised VSS to 49.3 mV: the VDD drop at the east macros
comes from the M6 path east of the last feed column, not from the M7 straps
over them. A short M6 pad with a 12-cut V6 array at every feed crossing,
which lowered both rails by 4 to 5 mV in the estimate on rl1, left 181
M6 rectangle-only and spacing violations in a routed trial, since the pad and
its strap form a cross, and was dropped.

Attempt 4: feed offset, and copper where the current is
-------------------------------------------------------

The drop map of rl2 rose from about 5 mV in the west to 40 mV in the east on
both nets, following the power: the macros and most of the logic lie east of
x = 100 um. VSS had 18 feed points in the core against VDD's 24, and both had
bands fed from one side, 39 um deep east of the last VDD column and 47 um
north of the last VSS row. The experiments rebuilt the grid on rl2's routed
database (signal wires removed, placement kept) and solved it with the
calibrated estimate and rl2's instance powers; row D reproduces rl2's
sign-off figures to 0.1 mV.

Setting each layer's resistance in turn to near zero on grid A showed where
the drop of 34 to 38 mV lies: 17 to 20 mV in the M7 straps, 15 to 17 mV in
the M6 straps, 7 to 9 mV in the V6 arrays under the feeds and 4 to 8 mV in
the M1 rails, with the stacks' V1 to V5 cuts at 1 mV or less. The block's
mesh is thin, and the current that enters at an east feed spreads over a few
micrometres of it.

====  ===============================================  =======  =======  ===========  ==========
Run   Grid (VDD feed origin, x and y in um)            VDD      VSS      Stated only  M6, M7 (%)
====  ===============================================  =======  =======  ===========  ==========
D     rl2 grid, VDD at (25, 25)                        6.31%    5.81%    n/m          19.4, 19.0
A     VDD at (8, 12), 28 and 24 points                 4.91%    5.42%    3.43, 3.58   19.8, 19.1
B     VDD at (8, 37)                                   4.50%    6.10%    n/m          19.8, 19.1
C1    VDD at (33, 37), VSS takes seven columns         5.84%    4.44%    n/m          19.8, 19.1
C2    VDD at (33, 12)                                  5.57%    4.43%    n/m          19.8, 19.1
A13   VDD at (13, 12)                                  5.20%    4.91%    n/m          19.8, 19.0
E1    A, M7 straps 1 of each net in 21 tracks west     4.43%    5.14%    n/m          19.8, 19.5
      of x = 150 um and 3 east of it
F1    E1 at (10.5, 12)                                 4.52%    4.83%    n/m          19.8, 19.5
F2    E1 at (10.5, 16)                                 4.27%    5.01%    n/m          19.8, 19.5
F3    E1 at (12, 14)                                   4.45%    4.75%    3.16, 3.40   19.8, 19.5
G5    F3, stack pads as bars along the track           4.45%    4.75%    n/m          18.3, 19.5
T5    F3, tap straps every 5 um, square pads           3.69%    4.54%    2.75, 2.80   22.4, 19.5
H1    G5, tap straps every 5 um east of x = 150 um     3.84%    4.45%    2.60, 3.06   18.9, 19.5
H2    G5, tap straps every 5 um                        3.84%    4.44%    2.60, 2.80   19.5, 19.5
====  ===============================================  =======  =======  ===========  ==========

"Stated only" takes each macro at its stated power alone, the view's own
left out (VDD, VSS). n/m: not measured.

The offset was chosen first (specification, Feed points). A puts seven VDD
columns and four rows of each net in the core, and gained 1.4 points on VDD
and 0.4 on VSS. With seven VSS columns instead (C1, C2) VDD became the worse
rail again. Moving the origin to (12, 14) um placed a row of each net over
each level-1 macro and the last VSS column 10 um from the east leaf macro.

The copper then moved to where the current is, within the share. M7 straps
went from the quiet west to the east (E1, F3), which gained 0.3 to 0.5
points. The tap straps, which carry the only stacks to the rails outside the
M6 straps, came every 5 um instead of 10 (T5): the rails' share of the drop
fell, but their square M4 and M6 pads took the M6 share to 22.4%. Laid as
bars one track wide (G5), the pads cost 1.5 points less of M6 and leave the
drop as it was, so the 5 um tap straps fit (H2). This grid is the one of run
rl3.

Two probes did not help. Six more M7 straps of the feed's net beside each
feed column, taken from the west, gained 0.2 points. Feed-row M6 straps of
0.544 um cover the other net's rails beside them, whose stacks then have no
room, and left cells unconnected.

Run rl3
-------

rl3 is the grid of attempt 4 (H2) on rl2's RTL and floorplan, built and
signed off from a clean clone (runs/signoff_rl3.rst). The calibrated estimate
equals the sign-off node for node. "Stated only" is the same estimate with
each macro at exactly its stated power and the view's own power left out,
which is how the specification's IR budget takes the macros; the scan shift
figures are ``make shift-ir`` with the shift activity at 100 MHz.

==========================================  ===================  ===================
Figure (VDD, VSS)                           rl2                  rl3
==========================================  ===================  ===================
sign-off, views' power added                6.31%, 5.81%         3.77%, 4.43%
estimate, stated only, func                 n/m                  2.53%, 2.66%
scan shift, views' power added              4.09%, 3.84%         2.59%, 2.98%
scan shift, stated only                     n/m                  1.74%, 2.49%
==========================================  ===================  ===================

The sign-off's worst VSS node is the east leaf macro b2_span (31.0 mV), 10 um
east of the last VSS feed column, and its worst VDD node a clock buffer at
the north edge beside level-1 macro 1 (26.4 mV), north of the last VDD feed
row. The views add 14.1 mW to the stated 22.5 mW in the workload, most of it
in bank b2 and the level-1 pair, so the sign-off's figure misses the limit
while the drop with the macros at their stated power meets it in both modes.
The drop row of the pending list is therefore a tool item.

The offset was chosen on rl2's grid. The same estimate on rl3's placement
and power, with the grid rebuilt for each offset of a 12.5 um sweep, puts the
worse rail between 4.26% and 7.14% (integration notes, Static IR drop), so
offsets exist that would gain about 0.2 points on rl3's grid.

Attempt 5: floorplans for the power density
--------------------------------------------

In the workload 83% of rl3's 47.6 mW is drawn east of x = 150 um, where all
twelve macros stand, two of them (the level-1 pair) in the north-east corner
and the east leaf macro against the east edge. The drop holds only at the
chosen feed offset: with the stated power alone the worse rail of rl3 ranges
from 2.53% to 4.10% over the offsets of the sweep (integration notes, Drop at
other lattice offsets), and is worst where the north-east corner is fed from
one side. This attempt moved the macros to spread the current over the feeds
and away from the east and north edges.

Each trial is rl3's netlist and settings with the macro placement of
``scripts/floorplan_trial.tcl``, laid out to global route at 4 threads by
``scripts/floorplan_trials.sh`` and judged there. Its instance powers are
rl3's sign-off table, and every instance that the table lacks or holds as
another cell (the trial's own repair, tree and hold buffers, and resized
cells) takes the mean power of rl3's instances of the same cell and name class
(``make trial-power``: 42,000 to 69,000 instances, 4.7 to 8.8 mW). The trials'
tables then hold 25.4 to 29.0 mW of cell and view power against rl3's 25.1 mW,
so they are charged up to 3.9 mW more than rl3 (spread and central most),
which raises their drop by up to about 8%. The drop is the calibrated estimate
on the grid that the flow built (``make ir-trial``); on rl3's own global route
the same method gives 3.80% and 4.43% against the sign-off's 3.77% and 4.43%.
"Gcells" is the number of global-route cells over the adjusted capacity (make
congestion-map; 13 for rl3), and the slack is the flow's clk_core setup slack
at SS after global route (rl3: +13.1 ps).

==================  =========================================  =============  =============  ========  ======
Trial               Macros                                     Workload       Stated only    Slack     Gcells
                                                               (VDD, VSS)     (VDD, VSS)     (ps)
==================  =========================================  =============  =============  ========  ======
rl3                 leaf row on the south edge from x = 88 um  3.80%, 4.43%   2.56%, 2.66%   +13.1     13
                    to the east edge, level-1 pair stacked in
                    the north-east corner
spread              leaf row across the width as four facing   3.51%, 3.68%   2.88%, 2.87%   +20.6     257
                    pairs and a single with 14 um strips of
                    logic between; level-1 pair facing each
                    other across a 50 um channel of their
                    users, in the middle; M7 straps even
central             rl3's row in the middle of the core, y =   3.75%, 3.28%   2.95%, 2.44%   -59.8     846
                    35 to 119 um; level-1 pair facing, north
                    of it; M7 straps even
row_in12            rl3's row ending 12 um from the east edge  3.77%, 3.83%   2.53%, 2.62%   +20.9     53
row_in25_pair_in25  row ending 25 um from the east edge, pair  3.56%, 3.64%   2.36%, 2.50%   -208.6    5,014
                    25 um from it
facing72            row_in12, level-1 pair facing across a     3.18%, 3.90%   2.35%, 2.65%   +20.7     397
                    50 um channel centred at x = 226 um, y =
                    118 to 165 um
facing68_ch70       the pair across a 70 um channel            3.32%, 3.91%   2.62%, 2.83%   +18.5     166
facing68_ch70_high  the same, 8 um further north               3.75%, 3.88%   3.07%, 2.95%   +17.7     124
facing72_flip       facing72, west macro turned R180           3.30%, 3.92%   2.56%, 2.66%   +26.5     328
==================  =========================================  =============  =============  ========  ======

The best for the drop is facing72: 3.90% on the worse rail at the block's
offset against rl3's 4.43%. The 12.5 um sweep of the feed offset (``make
ir-sweep``, the grid rebuilt for each of the 17 offsets) gives:

==========  ======================  ======================  ==================
Trial       Workload, worst offset  Stated, worst offset    Stated, offsets
                                                            within 3%
==========  ======================  ======================  ==================
rl3         7.14% at (0, 25)        4.10% at (25, 0)        6 of 17
row_in12    7.01% at (0, 25)        4.07% at (25, 0)        6 of 17
facing72    5.39% at (25, 0)        3.70% at (25, 0)        7 of 17
central     5.07% at (0, 0)         3.90% at (0, 0)         2 of 17
==========  ======================  ======================  ==================

With the workload's bank powers moved to bank b0 or b1 in turn
(``scripts/bank_swap.py``, the three macros and the clock gate of each bank),
rl3 gives 3.91% and 4.00% on VSS at the block's offset, and facing72 4.04%
and 3.86%. No trial reaches 3% at the block's offset with the workload's
power, and none holds 3% at every offset with the stated power. With the
leaf row in the middle of the core (central) the workload's worst offset
improves most, but the bands along the north and south edges then hold the
logic, the queue and the register block, and with the stated power its sweep
is worse than rl3's.

Three things limit them.

* The feeds, not the floorplan, set the level. With the workload's 47.6 mW
  spread evenly over the placed area (``make uniform-power``, macros at that
  density too), rl3's grid gives 3.73% and 4.56%, and the same grid with its
  M7 straps even across the core 2.97% and 3.66%; with 33.5 mW, the workload
  with the macros at their stated power, 2.62% and 3.21% on rl3's grid and
  2.09% and 2.57% with even straps. The worst nodes are
  then the core's corners, which the lattice feeds from one side at this
  offset. Spreading the macros lowers the peaks in the east but raises the
  drop in the middle of the leaf row and in the logic strips, so that every
  trial ends between 3.6% and 4.0% on the worse rail in the workload.
* The edge bands. At the worst offsets the lattice leaves bands up to 48 um
  deep along the south and north edges fed from one side, whatever stands in
  them, and the leaf row, 84 um of the core's 195 um, cannot stand clear of
  both. In the middle of the core (central) the bands hold the logic, the
  queue and the register block instead.
* Routing. The level-1 macros bring their 256 read-data pins out within 12.3
  um at the foot of the pin edge. In the north-east corner of rl3 nothing
  stands east of the pair, and the global route ends with 13 cells over the
  adjusted capacity. Every trial that moved the pair into the core overflowed
  124 to 5,014 cells, at the pin feet and between the pair and the queue
  (runs/congestion_trial_facing72.png), and a row moved into the middle of
  the core or 25 um from the edge cost the root's r1 paths 70 to 220 ps of
  setup. Wider channels (70 um), a higher pair and a mirrored west macro cut
  the overflow of facing72 to 124 to 328 cells, still ten times rl3's, and
  lost its gain with the stated power.

The macro M4 supply stripes without a stack (specification, Rails and
straps) were probed on rl3's placement with ``scripts/grid_stripe_probe.tcl``.
Only 49 of them lie under an M6 strap of their own net and can be joined to
it by V4 and V5 cuts; the rest lie under or beside a strap of the other net.
Joining the 49 with pdngen's full arrays (17,277 cuts, whose M5 pads wall off
M5 across the macro at each of them) gives 3.71% and 4.14% in the workload
and 2.49% and 2.70% with the stated power; with 16 cuts each, 3.74% and
4.24%, and 2.51% and 2.72%. The stated-power VSS figure rises by 0.04 to 0.06
points while the workload figure falls by 0.2 to 0.3, and neither meets the
limit, so no layout was made with them.

No trial is a layout that beats rl3: the best for the drop overflows 397
global-route cells against the 13 that rl3 routes with, and none meets the
limit in the workload. rl3 stays the released layout and no release was made.
The trial scripts, the sweep and the power tables rebuild every figure above
from rl3's sign-off power table.

Attempt 6: stacks at the clock cells
------------------------------------

With each macro at exactly its stated power, the calibrated estimate of
rl6 (run so11) gave 2.62% on VDD and 3.02% on VSS, and that of sg4 2.84% and
3.04% with the speed grade's 2.2 and 0.55 mW. rl5, on the same floorplan,
grid and feeds, had given 2.74%, and rv3 2.83% with 0.37 mW more cell power.

Cause
^^^^^

rl6's worst VSS node, 21.1 mV at (214.9, 104.8) um, lies on the VSS rail at
y = 104.76 um, mid-way between the VSS M6 straps at y = 102.06 and 107.46 um.
On that rail, in a band of registers of u_lookup (m1_key_q, m2_key_q), sits
the clock buffer clkbuf_2_1__f__016360_, a BUFx16f from x = 214.43 to
215.62 um that draws 29.9 uW in the workload, the second most of any cell;
the registers around it draw 1.6 to 2.7 uW each. The voltage along the rail
(estimate, VSS, mV):

==========  =====  =====  =====  =====  =====  =====  =====  =====
Rail (um)   x=209  x=211  x=213  x=214  x=215  x=216  x=218  x=220
==========  =====  =====  =====  =====  =====  =====  =====  =====
y = 104.22  16.1   16.4   16.3   16.6   16.6   16.4   16.2   16.0
y = 104.76  16.8   17.9   19.0   21.1   21.1   20.0   17.3   16.7
y = 105.30  16.0   16.2   16.1   16.1   16.1   16.1   15.8   15.7
==========  =====  =====  =====  =====  =====  =====  =====  =====

The rail rises 4.5 mV over its neighbours at the buffer. A rail under no M6
strap of its net reaches the grid only through the tap stacks, one of each
net every 5 um, each a single cut on each of the six via layers (about 84
ohms from M1 to M7 with the kit's cut resistances). The nearest VSS tap
stack, at x = 213.58 um, carries most of the buffer's current alone. The
cells that draw most are clock buffers: the 40 cells with the most power in
rl6's workload are all clock buffers (15 to 33 uW), and sg4's worst node,
at (203.8, 99.4) um, lies under clkbuf_leaf_6_clk_core, a BUFx24 that draws
28.1 uW, on the VSS rail mid-way between two VSS M6 straps. Where the clock
tree puts its largest buffers, and on which rail, follows from the
registers' places, so it moves with every RTL change; rl5's worst VSS node
was a clock buffer too, at (205.5, 100.4) um (integration notes of that
run). rl5's layout was not made again, so its rail profile was not compared
node by node with rl6's.

Mend
^^^^

``flow/clock_stacks.tcl`` runs at the start of the global route
(``PRE_GLOBAL_ROUTE_TCL``), when the clock trees and their repair have
placed the clock cells. Every cell that drives a clock net gets, on each of
its rails that lies under no M6 strap of the rail's net, a stack to every M7
strap of that net that crosses the cell, unless another stack of the net
lands on the rail within 0.3 um; where no strap of the net crosses the cell
and no stack lands within it, one stack goes to the nearest strap. None
comes within 2 um of a macro's pin edge beside the macro. Each stack is a
copy of a tap stack of its net, with the same vias and bar pads. The
specification states the rule (Rails and straps).

The stacks were first added to the routed rl6 and sg4
(``scripts/clock_stacks_probe.tcl``, with LPM_DB and LPM_OUT, then
``scripts/ir_estimate_run.tcl`` on the result with each run's sign-off power
table), which is a probe of the drop only, since the signal wires stay as
they were:

==========================================  ============  ============
Estimate, stated power alone (VDD, VSS)     rl6           sg4
==========================================  ============  ============
as routed in run so11                       2.62%, 3.02%  2.84%, 3.04%
one stack per clock cell rail, at the       2.36%, 2.68%  2.40%, 3.001%
nearest strap, none where a tap stack
lands within the cell (a first version
of the script, not kept)
stacks at every strap crossing the cell     2.36%, 2.68%  2.37%, 2.97%
(the rule above)
==========================================  ============  ============

With one stack per rail, sg4's BUFx24 kept the tap stack that lands within
it alone, and the rail stayed at 21.005 mV there, just over 3%. With the rule above the node
under the BUFx24 falls from 21.3 to 18.8 mV and rl6's node at the BUFx16f
from 21.1 to 16.5 mV. The worst VSS node of both then lies at the leaf macro
b1_keyb (18.7 mV on rl6, 20.8 mV on sg4 at 2.2 mW), and the worst in the
logic is 17.5 mV on rl6 and 19.5 mV on sg4.

Layouts rl7, rv4 and sg5
^^^^^^^^^^^^^^^^^^^^^^^^

The three layouts were run again from the global route at 8 threads on
commit c27abb4, from the databases up to the clock tree that run so11 had
made from an empty build folder, which the change does not touch. The script
reported (global route logs):

::

    [INFO FLW-0972] clock cells 861: 774 VDD and 816 VSS stacks added; of their rails 149 lie under an M6 strap of their net and 180 need none; 10 stacks barred by a pin edge
    [INFO FLW-0972] clock cells 971: 932 VDD and 924 VSS stacks added; of their rails 183 lie under an M6 strap of their net and 187 need none; 20 stacks barred by a pin edge
    [INFO FLW-0972] clock cells 1069: 973 VDD and 991 VSS stacks added; of their rails 188 lie under an M6 strap of their net and 216 need none; 39 stacks barred by a pin edge

Every detailed route ended with no violation. Run so12 is ``make signoff
SIGNOFF_ARGS=--record`` on commit 3cc246f, whose stated-power estimate
fails above 3% (runs/signoff_so12.rst). Before it, the same estimate failed
on rl6 and sg4 as routed in run so11 and passed on rv3:

::

    rl6  IR LIMIT FAIL VSS 3.0174% over 3% at FILLER_380_3938
    sg4  IR LIMIT FAIL VSS 3.0383% over 3% at clkbuf_leaf_6_clk_core
    rv3  IR LIMIT PASS VSS 2.8344% within 3%

and in run so12:

::

    rl7  IR LIMIT PASS VDD 2.3296% within 3%
    rl7  IR LIMIT PASS VSS 2.6784% within 3%
    rv4  IR LIMIT PASS VDD 2.5959% within 3%
    rv4  IR LIMIT PASS VSS 2.6844% within 3%
    sg5  IR LIMIT PASS VDD 2.3707% within 3%
    sg5  IR LIMIT PASS VSS 2.9727% within 3%

=====================================  ===============  ===============  ===============
Figure (VDD, VSS)                      rl6 -> rl7       rv3 -> rv4       sg4 -> sg5
=====================================  ===============  ===============  ===============
estimate, stated power alone           2.62%, 3.02%     2.61%, 2.83%     2.84%, 3.04%
                                       -> 2.33%, 2.68%  -> 2.60%, 2.68%  -> 2.37%, 2.97%
worst VSS node, stated power alone     logic -> leaf    logic -> leaf    clock buffer ->
                                       macro b1_keyb    macro b1_keyb    leaf macro
                                                                         b1_keyb
sign-off, views' power added           3.85%, 4.18%     3.84%, 4.18%     4.06%, 4.59%
                                       -> 3.65%, 4.18%  -> 3.67%, 4.18%  -> 4.05%, 4.58%
scan shift, views' power added         2.60%, 2.98%     2.61%, 2.98%     2.74%, 3.22%
                                       -> 2.60%, 2.98%  -> 2.61%, 2.98%  -> 2.73%, 3.22%
grid share of M6, M7                   19.5%, 19.5%     19.5%, 19.5%     19.5%, 19.5%
                                       -> 19.6%, 19.5%  -> 19.6%, 19.5%  -> 19.6%, 19.5%
global route, gcells over capacity     44 -> 58         34 -> 27         30 -> 36
setup at SS, sign-off (ps)             +47.2 -> +52.1   +43.8 -> +49.5   +21.8 -> +21.0
hold at FF, sign-off (ps)              +4.8 -> +7.7     +7.6 -> +8.8     +11.6 -> +9.9
power at TT, workload (mW)             48.582           48.946           54.417
                                       -> 48.567        -> 48.951        -> 54.456
=====================================  ===============  ===============  ===============

With each macro at its stated power, every rail of every layout is now
within 3%, and the worst VSS node of each is the leaf macro b1_keyb; on sg5
it has 0.19 mV of margin, set by the macros' power and the grid over the
leaf row rather than by the logic. The sign-off's own figures, with the
views' power added, fall by 0.17 to 0.19 points on VDD on rl7 and rv4, where
rl6's and rv3's worst node was a clock buffer beside the level-1 pair, and
move by 0.01 points or less elsewhere, where the worst node is a macro. Those rows stay open
as tool items, and sg5's scan shift drop with the views' power stays at
3.22% on VSS at the same macro (``sg_shift_ir``). The stacks cost 0.1
point of M6 share (pads counted) and changed the global route's overflow
by -7 to +14 gcells, all cleared by the detailed route.

Not checked: rl5's layout was not made again, so its rails were not compared
with rl6's node by node. The estimate was shown to equal the sign-off node
for node with the views' power (Calibration, and on rl3); that comparison
was not repeated on these layouts. Stacks that a pin edge bars (10 to 39
per layout) leave those clock cells on the tap stacks alone.

Not checked
-----------

The trials of attempt 5 were judged at global route only; none was routed,
and their timing is the flow's global-route estimate.

The drop at the fast and slow corners, and in the scan shift mode by
sign-off, which judges the typical corner in func mode only. The experiments
of attempt 4 were not routed, except the chosen grid (rl3). The estimates of
attempt 2 take rt5's instance powers scaled for the gates, not the gated
netlist's own.
