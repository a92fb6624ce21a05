Integration
===========

``lpm_slice`` is placed in the chip as one hardened block on the seven-layer
stack (M1 to M7). Its die is 316.008 x 198.990 um. The chip routes over it
only on the reserved M7 tracks and lands its supply feeds on the block's M7
straps at fixed points (see the specification, sections Power grid and metal
and Feed points).

The hand-off layout is run pr1, revision 2 of the block (release 1.3), which
``make signoff`` makes from commit 0ac266c. Revision 2 clears the five
counters and UNCORR_LOCATION on a register write and reads ID 0x4C504D02
(interface, Clearing counters), so software can tell the two revisions apart
by the ID register. Revision 1 is run rl3 (ID 0x4C504D01, release 1.1), and it
stays buildable from the unpatched sources.

pr1 is run ec1 (release 1.2) with 23,502 cells swapped to a higher threshold
voltage where their paths had slack, for power (run record Power recovery on
revision 2). The swapped masters have the size and pin shapes of the old
ones, so pr1 has ec1's netlist connections, placement, clock tree, wires,
grid, feeds, pins and abstract; only the cells' masters and therefore timing
and power differ. Where a section below gives a figure of ec1's that the
swaps cannot change, it says so. The swaps spent setup margin that ec1 had
at the lookup inputs and the result outputs; the budgets are still met (see
Port budgets), and the workload power at TT fell from 47.628 to 47.354 mW.

ec1 was made by a functional ECO on rl3's routed database (specification,
Revision 2), and the run record Revision 2 by ECO (run ec1) gives its steps.
Its ports, pins, outline, clock tree, power grid and feeds are rl3's, and so
is the place of every cell that it keeps from rl3. The ECO added 520 cells and
removed 508 in the register block. The floorplan is that of rl2, with the
level-1 pair stacked at the core's north-east corner and both macros facing
west. The power grid was new on rl3. The feeds sit at the block's chosen
offset on the chip's feed lattice, the M7 straps are denser east of x = 150 um
than west of it, and the tap straps come every 5 um. Release 1.0 was run rl1,
and rl2 moved the level-1 pair to where it now stands.

The figures in these notes are pr1's and say so. A section that was not run
again on pr1 keeps ec1's or rl3's figures and says so, and the few statements
that rest on an older run name it.

On pr1 the views pass the hand-off check, with the models' margins within
-0.40 to +0.41 ps of the block's own over 222 ports at SS. The whole sign-off
of pr1 ends open on the static drop alone; its equivalence check proves it equal to ec1's routed netlist in full (see Static IR drop and What was run).

Speed grade
-----------

The speed grade (release 1.4) is revision 2 laid out anew for clk_core at
0.909 ns, run sg1 (specification, Speed grade; run record Speed grade of
revision 2 at 1.1 GHz). It has revision 2's function and ID, the die, the
pins at the same positions and layers, the macros at the same places and the
same grid and feeds, so it drops into the same site as pr1. Its cells,
placement, clock tree and wires are its own. clk_ctl, scan shift and the
port budgets are unchanged; the crossings' bounds are 0.909 ns.

``make sg-handoff`` writes its views into ``build/sg/handoff`` and checks
them at 0.909 ns, with the same files as below; the SDC files set clk_core
to 909 ps. On sg1 the views pass the hand-off check, with the models'
margins within -0.42 to +0.47 ps of the block's own over 222 ports at SS.

The margins of sg1's models, as the table under Port budgets gives them for
pr1, with the period at 0.909 ns:

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            143.9 lkp_valid    63.0 lkp_tag[5]
SS      lkp_ready                       clock to output  200.3              185.8
SS      res_*                           clock to output  107.3 res_tag[2]   150.1 res_tag[11]
SS      clk_ctl inputs                  setup            2,124.5            40.2 reg_wdata[4]
                                                         upd_data[45]
SS      clk_ctl outputs                 clock to output  1,984.4            168.3 reg_ack
                                                         reg_rdata[30]
TT      lkp_valid, lkp_key, lkp_tag     setup            235.8 lkp_valid    41.2 lkp_tag[5]
TT      lkp_ready                       clock to output  279.6              123.6
TT      res_*                           clock to output  190.0 res_tag[2]   100.4 res_tag[11]
TT      clk_ctl inputs                  setup            2,180.7            22.7 reg_wdata[4]
TT      clk_ctl outputs                 clock to output  2,082.0            113.3 reg_ack
FF      lkp_valid, lkp_key, lkp_tag     setup            281.7 lkp_valid    28.5 lkp_tag[5]
FF      lkp_ready                       clock to output  323.5              86.4
FF      res_*                           clock to output  233.6 res_tag[2]   71.9 res_tag[11]
FF      clk_ctl inputs                  setup            2,205.8            13.8 reg_wdata[4]
FF      clk_ctl outputs                 clock to output  2,135.4            82.4 reg_ack
======  ==============================  ===============  =================  ===================

