Runs
====

Every run that decided something, in order. Timing is clk_core at the slow
corner (SS) with 5% OCV and 30 ps uncertainty, ideal clocks, from the flow's
own reports; hold is at the same stage. Overflow is the global router's
horizontal and vertical overflow with a layer adjustment of 0.25. No run has
reached detailed routing before rt1. The RTL of runs base to
fp11 is the working tree between commits 78eae65 and 6250bbb, at KEYS = 6.

======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================
Run     Stage reached       WNS (ps)     TNS (ns)    Hold      Overflow      DRC    Cell area (um2)  Record
======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================
syn1    synthesis           -133 (est.)  -60.4       n/a       n/a           n/a    14,990           first_synthesis.rst
base    detailed placement  -963         -236        -3 ps     22,443 / 350  n/a    15,330           grid_first_netlist.rst
fp1     detailed placement  -405         -83         n/a       3,148 / 5     n/a    15,330           floorplan_first_netlist.rst
fp3     detailed placement  -543         -113        n/a       1,089 / 9     n/a    15,330           floorplan_first_netlist.rst
fp8     detailed placement  -543         -113        n/a       1,089 / 9     n/a    15,330           floorplan_first_netlist.rst
ta9     detailed placement  -453         -114        n/a       n/a           n/a    n/a              (in placement_timing.rst)
ta7     detailed placement  -187         -29.7       n/a       n/a           n/a    n/a              (in placement_timing.rst)
pl12    detailed placement  -187         -29.7       n/a       1,661 / 14    n/a    16,725 (rep.)    placement_timing.rst
pl11    detailed placement  +17          0           -8.2 ps   1,544 / 14    n/a    16,725 (rep.)    placement_timing.rst
cts1    clock tree          -112         -7.4        n/a       n/a           n/a    n/a              clock_tree_and_route.rst
cts2    clock tree          +21.4        0           +15.0 ps  n/a           n/a    n/a              clock_tree_and_route.rst
rt1     detailed route      +17.8        0           +15.0 ps  1,600 edges   4      n/a              clock_tree_and_route.rst
rt3     GDS, sign-off       +38.3 (so)   0           +8.3 ps   1,440 edges   0      17,359 (final)   signoff_first.rst
rt4     GDS                 +29.5        0           +15.0 ps  1,549 edges   0      n/a              clock_tree_and_route.rst
rt5     GDS, sign-off       +42.2 (so)   0           +9.5 ps   1,550 edges   0      17,534 (final)   signoff_first.rst
ck1     GDS                 +25.6        0           +7.7 ps   1,550 edges   0      n/a              clock_ports_routed.rst
gt1     detailed placement  -18.0        -0.018      n/a       n/a           n/a    n/a              macro_clock_gates.rst
gr1     detailed route      n/a          n/a         n/a       4,968 edges   6,877  n/a              ir_drop.rst
gr2     detailed route      n/a          n/a         n/a       4,168 edges   7,263  n/a              ir_drop.rst
rl1     GDS, sign-off       see record   0           see rec.  1,217 edges   0      see record       release.rst
cg0     global route        +14.7        0           n/a       1,480 edges   n/a    33,676 (rep.)    congestion.rst
cg1     global route        n/k          n/k         n/a       2,757 edges   n/a    34,293 (rep.)    congestion.rst
cg2     global route        n/k          n/k         n/a       2,555 edges   n/a    33,912 (rep.)    congestion.rst
cg3     global route        n/k          n/k         n/a       2,052 edges   n/a    33,535 (rep.)    congestion.rst
cg4     global route        +18.0        0           n/a       4,159 edges   n/a    33,703 (rep.)    congestion.rst
cg5     global route        +14.4        0           n/a       1,832 edges   n/a    33,644 (rep.)    congestion.rst
cg6     global route        -8.5         -0.008      n/a       2,095 edges   n/a    33,556 (rep.)    congestion.rst
cg7     GDS                 +35.7        0           n/a       298 edges     0      33,347 (rep.)    congestion.rst
cg8     GDS                 +26.4        0           n/a       234 edges     0      n/k              congestion.rst
cg9     GDS                 -70.2        n/k         n/a       2,220 edges   0      n/k              congestion.rst
rl2     GDS, sign-off       +53.1 (so)   0           +8.2 ps   215 edges     0      17,234 (final)   signoff_rl2.rst
rl3     GDS, sign-off       +29.6 (so)   0           +9.3 ps   13 edges      0      17,066 (final)   signoff_rl3.rst
fs1     global route        +20.6        0           n/a       257 edges     n/a    n/a              ir_drop.rst
fs2     global route        -59.8        -1.13       n/a       846 edges     n/a    n/a              ir_drop.rst
fs3     global route        +20.9        0           n/a       53 edges      n/a    n/a              ir_drop.rst
fs4     global route        -208.6       -13.2       n/a       5,014 edges   n/a    n/a              ir_drop.rst
fs5     global route        +20.7        0           n/a       397 edges     n/a    n/a              ir_drop.rst
fs6     global route        +18.5        0           n/a       166 edges     n/a    n/a              ir_drop.rst
fs7     global route        +17.7        0           n/a       124 edges     n/a    n/a              ir_drop.rst
fs8     global route        +26.5        0           n/a       328 edges     n/a    n/a              ir_drop.rst
ec1     GDS, sign-off       +29.0 (so)   0           +9.2 ps   2 cells       0      17,066 (final)   eco_rev2.rst
rl3r    GDS, sign-off       +29.6 (so)   0           +9.3 ps   13 edges      0      17,066 (final)   signoff_0be7968.rst
ec1r    GDS, sign-off       +29.0 (so)   0           +9.2 ps   2 cells       0      17,066 (final)   signoff_0be7968.rst
rl3s    GDS, sign-off       +29.6 (so)   0           +9.3 ps   13 edges      0      17,066 (final)   power_recovery.rst
pr1     GDS, sign-off       +29.7 (so)   0           +9.2 ps   2 cells       none   17,066 (final)   power_recovery.rst
sa1     clock tree          -44.9        n/k         n/a       n/a           n/a    30,068           speed_grade.rst
sa5     detailed placement  -312 (rep.)  n/k         n/a       n/a           n/a    30,100           speed_grade.rst
sa6     clock tree          -29.4        n/k         n/a       n/a           n/a    30,100           speed_grade.rst
sa7     global route        +14.5        0           +15.0 ps  30 edges      n/a    30,100           speed_grade.rst
rl3t    GDS, sign-off       +29.6 (so)   0           +9.3 ps   13 edges      0      17,066 (final)   speed_grade.rst
sg1     GDS, sign-off       +34.0 (so)   0           +11.0 ps  14 edges      0      17,472 (final)   speed_grade.rst
rl4     GDS, sign-off       +37.4 (so)   0           +10.5 ps  45 edges      0      17,320 (final)   rtl_mends.rst
rv1     GDS, sign-off       +47.9 (so)   0           +4.0 ps   38 edges      0      17,439 (final)   rtl_mends.rst
sg2     GDS, sign-off       +21.5 (so)   0           +6.9 ps   32 edges      0      17,929 (final)   rtl_mends.rst
sg3a    GDS, slack check    -4.0 (so)    n/k         +2.7 ps   17 edges      0      17,769 (flow)    delete_throughput.rst
sg3m    GDS                 -38.3        n/k         +3.2 ps   n/k           0      17,704 (flow)    delete_throughput.rst
rv2     GDS, sign-off       +47.3 (so)   0           +7.1 ps   23 edges      0      17,579 (final)   delete_throughput.rst
sg3     GDS, sign-off       +10.8 (so)   0           +2.6 ps   17 edges      0      17,643 (final)   delete_throughput.rst
rl5     GDS, sign-off       +50.0 (so)   0           +11.7 ps  26 edges      0      17,371 (final)   delete_throughput.rst
rv3     GDS, sign-off       +43.8 (so)   0           +7.6 ps   34 edges      0      17,531 (final)   delete_covering.rst
sg4     GDS, sign-off       +21.8 (so)   0           +11.6 ps  30 edges      0      17,862 (final)   delete_covering.rst
rl6     GDS, sign-off       +47.2 (so)   0           +4.8 ps   44 edges      0      17,417 (final)   delete_covering.rst
rl7     GDS, sign-off       +52.1 (so)   0           +7.7 ps   58 edges      0      17,431 (final)   ir_drop.rst
rv4     GDS, sign-off       +49.5 (so)   0           +8.8 ps   27 edges      0      17,518 (final)   ir_drop.rst
sg5     GDS, sign-off       +21.0 (so)   0           +9.9 ps   36 edges      0      17,881 (final)   ir_drop.rst
======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================

