Static drop in scan shift on the release layout rl1 (estimate)
==============================================================

The specification's static drop limit of 3% per rail holds in every mode, but
sign-off judges the drop only in func mode at the typical corner. This record
gives the drop in scan shift at 100 MHz on the release layout rl1 as an
estimate, made by one whole command::

    make shift-ir SHIFT_IR_RESULTS=build/orfs/results/asap7/lpm_slice/base \
        SHIFT_IR_SIGNOFF=build/so_rel THREADS=3

with the paths in the release build, that is rl1's routed results and its
whole sign-off folder. Each run took about ten minutes on three cores: half a
minute of simulation, 8 minutes of power and a minute of drop estimate.

Method
------

The method is that of the record "Static drop in scan shift on run rt5
(estimate)", section Method. The routed netlist is simulated without timing
through a fill of 2,400 cycles and a window of 200, with all eight chains
shifting and the memories filled with random words.
The net activity of the window is set on the pins of each net, instance power
is computed at the typical corner with the rl1 parasitics and the shift
constraints, and the calibrated drop estimate adds the stated macro power and
feeds the grid at the sign-off feed points.

Two things changed since rt5. The memory views are now read from copies whose
clocked output arcs are combinational, as explained below. The power step
also checks its inputs before the power loop and the report checks every
voltage file against the power table (see Checks and bad inputs).

Unannotated pins
----------------

The first whole run on rl1 left 9,830 of 566,920 signal pins (1.73%) with
origin "unknown", all on nets that the activity file holds with no unknown
time (for example ``_014885_``, T0 1145000, T1 855000, TC 23), under the
block's scope and with plain names. Partly unknown nets, name escaping and
the scope were therefore not the cause. Every such pin lies in
the fan-out of a memory's read data: the ``rd_out`` and ``rdata_out`` pins of
the twelve macros, and the XOR, AO and inverter cones and flop inputs fed
only by them.

The power engine takes a pin's set activity only where its forward search
from the inputs and register outputs reaches the pin. That search does not
cross clock-to-output arcs and carries activity through a register only when
the cell has a register function. The memory views have a ``memory`` group and
clock-to-output arcs but no register function, so the search never reached
their read data. Disabling those arcs (``set_disable_timing``) left all
9,830 pins unknown. Read from run-time copies whose ``rising_edge`` arcs are
``combinational``, with the same delay and transition tables, the memories
are crossed from their clock pins, and every signal pin takes its simulated
or clock activity::

    before: signal pins 566920, 9830 without simulated activity
    after:  signal pins 566920, 0 without simulated activity (0.00%)

The power table rose from 14.29 to 14.36 mW and the macros' own power by
0.04 mW, while the drop stayed within 0.1 mV.

Result
------