The lookup and result ports have more margin on sg1 than on pr1 in spite of
the shorter period, since the repair at 0.909 ns left faster cells at the
port registers. The mean clk_core arrival in sg1's models is 239.7 ps (SS),
184.9 ps (TT) and 156.2 ps (FF).

sg1's clock trees, from ``make sg-checks`` (the clock report on its routed
database with its extracted parasitics):

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,377     239.5       248.8       263.0       23.6       8.9
clk_core  FF      14,377     151.6       160.4       170.1       18.4       8.1
clk_ctl   SS      223        122.1       123.0       124.3       2.3        1.2
clk_ctl   FF      223        81.9        83.0        84.4        2.5        1.3
========  ======  =========  ==========  ==========  ==========  =========  ==============

The macros' clock pins lie 244.6 to 254.5 ps (SS) and 153.0 to 165.9 ps (FF)
on clk_core, and the queue's write side 125.9 and 78.3 ps on clk_ctl.

In the workload at TT, with clk_core at 0.909 ns, sg1 draws 52.836 mW
(pr1 47.354 mW at 1.0 ns): 40.132 mW in the macros with their stated power
of 2.2 and 0.55 mW, 3.611 mW in the clock trees, 4.878 mW in the flops and
4.214 mW in the other cells, of which 1.990 mW is leakage (whole sign-off of
sg1). These are estimates, since the macros are abstract views.

The chip must allow for more drop on sg1 than on pr1. The sign-off gives
4.04% on VDD and 4.87% on VSS with the views' power added to the stated
power, and the calibrated estimate with each macro at its stated power alone
2.64% and 3.03%, against 3%; in scan shift 1.90% and 2.73% with the stated
power alone. VSS's worst node in that estimate is a cell of the logic at
x = 220 um, y = 98 um. The speed grade is not signed off on its drop.

Hand-off views
--------------

``make pr1-handoff`` writes the views from pr1's routed database into
``build/pr1/handoff`` and checks them. ``make rev2-handoff`` does the same
for ec1's database into ``build/rev2/handoff`` and ``make handoff`` for rl3's
into ``build/handoff``. Nothing in the layout flow's results
is changed.

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
lpm_slice.gds            the routed and merged GDS, on M1 to M7 only
lpm_slice.lef            abstract: size, pins, supply pins on the M7 straps,
                         obstructions on M1 to M7
lpm_slice_ss.lib         timing model at the slow corner (SS libraries)
lpm_slice_tt.lib         timing model at the typical corner (TT libraries)
lpm_slice_ff.lib         timing model at the fast corner (FF libraries)
lpm_slice.v              functional netlist, without fill, decap and tap cells
lpm_slice_physical.v     every cell, with the supply connections
lpm_slice.spef           extracted parasitics of the routed database, unchanged
lpm_slice_func.sdc       functional mode: its clock file and the common file
lpm_slice_shift.sdc      shift mode: its clock file and the common file
make_platform.tcl        set-up script of the seven-layer technology
lpm_slice_ss.rpt,        mean clock arrivals and the block's own port timing,
lpm_slice_tt.rpt,        with and without the derates, against which the models
lpm_slice_ff.rpt         are checked
=======================  ==========================================================

Seven-layer technology
^^^^^^^^^^^^^^^^^^^^^^

The views are on the ASAP7 kit's technology less everything above M7. The
set-up script derives it from the installed kit and needs only tclsh::

    tclsh make_platform.tcl $FLOW_HOME/platforms/asap7 OUT

It copies the kit's platform folder to ``OUT`` and removes M8, M9, V7, V8,
V9 and Pad from six files. The technology LEF for the abstract is
``OUT/lef/asap7_tech_1x_201209.lef``, and KLayout's layer map and properties
are ``OUT/KLayout/asap7.lyt`` and ``OUT/KLayout/asap7.lyp``. Every other file
is the kit's own. ``tclsh make_platform.tcl -check KIT OUT`` compares an
existing ``OUT`` with the kit again.

Pins
----

Positions are pin centres in block coordinates, y on the west and east edges
and x on the north and south edges, as they stand in pr1's DEF, which keeps
ec1's and rl3's pins. Each signal pin is a 0.084 um long shape at the die edge, 0.024 um
wide. The bits of a bus run in rising order of the position.

=====  =====  ========================  =====================  =======
Edge   Layer  Ports                     Position (um)          Pitch
=====  =====  ========================  =====================  =======
west   M4     lkp_valid                 62.796
west   M4     lkp_key[31:0]             64.236 to 108.876      1.44
west   M4     clk_core, rst_core_n      110.316, 111.756
west   M4     lkp_tag[15:0]             113.196 to 134.796     1.44
west   M4     lkp_ready                 136.236
east   M4     res_valid                 119.196
east   M4     res_tag[15:0]             120.636 to 142.236     1.44
east   M4     res_next_hop[11:0]        143.676 to 159.516     1.44
east   M4     res_hit, res_corrected,   160.956, 162.396,
              res_uncorrectable         163.836
