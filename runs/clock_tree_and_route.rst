Clock trees, routing and the GDS
================================

These runs take the placed design through the clock trees, global and
detailed routing and the final stage to a merged GDS. All run on 8 threads.
Timing is the flow's own, clk_core at the slow corner with 5% OCV and 30 ps
uncertainty, hold at both corners with a 15 ps repair margin.

Clock tree buffers
------------------

The first tree (run cts1, the netlist of commit 8061cb3) was built from the
libraries' own choice of buffers, mostly RVT. Its insertion was 464 to
472 ps over 11 levels, and the clock gates, which drive up to 2,000 root
registers each, sat 296 ps above their registers. Before repair the root
lookup copy's gate enable missed by 136 ps (83 failing endpoints). The
router's lines are in tools/logs/clock_tree_and_route.txt.

Every enable path of a gate therefore lost about 300 ps against the
registers that launch it. The worst, the root lookup copy's enable, ends in
the corrected-key OR of 63 keys and missed by 136 ps; repair had reached
-112 ps after nine passes and was stopped. Letting the tree builder
copy the gates made no copies. Trees built in a scratch session from
the same placement, without repair, compared the buffer sets:

=================================  ===============  ============  ==========
Tree buffers                       Insertion (ps)   Gate above    WNS (ps)
=================================  ===============  ============  ==========
libraries' choice (RVT)            464 to 472       297 ps        -136
LVT list                           352 to 366       233 ps        -54
LVT list, 32 sinks a cluster       296 to 317       218 ps        -75
SLVT list                          252 to 273       191 ps        -27
=================================  ===============  ============  ==========

The tree now takes the SLVT list (BUFx4 to BUFx24), with the skew bounded at
25 ps, below the 30 ps port-register rule, and the register clock slew at
60 ps. Its 627 buffers add under half a point to the SLVT share. The macros'
clock pins are sinks of the register tree: they arrive 0 to 10 ps after the
register mean, so they were not disconnected before the tree.

After the tree, the constraints are read again with the tree marked built,
so that the port delays take their reference pins, and setup and hold are
repaired at both corners (run cts2): setup +21.4 ps with no failing
endpoint, hold +15.0 ps with 2,290 hold buffers.

Routing
-------

The first detailed route (run rt1) left four M4 spacing violations, each
between two leaf macros that stand back to back, such as banks 0 and 1 of
the key A part at x = 119.43 um, where the two M4 obstructions were
0.02 um apart.

The macro script snapped the west macro of each pair down to the site grid,
which left 0.02 um between the two M4 obstructions. Those edges now stand at
least one site (0.054 um) apart. The GDS merge of the same run stopped on
the macros, which have no layout, because the allowed-empty pattern held
two patterns; it is now the single pattern fake.*.

Global routing reports edges over the adjusted capacity, which keeps a
quarter of every layer's tracks for the detailed router, but every such
edge still has raw tracks free (1,550 edges over by 1,673 tracks in rt5).

The detailed router closed with no violation, so the overflow is a figure of
the adjustment only. The map (congestion_rt5.png) shows it over level-1
macro 1 and in the columns above and below it, where the root's lookup copy
meets the level-1 read data.

The last runs
-------------

Run rt3 is commit e77d22c with the queue's reset fix, the outline rounded to
the nearest row and the scan outputs' constant nets renamed; the first whole
sign-off ran on it (runs/signoff_first.rst). Run rt4 is commit 0e8739d: V9
and Pad are gone from the seven-layer technology, and the input port buffers
are put back and kept from repair. Run rt5 is commit 93b84b5, where a
put-back buffer starts at its loads rather than at its pin, since three
scan-input pins on the south edge lie in leaf pin channels; the layouts of
commits up to 2937d9e are rt5's, which the whole sign-off of
runs/signoff_first.rst judges. Its layout is layout_rt5.png (signal wires on
M2 in blue to M7 in cyan, macro outlines in white) and its congestion map
congestion_rt5.png.

=====================================  ====================================  ====================================
Step                                   rt3                                   rt5
=====================================  ====================================  ====================================
Core, die                              311.688 x 194.670 um,                 same
                                       316.008 x 198.990 um
Clock tree clk_core                    627 buffers, 262 to 278 ps,           830 buffers, 286 to 303 ps,
                                       skew 16.4 ps                          skew 16.8 ps
Clock tree clk_ctl                     18 buffers, 83 to 86 ps               21 buffers, 91 to 96 ps
After tree repair                      setup +25.1 ps, hold +15.0 ps         setup +17.6 ps, hold +15.0 ps
                                                                             (2,870 hold buffers)
Global route, edges over the           1,440 by 1,542 tracks                 1,550 by 1,673 tracks
adjusted capacity (none without
free tracks)
After global-route repair              setup +17.9 ps, hold +15.0 ps         setup +19.2 ps, hold +15.0 ps
Detailed route                         0 violations                          0 violations
Final report (flow's own)              setup +26.4 ps, TNS 0                 setup +25.6 ps, TNS 0
Own layout checks                      pass; SLVT 20.3%, 55.0% routed        pass; SLVT 18.2%, 55.2% routed
Clock report, extracted: skew at SS    26.9 ps and 40.0 ps; port registers   41.9 ps and 45.6 ps; port registers
and FF                                 within 12.0 and 16.0 ps of the mean   within 31.2 and 31.1 ps (fails)
Scan shift on the routed database      8 chains pass                         8 chains pass
=====================================  ====================================  ====================================

The grid share is 19.3% of M6 and 19.0% of M7 in every run, and the 1,646
reserved M7 tracks are empty. The clock report's skew counts every register
of the clock midway between early and late arrival; the tree builder's own
figure leaves out the derates.

Port registers after routing
----------------------------

In rt4 the port registers lay within 8.6 ps (SS) and 9.9 ps (FF) of the
clk_core mean. In rt5, whose placement differs only by the three scan-input
buffers, the lookup valid register u_lookup.in_valid_q lies 31.2 ps and
31.1 ps from it, over the 30 ps rule, and the clock report fails. Before
routing the same tree had it 5.9 ps from the mean. Its leaf branch runs
under clkbuf_4_3_0_clk_core, a BUFx6f that drives 33 fF with 67 ps of slew
once routed, so the whole branch comes out late. The tree is bounded at
25 ps of skew, which leaves only 5 ps for what routing adds, and the bound
applies to the tree's own estimate. The fix is a scripted stage on the
routed database that evens out the tree (the layout program can repair a
routed tree and route again) or sizes up that branch, followed by the
whole sign-off; it is not made here, and the miss is listed.
