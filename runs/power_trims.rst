Power trims from the rl2 power report
=====================================

The rl2 sign-off's instance powers (workload, TT) put the twelve macros'
views at 14.07 mW and the cells at 11.9 mW, of which the clock tree's 864
buffers drew 3.68 mW. Three trims were examined for the drop: holding the
inputs of the leaf banks that are not selected, LVT buffers in the clock
tree, and closed macro clock gates in scan shift. None was made. The figures
below come from the power check's own script run again on rl2's netlist,
parasitics and activity, with one group of pins at a time set quiet; the
timing figures come from an intermediate layout of the fourth drop attempt
at SS, not from a signed-off run.

Leaf banks
----------

=====  ===================  =============  ======  ======  ================
Bank   Internal, each       Clock pin      ce_in   we_in   addr_in, wd_in
=====  ===================  =============  ======  ======  ================
b0     333.7 uW             331.1 uW       2.4     0.3     0
b1     282.7 uW             280.3 uW       2.1     0.3     0
b2     1,853.8 uW           1,848.5 uW     5.1     0.3     0
=====  ===================  =============  ======  ======  ================

The address and write-data buses, which the banks share, are charged
nothing: the power analysis does not apply the views' bus-level input energy,
and setting every address pin quiet left the total unchanged. By the views'
tables those buses would carry at most 0.25 mW over the six macros of banks
b0 and b1. The clock of each bank is already gated to its accesses
(specification, Macro clock gates), and the clock pulses of b0 and b1 follow
their enable duty (0.12 and 0.10 of the cycles), so their remaining power is
the clock pin's 1.345 pJ in the cycles in which they are read. Holding the
inputs would save nothing in the sign-off's figure. It would also cost
timing: an AND of each bank's enable in stage a2 puts the address behind the
enable (+211 ps slack at the enable against +324 ps at the address pins),
and gating the write data after its encoder adds a gate to a path with
+58 ps. No RTL change was made.

Clock tree
----------

Every one of the 109 clock gates (108 on clk_core, one on clk_ctl) drives a
subtree that ends only on its own registers' clock pins, and for all 14,710
clock pins the gate found by tracing back through the buffers is the gate of
the synthesized netlist, so the tree below a closed gate is quiet. All 864
buffers are SLVT. Swapped to LVT on the intermediate layout, the tree's
power fell by 0.27 mW (leakage 41 to 4 uW, internal 1.15 to 0.93 mW), while
the insertion at SS rose from 269 to 317 ps and the skew from 60 to 74 ps.
Every picosecond of insertion above a clock gate is taken from its enable
path, and the tree was built in SLVT for that reason, so the buffers stay
SLVT for 0.27 mW.

Scan shift
----------

In shift the macro clock gates are open: their test enable comes from
scan_en, so every macro is clocked at every shift edge. Holding them closed
while scan_en is high would remove about 3.5 mW of the views' power at
100 MHz (13 macro clock pins at 2 x 1.345 pJ a cycle). That is an RTL change
after freeze, and it was not made, because the shift drop of rl3 is within
the limit with the views' power included (2.59% and 2.98%, runs/ir_drop.rst).

Not checked
-----------

The split of the buses' toggles between selected and unselected cycles,
which the activity file does not hold; hold at FF with LVT clock buffers; the
insertion at TT.