north  M5     upd_valid                 200.796
north  M5     upd_data[63:0]            201.564 to 249.948     0.768
north  M5     upd_ready, clk_ctl,       250.716, 251.484,
              rst_ctl_n, reg_req,       252.252, 253.020,
              reg_write                 253.788
north  M5     reg_addr[7:0]             254.556 to 259.932     0.768
north  M5     reg_wdata[31:0]           260.700 to 284.508     0.768
north  M5     reg_ack                   285.276
north  M5     reg_rdata[31:0]           286.044 to 309.852     0.768
south  M5     scan_en, test_mode        8.172, 10.140
south  M5     scan_in[i], scan_out[i]   see Scan
=====  =====  ========================  =====================  =======

The east pins lie behind the level-1 pair, and the result register's nets
reach them over the pair on M6. The supply pins VDD and VSS carry every M7
strap of their net (see Supply straps and feed points) and short stubs at the
die edge on M6 and M7.

Abstract
^^^^^^^^

M1 to M6 are obstructed over the whole die. On M7 the obstructions are stripes
between the reserved tracks, each kept 0.048 um clear of the track's centre,
so the chip can route on every reserved track and on nothing else over the
block. pr1's abstract has 1,646 such stripes and leaves the 1,646 reserved
tracks open. The flow obstructed the reserved tracks before routing rl3, and
the grid's M7 straps lie on free tracks. The layout checks, which look for any
shape of the block on a reserved track, found none on pr1's layout
(``make signoff`` at commit 0ac266c), none on ec1's and none on rl3's (``make layout-checks``
in CI on a clean clone that builds it exactly). Implant layers do not appear,
and the seven-layer technology has no layer above M7.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
and its obstructions and supply ports are then rewritten in
``flow/handoff_views.tcl``, because the tool's own abstract blocks all of M7
and the implant layers and gives the supplies only their stubs at the die
edge.

Reserved M7 tracks
^^^^^^^^^^^^^^^^^^

==========================  ==============================================
Item                        Value
==========================  ==============================================
first track                 x = 0.016 um
pitch                       0.192 um (every third M7 track of 0.064 um)
tracks across the die       1,646, open over the full height
wire on a track             0.032 um wide
keep-out                    0.048 um on each side of a track's centre
                            (half the wire and one spacing of 0.032 um)
==========================  ==============================================

Supply straps and feed points
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On pr1, as on ec1 and rl3, each net has 475 vertical M7 straps, 0.032 um wide over
the full height of the die, each on a free track. East of x = 150 um every
21 tracks (1.344 um) hold three straps of each net and west of it one, which
gives 365 and 110 straps of each net. The first VDD strap is at x = 3.024 um
and the first VSS strap at x = 2.384 um. Of the 950 straps, 125 are tap
straps, one of each net about every 5 um (4.0 to 8.1 um apart), which carry
the stacked vias down to the cell rails and the macros' M4 stripes. The
stacks' M4 and M6 pads are bars along the track. The 36 M6 straps of each
net are 0.288 um wide and span the die over every 20th rail of their net,
except that the one nearest each feed row lies on the feed's rail. On pr1 the
grid takes 19.5% of the M6 tracks and 19.5% of the M7 tracks (layout checks
in ``make signoff``), the same as on ec1 and rl3.

The chip feeds each net at points of a 50 um lattice, VDD and VSS offset by
(25, 25) um. This is a placement rule for the chip: every slice sits at the
same offset on that lattice. Since the chip's reserved M7 tracks (0.192 um
apart) and the M4 and M5 grids of the pins must fall on the block's as well,
slice origins can lie only a multiple of 600 um apart in x and of 150 um in y
(specification, Feed points). The smallest pitch is then 600 x 300 um, 2.86
times the die's area a slice. A chip that packs the slices closer places them
at different lattice offsets, and each then has the drop of its offset (see
Drop at other lattice offsets). The block's VDD feeds then fall at (12 + 50i,
14 + 50j) um and its VSS feeds at (37 + 50i, 39 + 50j) um in block
coordinates, 28 and 24 points inside the core. Each feed lands on the crossing
of an M7 and an M6 strap of its net nearest its lattice point, at the
positions below, and the drops of pr1, ec1 and rl3 were computed with the
feeds there. A slice at another offset has another drop (see Drop at other lattice
offsets).

====  ================================================  =========================  ======
Net   x (um)                                            y (um)                     Points
====  ================================================  =========================  ======
VDD   11.984, 61.968, 112.016, 162.000, 212.048,        13.770, 63.990, 114.210,   28
      261.968, 311.952                                  163.890
VSS   37.008, 87.056, 136.976, 186.960, 237.008,        38.880, 89.100, 138.780,   24
      286.992                                           189.000
====  ================================================  =========================  ======

Static IR drop
^^^^^^^^^^^^^^

