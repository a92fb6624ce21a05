Integration
===========

``lpm_slice`` is placed in the chip as one hardened block on the seven-layer
stack (M1 to M7). Its die is 316.008 x 198.990 um. The chip routes over it
only on the reserved M7 tracks and lands its supply feeds on the block's M7
straps at fixed points (see the specification, sections Power grid and metal
and Feed points).

The hand-off layout is run rv4, revision 2 of the block at 1.0 GHz.
Revision 2 clears the five counters and UNCORR_LOCATION on a register write
and reads ID 0x4C504D02 (interface, Clearing counters), so software can tell
the two revisions apart by the ID register. rv4 is laid out from revision 2's
patched sources through revision 1's whole flow, with revision 1's
floorplan, pins, grid, feeds and settings (specification, Revision 2).
``make rt-final`` builds it in ``build/rt``. Revision 1 is run rl7 (ID
0x4C504D01), which ``make final`` builds from the unpatched sources in
``build/``.

rv4 and rl7 have the same die, pins, macro places, power grid and feeds, and
their DEFs hold the same pin shapes, macro positions and supply straps. Their
cells, placement, clock trees and wires are their own, and so are the supply
stacks at their clock cells, which follow the clock cells' places. The
floorplan has the level-1 pair stacked at the core's north-east corner, with
both macros facing west. The feeds sit at the block's chosen offset on the
chip's feed lattice, the M7 straps are denser east of x = 150 um than west of
it, and the tap straps come every 5 um.

No threshold-voltage swaps are made on rv4 after the flow, so its power and
its SLVT share are those that the flow leaves. SLVT cells are 18.90% of its
129,688 standard cells without fill, decap and tap (24,513 cells, layout
checks in ``make rt-checks``), and 18.02% of rl7's 127,504.

The figures in these notes are rv4's unless they name rl7 or sg5. The few
figures that rest on an earlier run name it and say why they still apply.
The whole sign-off figures are those of run so12 (see What was run).

On rv4 the views pass the hand-off check, with the models' margins within
-0.57 to +0.32 ps of the block's own over 222 ports at SS. rv4's whole
sign-off ends open on the static drop alone, a tool item, with 27 checks
passed, and so do those of rl7 and sg5. With each macro at its stated power
alone the project's own estimate keeps both rails of all three layouts within
3% (see Static IR drop and What was run).

Speed grade
-----------

The speed grade is revision 2 laid out anew for clk_core at 0.909 ns, run
sg5 (specification, Speed grade), which ``make sg-final`` builds in
``build/sg``. It has revision 2's function and ID and rv4's die, pins, macro
places, grid and feeds, so it drops into the same site as rv4. Its cells,
placement, clock tree, wires and clock cells' stacks are its own. clk_ctl,
scan shift and the port budgets are unchanged, and the crossings' bounds are
0.909 ns.

``make sg-handoff`` writes its views into ``build/sg/handoff`` and checks
them at 0.909 ns, with the same files as below. The SDC files set clk_core
to 909 ps. On sg5 the views pass the hand-off check, with the models'
margins within -0.46 to +0.50 ps of the block's own over 222 ports at SS.

The margins of sg5's models, as the table under Port budgets gives them for
rv4, with the period at 0.909 ns:

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            140.0 lkp_valid    85.3 lkp_tag[5]
SS      lkp_ready                       clock to output  223.1              163.7
SS      res_*                           clock to output  97.3 res_tag[0]    153.8
                                                                            res_next_hop[7]
SS      clk_ctl inputs                  setup            2,151.2            16.6 reg_wdata[26]
                                                         upd_data[50]
SS      clk_ctl outputs                 clock to output  1,983.9            161.0 reg_ack
                                                         reg_rdata[28]
TT      lkp_valid, lkp_key, lkp_tag     setup            220.9 lkp_valid    63.2 lkp_tag[5]
TT      lkp_ready                       clock to output  293.7              108.7
TT      res_*                           clock to output  190.3 res_tag[1]   99.2
                                                                            res_next_hop[7]
