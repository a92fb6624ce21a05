Speed grade of revision 2 at 1.1 GHz
====================================

The speed grade is revision 2 (ID 0x4C504D02) laid out anew from its RTL
with clk_core at 0.909 ns, for the chip's faster bin. Function, outline,
pins, macros and grid are revision 2's; the port budgets stay in ns, and the
crossing bounds and the stated macro power follow the clock (the
specification's limits for the speed grade). The layout is built by
``make sg-final`` in ``build/sg`` with the stage rules of revision 1
(``speed/speed.mk``). Part 1 is the analysis, committed before the first
detailed route; part 2 is the result.

Part 1: what limits 0.909 ns
----------------------------

Method
~~~~~~

Each trial is revision 2's patched RTL through synthesis, rl3's floorplan,
grid, feeds and placement settings, and the flow's timing repair, on 6 or 7
threads. Timing is taken by ``make sg-class-timing`` (``speed/class_timing.tcl``
and ``speed/path_stages.py``) at SS in func mode with the sign-off
constraints of the speed grade: scan flops, clock gates, 5% OCV, the
macros' 10%, 30 ps of setup uncertainty. At placement the clocks are ideal
and the wires estimated from placement; after the clock tree the clocks are
propagated. For each class it gives the worst path and its stages: the start
(clock to output of the launching flop, or of the macro with its derate),
the logic, the wires, and the setup time (for an output, the output delay).

Revision 2 synthesized at 0.909 ns (run sa1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 0.909 ns estimates the root compare 134 ps over the period
(from ``u_lookup.u_root.lookup_key_q`` to ``u_lookup.r1_child_cw_q``). Its
netlist has 106,057 cells and 30,068 um2, the size of the netlist that
synthesis makes at 1.0 ns (105,676 cells, 30,100 um2): with the clock out of
reach it made no path faster. The repair after placement then took the
period to be out of reach, took few steps, and ended at a worst slack of
-343 ps in its own view, which counts the clock gates' enables against the
tree to come.

Placed, ideal clocks (run sa1, 3_place)::

  class                  ends  fail   slack  start  logic   wire  setup cells
  root_compare            158    42  -231.6   72.4 1000.0   20.7   17.6    27
  root_write_back           2     0    32.8   61.9  694.8   38.0   51.3    20
  level1_compare           87    23  -144.1   63.8  888.5   32.4   37.7    28
  leaf_compare             32    13  -160.9   79.8  917.7    9.1   33.2    25
  leaf_read               499   103   -14.6  239.8  569.9   42.4   41.4    16
  level1_read             423    12   -25.8  239.8  626.3    5.3   33.3    13
  macro_enables            33     0   126.1   52.2  587.6   63.0   50.0    11
  lookup_other           9410    52   -53.5   52.4  810.3   39.8   29.9    25
  updater_to_macros      1664    35  -193.3   86.5  926.7    9.4   50.0    13
  updater                3659   304  -240.2  102.0  959.4   12.4   45.7    24
  register_counters       330   160  -180.6   77.2  933.8    6.7   41.6    27
  queue                    54     0    52.7   72.4  707.4    3.8   42.7    18
  ports_in                168     0    31.9    7.8  283.6   56.1   42.4     7
  ports_out                75     0    23.7  132.4  167.5   55.5  500.0     2

The classes are, in order: the root compare into the r1 registers; the
root's write-back enable (the clock gate of the root's lookup copy, whose
enable holds the single-error fixes of the compare); the level-1 compare to
the leaf address (``m1_node_q`` to ``c1_*``); the leaf compare and span select
(``m2_leaf_q`` to ``res_*``); the leaf and level-1 macro reads into ``m2_*``
and ``m1_*``; the macros' clock-gate enables and chip enables; the rest of the
lookup pipeline; the updater's writes into the macros; the updater and
free-node manager; the register counters; the update queue; and the ports.
Every failing path is logic: wires are 2 to 40 ps of it, and no class has a
long wire or a high fanout left. The register counters' worst path is the
32-bit increment with saturation behind the uncorrectable-error flag.

After the clock tree and the flow's repair against it (run sa1, 4_cts), the
repair took every class but six to the period::

  class                  ends  fail   slack  start  logic   wire  setup cells
  root_compare            158    33   -44.9   66.9  762.4   44.9   17.8    29
  root_write_back           2     1   -18.8   80.3  534.4   18.1   65.3    17
  level1_compare           87     7    -4.3   59.3  751.5   28.5   23.5    27
  leaf_compare             32    10    -6.4   82.1  732.3    8.6   36.7    26
  updater_to_macros      1664     1    -8.6   86.8  696.1   23.6   50.0    13
  updater                3659    31   -13.5   53.7  667.8   10.8   66.0    26
  register_counters       330     0    35.4   73.5  713.5    7.1   36.5    25
  ports_out                75     0    42.1  100.5  149.2   54.2  500.0     3

The repair after the tree sizes cells and swaps thresholds with the tree's
real latencies, and its target is then within reach: the root compare's
logic fell from 1,000 to 762 ps. What is left is the root compare, 45 ps
short, with SLVT cells already on most of it.

Trials at placement
~~~~~~~~~~~~~~~~~~~

On sa1's netlist, two settings of the layout program for a harder repair
(higher effort and a higher price of period in area, and repair of the
reachable ends with the clock missed) and a repair in three steps (aiming
at -200, -100 and 0 ps) left the placed worst slack at -333 to -336 ps in
the repair's own view. The repair judges the period out of reach from the
first steps, whatever it is told to aim at. These hooks were not kept.

Revision 2 synthesized at 1.0 ns (runs sa5 to sa7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same RTL synthesized with revision 1's functional constraints (1.0 ns)
and the speed grade's crossing bounds has the same size, and synthesis
meets its period with 1 ps to spare. Laid out at 0.909 ns:

- sa5, with the stepped repair at placement: placed -312 ps in the repair's
  own view. Not carried on.
- sa6, with the flow's constraints at 0.96 ns: after the tree +10 ps at
  0.96 ns, and at 0.909 ns the root compare at -29.4 ps, the level-1 and leaf
  compares at -26.5 and -24.4 ps.
- sa7, the flow at 0.909 ns as it stands: after the tree every class meets.

After the clock tree (run sa7, 4_cts)::

  class                  ends  fail   slack  start  logic   wire  setup cells
  root_compare            158     0     2.6  100.7  722.0   13.0   19.0    26
  root_write_back           2     0     4.2   99.1  497.5   24.0   69.9    17
  level1_compare           87     0    24.0   90.0  683.8   31.7   34.5    24
  leaf_compare             32     0    24.6   96.8  689.0   15.0   26.1    21
  leaf_read               499     0    34.2  239.8  505.3   38.0   32.1    16
  level1_read             423     0    62.7  239.8  509.4   20.8   22.7    14
  macro_enables            33     0   145.3   82.4  558.3   26.7   50.0     8
  lookup_other           9410     0    55.0   96.2  616.9   32.4   48.2    19
  updater_to_macros      1664     0    41.7   72.0  608.5   86.8   50.0    13
  updater                3659     0    18.3   82.9  724.7    4.5   20.3    22
  register_counters       330     0    43.1  239.8  523.8   14.9   32.2    17
  queue                    54     0   123.4   82.4  634.9    3.8   34.4    15
  ports_in                168     0    78.2    3.4  268.8    8.5   30.7     7
  ports_out                75     0    35.4   96.8  163.7   49.5  500.0     3

The 1.0 ns netlist's root compare leaves the tree 40 ps shorter than the
0.909 ns netlist's (722 ps of logic against 762), and its level-1 and leaf
compares 68 and 43 ps shorter. The repair's gains at the tree are the same;
the difference is where synthesis left the logic.

At global route (sa7, the flow's report with global-route parasitics) the
worst setup slack is +14.5 ps at 0.909 ns (rl3 had +13.1 ps at 1.0 ns at the
same stage), 30 global-route edges over the adjusted capacity (37 in the
first pass), all with free tracks, and 22.1% of the cells SLVT (rl3 14.7%),
under the 32% cap.

What closes each class
~~~~~~~~~~~~~~~~~~~~~~

==================  ===========================================================
Class               What closes it at 0.909 ns
==================  ===========================================================
root compare        Sizing and SLVT after the tree, from the 1.0 ns netlist:
                    +2.6 ps at the tree. The tightest class; the routed
                    database gets its last picoseconds from the ECO stage.
root write-back     Sizing after the tree (+4.2 ps).
level-1 compare     Sizing after the tree (+24.0 ps). Stays one cycle.
leaf compare        Sizing after the tree (+24.6 ps). Stays one cycle.
macro enables       Met at placement.
updater, free-node  Sizing after the tree (+18.3 ps, +41.7 ps into macros).
register counters   Sizing after the tree (+43.1 ps).
ports               Met (+78.2 ps in, +35.4 ps out at the tree); the budgets
                    are ns and do not shrink with the period.
==================  ===========================================================

No class needs the RTL: the root stage, the updater and the register paths
stay as revision 2 has them, the latency is unchanged, and no pipeline
change is made. Useful skew is not needed either. The speed grade is
therefore synthesized with revision 1's functional constraints (1.0 ns) and
the speed grade's crossing bounds, and laid out at 0.909 ns on rl3's
floorplan, grid and feeds unchanged; the placement, tree and repair settings
are rl3's. Detailed routing starts from sa7's global route.

Part 2: layout sg1
------------------

The layout
~~~~~~~~~~

Run sg1 is sa7 routed: ``make sg-final`` (``speed/speed.mk``) at 8 threads,
revision 2 synthesized with revision 1's functional constraints (1.0 ns) and
the speed grade's crossing bounds, and the flow at 0.909 ns with rl3's
floorplan, grid, feeds, pins, scan stitch, tree settings and repair. No
setting of the flow differs from rl3's; only the constraints do. Synthesis
took 40 s and the layout steps 3.7 min, against 6.1 min for rl3 at 1.0 ns.

The detailed route ended with no violation. The flow's final report gives a
worst setup slack of +19.4 ps at 0.909 ns, and the port register farthest
from clk_core's mean is 8.9 ps from it at SS. ``make sg-pictures`` routes
sg1's global-route database again and finds 14 edges over the adjusted
capacity, each by one track and all with free tracks (rl3 13). The picture
is ``runs/layout_sg1.png`` and the congestion map
``runs/congestion_sg1.png``.

Nothing was left for an ECO stage on the routed database: the sign-off
timing passes at every corner in both modes (below), so no such stage was
written or run. The threshold-swap stage after pr1's rules, which part 1
left open, was not run either, and sg1 keeps the SLVT cells of its repair.

The worst path of each class on the routed database at SS, func mode, with
the flow's extracted parasitics (``speed/class_timing.tcl`` with
``LPM_SPEF``)::

  class                  ends  fail   slack  start  logic   wire  setup cells
  root_compare            158     0    22.7   83.7  716.0   14.9   13.8    28
  root_write_back           2     0    30.7   93.2  510.7    8.0   54.1    13
  level1_compare           87     0    51.9   84.2  676.1   20.5   33.2    23
  leaf_compare             32     0    52.4  100.3  649.8   11.6   37.5    20
  leaf_read               499     0    63.7  239.8  503.0   20.6   31.5    16
  level1_read             423     0    77.2  239.8  502.1    5.0   24.6    14
  macro_enables            33     0   159.7   82.4  423.3   18.7   84.9     6
  lookup_other           9410     0    66.0   95.8  639.0   16.5   32.4    20
  updater_to_macros      1664     0    48.1   81.4  660.1   20.9   50.0    13
  updater                3659     0    19.4   60.7  750.1   10.8   12.8    29
  register_counters       330     0    46.9  239.8  525.7    9.5   33.8    18
  queue                    54     0   134.4   81.5  637.0    2.7   23.0    15
  ports_in                168     0    85.1    1.2  276.2    9.6   18.7     7
  ports_out                75     0    71.1  100.1  138.0   34.1  500.0     3

The tightest classes are the updater (into its state register) and the root
compare; the level-1 and leaf compares, which stay one cycle, keep 52 ps.
The sign-off's own extraction gives more (below).

Whole sign-off
~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_ARGS=--record -j 8`` on a clean clone of
commit 8155499, empty HOME, 8 threads. It built rl3, ec1, pr1 and sg1, each
of the first three bit for bit as before (rl3's route 9244fb10, ec1's ECO
9ee9db89, pr1's ECO 4833b2e1) and sg1 as in the project's checkout (routed
database df358d22), ran rl3's own checks and whole sign-off (run rl3t:
SIGNOFF OPEN, 26 passed, the drop open, setup, hold, power and drop those of rl3s), pr1's
build with ec1's parasitics run, revision 2's unit benches, and sg1's own
checks (scan shift through all eight chains, layout checks, clock report,
four-state simulation: all pass).

Its first whole sign-off of sg1 failed power: the design description gave
the bench clk_core at 1.0 ns, so the workload ran at 1.0 ns against the
0.909 ns of the constraints. That run was stopped before its end. The
speed grade now has its own description (``make sg-design``) with clk_core
at 0.909 ns and the bench's runs at 0.908 ns. At 0.909 ns the bench's
``regs`` run failed: the bench toggles its clock every half period at 1 ps
resolution, so it ran at 0.910 ns, and after 26 us its cycle arithmetic
planned a register clear 29 cycles after the edge that served it. At
0.908 ns, which is exact at that resolution and within the sign-off's 1% of
the period, all 16 runs pass. The bench itself is unchanged.

The clone was brought to commit 3e62bd2, which adds only that description,
and ``make signoff-sg THREADS=8 SIGNOFF_ARGS=--record`` ran the speed grade's
part again (checks and whole sign-off, 46 min 47 s). Its verdict::

    SIGNOFF FAIL lpm_slice_1100 (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drop was the only failing check. Its pending row was written during the
run, once the drop was known, and the command reads signoff/pending when it
starts, so the run counted the drop as failed rather than open. With the row
the item is open (signoff/pending, lpm_slice_1100:ir:drop/*). Every other
check passes: bench (16 of 16 at 0.908 ns), gatesim, coverage (97.8% of
lines, 97.3% of branches), mutants (26 of 30 general, 17 of 20 control),
equiv and rtl against revision 2's patched RTL, crossings, setup and hold at
every corner in both modes, clocks, electrical, power, routing, DRC and LVS,
and the bench goals in cycles.

Timing at 0.909 ns (sign-off, extracted parasitics)::

    setup/func/SS   +34.0 ps  u_lookup.u_root.lookup_key_q[1243] to u_lookup.r1_child_cw_q[12]
    setup/func/TT  +185.4 ps  u_lookup.res_tag_q[0] to res_tag[0]
    setup/func/FF  +229.1 ps  u_lookup.res_tag_q[0] to res_tag[0]
    hold/func/FF    +11.0 ps  reg_wdata[4] to reg_wdata_q[4]
    setup/shift/SS +143.6 ps  rst_core_n to u_lookup.u_root.lookup_child_q[1047]

The worst path at SS is the root compare, as part 1 foresaw; at TT and FF the
worst are the result outputs' budget. Hold at SS is +31.0 ps and at TT
+22.3 ps. The shift mode's worst path is rst_core_n's bound, now 0.909 ns.

The drop
~~~~~~~~

The sign-off's drop is 4.0413% on VDD (28.3 mV at level-1 macro 1) and
4.8719% on VSS (34.1 mV at the east leaf macro b2_span), with each macro
view's own power added to the stated power at 1.1 GHz (2.2 mW, 0.55 mW for
the queue): rl3 gives 3.7723% and 4.4286%. The project's calibrated estimate
with each macro at exactly its stated power (``make sg-ir-stated``) gives
2.64% on VDD and 3.03% on VSS, 21.2 mV at a cell of the logic at x = 220 um,
y = 98 um; rl3 gives 2.53% and 2.66% so. The cells draw 12.70 mW in the
workload against rl3's 11.05 mW, on the same grid and feeds, and VSS, fed
at 24 points against VDD's 28, is the weaker rail. The VSS drop therefore
misses 3% by 0.03 points in the project's own estimate, so the row is a
design miss and not a tool item. What was not tried: the threshold-swap
stage of pr1 on sg1 (pr1 took 0.27 mW from the cells) and more VSS copper
over the logic between the level-1 pair and the leaf banks; either needs
a new whole sign-off.

sg1 against pr1
~~~~~~~~~~~~~~~

Both from make signoff of clean clones (pr1: commit 0ac266c; sg1: this
record), at SS unless named; power in the workload at TT:

====================================  =======================  =======================
Figure                                pr1 (1.3)                sg1 (1.4)
====================================  =======================  =======================
clk_core period, func                 1.0 ns                   0.909 ns
setup, func, SS / TT / FF             +29.7 / +203.0 / +278.8  +34.0 / +185.4 / +229.1
hold, func, SS / TT / FF              +33.0 / +18.9 / +9.2     +31.0 / +22.3 / +11.0
setup, shift, SS                      +67.7 ps                 +143.6 ps
port skew (sign-off), clk_core        10.6 ps                  10.4 ps
port register from mean, SS / FF      9.4 / 8.1 ps             8.9 / 8.1 ps
least model margin, SS, lkp / res     106.7 / 84.5 ps          143.9 / 107.3 ps
power                                 47.354 mW                52.836 mW
internal / switching / leakage        18.843 / 4.321 / 1.690   21.301 / 4.795 / 1.990
clock / sequential / combinational    3.035 / 4.460 / 3.283    3.611 / 4.878 / 4.214
macros (views and stated power)       36.576 mW                40.132 mW
drop, sign-off, VDD / VSS             3.77% / 4.42%            4.04% / 4.87%
drop, stated power alone, VDD / VSS   2.53% / 2.66% (rl3)      2.64% / 3.03%
shift drop, own estimate, VDD / VSS   2.58% / 2.97%            2.72% / 3.22%
shift drop, stated power alone        1.74% / 2.49% (rl3)      1.90% / 2.73%
SLVT share of standard cells          4.4%                     22.1%
placed standard cells                 123,772                  130,409
cell area (sign-off)                  17,066 um2               17,472 um2
utilization, routed                   54.5%                    55.1%
global-route overflow                 13 edges (rl3)           14 edges
router violations                     0 (ec1's route)          0
layout steps, 8 threads               ECO 5 min (on ec1)       synthesis 40 s, 3.7 min
whole sign-off                        not timed alone          46 min 47 s with checks
====================================  =======================  =======================

Hold in shift mode equals func mode's at each corner in both layouts, and
setup in shift mode at TT and FF is +357.8 and +466.8 ps on sg1. The
speed grade costs 5.5 mW (11.6%) for 10% more clock: the clock tree's
power rises with the frequency (+19%), the combinational power by 28%
with 5.4% more cells and five times the SLVT share, and the macros' by 9.7%
with the stated power scaled to the clock. The ports keep more margin than
on pr1, whose swaps had spent it.

In scan shift the project's estimate (``make sg-shift-ir``, the simulated
shift activity of every chain at 100 MHz, typical power) gives 2.72% on VDD
and 3.22% on VSS with the views' power added to the stated power, over 3%
at the east leaf macro b2_span (signoff/pending, sg_shift_ir), and 1.90% and
2.73% with each macro at its stated power alone, as the specification
counts it.

The shift drop report printed its over-limit verdict on sg1 but exited 0,
so ``make shift-ir`` had never failed on the limit itself; only its bad
inputs of a broken file failed it. It now exits 1 over the limit, and the
bad input ``drop_over_limit`` (the good report of rl3 judged against 0.5%)
must fail it: ``tests/cases/shift_ir_cases.py`` on rl3's shift drop outputs
of the same clone caught 12 of 12 bad inputs. rl3, ec1 and pr1 are within
3% by that report, so their targets are unchanged.
