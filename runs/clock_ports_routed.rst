Port registers on the routed clock tree
=======================================

The clock report holds the clock arrival of every port register within
30 ps of its clock's register mean. On the routed layout of run rt5 the
lookup valid register lay just outside it at both corners, so the report
failed::

    corner SLOW, parasitics extracted
    clock     registers  min (ps)      mean       max     skew  ports  port worst
    clk_core     14289     271.5     279.4     313.4     41.9     96        31.2
    FAIL: clk_core: port register u_lookup.in_valid_q$_SDFF_PP0_ lies 31.2 ps from the mean, over 30 ps

Run ck1 is commit 06f6701 on rt5's global route. Detailed routing, with the
new step at its end, and the final stage were run again on 4 threads.

Cause
-----

Before routing, the tree had u_lookup.in_valid_q 5.9 ps from the mean at SS.
Routing made its clock 19.6 ps later, while the register mean fell by
7.5 ps. Almost all of that gain lies in two nets of its branch, neither of
which has a non-default rule. The wire delays below are early delays at SS,
on the placement estimate of the tree stage and on rt5's extracted SPEF.

=========================  =============================  ==============  ===============
Net                        Driver, loads                  Routed wire     Wire delay to
                                                                          the next buffer
=========================  =============================  ==============  ===============
clknet_4_3_0_clk_core      BUFx6f at (173.2, 124.2) um,   172 um, M6      9.8 to 20.6 ps
                           3 buffers, 33 fF               and M7
clknet_5_10__f_clk_core    BUFx12f at (141.5, 159.3) um,  129 um, M6      6.6 to 18.8 ps
                           4 leaf buffers                 and M7
=========================  =============================  ==============  ===============

The second net's driver stands west of level-1 macro 1 (x 148.5 to
181.8 um, y 134.0 to 180.8 um), and two of its four leaf buffers, one of
them clkbuf_leaf_106, which clocks the register, stand east of it. The tree
counts a straight M5 wire across the macro. The router takes the net up the
macro's west side on M7, along its north edge in a staircase of M6 and M7
with 22 V6 vias, and down again on M7: about 105 um to clkbuf_leaf_106
against 60 um straight, with 1.66 kOhm between the two buffers. The first
net crosses the same corner from the south. The global route is most crowded
over that macro (run record Clock trees, routing and the GDS,
section Routing). The 67 ps of slew at the BUFx6f is a result of the long
wire, not its cause.

Other fixes
-----------

A tighter skew bound cannot leave more room for routing, because the tree
builder already kept back 37 ps for it, which took up the whole 25 ps bound
(tools/logs/clock_ports_routed.txt). A layer rule for clock nets would not
remove a detour around a congested macro. Neither was run.

Larger buffers were timed on rt5's extracted wires. clkbuf_4_3_0 as a
BUFx12f made the register 9.7 ps earlier at SS but only 2.5 ps at FF, since
the branch's delay is mostly wire. With the level-1 buffer enlarged as well
the register still lay 27.9 ps from the mean at FF, and once the resized
buffers were routed again it lay 44.6 ps from it.

Moving only the register, straight to a nearby leaf net near the mean,
cost hold. A register taken from its leaf loses the clock path it shared
with its scan successor there (u_updater.ridx[1]). Moved to
clknet_leaf_89_clk_core, that hold slack fell from 39.4 to 3.0 ps in the
flow's timing once routed. Every move is therefore timed before it is
taken.

Fix
---

The route stage ends with a step of its own (``flow/clock_tree_routed.tcl``
in ``POST_DETAIL_ROUTE_TCL``). It extracts the routed wires and measures
every register clock pin as the clock report does. For a port register more
than 20 ps from the mean at either corner, it tries every pin on its clock
path, the register's own clock pin and the input of each tree buffer above
it, against every net of the same clock and the same gate within 30 um that
has loads of the same kind. A move is ranked by the worst port register it
is expected to leave, from the mean arrival at the new net's loads, and the
best one is timed with the pin connected. A move that lowers the worst setup
or hold slack by more than 2 ps is refused. The pins that moved are then
connected on the routed database, a tree buffer left without a load is
removed, and the nets they left and joined are routed again incrementally.
The step then extracts again and repeats, three rounds at most.

=====================================  ========  ====================================
Setting                                Value     Reason
=====================================  ========  ====================================
``LAYOUT_CLOCK_PORT_TARGET``           20 ps     the 30 ps rule, less what a second
                                                 route added in ck1 (19.3 ps expected,
                                                 26.5 ps routed)
``LAYOUT_CLOCK_PORT_REACH``            30 um     about two leaf clusters (that of
                                                 clkbuf_leaf_106 spans 11 by 14 um)
``LAYOUT_CLOCK_PORT_SLACK_LOSS``       2 ps      the slack that a move may cost
=====================================  ========  ====================================