The cell area is the synthesized netlist's, at LEF sizes, before scan swap and
repair, except where marked (rep.), which is after repair. n/a: not measured at
that stage. ta7 and ta9 are KEYS = 5 netlists of the lookup timing work (ta9
before it, ta7 after), pl12 and pl11 the netlist of commit 56bd387 without and
with the placement fixes (6 threads).

From cts1 on, timing is with the built clock trees at the slow corner, and
hold is the worst at either corner. cts1 was stopped during repair. For the
routed runs, overflow is the count of global-route edges over the adjusted
capacity, none of them without free tracks (the old two-figure overflow no
longer applies), and DRC is the detailed router's count. rt3's timing marked
(so) is the whole sign-off's, at SS with extracted parasitics, and its hold
is at FF, as is rt5's; rt4's is the flow's final report, since its
sign-off run was stopped for rt5, and so is ck1's, which is rt5's global
route routed again with the clock tree step at the end of the route stage.
The cell area marked (final) is the sign-off command's placed cell area
without fill and taps.

The hand-off views of rt5, and the cause and fix of their slow model's spread
against the block, are in handoff_rt5.rst.
gt1 is the RTL with the macro clock gates and stage a2 (commit 1df0f3e)
through make resize on 4 threads.

gr1 and gr2 are the gated RTL with the grids of the drop's second attempt
(feed combs, feed straps and macro stacks; then macro stacks, edge taps and
feed straps alone), and rl1 is the release layout: the gated RTL on the rt5
grid with the outline frozen at RTL freeze, routed in a clean clone.