The specification limits the static drop to 3% per rail, from the M7 feed
points to the cell rails. The whole sign-off of pr1 gives 3.77% on VDD and
4.42% on VSS (3.7667% and 4.4244%; ec1 and rl3 3.7724% and 4.4286%), so the
limit is not met and the item is open (a pending item of the sign-off). The worst VDD node is the clock buffer
clkbuf_leaf_1__016339_ at (278.6, 194.1) um, on the north edge beside level-1
macro 1, and the worst VSS node is the east leaf macro
u_lookup.u_leaf_ram_b2_span.u_macro, on all three layouts. The sign-off adds each
macro view's own power to the stated macro power, 14.1 mW of views and 22.5 mW
stated in a workload of 47.354 mW on pr1 (47.6 mW on ec1 and rl3), while the specification's IR
budget takes the stated power alone. The estimates in the other rows below
were made on rl3, whose calibrated estimate (``make ir-estimate``) equals its
sign-off node for node. They were not made again on ec1 or pr1, which have
rl3's grid and feeds and the same drop at sign-off within 0.01%.

=====================================  ================  ================  ==========================
Case, typical corner                   VDD               VSS               Source
=====================================  ================  ================  ==========================
func, workload, views' power and       26.4 mV (3.77%)   31.0 mV (4.42%)   whole sign-off of pr1
stated power                                                               (ec1, rl3 4.43%)
func, workload, stated power alone     17.7 mV (2.53%)   18.6 mV (2.66%)   calibrated estimate, rl3
scan shift at 100 MHz, stated power    12.2 mV (1.74%)   17.4 mV (2.49%)   shift estimate, rl3
alone
scan shift at 100 MHz, views' power    18.1 mV (2.58%)   20.8 mV (2.97%)   shift estimate, pr1
and stated power                                                           (rl3 2.59%, 2.98%)
=====================================  ================  ================  ==========================

Every figure in the table is an estimate, since the macros are abstract views
whose power is only what their Liberty files and the stated power give. The
shift rows are the project's own estimate (``make shift-ir``) with the shift
mode's activity, and the sign-off judges the drop in func mode at the typical
corner only. The rows with the stated power alone leave out each view's own
power.

The chip's own drop from its supply to the M7 feed points comes on top of
the block's. In a hierarchy the supply's limit is shared out between the
levels, so the chip's share up to the feed points and the block's 3% must
together stay within the chip's total.

Drop at other lattice offsets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The offset was chosen on rl2's grid. To see what it is worth on rl3's, the
grid was rebuilt for each offset of a 12.5 um sweep, on rl3's placement, and
solved with the calibrated estimate (``make ir-sweep``), once with the
workload's instance powers, which add each macro view's own power to the
stated macro power as the sign-off does, and once with each macro at its
stated power alone, as the specification's IR budget takes it. The offset is
that of the VDD lattice, and VSS lies 25 um further in x and in y. These
figures are estimates of the sweep, not sign-off figures. They are rl3's, and
the sweep was not run again on ec1 or pr1, which have rl3's grid, feeds and
placement; ec1's workload power (47.6 mW) equals rl3's, and pr1's is 0.27 mW
lower, which moved the sign-off's drop by less than 0.01%.

==========  ================  ================  ==============  ============================
VDD origin  Workload VDD      Workload VSS      Stated only     Note
(x, y, um)                                        (VDD, VSS)
==========  ================  ================  ==============  ============================
12, 14      26.4 mV (3.77%)   31.0 mV (4.43%)   2.53%, 2.66%    chosen offset; workload equal to the sign-off
25, 25      38.4 mV (5.49%)   33.5 mV (4.79%)   3.10%, 3.02%    offset used through rl2
0, 0        34.4 mV (4.91%)   39.2 mV (5.60%)   3.24%, 3.01%
0, 12.5     26.7 mV (3.82%)   38.6 mV (5.51%)   2.59%, 3.22%
0, 25       25.1 mV (3.59%)   49.9 mV (7.14%)   2.58%, 3.78%    worst of the workload sweep
0, 37.5     25.4 mV (3.63%)   41.9 mV (5.98%)   2.61%, 3.08%
12.5, 0     34.9 mV (4.98%)   28.2 mV (4.02%)   3.26%, 2.60%
12.5, 12.5  27.2 mV (3.89%)   30.4 mV (4.34%)   2.59%, 2.64%
12.5, 25    25.0 mV (3.57%)   39.3 mV (5.62%)   2.49%, 3.15%
12.5, 37.5  24.6 mV (3.52%)   30.8 mV (4.39%)   2.51%, 2.53%
25, 0       48.7 mV (6.96%)   23.7 mV (3.39%)   4.10%, 2.47%    worst with stated power
25, 12.5    40.8 mV (5.83%)   26.0 mV (3.72%)   3.32%, 2.54%
25, 37.5    39.5 mV (5.64%)   25.4 mV (3.63%)   3.27%, 2.39%
37.5, 0     38.2 mV (5.46%)   24.9 mV (3.55%)   3.55%, 2.35%
37.5, 12.5  29.8 mV (4.26%)   23.7 mV (3.39%)   2.82%, 2.37%
37.5, 25    28.5 mV (4.06%)   35.2 mV (5.04%)   2.74%, 2.95%
37.5, 37.5  30.6 mV (4.37%)   27.4 mV (3.92%)   2.69%, 2.32%
==========  ================  ================  ==============  ============================

