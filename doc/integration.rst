Integration
===========

``lpm_slice`` is placed in the chip as one hardened block on the seven-layer
stack (M1 to M7). Its die is 316.008 x 198.990 um. The chip routes over it
only on the reserved M7 tracks and lands its supply feeds on the block's M7
straps (see the specification, section Power grid and metal).

The release layout is run rl1 (run record Release 1.0). Its views pass the
hand-off check (model margins within -0.54 to +0.01 ps of the block's over
222 ports), and the drop and clock figures below are rl1's where they say
so. The other figures come from the routed layout of run rt5 (run record
Clock trees, routing and the GDS), through ``make handoff`` and ``make
clock-report`` on that layout, and were not written again for rl1: the pins
and the grid are the same, while the clock tree, the hold buffers and the
macro clock gates differ.

Run rl2 (run record Whole sign-off of rl2), made after the release, moves the
level-1 pair to the block's north-east corner, both macros facing west. The
pins, the grid and the feed points are unchanged; the abstract's obstructions
follow the macros, and the east result pins now lie behind the pair. On rl2
the drop is 6.31% on VDD and 5.81% on VSS. Its views were built and checked
by CI's ``make handoff-cases`` only, and the figures below were not written
again for it.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff`` and checks them. Nothing in the layout flow's results is
changed.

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
and x on the north and south edges. Each signal pin is a 0.084 um long shape
at the die edge, 0.024 um wide. The bits of a bus run in rising order of the
position.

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

The supply pins VDD and VSS carry every M7 strap of their net (see Supply
straps) and the M6 stubs at the die edge.

Abstract
^^^^^^^^

M1 to M6 are obstructed over the whole die. On M7 the obstructions are
stripes between the reserved tracks, each kept 0.048 um clear of the track's
centre, so the chip can route on every reserved track and on nothing else
over the block. The layout's own checks found no shape of the block on a
reserved track on rt5, so the stripes cover all of the block's M7 metal.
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

Each rail has 463 vertical M7 straps of 0.032 um over the full height of
the die, on free tracks, two of each net in every 21 tracks (1.344 um). The
first VDD strap is at x = 2.192 um and the first VSS strap at x = 2.576 um.
The chip's feeds can land anywhere along them. The block's drop was computed
with the feeds at the points below, each on the crossing of an M7 and an M6
strap of its net nearest the specification's feed point.

====  ================================================  =========================  ======
Net   x (um)                                            y (um)                     Points
====  ================================================  =========================  ======
VDD   25.040, 75.024, 124.944, 174.992, 224.976,        25.110, 74.790, 125.010,   24
      275.024                                           175.230
VSS   50.000, 99.984, 150.032, 200.016, 250.064,        50.220, 99.900, 150.120    18
      299.984
====  ================================================  =========================  ======

Static IR drop
^^^^^^^^^^^^^^

The specification limits the static drop to 3% per rail, from the M7 feed
points to the cell rails. On rl1 the sign-off drop is 5.50% on VDD (38.5 mV
at the east leaf macro) and 6.30% on VSS (44.1 mV beside level-1 macro 1), so
the limit is not met and the item is open (rt5: 7.50% and 8.33%). Both
figures are estimates, since the macros are abstract views with the stated
power added to their own. In scan shift at 100 MHz the project's estimate
gives 3.70% and 3.83% on rt5.

On rl1 the clock report gives clk_core a mean insertion of 294.2 ps at SS and
197.6 ps at FF, with a skew of 22.1 and 28.2 ps and every port register
within 11.8 ps of the mean; clk_ctl 98.9 ps and 59.1 ps.

The chip's own drop from its supply to the M7 feed points comes on top of
the block's. In a hierarchy the supply's limit is shared out between the
levels, so the chip's share up to the feed points and the block's 3% must
together stay within the chip's total.

Clocks
------

The clock trees were built inside the block. The figures below are from
``make clock-report`` with extracted parasitics and the functional
constraints, whose clock ports are driven by BUFx4_ASAP7_75t_R. An arrival is
midway between early and late, and the mean counts the rising-edge
registers without the macros and clock gates.

========  ======  =========  ==========  ==========  ==========  =========  ==============
Clock     Corner  Registers  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)  Port register
                                                                            from mean (ps)
========  ======  =========  ==========  ==========  ==========  =========  ==============
clk_core  SS      14,289     271.5       279.4       313.4       41.9       31.2
clk_core  FF      14,289     173.0       184.7       218.6       45.6       31.1
clk_ctl   SS      223        82.7        83.7        87.7        5.0        3.9
clk_ctl   FF      223        50.7        52.0        57.3        6.6        5.3
========  ======  =========  ==========  ==========  ==========  =========  ==============

