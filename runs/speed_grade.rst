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