On rl3's grid the workload sweep finds offsets slightly better than the
chosen one, because the offset was chosen on rl2's grid. Four of them have a
lower worst rail than its 4.43%, the best being (37.5, 12.5) um with 4.26%
and 3.39%. None of the offsets meets 3% on both rails with the workload's
power. With the stated power alone, 6 of the 17 offsets meet 3% on both
rails, and the worst, (25, 0) um, gives 4.10% on VDD, where the last VDD
column lies 39 um from the east edge and the north band above y = 150 um is
fed from one side, beside level-1 macro 1. The floorplan trials for the
power density, which did not replace rl3's, are in the run record of the
drop (attempt 5).

Clocks
------

The clock trees were built inside the block. The figures below are from
``make clock-report`` on pr1's routed database, run by ``make signoff``, and
equal ec1's to the tenth of a picosecond, since the swaps touched no cell of
the trees and no flop. The report runs with
its extracted parasitics and the functional constraints, whose clock ports are
driven by BUFx4_ASAP7_75t_R. An arrival is midway between early and late, and
the mean counts the rising-edge registers without the macros and clock gates.

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,377     227.2       236.0       251.1       23.9       9.4
clk_core  FF      14,377     143.1       151.3       159.8       16.7       8.1
clk_ctl   SS      223        96.9        98.4        99.4        2.5        1.5
clk_ctl   FF      223        60.8        61.9        62.8        2.0        0.9
========  ======  =========  ==========  ==========  ==========  =========  ==============

The arrivals at the macros' clock pins on pr1 (and ec1) are these:

========================================  ========  =====================  =====================
Macros                                    Clock     SS (ps)                FF (ps)
========================================  ========  =====================  =====================
nine leaf macros                          clk_core  228.8 to 237.5         143.8 to 151.9
level-1 macros 0 and 1                    clk_core  242.0, 241.9           156.2, 156.1
queue macro, read side                    clk_core  245.0                  159.6
queue macro, write side                   clk_ctl   98.7                   54.9
========================================  ========  =====================  =====================

The port-register column is the largest distance of a register at a port
from its clock's mean. The project's rule is 30 ps, and on pr1 every port
register lies within 9.4 ps of the mean at SS and 8.1 ps at FF. The sign-off
clocks check measures the same tree with its own method and passes it, with
a port skew on clk_core of 9.7 ps at SS and 10.6 ps at FF in
the whole sign-off of pr1.

The timing models are written without the clock port's driver, and their
clock pins carry less insertion than the table. On pr1 the mean arrival of
clk_core in the models is 227.0 ps (SS), 174.8 ps (TT) and 147.1 ps (FF), and
that of clk_ctl 77.2, 61.5 and 53.1 ps. At SS this is 9.0 ps below the table
for clk_core and 21.2 ps below it for clk_ctl.

Port budgets
------------

The block was closed against the budgets below, which count from the mean
clock arrival at its registers, with a minimum delay of 0 on every port. An
input is driven by BUFx4_ASAP7_75t_R and an output loads 10 fF. The
uncertainty is 30 ps for setup and 10 ps for hold on clk_core and 120 ps and
10 ps on clk_ctl.

===============================================  ========  =========  ======
Ports                                            Clock     Direction  Budget
===============================================  ========  =========  ======
lkp_valid, lkp_key, lkp_tag                      clk_core  in         450 ps
lkp_ready                                        clk_core  out        450 ps
res_valid, res_tag, res_next_hop, res_hit,       clk_core  out        500 ps
res_corrected, res_uncorrectable
upd_valid, upd_data, reg_req, reg_write,         clk_ctl   in         1.6 ns
reg_addr, reg_wdata
upd_ready, reg_ack, reg_rdata                    clk_ctl   out        1.6 ns
scan_in[6:0], scan_en, test_mode                 clk_core  in         500 ps
scan_out[6:0]                                    clk_core  out        500 ps
scan_in[7], scan_out[7]                          clk_ctl   in, out    1.6 ns
===============================================  ========  =========  ======

rst_core_n and rst_ctl_n are asynchronous. Each goes through a reset
synchronizer, and the constraints bound the pins' paths at 1.0 ns with
set_max_delay.