In ck1 the step moved a leaf-level buffer up one level in the first round
and the register in the second::

    clock ports: u_lookup.in_valid_q$_SDFF_PP0_/CLK lies 31.2 ps from the clk_core mean at slow
    clock ports: clkbuf_leaf_7_clk_core/A from clknet_2_4__f_clk_core to clknet_1_0__f_clk_core (57 registers), worst port register 19.3 ps expected; setup 25.2 ps, hold 9.1 ps
    clock ports: clkbuf_2_4__f_clk_core drives nothing and is removed
    clock ports: u_lookup.in_valid_q$_SDFF_PP0_/CLK lies 26.5 ps from the clk_core mean at fast
    clock ports: u_lookup.in_valid_q$_SDFF_PP0_/CLK from clknet_leaf_106_clk_core to clknet_leaf_89_clk_core (1 registers), worst port register -11.9 ps expected; setup 26.0 ps, hold 8.8 ps
    clock ports: worst port register u_lookup.c1_select_q[4]$_DFF_P_/CLK, -11.9 ps from the clk_core mean at fast; worst setup 26.0 ps, hold 7.6 ps

clkbuf_leaf_7 also drives the clock gate u_lookup.u_cg_m1, whose registers
moved with it, 663 registers in all. In the flow's timing that move took the
worst hold of their paths from +14.3 to +9.1 ps, which became the design's
worst. The second route of each round ended with no violation.

Results
-------

Clock report figures are from ``make clock-report`` on the final database
with its extracted SPEF, timing from the flow's final report. The sign-off
figures are rt5's whole run and ck1's ``signoff run --only clocks`` (all 16
items pass in 40 minutes; worst port register 11.9 ps at SS, 10.9 at TT and
10.6 at FF, clock slew 29.1 ps) and ``--only slack`` (all 36 items pass in
16 minutes).

Sign-off's worst hold at FF is the path that the register move shortened,
from u_lookup.in_valid_q to the scan input of u_updater.ridx[1], at
+3.3 ps. The flow's report gives that path +7.7 ps. The flow times both
corners on one extraction, while sign-off times FF with minimum RC. The
next worst hold at FF is
+9.1 ps (u_updater.range_hi[20] to the scan input of u_lookup.r1_range_q[5]).

=====================================  ==================  ==================
Figure                                 rt5                 ck1
=====================================  ==================  ==================
Worst port register, clk_core, SS      31.2 ps, fails      11.5 ps, passes
Worst port register, clk_core, FF      31.1 ps, fails      11.8 ps, passes
clk_core skew, SS and FF               41.9 and 45.6 ps    36.6 and 41.1 ps
Worst port register, clk_ctl, SS, FF   3.9 and 5.3 ps      3.9 and 5.3 ps
Sign-off clocks check, port skew       34.5 ps, passes     11.9 ps, passes
Detailed route violations              0                   0
Setup, worst slack                     +25.6 ps            +25.6 ps
Hold, worst slack                      +10.2 ps            +7.7 ps
Sign-off setup at SS, hold at FF       +42.2, +9.5 ps      +42.2, +3.3 ps
Route stage                            26 s, 8 threads     69 s, 4 threads
=====================================  ==================  ==================

As a probe, the step was run once more on rt5's route with a target of
8 ps. It made the same two moves and then found no move within reach for
the early port register u_lookup.c1_select_q[4] (-11.9 ps at FF), which lies
below the clock gate u_lookup.u_cg_c1, and stopped.

The step took 36 s of the route stage on 4 threads in a trial on the same
database (three extractions and two incremental routes); with nothing to
move it takes about 15 s. ``make clock-report-cases`` fails the early port
register on ck1's final database (186.5 ps from the mean), and ``make
layout-checks`` and ``make scan-shift`` (eight chains and the bad inputs)
pass on it.

Open points
-----------

* Hold fell by 2.5 ps in the flow's report, more than the 2 ps that a move
  may cost, because a move is timed with the router's estimate of the new
  wire to the pin. At sign-off the worst hold at FF fell by 6.2 ps, to
  +3.3 ps, on the moved register's scan path. The step's guard does not see
  that, since it times FF on the flow's single extraction. Without the
  register move u_lookup.in_valid_q would stay about 26.5 ps from the mean at
  FF (the step's own figure after its first round). A hold buffer on that
  scan path, or a guard that times FF as sign-off does, was not tried.
* ck1 was routed from rt5's global route with make's ``-o`` on
  ``5_1_grt.odb``, since the stage stamps of that build name another build
  folder and make would otherwise have started again from the floorplan.
  The flow was then run from the floorplan on 4 threads (5 min 24 s, the
  netlist kept with ``-o``): it built the same tree, the step made the same
  two moves, and the final DEF equals ck1's. The step has therefore not yet
  met a tree other than rt5's.
* The step counts the registers below a moved buffer only down to the next
  clock gate (57 of the 663 that moved in ck1), so its expected figures
  leave out the gated registers' share of the mean shift.
* The whole sign-off and the hand-off views were not run on ck1; of the
  sign-off command only the clocks and slack checks were.