Random pattern, 200 cycles, rl1 (``make shift-ir`` as above)::

    simulation: 2400 fill and 200 window cycles of a random pattern in 14 s, exit 0
    activity: 0 cycles with scan_out unknown
    signal pins 566920, 0 without simulated activity (0.00%)
    power table: 298244 instances, internal 8.17 mW, switching 4.32 mW, leakage 1.87 mW, total 14.36 mW
    estimate: cells 9.28 mW, macros 27.59 mW with the stated power, total 36.87 mW
    VDD: worst 25.9 mV (3.70%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 298244 nodes, over the 3% limit
    VSS: worst 26.8 mV (3.83%) at 208.38 44.06 on u_lookup.u_leaf_ram_b1_keyb.u_macro, 298244 nodes, over the 3% limit
    SHIFT IR ESTIMATE OVER LIMIT

=============  ========  ===========  ========  ===========
Figure         rt5       rl1 before   rl1       rl1
                         the fix      random    alternating
=============  ========  ===========  ========  ===========
Unannotated    1.75%     1.73%        0%        0%
Cell power     14.21 mW  14.29 mW     14.36 mW  18.68 mW
Total          36.71 mW  36.79 mW     36.87 mW  41.17 mW
VDD            3.70%     3.69%        3.70%     3.79%
VSS            3.83%     3.83%        3.83%     3.93%
=============  ========  ===========  ========  ===========

Unannotated is the share of signal pins without simulated or clock activity,
cell power is the power table's total, and total adds the macros at their
stated power in the drop estimate.

rl1 keeps rt5's power grid, and the macro clock gates that cut
rl1's func drop to 5.50% and 6.30% are open in shift (their SE is scan_en).
The stated macro power, 27.6 mW of the 36.9 mW, therefore dominates as on rt5,
and the worst points lie at the same leaf memories and coordinates. Both rails exceed the
limit as estimated.

The alternating pattern (``SHIFT_IR_PATTERN=alternating``, written to its own
folder with ``SHIFT_IR_OUT``) shifts 0101 into every chain, so that every flop
toggles in every cycle and each scan_out toggled 200 times in the 200
cycles::

    power table: 298244 instances, internal 9.86 mW, switching 6.91 mW, leakage 1.91 mW, total 18.68 mW
    estimate: cells 13.62 mW, macros 27.55 mW with the stated power, total 41.17 mW
    VDD: worst 26.5 mV (3.79%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 298244 nodes, over the 3% limit
    VSS: worst 27.5 mV (3.93%) at 208.38 44.06 on u_lookup.u_leaf_ram_b1_keyb.u_macro, 298244 nodes, over the 3% limit

It bounds the flops' own switching, but not that of every gate: logic that
compares two flops toggling together, such as an XOR, stands still under it.
The cells gain 4.3 mW over the random pattern and the drop rises by 0.6 and
0.7 mV, since the worst points sit at the memories.

Checks and bad inputs
---------------------

The activity step fails when the activity file's window differs from the
requested one, when scan_out is unknown in any window cycle, or when a
chain's scan_out does not toggle. The power step fails when a cell other than
fill, decap or tap has no library view, when more than 3% of the signal pins
take neither simulated nor clock activity, and when the total or any of its
internal, switching and leakage parts is zero. A library without power data
still gives switching power from its pin capacitances, so a check of the
total alone would pass it. The report fails on a missing or malformed power
table or estimate report, on a layout cell without a row in the table, and
on a voltage file that is missing, malformed, holds a voltage that is not a
number or lacks an instance of the table. Before, a voltage file cut at a
line end passed.

``make shift-ir`` piped the report into ``tee``, so a failing report left the
target passing. The report's status is now the target's.

``make shift-ir-cases`` runs each bad input and passes only when the check
fails with the expected message. The activity step's cases are simulated
anew; the others are made from the outputs of the last ``make shift-ir``. On
rl1 all fourteen were caught in about five minutes on three cores::

    caught shift_activity_short_fill: error: scan_out unknown in 200 window cycles: the fill is shorter than a chain
    caught shift_activity_short_window: error: activity lasts 1800000 ps, not the 200-cycle window
    caught shift_activity_stuck_chain: error: a chain does not shift in the window
    SHIFT ACTIVITY CASES PASS
    caught activity_misses_nets: [ERROR FLW-0971] 35123 of 566920 signal pins have no simulated activity, more than 17007
    caught library_left_out: [ERROR FLW-0974] 19912 cells have no library view, among them _107526_ (INVx1_ASAP7_75t_L), ...
    caught libraries_without_power: [ERROR FLW-0972] no power: internal 0.0 W, leakage 0.0 W
    caught power_table_missing: error: power table: [Errno 2] No such file or directory: ...
    caught power_table_malformed: error: .../instances.tsv line 1001 is not a power row
    caught voltage_file_missing: error: .../VSS.voltage.csv: [Errno 2] No such file or directory: ...
    caught voltage_file_cut: error: .../VDD.voltage.csv: list index out of range
    caught voltage_not_a_number: error: .../VDD.voltage.csv line 5001: voltage nan is not a number
    caught voltage_file_short: error: .../VSS.voltage.csv lacks 149123 instances of the power table, among them FILLER_691_2416
    caught estimate_without_power_line: error: .../ir_estimate.rpt has no power line
    caught cell_without_row: error: 1313 cells of the layout have no row in the power table
    SHIFT IR CASES PASS: 11 of 11 bad inputs caught

=============================  ============================================================
Case                           Bad input
=============================  ============================================================
shift_activity_short_fill      a fill of 100 cycles, shorter than every chain
shift_activity_short_window    a testbench that ends the window 20 cycles early
shift_activity_stuck_chain     chain 3 held at a constant scan_in
activity_misses_nets           an activity file without every tenth net
library_left_out               the LVT libraries left out
libraries_without_power        libraries without internal and leakage power
power_table_missing            no power table
power_table_malformed          a power value with a unit in it
voltage_file_missing           no VSS voltage file
voltage_file_cut               a VDD voltage file cut in the middle of a line
voltage_not_a_number           a VDD voltage of nan
voltage_file_short             a VSS voltage file with its second half gone
estimate_without_power_line    an estimate report without its power line
cell_without_row               every hundredth logic cell left out of the table, estimated
=============================  ============================================================

Not checked
-----------

* This is an estimate from a calibrated model of sign-off's drop analysis, not
  a sign-off figure, since sign-off has no shift mode for its drop.
* The simulation has no delays, so glitch power is missing. One seed and one
  window of 200 cycles were run for each pattern.
* The memory copies change only the kind of the read arcs. Their effect on
  the power was compared with the run before the fix (above), not with
  another power tool.
* ``make shift-ir`` ends with exit 0 when the estimate is over the limit, since
  the figure is an estimate; the item stays open in the pending list.
* ``make shift-ir-cases`` does not check that the last ``make shift-ir`` ran
  with the same settings.
* With the kit's libraries the total power cannot be zero while pins have
  capacitance, so the zero-total condition is only reached through its parts;
  no case makes the total itself zero.