The margins below are those of pr1's models, without derates. An input's
setup must fit within the period less the budget, the setup uncertainty and
the mean arrival, and an output's clock-to-output within the period less the
budget and the uncertainty, plus the mean arrival. Hold is against the
minimum delay of 0 and the hold uncertainty. The model values are read at
zero transition and, at an output, at 10 fF beyond the pin's own net.

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            106.7 lkp_valid    94.0 lkp_tag[5]
SS      lkp_ready                       clock to output  307.0              177.2
SS      res_*                           clock to output  84.5 res_tag[3]    133.6 res_corrected
SS      clk_ctl inputs                  setup            2,154.1            15.7 reg_wdata[28]
                                                         upd_data[41]
SS      clk_ctl outputs                 clock to output  2,023.6            165.7 reg_rdata[0]
                                                         reg_rdata[30]
TT      lkp_valid, lkp_key, lkp_tag     setup            236.4 lkp_valid    64.6 lkp_tag[5]
TT      lkp_ready                       clock to output  376.1              119.6
TT      res_*                           clock to output  215.7 res_tag[3]   92.2 res_corrected
TT      clk_ctl inputs                  setup            2,197.0            8.6 reg_wdata[28]
                                                         reg_addr[7]
TT      clk_ctl outputs                 clock to output  2,108.2            109.8 reg_rdata[0]
                                                         reg_rdata[30]
FF      lkp_valid, lkp_key, lkp_tag     setup            306.5 lkp_valid    46.8 lkp_tag[5]
FF      lkp_ready                       clock to output  414.5              86.0
FF      res_*                           clock to output  289.5 res_tag[3]   68.4 res_corrected
FF      clk_ctl inputs                  setup            2,217.5            4.4 reg_wdata[28]
                                                         reg_addr[7]
FF      clk_ctl outputs                 clock to output  2,153.1            78.3 reg_rdata[0]
                                                         reg_rdata[29]
======  ==============================  ===============  =================  ===================

The table is written by ``scripts/handoff_margins.py`` from the views. The
swaps spent margin on the lookup inputs and the result outputs, whose paths
had slack: on ec1's models the least margins at SS were 167.5 ps at
lkp_valid and 168.6 ps at res_tag[3], and at FF 343.0 and 313.9 ps; the hold
margins and the clk_ctl ports did not change. With the derates of its own
constraints (5%, and 10% on the macros) the block's setup slack on pr1 is
lower: at SS 55.16 ps at lkp_valid, 277.56 ps at lkp_ready and 46.53 ps at
res_tag[3] (ec1: 118.51, 277.35 and 134.49 ps). The sign-off command checks
these budgets on the block itself.

The least hold margin on pr1, as on ec1, is that of reg_wdata[28], 4.4 ps on the FF model.
In the session that writes the models, which has no driving cell at the
inputs, the block's own hold slack there with its derates is -0.36 ps at TT
and -3.02 ps at FF (``lpm_slice_tt.rpt``, ``lpm_slice_ff.rpt``). With the
BUFx4_ASAP7_75t_R driver of the constraints, the whole sign-off of pr1 gives
+9.2 ps at FF from reg_wdata[28] to reg_wdata_q[28], the design's worst hold
slack, as on ec1. The chip's own driver and
derates decide this port's hold, so the chip's timing must check it.

Timing models
-------------

Each corner's model is written in a session of its own with only that
corner's cell libraries and the three macro views loaded, because with
several corners loaded a model takes delays of the wrong corner. The
parasitics are the routed SPEF and the clocks are propagated. The constraints
are the functional ones with the ``set_driving_cell`` line taken out of a
run-time copy of the common file, since the model otherwise counts the clock
port's driver into every arc. The derates are taken off
(``unset_timing_derate``) before the model is written, since a model written
under them builds them into its setup and hold checks.

A model therefore holds the cell and wire delays alone, without on-chip
variation derates and without clock uncertainty. The chip applies its own to
the block's arcs. The block's constraints give the macros twice the derate,
because their views are typical only. On rt5 no timed path ran from an input
port to a macro or from a macro to an output port, so the models needed no
such extra derate. This has not been checked again on rl3, ec1 or pr1.

Each model holds setup and hold checks on 155 inputs and rising-edge arcs,
early and late, on 67 outputs, for the lookup, result, update and register
ports. upd_data[63] has no arc because the block replaces that bit with
parity and reads it nowhere. The clock pins carry their clock-tree delays,
minimum pulse width and minimum period. The scan ports have the arcs that
the functional mode leaves them, and scan_en and test_mode, held by case
analysis, have none. A model also drops exceptions given with ``-to`` or
``-through``, which are the crossing and hold exceptions inside the block.
Every interface port's arcs are against its own clock only, so none of them
is affected.

Agreement with the block
^^^^^^^^^^^^^^^^^^^^^^^^

The check holds each port's margin on the model against the block's own
timing in the same session, without derates. The block's constraints count
the budgets from the reference register whose arrival is nearest the mean,
while the model's margins count from the mean itself, so the check takes
that register's offset out. At an input the arrival at the port less the
budget is the reference register's arrival, and at an output the required
time less the period, the budget and the uncertainty. On pr1 the offset lies
between -2.3 and +9.3 ps at SS, -1.7 and +3.7 ps at TT and -1.4 and +4.0 ps
at FF, as on ec1.