TT      clk_ctl inputs                  setup            2,196.9            10.1 reg_wdata[26]
                                                         upd_data[59]
TT      clk_ctl outputs                 clock to output  2,084.1            107.5 reg_ack
                                                         reg_rdata[28]
FF      lkp_valid, lkp_key, lkp_tag     setup            262.7 lkp_valid    42.9 lkp_key[0]
FF      lkp_ready                       clock to output  333.0              75.7
FF      res_*                           clock to output  236.9 res_tag[8]   66.2 res_corrected
FF      clk_ctl inputs                  setup            2,218.4            6.8 reg_wdata[26]
                                                         reg_wdata[17]
FF      clk_ctl outputs                 clock to output  2,138.9            77.2 reg_ack
                                                         reg_rdata[28]
======  ==============================  ===============  =================  ===================

The lookup inputs keep most of rv4's setup margin on sg5 (140.0 against
147.3 ps at SS), lkp_ready has more (223.1 against 179.4 ps) and the result
outputs less (97.3 against 150.3 ps). The mean clk_core arrival in sg5's
models is 265.6 ps (SS), 208.3 ps (TT) and 177.8 ps (FF).

sg5's clock trees, from the clock report on its routed database with its
extracted parasitics (``make sg-clock-report`` with the database and SPEF
that ``make sg-checks`` gives it):

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,411     268.9       279.2       292.9       24.0       7.7
clk_core  FF      14,411     173.7       183.7       190.6       16.9       8.5
clk_ctl   SS      223        112.2       115.0       116.1       3.9        2.8
clk_ctl   FF      223        64.9        68.1        70.6        5.7        3.2
========  ======  =========  ==========  ==========  ==========  =========  ==============

The macros' clock pins lie 272.2 to 285.1 ps (SS) and 176.2 to 189.2 ps (FF)
on clk_core, and the queue's write side 114.9 and 63.9 ps on clk_ctl. The
layout checks pass on sg5 (``make sg-layout-checks``), with SLVT cells at
20.74% of sg5's 134,092 standard cells, against 18.90% on rv4. sg5's shift
check passed in ``make sg-checks`` in run so12.

sg5's whole sign-off (``make signoff-sg`` in run so12) ends open on the
static drop alone, a tool item, with 27 checks passed: setup +21.0 ps at SS,
from u_lookup.u_root.lookup_key_q[1894] to u_lookup.r1_child_cw_q[20] (TT
+180.7 ps, FF +229.3 ps), hold +9.9 ps at FF, from reg_wdata[31] to
reg_wdata_q[31] (+20.0 ps at TT and +34.3 ps at SS on the scan path from
u_lookup.r2_key_q[20] into u_lookup.r1_key_q[10]), shift mode +139.5 ps at
SS and port skew 8.6 ps (FF). Its routed step found no setup path below 3 ps
and moved no register (specification, Speed grade). In the workload at TT,
with clk_core at 0.909 ns, sg5 draws 54.456 mW, of which the macros draw
40.099 mW with their stated power scaled to 2.2 and 0.55 mW. The sign-off's
drop is 4.05% on VDD (28.3 mV at level-1 macro 1) and 4.58% on VSS (32.1 mV
at the east leaf macro b2_span), and with each macro at its stated power
alone the calibrated estimate (``make sg-ir-stated``) gives 2.37% on VDD (at
the queue macro) and 2.97% on VSS (20.8 mV at the leaf macro b1_keyb), within
3% on both rails. In scan shift at 100 MHz the shift estimate (``make
sg-shift-ir``) gives 2.73% on VDD and 3.22% on VSS (22.6 mV at the east leaf
macro b2_span) with the views' power and the stated power, and fails on
VSS. With each macro at its stated power alone the same estimate gives 1.91%
and 2.74%, within 3%.

Hand-off views
--------------

