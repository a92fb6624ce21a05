Integration
===========

``lpm_slice`` is placed in the chip as one hardened block on the seven-layer
stack (M1 to M7). Its die is 316.008 x 198.990 um. The chip routes over it
only on the reserved M7 tracks and lands its supply feeds on the block's M7
straps at fixed points (see the specification, sections Power grid and metal
and Feed points).

The hand-off layout is run rv2, revision 2 of the block at 1.0 GHz.
Revision 2 clears the five counters and UNCORR_LOCATION on a register write
and reads ID 0x4C504D02 (interface, Clearing counters), so software can tell
the two revisions apart by the ID register. rv2 is laid out from revision 2's
patched sources through revision 1's whole flow, with revision 1's
floorplan, pins, grid, feeds and settings (specification, Revision 2).
``make rt-final`` builds it in ``build/rt``. Revision 1 is run rl5 (ID
0x4C504D01), which ``make final`` builds from the unpatched sources in
``build/``.

rv2 and rl5 have the same die, pins, macro places, power grid and feeds, and
their DEFs hold the same pin shapes, macro positions and supply wiring. Their
cells, placement, clock trees and wires are their own. The floorplan has the
level-1 pair stacked at the core's north-east corner, with both macros facing
west. The feeds sit at the block's chosen offset on the chip's feed lattice,
the M7 straps are denser east of x = 150 um than west of it, and the tap
straps come every 5 um.

No threshold-voltage swaps are made on rv2 after the flow, so its power and
its SLVT share are those that the flow leaves. SLVT cells are 17.51% of its
127,049 standard cells without fill, decap and tap (layout checks, ``make
rt-layout-checks``), and 15.95% of rl5's 126,439.

The figures in these notes are rv2's unless they name rl5 or sg3. The few
figures that rest on an earlier run name it and say why they still apply.
The whole sign-offs of rv2, rl5 and sg3 had not finished when these notes
were written, so every sign-off figure below is still that of rv1, rl4 or
sg2, the layouts of the same floorplan, grid, feeds and settings before the
updater's held-leaf removal walk, and names its run.

On rv2 the views pass the hand-off check, with the models' margins within
-0.41 to +0.38 ps of the block's own over 222 ports at SS. rv1's whole
sign-off and rl4's end open on the static drop alone (see Static IR drop
and What was run).

Speed grade
-----------

The speed grade is revision 2 laid out anew for clk_core at 0.909 ns, run
sg3 (specification, Speed grade), which ``make sg-final`` builds in
``build/sg``. It has revision 2's function and ID and rv2's die, pins, macro
places, grid and feeds, so it drops into the same site as rv2. Its cells,
placement, clock tree and wires are its own. clk_ctl, scan shift and the
port budgets are unchanged, and the crossings' bounds are 0.909 ns.

``make sg-handoff`` writes its views into ``build/sg/handoff`` and checks
them at 0.909 ns, with the same files as below. The SDC files set clk_core
to 909 ps. On sg3 the views pass the hand-off check, with the models'
margins within -0.53 to +0.44 ps of the block's own over 222 ports at SS.

The margins of sg3's models, as the table under Port budgets gives them for
rv2, with the period at 0.909 ns:

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            76.7 lkp_valid     85.0 lkp_tag[0]
SS      lkp_ready                       clock to output  150.2              245.1
SS      res_*                           clock to output  93.6 res_tag[14]   165.9 res_valid
SS      clk_ctl inputs                  setup            2,151.1            24.2 reg_wdata[25]
                                                         upd_data[62]
SS      clk_ctl outputs                 clock to output  2,007.6            166.9 reg_rdata[21]
                                                         reg_rdata[29]
TT      lkp_valid, lkp_key, lkp_tag     setup            193.1 lkp_valid    51.9 lkp_tag[0]
TT      lkp_ready                       clock to output  230.6              173.6
TT      res_*                           clock to output  187.5 res_tag[14]  116.8 res_corrected
TT      clk_ctl inputs                  setup            2,193.7            16.1 reg_wdata[25]
                                                         reg_addr[4]
