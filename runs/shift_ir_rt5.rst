Static drop in scan shift on run rt5 (estimate)
===============================================

The specification's static drop limit of 3% per rail holds in every mode, but
sign-off judges the drop only in func mode at the typical corner. This record
gives the drop in scan shift at 100 MHz on the routed run rt5 as an estimate.
It is made by ``make shift-ir`` with ``SHIFT_IR_RESULTS`` set to the routed
run's results and ``SHIFT_IR_SIGNOFF`` to the sign-off folder of that layout.

Method
------

The routed netlist (``6_final.v``) is simulated without timing with the
platform's cell models and the project's SRAM models. All eight chains shift
together with scan_en and test_mode at 1 and both clocks at 100 MHz in phase.
The first 2,400 cycles fill the chains (the longest has 2,313 flops) and the
activity is written for the next 200 cycles only. The memories are filled with
random words first, because their models start at X. Scan does not hold the
SRAM enables, which come from functional logic and toggle with the shifted
state, and the clock gates are open in shift (SE is scan_en).

Instance power is computed at the typical corner with the kit's TT libraries,
the macros' views, the rt5 SPEF and the shift constraints
(``lpm_slice_shift.sdc`` with ``lpm_slice_common.sdc``). The simulator's
activity file names nets, so each net's toggle rate and duty are set on the
pins of the net. The table has the sign-off's instance power format. The
calibrated drop estimate then adds the stated macro power (2.0 mW a memory,
0.5 mW the queue's register file) and feeds the grid at the sign-off feed
points, with sign-off's layer resistances.

The same estimate on sign-off's own func-mode table gave 7.50% on VDD and
8.33% on VSS, equal to sign-off's figures, in 53 s.

Result
------

Random pattern, 200 cycles, rt5 (steps run by hand with the settings of
``make shift-ir``; power 8 minutes on three threads, estimate under a minute)::

    power table: 297959 instances, internal 8.06 mW, switching 4.29 mW, leakage 1.86 mW, total 14.21 mW
    estimate: cells 9.16 mW, macros 27.55 mW with the stated power, total 36.71 mW
    VDD: worst 25.9 mV (3.70%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, over the 3% limit
    VSS: worst 26.8 mV (3.83%) at 208.38 44.06 on u_lookup.u_leaf_ram_b1_keyb.u_macro, over the 3% limit

=========  ==========  ===========
Rail       func (TT)   shift (est.)
=========  ==========  ===========
Power      68.9 mW     36.7 mW
VDD        7.50%       3.70%
VSS        8.33%       3.83%
=========  ==========  ===========

Both rails exceed the limit in shift as estimated, and the worst points are at
leaf memories, where the stated macro power dominates.

Checks and bad inputs
---------------------

The activity step fails when the window's length in the file differs from the
requested window, when scan_out is unknown in any window cycle (a fill shorter
than a chain) or when a chain's scan_out does not toggle. The power step fails
when more than 3% of the signal pins take neither simulated nor clock activity,
or when the total is zero. The report fails on a missing or malformed table or
voltage file, and when a cell of the layout has no row in the table.

None of these bad inputs has been run yet.

Not checked
-----------

* This is an estimate from a calibrated model of sign-off's drop analysis, not
  a sign-off figure, since sign-off has no shift mode for its drop.
* 9,938 of 566,666 signal pins (1.75%) have origin "unknown" in the power
  session although their nets are in the activity file. The cause was not
  traced; nets that are partly unknown in the window (2,979 nets) are
  suspected. Those pins take no simulated activity.
* The simulation has no delays, so glitch power is missing.
* Only the random pattern was run. The alternating pattern, a bound with every
  flop toggling each cycle, was not.
* ``make shift-ir`` itself was not run whole; the steps were run by hand with
  the same settings.