========================================  ========  =====================  =====================
Macros                                    Clock     SS (ps)                FF (ps)
========================================  ========  =====================  =====================
nine leaf macros                          clk_core  273.7 to 289.0         181.3 to 192.9
two level-1 macros                        clk_core  298.1, 298.3           204.1, 204.4
queue macro, read side                    clk_core  284.7                  191.5
queue macro, write side                   clk_ctl   88.3                   53.7
========================================  ========  =====================  =====================

The port-register column is the largest distance of a register at a port
from its clock's mean. The project's rule is 30 ps, and u_lookup.in_valid_q
misses it by 1.2 ps at SS (listed in signoff/pending). The sign-off clocks
check passes the same tree under its own port skew bound.

The timing models are written without the clock port's driver, so their
clock pins carry about 14 ps less insertion at SS and 6 ps less at FF than
the table: the mean arrival of clk_core in the models is 265.4 ps (SS),
208.9 ps (TT) and 178.6 ps (FF), of clk_ctl 69.0, 53.6 and 45.5 ps.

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

The margins below are those of the models, without derates. An input's
setup must fit within the period less the budget, the setup uncertainty and
the mean arrival, and an output's clock-to-output within the period less the
budget and the uncertainty, plus the mean arrival. Hold is against the
minimum delay of 0 and the hold uncertainty. The model values are read at
zero transition and, at an output, at 10 fF beyond the pin's own net.

======  ==============================  ===============  =================  ===================
Corner  Ports                           Kind             Least margin (ps)  Least hold margin
                                                                            (ps)
======  ==============================  ===============  =================  ===================
SS      lkp_valid, lkp_key, lkp_tag     setup            150.3 lkp_valid    116.0 lkp_valid
SS      lkp_ready                       clock to output  165.1              314.6
SS      res_*                           clock to output  233.6              139.7
                                                         res_next_hop[10]   res_uncorrectable
SS      clk_ctl inputs                  setup            2,164.4            39.0 upd_valid
SS      clk_ctl outputs                 clock to output  2,062.9            138.6
TT      lkp_valid, lkp_key, lkp_tag     setup            268.6 lkp_valid    76.0 lkp_key[25]
TT      lkp_ready                       clock to output  255.5              231.6
TT      res_*                           clock to output  318.6              86.8
TT      clk_ctl inputs                  setup            2,202.6            20.8 upd_valid
TT      clk_ctl outputs                 clock to output  2,139.0            89.6
FF      lkp_valid, lkp_key, lkp_tag     setup            330.0 lkp_valid    52.8 lkp_valid
FF      lkp_ready                       clock to output  308.3              183.0
FF      res_*                           clock to output  366.7              56.3
FF      clk_ctl inputs                  setup            2,222.4            13.9 upd_valid
FF      clk_ctl outputs                 clock to output  2,181.3            61.6
======  ==============================  ===============  =================  ===================

With the derates of its own constraints (5%, and 10% on the macros) the
block's slack is lower: at SS 101.9 ps at lkp_valid, 129.7 ps at lkp_ready
and 204.1 ps at res_next_hop[10]. The sign-off command checks these budgets
on the block itself.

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
because their views are typical only, but on rt5 no timed path runs from an
input port to a macro or from a macro to an output port, so the models need
no such extra derate.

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
time less the period, the budget and the uncertainty. On rt5 the offset lies
between -1.0 and +6.4 ps.

With the offset out, the model and the block share every cell and wire delay.
What is left is the rounding of the two files (0.01 ps each) and, at an
output, the port's net, which the model folds into its table's load axis and
which the check reads linearly between two load points. That share grows
with the net's resistance times the load beyond the pin, and it reached
0.64 ps on rt5. The agreement is 2 ps, which leaves room for a longer port
net on a later layout. Errors of the kind that the check is there for are
far larger: a model written under the derates took 30.4 ps off lkp_valid at
SS, and the clock port's driver adds 14 ps of insertion at SS. Note that the
model and the block's own timing come from one session, so an error common
to both, such as wrong parasitics or libraries, passes this comparison and
is left to the corner order and the read-back.

Before this, the check asked 20 ps between the model and the block without
taking the reference offset out. That figure was set on run rt3 to cover the
spread found there (-16.4 to +2.1 ps), most of which was the derates built
into the model, and was not derived. On rt5 the model now agrees with the
block within -0.63 to +0.04 ps at SS, -0.64 to 0.00 ps at TT and -0.47 to
+0.01 ps at FF (run record Hand-off views of rt5).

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
rst_ctl_n   40 ns        restarts the update link and the       upd_ready rises at most 10 clk_ctl
                         register port and flushes the queue.   cycles plus 4 clk_core cycles (44 ns)
                         The tree, the registers and the        after the pin rises.
                         counters are kept and lookups go on.