TT      clk_ctl outputs                 clock to output  2,099.2            113.5 reg_rdata[21]
                                                         reg_rdata[29]
FF      lkp_valid, lkp_key, lkp_tag     setup            254.2 lkp_valid    35.0 lkp_tag[0]
FF      lkp_ready                       clock to output  277.4              130.7
FF      res_*                           clock to output  238.8 res_tag[9]   82.1 res_corrected
FF      clk_ctl inputs                  setup            2,215.2            11.1 reg_wdata[25]
                                                         reg_addr[4]
FF      clk_ctl outputs                 clock to output  2,148.6            82.0 upd_ready
                                                         reg_rdata[29]
======  ==============================  ===============  =================  ===================

The lookup inputs keep about half of rv2's setup margin on sg3 (76.7
against 140.8 ps at SS), and lkp_ready and the result outputs have less as
well (150.2 and 93.6 ps against 295.5 and 147.8 ps). The mean clk_core
arrival in sg3's models is 229.5 ps (SS), 177.4 ps (TT) and 149.8 ps (FF).

sg3's clock trees, from the clock report on its routed database with its
extracted parasitics (``make sg-clock-report`` with the database and SPEF
that ``make sg-checks`` gives it):

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,387     230.7       238.9       256.9       26.2       8.6
clk_core  FF      14,387     145.2       154.1       166.5       21.3       12.1
clk_ctl   SS      223        100.7       102.2       104.4       3.7        2.1
clk_ctl   FF      223        59.6        61.2        64.3        4.7        3.0
========  ======  =========  ==========  ==========  ==========  =========  ==============

The macros' clock pins lie 236.3 to 247.3 ps (SS) and 152.5 to 164.3 ps (FF)
on clk_core, and the queue's write side 103.2 and 57.5 ps on clk_ctl. The
layout checks pass on sg3 (``make sg-layout-checks``), with SLVT cells at
22.03% of sg3's 131,202 standard cells, against 17.51% on rv2. sg2's shift
check passed in ``make sg-checks``, and sg3's runs in its whole sign-off.

sg2's whole sign-off (``make signoff-sg`` in run so5) ends open on the static
drop alone, with 26 checks passed: setup +21.5 ps at SS on the root compare
(TT +183.1 ps, FF +228.6 ps), hold +6.9 ps at FF, shift mode +162.8 ps at SS
and port skew 9.1 ps. In the workload at TT, with clk_core at 0.909 ns, sg2
draws 53.438 mW, of which the macros draw 40.133 mW with their stated power
scaled to 2.2 and 0.55 mW. The sign-off's drop is 4.03% on VDD (28.2 mV at
level-1 macro 1) and 4.87% on VSS (34.1 mV at the east leaf macro), and with
each macro at its stated power alone the calibrated estimate (``make
sg-ir-stated``) gives 2.70% and 3.11%. The chip must allow for more drop on
sg2 than on rv1: VSS misses 3% even by the estimate, a design miss of the
speed grade (README, Status).

Hand-off views
--------------

``make rt-handoff`` writes the views from rv2's routed database into
``build/rt/handoff`` and checks them. ``make handoff`` does the same for
rl5's database into ``build/handoff``, and ``make sg-handoff`` for sg3's into
``build/sg/handoff``. Nothing in the layout flow's results is changed.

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
and x on the north and south edges, as they stand in rv2's DEF, whose pins
rl5 and sg3 share. Each signal pin is a 0.084 um long shape at the die edge,
0.024 um wide. The bits of a bus run in rising order of the position.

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
block. rv2's abstract has 1,646 such stripes and leaves the 1,646 reserved
tracks open, as do rl5's and sg3's. The flow obstructs the reserved tracks
before routing, and the grid's M7 straps lie on free tracks. The layout
checks (``make layout-checks``), which look for any shape of the block on a
reserved track, found none on rv2's layout (``make rt-layout-checks``), on
rl5's (``make layout-checks``) or on sg3's (``make sg-layout-checks``).
Implant layers do not appear, and the seven-layer technology has no layer
above M7.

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