``make rt-handoff`` writes the views from rv4's routed database into
``build/rt/handoff`` and checks them. ``make handoff`` does the same for
rl7's database into ``build/handoff``, and ``make sg-handoff`` for sg5's into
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
and x on the north and south edges, as they stand in rv4's DEF, whose pins
rl7 and sg5 share. Each signal pin is a 0.084 um long shape at the die edge,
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
block. rv4's abstract has 1,646 such stripes and leaves the 1,646 reserved
tracks open, as do rl7's and sg5's. The flow obstructs the reserved tracks
before routing, and the grid's M7 straps lie on free tracks. The layout
checks (``make layout-checks``), which look for any shape of the block on a
reserved track, found none on rv4's layout (``make rt-layout-checks``), on
rl7's (``make layout-checks``) or on sg5's (``make sg-layout-checks``).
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

On rv4, as on rl7 and sg5, each net has 475 vertical M7 straps, 0.032 um
wide over the full height of the die, each on a free track. East of
x = 150 um every 21 tracks (1.344 um) hold three straps of each net and west
of it one, which gives 365 and 110 straps of each net. The first VDD strap is at x = 3.024 um
and the first VSS strap at x = 2.384 um. Of the 950 straps, 125 are tap
straps, one of each net about every 5 um (4.0 to 8.1 um apart), which carry
the stacked vias down to the cell rails and the macros' M4 stripes. The
stacks' M4 and M6 pads are bars along the track. The 36 M6 straps of each
net are 0.288 um wide and span the die over every 20th rail of their net,
except that the one nearest each feed row lies on the feed's rail. Every
cell that drives a clock net also has copies of the tap stack from its rails
that lie under no M6 strap of their net up to that net's M7 straps
(specification, Rails and straps), 1,590 stacks on rl7, 1,856 on rv4 and
1,964 on sg5 at 861, 971 and 1,069 clock cells. The grid takes 19.6% of the M6
tracks and 19.5% of the M7 tracks on each of the three layouts (layout
checks).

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
points to the cell rails, with each macro at its stated power. The sign-off
adds each macro view's own power to the stated macro power, and with both it
finds more than 3% on each rail of every layout, so its drop item is open, a
tool item (a pending item of the sign-off). The whole sign-off of rv4 gives
3.67% on VDD and 4.18% on VSS (3.6716% and 4.1803%; rl7 3.654% and
4.1756%), in a workload of 48.951 mW (rl7 48.567 mW). On rv4 the worst VDD
node is the clock buffer clkbuf_leaf_0__016372_ at (278.9, 150.4) um, just
west of level-1 macro 1's south-west corner, and the worst VSS node is the
east leaf macro u_lookup.u_leaf_ram_b2_span.u_macro at (305.5, 44.1) um. On
rl7 the worst VDD node is level-1 macro 1 itself, at (297.2, 173.5) um, and
the worst VSS node is the same east leaf macro. The speed grade's figures are
given under Speed grade.

=====================================  ================  ================  ==============================
Case, typical corner                   VDD               VSS               Source
=====================================  ================  ================  ==============================
func, workload, views' power and       25.7 mV (3.67%)   29.3 mV (4.18%)   whole sign-off of rv4
stated power                                                               (rl7 3.65%,
                                                                           4.18%)
func, workload, stated power alone     18.2 mV (2.60%)   18.8 mV (2.68%)   calibrated estimate on rv4
                                                                           (``make rt-ir-stated``;
                                                                           rl7 2.33%,
                                                                           2.68%)
scan shift at 100 MHz, views' power    18.3 mV (2.61%)   20.9 mV (2.98%)   shift estimate on rv4
and stated power                                                           (``make rt-shift-ir``;
                                                                           rl7 2.60%,
                                                                           2.98%)
=====================================  ================  ================  ==============================

With the stated power alone, rv4's worst VDD node lies at (279.4, 150.4) um,
on the same rail beside level-1 macro 1 as in the workload, and its worst VSS
node is the leaf macro u_lookup.u_leaf_ram_b1_keyb.u_macro at (208.4,
44.1) um. In scan shift the worst nodes on rv4 are the queue macro on VDD,
at (225.7, 182.7) um, and the east leaf macro on VSS, at (305.5, 44.1) um.
On rl7 the worst nodes with the stated power alone are a node in the logic
at (234.9, 86.7) um on VDD and the leaf macro b1_keyb on VSS, and in scan
shift the queue macro and the east leaf macro, as on rv4.

