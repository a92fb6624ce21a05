Integration
===========

``lpm_slice`` is placed in the chip as one hardened block on the seven-layer
stack. The chip routes over it only on the reserved M7 tracks and lands its
supply feeds on the block's M7 straps (see the specification, section Power
grid and metal).

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff`` and checks them. Nothing in the layout flow's results is
changed.

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
lpm_slice.lef            abstract: size, pins, obstructions on M1 to M7
lpm_slice_ss.lib         timing model at the slow corner (SS libraries)
lpm_slice_ff.lib         timing model at the fast corner (FF libraries)
lpm_slice.v              functional netlist, without fill, decap and tap cells
lpm_slice_physical.v     every cell, with the supply connections
lpm_slice.spef           extracted parasitics of the routed database, unchanged
lpm_slice_func.sdc       functional mode: its clock file and the common file
lpm_slice_shift.sdc      shift mode: its clock file and the common file
lpm_slice_ss.rpt,        mean clock arrivals and the block's own port slack, with
lpm_slice_ff.rpt         and without the derates, for the budget table
=======================  ==========================================================

Abstract
^^^^^^^^

The pins are those of the routed design, 245 signal pins on M4 and M5 at the
die edge and the two supply pins. VDD and VSS carry every M7 strap of their net
over the full height of the die (463 each), so that the chip's feeds can land
anywhere along them. M1 to M6 are obstructed over the whole die. On M7 the
obstructions are stripes between the reserved tracks, each kept a wire
half-width and one spacing (0.048 um) clear of the track's centre. The chip
can therefore route on every reserved track and on nothing else over the
block. The layout's own checks found no shape of the block on a reserved track
(run record Clock trees, routing and the GDS), so the stripes cover all of the
block's M7 metal. Implant layers do not appear, and the seven-layer
technology has no layer above M7.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, and
its obstructions and supply ports are then rewritten in
``flow/handoff_views.tcl``, because the tool's own abstract blocks all of M7
and the implant layers and gives the supplies only their stubs at the die
edge.

Timing models
^^^^^^^^^^^^^

Each corner is written in a session of its own with only that corner's
libraries and the three macro views loaded, because with several corners
loaded a model takes delays of the wrong corner. The constraints are the
functional ones with the ``set_driving_cell`` line taken out of a run-time copy
of the common file, since the model otherwise counts the clock port's driver
into every arc. The parasitics are the routed SPEF and the clocks are
propagated.

Each model holds setup and hold checks on 155 inputs and rising-edge arcs,
early and late, on 67 outputs, for the lookup, result, update and register
ports. upd_data[63] has no arc because the block replaces that bit with parity
and reads it nowhere. The clock pins carry their clock-tree delays, minimum
pulse width and minimum period. The scan ports have the arcs that the
functional mode leaves them, and scan_en and test_mode, held by case analysis,
have none.

Note that a model contains neither on-chip-variation derates nor clock
uncertainty. The chip must apply its own to the block's arcs. The model also
drops exceptions given with ``-to`` or ``-through``, which are the crossing and
hold exceptions inside the block. Every interface port's arcs are against its
own clock only, so none of them is affected.

Port budgets
^^^^^^^^^^^^

The budgets count from the mean clock arrival M at the block's registers. An
input's setup must fit within the period less the input budget, the setup
uncertainty and M, and an output's clock-to-output within the period less the
output budget and the uncertainty, plus M. Hold is checked against a minimum
delay of 0 and 10 ps of uncertainty. The model values are read at zero
transition and, for outputs, 10 fF beyond the pin's own net. M is 248.2 ps at
SS and 166.6 ps at FF.

============  ================  ============  ===========  ============  ===========
Corner        Port              Kind          Model (ps)   Room (ps)     Margin (ps)
============  ================  ============  ===========  ============  ===========
SS            lkp_valid         setup         79.2         271.8         192.6
SS            lkp_key[0]        setup         -52.0        271.8         323.8
SS            lkp_tag[15]       setup         123.9        271.8         147.9
SS            res_valid         clock to out  455.5        718.2         262.7
SS            res_hit           clock to out  463.5        718.2         254.7
SS            res_tag[0]        clock to out  448.2        718.2         270.0
FF            lkp_valid         setup         30.0         353.4         323.4
FF            lkp_key[0]        setup         -71.0        353.4         424.4
FF            lkp_tag[15]       setup         28.7         353.4         324.7
FF            res_valid         clock to out  267.8        636.6         368.8
FF            res_hit           clock to out  270.5        636.6         366.1
FF            res_tag[0]        clock to out  259.9        636.6         376.7
============  ================  ============  ===========  ============  ===========

Over all ports the least setup margin is 147.9 ps (lkp_tag[15], SS) and the
least clock-to-output margin 146.1 ps (lkp_ready, SS). The least hold margin is
33.5 ps at SS and 10.0 ps at FF, both on upd_valid. The block's own timing
without derates agrees with the model's margins within -16.4 to +2.1 ps, the
spread being the distance of the SDC's reference register from the mean. With
the derates that the constraints set, the block's slack is about 30 ps lower at
SS and 20 ps lower at FF. All figures are from ``make handoff`` on the routed
database of run rt3 (run record Clock trees, routing and the GDS).

On run rt5 the check fails: the SS model gives ten lookup inputs 20.3 to
25.8 ps less setup margin than the block's own timing (lkp_valid 120.0 ps
against 145.8 ps), beyond the 20 ps agreement that the check asks. The model
errs on the safe side there, but the cause of the larger spread is not found,
and the miss is listed in signoff/pending. On rt5 the least setup margin is
120.0 ps (lkp_valid, SS model), the least clock-to-output margin 165.1 ps
(lkp_ready, SS), and the least hold margin 10.3 ps (upd_valid, FF).

Netlists, parasitics and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The functional netlist has the 245 signal ports and 128,082 instances, the 12
macros among them. The physical netlist adds the supply ports and the 168,584
fill, decap and tap cells, 296,666 instances in all. The SPEF is a byte-for-byte
copy of the routed database's. Each SDC file is the mode's clock file followed
by the common file, with the driving cell kept. The common file sources the
sign-off command's SDC procedures for the mean-arrival reference
(``at_mean_arrival``), so a tool that reads these files needs them too.

Checks
^^^^^^

``scripts/check_handoff.py`` fails on a view that is missing, empty, cut short
or does not parse, and on the findings below.

==============  ===============================================================
View            Fails when
==============  ===============================================================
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
                margin lies more than 20 ps from the block's own slack, or an
                output is not faster at FF than at SS
netlists        the ports are not the DEF's, the functional netlist holds fill,
                or the physical one holds none
SPEF            it differs from the routed database's
constraints     a mode file lacks its clocks, case analysis or budgets, or the
                model's copy still sets a driving cell
==============  ===============================================================

The two Liberty files and the abstract (after the technology LEF) are also
read back in the layout program, and any error fails the check.
``make handoff-cases`` builds 15 bad inputs from the views at run time and
requires the check to fail on each with the expected finding. All 15 were
caught.

Limits
^^^^^^

* Only the functional mode has timing models. Shift-mode timing at the chip
  needs a model written from the shift constraints.
* No typical-corner model is written.
* The models carry no derates, so the chip's own derates on the block must
  match the 5% (and 10% on the macros) of the block's constraints.
* The abstract's M6 and lower obstructions cover the pins, as usual for an
  abstract of a routed block. The chip reaches the pins from outside the die.