On rv2, as on rl5 and sg3, each net has 475 vertical M7 straps, 0.032 um
wide over the full height of the die, each on a free track. East of
x = 150 um every 21 tracks (1.344 um) hold three straps of each net and west
of it one, which gives 365 and 110 straps of each net. The first VDD strap is at x = 3.024 um
and the first VSS strap at x = 2.384 um. Of the 950 straps, 125 are tap
straps, one of each net about every 5 um (4.0 to 8.1 um apart), which carry
the stacked vias down to the cell rails and the macros' M4 stripes. The
stacks' M4 and M6 pads are bars along the track. The 36 M6 straps of each
net are 0.288 um wide and span the die over every 20th rail of their net,
except that the one nearest each feed row lies on the feed's rail. The grid
takes 19.5% of the M6 tracks and 19.5% of the M7 tracks on each of the three
layouts (layout checks).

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
positions below, and the sign-off computes the drop with the feeds there. A slice at another offset has another drop (see Drop at other lattice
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
points to the cell rails. The sign-off adds each macro view's own power to
the stated macro power, while the specification's IR budget takes the stated
power alone, and with both it finds more than 3% on each rail, so its drop
item is open (a pending item of the sign-off). The whole sign-off of rv1
gives 3.82% on VDD and 4.41% on VSS (3.8210% and 4.4084%; rl4 3.8029% and
4.4004%), in a workload of 48.200 mW (rl4 48.002 mW). On both layouts the
worst VDD node is the clock buffer clkbuf_leaf_1__016348_ at (278.6,
194.1) um, on the north edge beside level-1 macro 1, and the worst VSS node
is the east leaf macro u_lookup.u_leaf_ram_b2_span.u_macro.

=====================================  ================  ================  ==============================
Case, typical corner                   VDD               VSS               Source
=====================================  ================  ================  ==============================
func, workload, views' power and       26.7 mV (3.82%)   30.9 mV (4.41%)   whole sign-off of rv1
stated power                                                               (rl4 3.80%, 4.40%)
func, workload, stated power alone     18.1 mV (2.58%)   19.6 mV (2.80%)   calibrated estimate on rv1
                                                                           (``make rt-ir-stated``;
                                                                           rl4 2.56%, 2.65%)
scan shift at 100 MHz, views' power    18.2 mV (2.61%)   20.9 mV (2.98%)   shift estimate on rv1
and stated power                                                           (``make rt-shift-ir``;
                                                                           rl4 2.60%, 2.98%)
=====================================  ================  ================  ==============================

With the stated power alone, rv1's worst VSS node is the clock buffer
clkbuf_3_2__f__016333_ at (205.4, 99.4) um in the logic, where rl4's is the
east leaf macro. In scan shift the worst nodes are the queue macro on VDD
and the east leaf macro on VSS, on both layouts.

Every figure in the table is an estimate, since the macros are abstract views
whose power is only what their Liberty files and the stated power give. The
row with the stated power alone leaves out each view's own power. The shift
row is the project's own estimate with the shift mode's activity, and the
shift drop with the stated power alone was not estimated. The calibrated
estimate solves the sign-off's grid with the sign-off's instance powers, and
on rl3, whose grid and feeds rv2 and rl5 have, it equalled the
sign-off node for node. The sign-off judges the drop in func mode at the
typical corner only.

The chip's own drop from its supply to the M7 feed points comes on top of
the block's. In a hierarchy the supply's limit is shared out between the
levels, so the chip's share up to the feed points and the block's 3% must
together stay within the chip's total.

Drop at other lattice offsets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sweep below rebuilt the grid for each offset of a 12.5 um sweep on rl3's
placement and solved it with the calibrated estimate (``make ir-sweep``),
once with the workload's instance powers, which add each macro view's own
power to the stated macro power as the sign-off does, and once with each
macro at its stated power alone, as the specification's IR budget takes it.
The offset is that of the VDD lattice, and VSS lies 25 um further in x and
in y. These figures are estimates of the sweep on rl3, not sign-off figures.
The sweep was not run on rv2 or rl5, nor on rv1 and rl4 before them. Their
grid and feeds are rl3's, so the sweep still shows how the offsets rank on
this grid, but their placement and cell power are their own, and at the
chosen offset rl4's sign-off gives 3.82% and 4.41% on rv1 and 3.80% and
4.40% on rl4 where the sweep gives 3.77% and 4.43%.

==========  ================  ================  ==============  ============================
VDD origin  Workload VDD      Workload VSS      Stated only     Note
(x, y, um)                                        (VDD, VSS)
==========  ================  ================  ==============  ============================
12, 14      26.4 mV (3.77%)   31.0 mV (4.43%)   2.53%, 2.66%    chosen offset
25, 25      38.4 mV (5.49%)   33.5 mV (4.79%)   3.10%, 3.02%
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

The workload sweep finds offsets slightly better than the chosen one. Four
of them have a lower worst rail than its 4.43%, the best being (37.5, 12.5) um
with 4.26% and 3.39%. None of the offsets meets 3% on both rails with the workload's
power. With the stated power alone, 6 of the 17 offsets meet 3% on both
rails, and the worst, (25, 0) um, gives 4.10% on VDD, where the last VDD
column lies 39 um from the east edge and the north band above y = 150 um is
fed from one side, beside level-1 macro 1. The floorplan trials for the
power density are in the run record Static IR drop (Attempt 5).

Clocks
------

The clock trees were built inside the block. The figures below are from
``make clock-report`` on rv2's routed database as ``make rt-checks`` runs
it (``make rt-clock-report`` with the same database and SPEF).
The report runs with its extracted parasitics and the functional
constraints, whose clock ports are driven by BUFx4_ASAP7_75t_R. An arrival is
midway between early and late, and the mean counts the rising-edge registers
without the macros and clock gates.

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,387     224.8       237.7       257.9       33.0       14.8
clk_core  FF      14,387     140.5       153.0       165.7       25.2       8.9
clk_ctl   SS      223        130.6       131.9       136.8       6.2        4.9
clk_ctl   FF      223        82.7        83.7        90.2        7.5        6.6
========  ======  =========  ==========  ==========  ==========  =========  ==============

The arrivals at the macros' clock pins on rv2 are these:

========================================  ========  =====================  =====================
Macros                                    Clock     SS (ps)                FF (ps)
========================================  ========  =====================  =====================
nine leaf macros                          clk_core  224.8 to 231.2         142.0 to 149.4
level-1 macros 0 and 1                    clk_core  247.9, 247.7           165.7, 165.5
queue macro, read side                    clk_core  252.1                  163.5
queue macro, write side                   clk_ctl   132.7                  79.1
========================================  ========  =====================  =====================

The port-register column is the largest distance of a register at a port
from its clock's mean. The project's rule is 30 ps, and on rv2 every port
register lies within 14.8 ps of the mean at SS and 8.9 ps at FF. The skew
over all clk_core registers is 33.0 ps at SS (rv1 22.2 ps), above the 25 ps
that the tree builder is set to, while the rule holds the port registers
alone. The sign-off clocks check measures the tree with its own method.
It passed rv1's, with a port skew on clk_core of 7.4 ps at SS and
10.5 ps at FF in the whole sign-off of rv1. rl5's trees have a clk_core mean
of 248.5 ps (SS) and 160.5 ps (FF) and a clk_ctl mean of 119.0 and 70.9 ps
(``make clock-report``), and rl4's sign-off gives a port skew on clk_core of
11.0 ps at SS and 9.3 ps at FF.

The timing models are written without the clock port's driver, and their
clock pins carry less insertion than the table. On rv2 the mean arrival of
clk_core in the models is 228.5 ps (SS), 176.4 ps (TT) and 148.7 ps (FF), and
that of clk_ctl 121.6, 93.9 and 79.2 ps. At SS this is 9.2 ps below the table
for clk_core and 10.3 ps below it for clk_ctl.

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

The margins below are those of rv2's models, without derates. An input's
setup must fit within the period less the budget, the setup uncertainty and
the mean arrival, and an output's clock-to-output within the period less the
budget and the uncertainty, plus the mean arrival. Hold is against the
minimum delay of 0 and the hold uncertainty. The model values are read at
zero transition and, at an output, at 10 fF beyond the pin's own net.

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            140.8 lkp_valid    65.6 lkp_tag[2]
SS      lkp_ready                       clock to output  295.5              188.2
SS      res_*                           clock to output  147.8 res_tag[1]   174.9 res_corrected
SS      clk_ctl inputs                  setup            2,124.3            37.1 reg_wdata[14]
                                                         upd_data[13]
SS      clk_ctl outputs                 clock to output  2,035.4            166.3 reg_rdata[1]
                                                         reg_rdata[11]
TT      lkp_valid, lkp_key, lkp_tag     setup            259.2 lkp_valid    46.6 lkp_tag[2]
TT      lkp_ready                       clock to output  372.7              123.6
TT      res_*                           clock to output  253.1 res_tag[1]   116.5 res_corrected
TT      clk_ctl inputs                  setup            2,180.6            20.9 reg_wdata[14]
                                                         upd_data[13]
TT      clk_ctl outputs                 clock to output  2,114.2            111.2 reg_rdata[1]
                                                         reg_rdata[11]
FF      lkp_valid, lkp_key, lkp_tag     setup            322.5 lkp_valid    36.7 lkp_tag[2]
FF      lkp_ready                       clock to output  416.8              85.0
FF      res_*                           clock to output  306.5 res_tag[2]   82.9 res_corrected
FF      clk_ctl inputs                  setup            2,205.2            13.4 reg_wdata[14]
                                                         upd_data[13]
FF      clk_ctl outputs                 clock to output  2,155.6            80.3 reg_rdata[1]
                                                         reg_rdata[11]
======  ==============================  ===============  =================  ===================

The table is written by ``scripts/handoff_margins.py`` from the views of
``make rt-handoff``. With the derates of its own constraints (5%, and 10% on
the macros) the block's setup slack on rv2 is lower: at SS 93.49 ps at
lkp_valid, 261.53 ps at lkp_ready and 108.72 ps at res_tag[1]
(``lpm_slice_ss.rpt``). The sign-off command checks these budgets on the
block itself. On rl5's models (``make handoff``) the least margins at SS are
154.1 ps at lkp_valid, 277.9 ps at lkp_ready and 154.7 ps at res_tag[5].

The least hold margin of an interface port on rv2 is that of reg_wdata[14],
13.4 ps on the FF model (rl5 12.5 ps at reg_wdata[8]). In the session that
writes the models, which has no driving cell at the inputs, the block's own
hold slack there with its derates is +14.53 ps at TT and +9.31 ps at FF
(``lpm_slice_tt.rpt``, ``lpm_slice_ff.rpt``). With the BUFx4_ASAP7_75t_R
driver of the constraints, the whole sign-off of rv1 gives +13.3 ps at FF
from reg_wdata[27] to reg_wdata_q[27]. The chip's own driver and derates
decide this port's hold, so the chip's timing must check it.

The hand-off check does not judge the scan ports. In the same session, under
the functional constraints, the block's own least hold slack at a scan input
on rv2 is +25.01 ps at SS (scan_in[5]) and +13.86 ps at TT and +11.43 ps at
FF (scan_in[6]), the lowest of any port at TT. sg3's least, at scan_in[4],
is -3.99 ps at FF, and rl5's scan inputs are above +19 ps. With the driver
of the constraints, the whole sign-off of rv1 gives +3.96 ps at FF,
+4.17 ps at TT and +7.66 ps at SS from scan_in[3] to the scan input of
u_lookup.a2_select_q[8], the design's worst hold slack in both modes. The
chip's timing must check the scan inputs' hold with its own driver.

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
such extra derate. This has not been checked on rv2, rl5 or sg3.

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
time less the period, the budget and the uncertainty. On rv2 the offset lies
between -3.0 and +6.2 ps at SS, -6.2 and +7.5 ps at TT and -6.4 and +7.5 ps
at FF.

With the offset out, the model and the block share every cell and wire delay.
What is left is the rounding of the two files (0.01 ps each) and, at an
output, the port's net, which the model folds into its table's load axis and
which the check reads linearly between two load points. That share grows
with the net's resistance times the load beyond the pin. On rv2 the largest
difference between model and block is 0.49 ps at TT. The agreement is
2 ps, which leaves room for a longer port net on a later layout.
Errors of the kind that the check is there for are larger, such as derates
built into a model or the clock port's driver counted into its arcs (run
record Hand-off views of rt5). Note that the model and the block's own
timing come from one session, so an error common to both, such as wrong
parasitics or libraries, passes this comparison and is left to the corner
order and the read-back.