Before the clock cells had stacks of their own, the layout before rl7 (rl6,
run so11) gave 3.02% on VSS with the stated power alone. Its worst node lay
on a VSS rail under no M6 strap, below one of the largest clock buffers,
whose current reached the grid only through the single-cut tap stacks 5 um
apart. The stacks at the clock cells (specification, Rails and straps) remove
that weak point, and the worst VSS node with the stated power alone is now a
leaf macro on every layout. The cause and the trials are given in the run
record Static IR drop, section Attempt 6: stacks at the clock cells.

Every figure in the table is an estimate, since the macros are abstract views
whose power is only what their Liberty files and the stated power give. The
row with the stated power alone leaves out each view's own power, as the
specification's IR budget does, and ``make ir-estimate`` with
LPM_IR_STATED_ONLY=1 (``make rt-ir-stated`` and ``make sg-ir-stated`` for
the other layouts) fails when either rail exceeds 3%. The shift row is the
project's own estimate with the shift mode's activity, and the shift drop
with the stated power alone was estimated on sg5 only (see Speed grade). The
calibrated estimate solves the sign-off's grid with the sign-off's instance
powers, and on rl3, whose straps and feeds the present layouts keep, it
equalled the sign-off node for node. That comparison was not repeated with
the clock cells' stacks. The sign-off judges the drop in func mode at the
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
The sweep was not repeated on rv4, rl7 or sg5, nor on the layouts between
rl3 and them. Their straps and feeds are rl3's, so the sweep still shows how
the offsets rank on this grid, but their placement, cell power and clock
cells' stacks are their own, and at the chosen offset the whole sign-off
gives 3.67% and 4.18% on rv4 and 3.65% and 4.18% on rl7 where the sweep
gives 3.77% and 4.43%.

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
``make clock-report`` on rv4's routed database as ``make rt-checks`` runs
it (``make rt-clock-report`` with the same database and SPEF).
The report runs with its extracted parasitics and the functional
constraints, whose clock ports are driven by BUFx4_ASAP7_75t_R. An arrival is
midway between early and late, and the mean counts the rising-edge registers
without the macros and clock gates.

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,411     278.0       288.8       298.5       20.5       8.8
clk_core  FF      14,411     176.9       188.0       195.8       18.9       8.4
clk_ctl   SS      223        102.4       104.2       105.5       3.1        1.3
clk_ctl   FF      223        61.8        64.7        66.6        4.8        2.3
========  ======  =========  ==========  ==========  ==========  =========  ==============

The arrivals at the macros' clock pins on rv4 are these:

========================================  ========  =====================  =====================
Macros                                    Clock     SS (ps)                FF (ps)
========================================  ========  =====================  =====================
nine leaf macros                          clk_core  281.2 to 287.8         176.9 to 182.1
level-1 macros 0 and 1                    clk_core  289.3, 289.4           184.5, 184.5
queue macro, read side                    clk_core  288.2                  183.6
queue macro, write side                   clk_ctl   103.1                  58.3
========================================  ========  =====================  =====================

The port-register column is the largest distance of a register at a port
from its clock's mean. The project's rule is 30 ps, and on rv4 every port
register lies within 8.8 ps of the mean at SS and 8.4 ps at FF. The skew
over all clk_core registers is 20.5 ps at SS and 18.9 ps at FF, within the
25 ps that the tree builder is set to, although the rule holds the port
registers alone. The sign-off clocks check measures the tree with its own
method. It passed rv4's in the whole sign-off of rv4, with a port skew of
8.1 ps on clk_core at SS (7.8 ps at TT) and at most 2.5 ps on clk_ctl (FF),
and a worst clock slew of 27.3 ps at TT. rl7's trees have a clk_core mean
of 243.6 ps (SS) and 156.2 ps (FF) and a clk_ctl mean of 120.6 and 78.8 ps,
with every port register within 13.2 ps (SS) and 7.8 ps (FF) of the mean
(``make clock-report``), and rl7's sign-off gives a port skew on clk_core of
15.4 ps at SS and 11.8 ps at TT.