With the offset out, the model and the block share every cell and wire delay.
What is left is the rounding of the two files (0.01 ps each) and, at an
output, the port's net, which the model folds into its table's load axis and
which the check reads linearly between two load points. That share grows
with the net's resistance times the load beyond the pin. On pr1 the largest
difference between model and block is 0.41 ps at SS. The
agreement is 2 ps, which leaves room for a longer port net on a later layout.
Errors of the kind that the check is there for are larger, such as derates
built into a model or the clock port's driver counted into its arcs (run
record Hand-off views of rt5). Note that the model and the block's own
timing come from one session, so an error common to both, such as wrong
parasitics or libraries, passes this comparison and is left to the corner
order and the read-back.

On pr1 the model agrees with the block within -0.40 to +0.41 ps at SS, -0.41
to +0.21 ps at TT and -0.34 to +0.12 ps at FF (ec1: -0.40 to +0.41, -0.37 to
+0.21 and -0.34 to +0.09 ps). An earlier form of the check
asked 20 ps with the reference offset left in, and its replacement is
described in the run record Hand-off views of rt5.

Resets
------

Both clocks must run at their functional periods while a reset is low, and
a reset with a stopped clock does not complete. The lengths and times are
those of the specification, section Clocks, resets and modes.

==========  ===========  =====================================  ==========================================
Reset       Minimum low  Alone it                               After release
==========  ===========  =====================================  ==========================================
rst_core_n  40 ns        closes the update link and the         lkp_ready rises at most 64 clk_core
                         register port, then clears the         cycles after the pin rises. The update
                         pipeline, the updater, the free        link and the register port reopen at
                         maps, the counters, the registers      most 4 clk_ctl cycles after that.
                         and both root copies, and empties
                         the tree. Queued updates are lost.
rst_ctl_n   40 ns        restarts the update link and the       upd_ready rises at most 11 clk_ctl
                         register port and flushes the queue.   cycles plus 4 clk_core cycles (48 ns)
                         The tree, the registers and the        after the pin rises.
                         counters are kept, apart from a
                         register write in flight, and
                         lookups go on.
==========  ===========  =====================================  ==========================================

The 40 ns cover the 25 ns (rst_core_n) and 36 ns (rst_ctl_n) that the
synchronizers and handshakes take, with margin for clock phases. The chip may
assert and release the two resets in any order and with any overlap, as long
as each stays low for its own minimum. At power-up both must be applied
together, so that the flush gives both queue pointers a known value. With
both, upd_ready and the register port open at most 16 clk_ctl cycles after
lkp_ready rises, or 48 ns after rst_ctl_n rises if that is later. The
behaviour of each port during a reset is given in the interface description,
sections Resets and Register access and resets.

Scan
----

Scan is full scan with mux-D flops in eight chains. In shift mode both clocks
run at 10 ns (100 MHz), and scan_en and test_mode are 1. scan_en forces every
clock gate on, and test_mode = 1 selects the raw reset pins in place of the
synchronized resets, so that the tester controls reset during capture. In
functional operation scan_en and test_mode are 0. No chain mixes clocks, so
there is no lockup latch.

=====  ========  ========  ==============  ================  ============
Chain  Clock     Flops     scan_in x (um)  scan_out x (um)   At scan_out
=====  ========  ========  ==============  ================  ============
0      clk_core  2,052     21.660          22.620            true
1      clk_core  2,052     60.588          61.596            true
2      clk_core  2,052     99.564          100.572           true
3      clk_core  2,052     138.540         139.500           true
4      clk_core  2,052     177.468         178.476           true
5      clk_core  2,052     216.444         217.452           true
6      clk_core  2,053     255.420         256.428           inverted
7      clk_ctl   223       294.348         295.356           inverted
=====  ========  ========  ==============  ================  ============

On pr1 the chains hold all 14,588 scan flops, in the same chains as on ec1 and
rl3. The shift check (``make scan-shift``) traces each chain, shifts a pattern
through it in the simulator and finds the pattern at scan_out after exactly
the chain's length. It passed on pr1's routed database in ``make signoff`` at
commit 0ac266c, and on ec1's at commit b775852. On rl3 it passed in CI on a clean clone of commit 58f4f73,
whose layout flow gave rl3's global and detailed route exactly (run record CI
run on a clean clone). Each flop has only an inverted output, and a chain
passes the pattern unchanged where the count of inversions along it is even
and inverted where it is odd (the last column). The shift mode's constraints
are ``lpm_slice_shift.sdc``, and no shift-mode timing model is written.

Estimates
---------

The SRAMs and the register file are abstract views (fakeram) with typical
timing only and no layout. The following figures rest on them and are
estimates.

* The static drop and the power of pr1 (47.354 mW at TT in the workload
  run, of which the macros draw 36.6 mW, as on ec1 and rl3) take the macros at their
  stated power of 2.0 mW for each SRAM and 0.5 mW for the register file,
  added to their Liberty power.