rl1's overflow is that of ``make pictures``, which routes its global-route
database again (the flow's own last pass gave 1,480 edges). cg0 to cg6 are
the release RTL and grid through make grt on 8 threads with the floorplan and
placement changes of congestion.rst; their overflow is the flow's last pass
and their cell area the flow's design area after repair. n/k: not kept. cg7 to
cg9 went on to the GDS; their WNS is the flow's worst slack after routing.
rl2 is cg7's layout built and signed off from a clean clone; its overflow is
that of make pictures, as for rl1.

rl3 is the grid of the drop's fourth attempt (feed offset, east M7 straps,
tap straps every 5 um with bar pads) on rl2's RTL and floorplan, built and
signed off from a clean clone; its overflow is that of make pictures. The grid
experiments of that attempt, solved on rl2's routed database, are listed in
ir_drop.rst.

fs1 to fs8 are the trial floorplans of the drop's fifth attempt, on rl3's
netlist and settings at 4 threads (scripts/floorplan_trials.sh): spread,
central, row_in12, row_in25_pair_in25, facing72, facing68_ch70,
facing68_ch70_high and facing72_flip in ir_drop.rst. Their overflow is that of
make congestion-map, as for rl3, and their timing the flow's report at global
route. None was routed.

ec1 is revision 2 (register clears), made by a functional ECO on rl3's routed
database (specification, Revision 2): 520 cells added, 508 removed, 1,516
nets routed again. Its overflow is that of make rev2-pictures, a global route
of the routed database (21 cells for rl3's routed database by the same
method); the ECO's incremental global route left 20, rerouted with their
neighbours, and its detailed route is clean.

rl3r and ec1r are rl3 and ec1 rebuilt by make signoff from a clean clone of
commit 0be7968, which adds bench cases for the surviving mutants. Both
routed databases came out bit for bit as before, so their overflow is
rl3's and ec1's.