The timing models are written without the clock port's driver, and their
clock pins carry less insertion than the table. On rv4 the mean arrival of
clk_core in the models is 278.0 ps (SS), 216.1 ps (TT) and 183.1 ps (FF), and
that of clk_ctl 84.3, 66.0 and 56.3 ps. At SS this is 10.8 ps below the table
for clk_core and 19.9 ps below it for clk_ctl.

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

The margins below are those of rv4's models, without derates. An input's
setup must fit within the period less the budget, the setup uncertainty and
the mean arrival, and an output's clock-to-output within the period less the
budget and the uncertainty, plus the mean arrival. Hold is against the
minimum delay of 0 and the hold uncertainty. The model values are read at
zero transition and, at an output, at 10 fF beyond the pin's own net.

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            147.3 lkp_valid    95.9 lkp_tag[0]
SS      lkp_ready                       clock to output  179.4              303.3
SS      res_*                           clock to output  150.3 res_tag[0]   135.0
                                                                            res_uncorrectable
SS      clk_ctl inputs                  setup            2,151.4            19.7 reg_wdata[13]
                                                         reg_addr[6]
SS      clk_ctl outputs                 clock to output  2,004.6            161.5 reg_rdata[3]
                                                         reg_rdata[11]
TT      lkp_valid, lkp_key, lkp_tag     setup            258.9 lkp_valid    66.3 lkp_tag[0]
TT      lkp_ready                       clock to output  286.1              207.3
TT      res_*                           clock to output  250.6 res_tag[0]   87.6 res_corrected
TT      clk_ctl inputs                  setup            2,193.7            11.3 reg_wdata[13]
                                                         reg_addr[6]
TT      clk_ctl outputs                 clock to output  2,096.1            108.6 reg_rdata[3]
                                                         reg_rdata[11]
FF      lkp_valid, lkp_key, lkp_tag     setup            317.3 lkp_valid    47.4 lkp_tag[0]
FF      lkp_ready                       clock to output  348.3              150.8
FF      res_*                           clock to output  307.4 res_tag[0]   59.4 res_corrected
FF      clk_ctl inputs                  setup            2,216.5            7.2 reg_wdata[13]
                                                         reg_addr[6]
FF      clk_ctl outputs                 clock to output  2,146.1            79.0 reg_rdata[3]
                                                         reg_rdata[11]
======  ==============================  ===============  =================  ===================

The table is written by ``scripts/handoff_margins.py`` from the views of
``make rt-handoff``. With the derates of its own constraints (5%, and 10% on
the macros) the block's setup slack on rv4 is lower: at SS 94.24 ps at
lkp_valid, 143.86 ps at lkp_ready and 115.48 ps at res_tag[0]
(``lpm_slice_ss.rpt``). The sign-off command checks these budgets on the
block itself. On rl7's models (``make handoff``) the least margins at SS are
160.3 ps at lkp_valid, 272.3 ps at lkp_ready and 131.4 ps at res_tag[2].

The least hold margin of an interface port on rv4 is that of reg_wdata[13],
7.2 ps on the FF model (rl7 7.3 ps at reg_wdata[12], sg5 6.8 ps at
reg_wdata[26]). In the session that writes the models, which has no driving
cell at the inputs, the block's own hold slack there with its derates is
+3.01 ps at TT and +0.59 ps at FF (``lpm_slice_tt.rpt``,
``lpm_slice_ff.rpt``). On rl7 the same slack at reg_wdata[12] is -3.21 ps at
FF, and on sg5 at reg_wdata[26] -1.84 ps. With the BUFx4_ASAP7_75t_R driver
of the constraints, no functional hold path in rv4's whole sign-off has less
than +8.8 ps at FF, and that least one starts at a scan input (see below).
At reg_wdata[13] it gives +25.8 ps at TT and at least +14.3 ps at FF, where
the port is not among the five least clk_ctl paths that the sign-off
reports. The chip's own driver and derates decide this port's hold, so the
chip's timing must check it.