==========  ===========  =====================================  ==========================================

The 40 ns cover the 25 ns (rst_core_n) and 36 ns (rst_ctl_n) that the
synchronizers and handshakes take, with margin for clock phases. The chip may
assert and release the two resets in any order and with any overlap, as long
as each stays low for its own minimum. At power-up both must be applied
together, so that the flush gives both queue pointers a known value. With
both, upd_ready and the register port open at most 16 clk_ctl cycles after
lkp_ready rises. The behaviour of each port during a reset is given in the
interface description, sections Resets and Register access and resets.

Scan
----

Scan is full scan with mux-D flops in eight chains. In shift mode both clocks
run at 10 ns (100 MHz), and scan_en and test_mode are 1. scan_en forces every
clock gate on, and test_mode = 1 selects the raw reset pins in place of the
synchronized resets, so that the tester controls reset during capture. In
functional operation scan_en and test_mode are 0. No chain mixes clocks, so
there is no lockup latch.

=====  ========  ========  ==============  ================  ==========
Chain  Clock     Flops     scan_in x (um)  scan_out x (um)   scan_out
=====  ========  ========  ==============  ================  ==========
0      clk_core  2,039     21.660          22.620            inverted
1      clk_core  2,040     60.588          61.596            true
2      clk_core  2,039     99.564          100.572           inverted
3      clk_core  2,040     138.540         139.500           true
4      clk_core  2,039     177.468         178.476           inverted
5      clk_core  2,040     216.444         217.452           true
6      clk_core  2,040     255.420         256.428           true
7      clk_ctl   223       294.348         295.356           inverted
=====  ========  ========  ==============  ================  ==========

The chains hold all 14,500 scan flops. ``make scan-shift`` on the routed
database of rt5 traced each chain, shifted a pattern through it in the
simulator and found it at scan_out after exactly the chain's length, inverted
where the flops' inverted outputs and the inverters on the chain are odd in
number. The shift mode's constraints are ``lpm_slice_shift.sdc``, and no
shift-mode timing model is written.

Estimates
---------

The SRAMs and the register file are abstract views (fakeram) with typical
timing only and no layout. The following figures rest on them and are
estimates.

* The static drop and the power (68.9 mW at TT in the workload run, of which
  the macros draw 57.4 mW) take the macros at their stated power of 2.0 mW
  for each SRAM and 0.5 mW for the register file, added to their Liberty
  power.
* The macro arcs in the block's own timing are the typical ones at every
  corner. On rt5 no timed path of the functional mode runs between a data
  port and a macro, so the models' port arcs do not rest on them, but the
  block's internal paths through the macros do.
* The clock insertion to the macros and the loads of the macro nets come from
  the abstract pins.
* The GDS holds the three macro cells empty. The chip must merge the macros'
  own layout before its DRC and LVS.

Netlists, parasitics and constraints
------------------------------------

The functional netlist has the 245 signal ports and 130,676 instances, the 12
macros among them. The physical netlist adds the supply ports and the 167,283
fill, decap and tap cells, 297,959 instances in all. The SPEF and the GDS are
byte-for-byte copies of the routed database's. Each SDC file is the mode's
clock file followed by the common file, with the driving cell kept. The
common file sources the sign-off command's SDC procedures for the
mean-arrival reference (``at_mean_arrival``), so a tool that reads these files
needs them too.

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

On rt5, ``make handoff`` passed the check above, and ``make handoff-cases``
caught all 23 bad inputs. The GDS is the one that the whole sign-off judged
(run record Whole sign-off), which ends open on the static drop alone.

The following were not run on the views:

* No chip-level timing run has read the models, and none has compared them
  with flat timing of the block inside a chip. Hold inside a block can come
  out a few picoseconds worse in flat timing than alone; the least hold
  margin at a port is 13.9 ps (upd_valid, FF).
* The abstract was not placed in a chip floorplan, and the chip's routing on
  the reserved tracks and its feeds on the straps were not tried.
* The hand-off netlists were not simulated or proved equivalent themselves.
  The sign-off's equivalence check proved the routed netlist of the same
  database.
* No shift-mode model is written, so shift timing at the chip needs one made
  from the shift constraints.
* The macros' own layouts and their DRC and LVS are outside these views.