pr1 is revision 2's layout for power: ec1 with 23,502 cells swapped to a
higher threshold voltage by slack, an ECO on ec1's routed database that moved
no cell and rerouted no net (the router did not run, so its DRC column reads
none; the sign-off's routing and DRC checks judge the layout). Its overflow
is ec1's. rl3s is rl3 rebuilt and signed off in the same make signoff run of
a clean clone of commit 0ac266c, before pr1. The ECO's power, the goals
set before it and what limited it are in power_recovery.rst.

sa1 to sa7 are the speed grade's trials at clk_core 0.909 ns, on revision 2's
RTL and rl3's floorplan, grid and settings, 6 to 8 threads. Their timing is
at 0.909 ns: at the clock tree the project's class report
(``make sg-class-timing``, propagated clocks, placement wires), at
detailed placement the repair's own view (rep.), at global route the flow's
report. Their cell area is the synthesized netlist's, at synthesis's own
area: sa1 synthesized at 0.909 ns, sa5 to sa7 at 1.0 ns. sa6 ran the flow at
0.96 ns. sa7's overflow is the flow's last pass (37 in its first).

rl3t and sg1 come from make signoff of a clean clone of commit 8155499, the
speed grade's part run again after the clone was brought to 3e62bd2 (its
design description). rl3t rebuilt rl3 bit for bit with rl3s's figures. sg1
is sa7 routed, signed off at 0.909 ns; its overflow is that of make
sg-pictures and its hold at FF.

rl4, rv1 and sg2 are revision 1, revision 2 at 1.0 GHz and the speed grade
made from the sources with the four RTL mends, each through the whole flow on
rl3's floorplan, grid, feeds and settings at 8 threads, and signed off in run
so5 (the steps of make signoff on a clean clone of commit ebbb455, brought to
6437ee6 before rv1's sign-off, which changed signoff/pending only). Their
routed databases came out bit for bit the same in the working tree and in the
clone. Their overflow is that of make pictures, rt-pictures and sg-pictures,
and their hold at FF.

rl5, rv2 and sg3 are revision 1, revision 2 at 1.0 GHz and the speed grade
made from the sources with the mended delete walks, through the whole flow
on rl3's floorplan, grid, feeds and settings at 8 threads, and signed off in
runs so7 and so8 (the steps of make signoff on a clean clone of commit
432911e, brought to 55673ae before sg3 and rl5 were built). Their routed
databases came out bit for bit the same in a second clean clone. sg3a is the
speed grade from the same sources without its routed step (commit 3acc2a1),
whose slack is that of the sign-off's slack check alone; sg3m is sg3a with a
20 ps setup margin for the flow's repair, judged on the flow's own report.
Their overflow is that of the congestion map of make pictures, rt-pictures and
sg-pictures, and their hold at FF.

rl6, rv3 and sg4 are revision 1, revision 2 at 1.0 GHz and the speed grade
made from the sources with a delete's endpoints tested in their own edit
passes (commit e34ebdc, runs/delete_covering.rst), through the whole flow on
rl3's floorplan, grid, feeds and settings at 8 threads. rv3 was signed off in
run so9 (the steps of make signoff on a clean clone of commit e34ebdc), and
all three in run so10 (the same steps from an empty build folder in a
checkout whose sources are those of e34ebdc). Their routed databases came
out bit for bit the same in the working tree, in so9's clone and in so10. sg4's routed step found no setup path below 3 ps and moved no
register. Their overflow is that of the congestion map of make pictures,
rt-pictures and sg-pictures, and their hold at FF. In run so11 the three
were made again from an empty build folder on commit 72cbb34, whose RTL,
constraints and flow are those of e34ebdc, and came out bit for bit the
same; ``make signoff SIGNOFF_ARGS=--record`` then signed each off once more
with the bench's root separator shrink case, with the figures of so10 but
for sg4's coverage (runs/shrink_root.rst, runs/signoff_so11.rst).

rl7, rv4 and sg5 are rl6, rv3 and sg4 with the rail stacks at every clock
cell of the drop's sixth attempt (commit c27abb4, runs/ir_drop.rst), which
are laid at the start of the global route. The stages up to the clock tree
did not change, so their databases are those that run so11 made from an
empty build folder, and each layout was run again from the global route at
8 threads. Their routed databases are rl7 2f083166, rv4 09210c5f and sg5
8abf0f55 (sha256 of 5_2_route.odb). Run so12 is ``make signoff
SIGNOFF_ARGS=--record`` on commit 3cc246f (runs/signoff_so12.rst). Their
overflow is that of the congestion map of make pictures, rt-pictures and
sg-pictures, and their hold at FF.