The hand-off check does not judge the scan ports. In the same session, under
the functional constraints, the block's own least hold slack at a scan input
on rv4 is +0.98 ps at SS, -3.17 ps at TT and -9.04 ps at FF, each at
scan_in[3], and at each corner it is the lowest of any port. sg5's least is
+13.14 ps at FF, and rl7's +12.19 ps at SS, +3.51 ps at TT and +2.15 ps at
FF, each at scan_in[3]. rl7's whole sign-off, with the driver, gives +22.3 ps
at TT from scan_in[3] into the scan input of u_lookup.a2_select_q[9], and at
SS and FF that path is not among the five least clk_core paths it reports
(the fifth has +32.0 and +12.7 ps). With the driver of the constraints, the
whole sign-off of rv4 gives +8.8 ps at FF, +19.6 ps at TT and +36.4 ps at SS
from scan_in[3] to the scan input of u_lookup.u_root.lookup_key_q[422]. At
FF this is the worst functional hold slack, and at TT and SS the worst is
that of reg_wdata[23], with +17.0 and +30.6 ps. The chip's timing must check
the scan inputs' hold with its own driver.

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
such extra derate. This has not been checked on rv4, rl7 or sg5.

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
time less the period, the budget and the uncertainty. On rv4 the offset lies
between -3.8 and +8.0 ps at SS, -0.2 and +4.9 ps at TT and -0.9 and +4.3 ps
at FF.

With the offset out, the model and the block share every cell and wire delay.
What is left is the rounding of the two files (0.01 ps each) and, at an
output, the port's net, which the model folds into its table's load axis and
which the check reads linearly between two load points. That share grows
with the net's resistance times the load beyond the pin. On rv4 the largest
difference between model and block is 0.58 ps, at TT. The
agreement is 2 ps, which leaves room for a longer port net on a later layout.
Errors of the kind that the check is there for are larger, such as derates
built into a model or the clock port's driver counted into its arcs (run
record Hand-off views of rt5). Note that the model and the block's own
timing come from one session, so an error common to both, such as wrong
parasitics or libraries, passes this comparison and is left to the corner
order and the read-back.

On rv4 the model agrees with the block within -0.57 to +0.32 ps at SS, -0.58
to +0.21 ps at TT and -0.40 to +0.17 ps at FF (rl7: -0.43 to +0.62, -0.54 to
+0.34 and -0.36 to +0.15 ps; sg5: -0.46 to +0.50, -0.44 to +0.31 and -0.35 to
+0.18 ps). An earlier form of the check asked 20 ps with the reference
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
0      clk_core  2,057     21.660          22.620            inverted
1      clk_core  2,057     60.588          61.596            inverted
2      clk_core  2,057     99.564          100.572           inverted
3      clk_core  2,057     138.540         139.500           inverted
4      clk_core  2,057     177.468         178.476           inverted
5      clk_core  2,057     216.444         217.452           inverted
6      clk_core  2,057     255.420         256.428           inverted
7      clk_ctl   223       294.348         295.356           inverted
=====  ========  ========  ==============  ================  ============

On rv4 the chains hold all 14,622 scan flops (the scan stitch in its
placement log). rl7's and sg5's chains hold the same 14,622 flops in chains
of the same lengths. The shift check (``make scan-shift``) traces each chain,
shifts a pattern through it in the simulator and finds the pattern at
scan_out after exactly the chain's length. In run so12 it passed on rv4's
routed database in ``make rt-checks``, on sg5's in ``make sg-checks`` and on
rl7's in ``make scan-shift``. Each flop has only an inverted output, and a
chain passes the pattern unchanged where the count of inversions along it is
even and inverted where it is odd (the last column, which follows from the
flop counts). The shift mode's constraints
are ``lpm_slice_shift.sdc``, and no shift-mode timing model is written.

Estimates
---------

The SRAMs and the register file are abstract views (fakeram) with typical
timing only and no layout. The following figures rest on them and are
estimates.