* The macro arcs in the block's own timing are the typical ones at every
  corner, and the block's internal paths through the macros rest on them.
  The models' port arcs rest on them only where a timed path runs between a
  data port and a macro. None did on rt5, and none of rl3, ec1 and pr1 has
  been checked (see Timing models).
* The clock insertion to the macros and the loads of the macro nets come from
  the abstract pins.
* The GDS holds the three macro cells empty. The chip must merge the macros'
  own layout before its DRC and LVS.

Netlists, parasitics and constraints
------------------------------------

On pr1, as on ec1, the functional netlist has the 245 signal ports and 123,784 instances,
the 12 macros among them. The physical netlist adds the supply ports and the
165,207 fill, decap and tap cells, 288,991 instances in all. The SPEF and the
GDS are byte-for-byte copies of the routed database's. Each SDC file is the
mode's clock file followed by the common file, with the driving cell kept.
The common file sources the sign-off command's SDC procedures for the
mean-arrival reference (``at_mean_arrival``), so a tool that reads these
files needs them too.

Checks
------

``scripts/check_handoff.py`` fails on a view that is missing, empty, cut short
or does not parse, and on the findings below.

==============  ===============================================================
View            Fails when
==============  ===============================================================
GDS             it differs from the routed database's, holds a shape on a layer
                above M7 or on a layer that the kit does not name, has a top
                cell other than lpm_slice or one that does not span the die,
                or holds a cell without layout other than a macro
abstract        the size is not the DEF's die, the pins are not exactly the
                DEF's ports in their directions, a signal pin is away from the
                die edge, a shape lies on a layer other than M1 to M7, M1 to M6
                are not obstructed over the die, a reserved M7 track is
                obstructed or under a pin shape, a free M7 track is not
                obstructed, or a supply pin has no M7 strap
timing models   the library is not named after its corner, the pins are not the
                DEF's signal ports, a clock pin is not flagged as a clock, an
                interface input lacks setup and hold checks, an output lacks
                early and late clock-to-output arcs, a budget is missed, a
                margin lies more than 2 ps from the block's own once the
                reference offset is taken out, or an output is not faster at
                TT than at SS and at FF than at TT
netlists        the ports are not the DEF's, the functional netlist holds fill,
                or the physical one holds none
SPEF            it differs from the routed database's
constraints     a mode file lacks its clocks, case analysis or budgets, or the
                model's copy still sets a driving cell
set-up script   it does not run on the installed kit, or the technology LEF it
                derives differs from the flow's or has routing layers other
                than M1 to M7
==============  ===============================================================

The three Liberty files and the abstract are also read back in the layout
program, the abstract after the technology LEF that the hand-off's set-up
script derived, and any error fails the check. ``make handoff-cases`` builds
23 bad inputs from the views at run time and requires the check to fail on
each with the expected finding. One of them is the slow model written by the
timing script with the removal of the derates made a no-op.

What was run
------------

On pr1, ``make pr1-handoff`` passed the check above, and the three Liberty
files and the abstract read back with no warning. It ran in the project's
checkout on pr1 as built there from commit 23325fc's stage, whose routed
database equals the one that ``make signoff`` built from a clean clone
(4833b2e1), and the views' DEF and SPEF are those of that database.

The whole sign-off of pr1 ends open on one item, the static drop (see Static
IR drop). Its equivalence check proves pr1's routed netlist equal to ec1's in
full, every output, register next state, clock, reset and macro input
decided, with scan_en held at 0 and the eight scan outputs not compared, and
its RTL check passes against revision 2's patched RTL. ec1's own whole
sign-off (run ec1r) leaves four write-data inputs of level-1 macro 0
undecided against the resynthesized patched netlist, which the ECO stage of
ec1 proves (run record Revision 2 by ECO (run ec1)).

``make signoff`` at commit 0ac266c also ran the shift check (see Scan), the
layout checks (see Abstract), the clock report and the four-state run on
pr1's layout, and all passed. ``make handoff-cases`` was not run on pr1's or
ec1's views. It passed on rl3's views (all 23 bad inputs caught) in the same
make signoff run.

The following lie beyond the views and were not done:

* No chip-level timing run has read the models, and none has compared them
  with flat timing of the block inside a chip. Hold inside a block can come
  out a few picoseconds worse in flat timing than alone, and the least hold
  margin at a port is 4.4 ps on pr1 (reg_wdata[28], FF, see Port budgets).
* The abstract was not placed in a chip floorplan. The chip's routing on the
  reserved tracks, the placement rule on the feed lattice and the feeds on
  the straps were not tried.
* The hand-off netlists were not simulated or proved equivalent themselves.
  The routed netlist of the same database was checked as described above.
* No shift-mode model is written, so shift timing at the chip needs one made
  from the shift constraints.
* The macros' own layouts and their DRC and LVS are outside these views.