On rv2 the model agrees with the block within -0.41 to +0.38 ps at SS, -0.41
to +0.49 ps at TT and -0.35 to +0.36 ps at FF (rl5: -0.68 to +0.34, -0.50 to
+0.14 and -0.37 to +0.16 ps; sg3: -0.53 to +0.44, -0.59 to +0.41 and -0.43 to
+0.21 ps). An earlier form of the check asked 20 ps with the reference
offset left in, and its replacement is described in the run record Hand-off
views of rt5.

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
0      clk_core  2,053     21.660          22.620            inverted
1      clk_core  2,054     60.588          61.596            true
2      clk_core  2,053     99.564          100.572           inverted
3      clk_core  2,054     138.540         139.500           true
4      clk_core  2,053     177.468         178.476           inverted
5      clk_core  2,054     216.444         217.452           true
6      clk_core  2,054     255.420         256.428           true
7      clk_ctl   223       294.348         295.356           inverted
=====  ========  ========  ==============  ================  ============

On rv2 the chains hold all 14,598 scan flops, and rl5's and sg3's chains
have the same lengths (the scan stitch in each layout's placement log). The
shift check (``make scan-shift``) traces each chain, shifts a pattern
through it in the simulator and finds the pattern at scan_out after exactly
the chain's length. It passed on rv1's routed database in ``make
rt-checks``, on rl4's in ``make signoff`` and on sg2's in ``make
sg-checks``, whose chains held 14,597 flops. Each flop has only an inverted
output, and a chain passes the pattern unchanged where the count of
inversions along it is even and inverted where it is odd (the last column).
For rv2 the last column follows from the flop counts alone, since the shift
check has not yet been run on rv2, rl5 or sg3. The shift mode's constraints
are ``lpm_slice_shift.sdc``, and no shift-mode timing model is written.

Estimates
---------

The SRAMs and the register file are abstract views (fakeram) with typical
timing only and no layout. The following figures rest on them and are
estimates.

* The static drop and the workload power take the macros at their stated
  power of 2.0 mW for each SRAM and 0.5 mW for the register file, added to
  their Liberty power. In the workload at TT rv1 draws 48.200 mW (whole
  sign-off of rv1): 36.582 mW in the macros, 3.370 mW in the clock trees,
  4.437 mW in the flops and 3.810 mW in the other cells. Leakage is
  1.842 mW of the total, 1.547 mW of it in the macro views. rl4 draws
  48.002 mW.
* The macro arcs in the block's own timing are the typical ones at every
  corner, and the block's internal paths through the macros rest on them.
  The models' port arcs rest on them only where a timed path runs between a
  data port and a macro. None did on rt5, and none of rv2, rl5 and sg3 has
  been checked (see Timing models).
* The clock insertion to the macros and the loads of the macro nets come from
  the abstract pins.
* The GDS holds the three macro cells empty. The chip must merge the macros'
  own layout before its DRC and LVS.

Netlists, parasitics and constraints
------------------------------------

On rv2 the functional netlist has the 245 signal ports and 127,061
instances, the 12 macros among them. The physical netlist adds the supply
ports and the 168,950 fill, decap and tap cells, 296,011 instances in all
(rl5 126,451 and 295,851, sg3 131,214 and 296,307). The SPEF and the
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

The views of all three layouts were written and checked in the project's
checkout by ``make rt-handoff``, ``make handoff`` and ``make sg-handoff``.
Each passed the check above, and the three Liberty files and the abstract
read back with no warning. ``make rt-handoff-cases``, ``make handoff-cases``
and ``make sg-handoff-cases`` wrote and checked the views again, with the
same check output, and all 23 bad inputs were caught on each layout. The
layout checks (``make rt-layout-checks``, ``make layout-checks`` and ``make
sg-layout-checks``) and the clock report on each routed database with its
SPEF (``make rt-clock-report``, ``make clock-report`` and ``make
sg-clock-report``) passed on all three. The shift check, the four-state
run, the bad inputs of the layout checks and of the clock report, and the
whole sign-offs of rv2, rl5 and sg3 were not run for these notes. The runs
in the table below are those of rv1, rl4 and sg2.

rv1, rl4 and sg2 were built again on a clean clone for the sign-off runs
below, which take the steps of ``make signoff``, ``make signoff-rev2`` and
``make signoff-sg`` one at a time. On each layout the rebuilt routed DEF,
SPEF and netlist equalled the ones that its views were made from, and the
rebuilt GDS differed only in the date fields of its library and cell
headers. The
clone was at commit 669a0ab for rl4's own checks, at ebbb455 when rl4's
whole sign-off started and at 6437ee6 from then on. These commits differ in
the testbench, the unit-bench targets, the CI script, the pending list and
the documents, and not in the design, the flow or the constraints.

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
rl4's own checks                shift check, layout checks and the clock report passed,
                                and every bad input of these checks and of the hand-off
                                check was caught
whole sign-off of rl4           open on the static drop alone, 26 checks passed
                                (setup +37.4 ps at SS, hold +10.5 ps at FF)
``make ir-estimate`` with the   2.56% on VDD and 2.65% on VSS
stated power alone, rl4
``make shift-ir``, rl4          2.60% on VDD and 2.98% on VSS
``make rt-checks``, rv1         shift check, layout checks, clock report, the four-state
                                run on revision 2's RTL and revision 2's unit benches
                                passed
whole sign-off of rv1           open on the static drop alone, 26 checks passed
                                (setup +47.9 ps at SS, hold +3.96 ps at FF)
``make rt-ir-stated``, rv1      2.58% on VDD and 2.80% on VSS
``make rt-shift-ir``, rv1       2.61% on VDD and 2.98% on VSS
``make sg-checks``, sg2         shift check, layout checks, clock report and the
                                four-state run on revision 2's RTL passed
whole sign-off of sg2           open on the static drop alone, 26 checks passed
                                (setup +21.5 ps at SS, hold +6.9 ps at FF)
``make sg-ir-stated``, sg2      2.70% on VDD and 3.11% on VSS
==============================  ==========================================================

The equivalence check of rv1's whole sign-off proves the routed netlist
equal to rv1's synthesized netlist in full, every output, register next
state, clock, reset and macro input decided, with scan_en held at 0 and the
eight scan outputs not compared. Its RTL check against revision 2's patched
RTL passes, but it is not a full proof: 3,661 of 45,789 compare points, among
them 3,578 register next states and 83 macro inputs, rest on 64 random runs
of 20,000 cycles. rl4's checks give the same against revision 1's RTL, with
3,641 points on random cycles.

The following lie beyond the views and were not done:

* No chip-level timing run has read the models, and none has compared them
  with flat timing of the block inside a chip. Hold inside a block can come
  out a few picoseconds worse in flat timing than alone. The least hold
  margin at an interface port is 13.4 ps on rv2 (reg_wdata[14], FF), and the
  hold at the scan inputs, which the hand-off check does not judge, is
  +3.96 ps at scan_in[3] in rv1's sign-off (see Port budgets).
* The abstract was not placed in a chip floorplan. The chip's routing on the
  reserved tracks, the placement rule on the feed lattice and the feeds on
  the straps were not tried.
* The hand-off netlists were not simulated or proved equivalent themselves.
  The routed netlist of the same database was checked as described above.
* No shift-mode model is written, so shift timing at the chip needs one made
  from the shift constraints.
* The macros' own layouts and their DRC and LVS are outside these views.