* The static drop and the workload power take the macros at their stated
  power of 2.0 mW for each SRAM and 0.5 mW for the register file, added to
  their Liberty power. In the workload at TT rv4 draws 48.951 mW (whole
  sign-off of rv4): 36.586 mW in the macros, 3.442 mW in the clock trees,
  4.559 mW in the flops and 4.364 mW in the other cells. Of the Liberty
  power, 19.556 mW is internal, 4.994 mW switching and 1.901 mW leakage,
  1.547 mW of it in the twelve macro views (128.9 uW each). rl7 draws
  48.567 mW and sg5 54.456 mW.
* The macro arcs in the block's own timing are the typical ones at every
  corner, and the block's internal paths through the macros rest on them.
  The models' port arcs rest on them only where a timed path runs between a
  data port and a macro. None did on rt5, and none of rv4, rl7 and sg5 has
  been checked (see Timing models).
* The clock insertion to the macros and the loads of the macro nets come from
  the abstract pins.
* The GDS holds the three macro cells empty. The chip must merge the macros'
  own layout before its DRC and LVS.

Netlists, parasitics and constraints
------------------------------------

On rv4 the functional netlist has the 245 signal ports and 129,700
instances, the 12 macros among them. The physical netlist adds the supply
ports and the 170,092 fill, decap and tap cells, 299,792 instances in all
(rl7 127,516 and 294,675, sg5 134,104 and 301,223). The SPEF and the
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

Run so12 made the three layouts again with one change to the grid, the
stacks at the clock cells, which ``flow/clock_stacks.tcl`` lays at the start
of the global route (commit c27abb4). The RTL is that of commit e34ebdc, as
in the layouts before. Each layout was taken from its clock-tree database
(``4_cts``), which the change leaves as it was, through the global route and
every later step at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` then
ran on commit 3cc246f, which also makes the estimate with the stated power
alone fail above 3%. The routed databases are given below by the first eight
digits of the SHA-256 of ``5_2_route.odb``.

======  ============================================  ===============
Run     Layout                                        Routed database
======  ============================================  ===============
rv4     revision 2 at 1.0 GHz (``make rt-final``)     09210c5f
rl7     revision 1 at 1.0 GHz (``make final``)        2f083166
sg5     speed grade at 0.909 ns (``make sg-final``)   8abf0f55
======  ============================================  ===============

The global route left 58 gcells over capacity on rl7 (57 horizontal and
3 vertical tracks over, peak 3 tracks), 27 on rv4 (30 and 0, peak 4) and 36
on sg5 (35 and 2, peak 2), by the congestion map of each layout's global
route, and the detailed route of each closed with no violation.

On rl7, ``make signoff`` passed the unit benches and the bad inputs of the
unit and whole-block benches, the shift check, the layout checks, the clock
report on the routed database with its SPEF and the hand-off check (``make
handoff-cases``), and the bad inputs of the shift check, the layout checks,
the clock report and the hand-off check were all caught, 23 of 23 for the
hand-off check. ``make rt-checks`` and ``make sg-checks`` inside it passed
the shift check with its bad inputs, the layout checks, the clock report with
the SPEF and the four-state run of the netlist on rv4 and sg5, and ``make
rt-checks`` passed revision 2's unit benches as well. rv4's views were
written and checked by ``make rt-handoff`` and then ``make
rt-handoff-cases``, and sg5's by ``make sg-handoff``, each from the routed
database above. The views passed the check above on all three layouts, and
the three Liberty files and the abstract read back with no warning. ``make
rt-handoff-cases`` caught all 23 bad inputs on rv4's views. ``make
sg-handoff-cases`` was not run, so the bad inputs were not tried on sg5's
views.

rv4's whole sign-off is ``signoff run signoff/lpm_slice_rev2.toml`` after
``make rt-checks``, followed by ``make rt-ir-stated`` and ``make
rt-shift-ir``, in run so12. The sign-off ends SIGNOFF OPEN with 27 checks
passed and only the static drop open, a tool item.

=====================  ===========================================================
Item                   rv4 (run so12)
=====================  ===========================================================
setup, func mode       +49.5 ps at SS, from u_lookup.u_root.lookup_key_q[420] to
                       u_lookup.r1_child_cw_q[2] (TT +223.4 ps, FF +289.5 ps)
hold, func mode        +8.8 ps at FF, from scan_in[3] to the scan input of
                       u_lookup.u_root.lookup_key_q[422] (+19.6 ps at TT and
                       +36.4 ps at SS), and +17.0 ps at TT and +30.6 ps at SS
                       from reg_wdata[23] to reg_wdata_q[23]
output hold            +58.3 ps at FF, from u_lookup.res_corrected_q to
                       res_corrected
setup, shift mode      +175.0 ps at SS, from rst_core_n to
                       u_updater.l1_split_key[7]
clocks                 port skew 8.1 ps on clk_core at SS (7.8 ps at TT) and at
                       most 2.5 ps on clk_ctl (FF), worst clock slew 27.3 ps at TT
power, workload, TT    48.951 mW (see Estimates)
static drop            3.672% on VDD and 4.180% on VSS, open
                       (see Static IR drop)
``make rt-ir-stated``  2.60% on VDD and 2.68% on VSS, within 3%
``make rt-shift-ir``   2.61% on VDD and 2.98% on VSS, within 3%
coverage               97.42% of lines (2,038 of 2,092) and 97.17% of branches
                       (961 of 989)
mutants                26 of 30 general and 18 of 20 control caught, 91 and 96
                       proved equivalent and 104 and 105 set aside by rule. The
                       survivors are 5, 7, 9 and 17 (general) and 99 and 113
                       (control)
equivalence            every output, register, clock, reset and macro input of the
                       routed netlist proved equal to the synthesized netlist,
                       with scan_en = 0
cells                  108,594 synthesized (108,367 logic), 129,688 placed,
                       utilization 55.43%
bench workload         7 lookups in any 8 cycles with updates pending and 8 with
                       none, 156 cycles per update (mixed stream 124, inserts 91,
                       deletes 156), latency 7 cycles
=====================  ===========================================================

The sign-off's RTL check against revision 2's patched RTL passed as well.
It is not a full proof, since 3,621 of 45,864 compare points, among them
3,537 register next states and 84 macro inputs, rest on 64 random runs of
20,000 cycles, which showed no difference.

The whole sign-offs of rl7 and sg5 ran in run so12 as well:

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
whole sign-off of rl7           OPEN, 27 checks passed
                                (setup +52.1 ps at SS, hold +7.7 ps at FF)
``make ir-estimate`` with the   2.33% on VDD and 2.68% on VSS
stated power alone, rl7
``make shift-ir``, rl7          2.60% on VDD and 2.98% on VSS
whole sign-off of sg5           OPEN, 27 checks passed
                                (setup +21.0 ps at SS, hold +9.9 ps at FF)
``make sg-ir-stated``, sg5      2.37% on VDD and 2.97% on VSS
``make sg-shift-ir``, sg5       2.73% on VDD and 3.22% on VSS (views' power),
                                failed on VSS
==============================  ==========================================================

``make signoff`` ended with an error in ``make sg-shift-ir``, its last step,
after every other step of run so12 had run.

The following lie beyond the views and were not done:

* No chip-level timing run has read the models, and none has compared them
  with flat timing of the block inside a chip. Hold inside a block can come
  out a few picoseconds worse in flat timing than alone. The least hold
  margin at an interface port is 7.2 ps on rv4 (reg_wdata[13], FF), and the
  hold at the scan inputs, which the hand-off check does not judge, is
  +8.8 ps at scan_in[3] in rv4's sign-off (see Port budgets).
* The abstract was not placed in a chip floorplan. The chip's routing on the
  reserved tracks, the placement rule on the feed lattice and the feeds on
  the straps were not tried.
* The hand-off netlists were not simulated or proved equivalent themselves.
  The routed netlist of the same database was checked as described above.
* No shift-mode model is written, so shift timing at the chip needs one made
  from the shift constraints.
* The macros' own layouts and their DRC and LVS are outside these views.
