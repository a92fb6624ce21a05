Floorplan on the first full netlist
===================================

Runs: layout variants fp1 to fp6 of the flow (FLOW_VARIANT, results under
build/orfs/results/asap7/lpm_slice/), each from build/synth/lpm_slice.v through
detailed placement (3_place.odb) with 6 threads, fp5 and fp6 side by side with
3 each. Congestion is judged by flow/congestion.tcl (global route only, layer
adjustment 0.25 on M2 to M7) on 3_place.odb. Timing figures are the flow's
detailed-placement metrics at the slow corner with ideal clocks, before setup
repair.

Outline
-------

The outline is now computed from the netlist by flow/outline.tcl, ahead of
initialize_floorplan. Its area is every instance of the netlist as read,
counted at its master's LEF size, before dead logic is removed, flops are
swapped for scan flops and repair adds buffers. The core is that area at 50 %,
1.6:1, rounded up to whole rows (0.27 um) and sites (0.054 um). The die adds
2.16 um on every side.

==========================  ======================================
netlist cells               110,487, 15,329.6 um2
macros                      12, 15,986.6 um2
core                        5,861 sites x 733 rows, 316.494 x 197.910 um
aspect, utilization         1.5992, 50.00 %
die                         320.814 x 202.230 um
==========================  ======================================

Synthesis reports 30,977 um2, which is cells and macros together by the
Liberty areas (14,990 um2 of cells). The old core (271.188 x 169.56 um) was
sized for 7,000 um2 of cells. After scan swap, taps and repair the placed
design fills 53.7 % of the new core (72.9 % in the old one).

Cause and fix of the overflow
-----------------------------

With the old core the leaf row, the level-1 pair and the logic between them
were crowded, and the old grid cut M6 (22,443 horizontal overflow). On the new
core (fp1) the overflow fell to 3,148, in columns over the leaf row. The router
report named the nets: every write-data bit of a part goes to the same pin
height on all three banks (``wd_in[k]`` of b0, b1 and b2 keya, for example),
and over a macro only M6 runs east-west. In bank order these 384 nets crossed
six macros each.

The leaf row is now ordered by part (keya, keyb, span), banks 0, 1, 2 within a
part. A part's write data and its bank select then stay within its own three
macros, and only the selected 384 bits travel to the leaf stage. This cleared
the leaf row (fp2, 1,223). Rows above the level-1 pair (16 um) let the pair's
eastbound nets pass over it on M2 and M4 (fp3, 1,089).

What remains lies over level-1 macro 1 and south-east of it, where the m1
stage, the updater and the level-1 write data meet. Every over-full edge still
has free tracks below the 0.25 adjustment (885 edges over by 1,098 tracks;
the router's line is in tools/logs/clock_tree_and_route.txt).

The grid's stacked vias take a part of that capacity. Regridding the fp3
placement with stacks every 20 um in place of 10 um (LAYOUT_TAP_PITCH) took
the same placement from 1,089 to 671. That trades against IR drop and was not
adopted here. It also cut off the four short rows at the mouth of three leaf
channels (PSM-0069 on VDD and VSS). Those rows lie between the macro halos and
are joined to the grid only by a stack strap inside an 11 um window, which a
10 um pitch always hits and a 20 um pitch does not.

=====  =========================================  ==========  ==========  ==========  ==========
Run    Change                                     H overflow  V overflow  Setup WNS   Setup TNS
=====  =========================================  ==========  ==========  ==========  ==========
base   old core, grid of the grid run             22,443      350         -963 ps     -236 ns
fp1    core from the netlist                      3,148       5           -405 ps     -83 ns
fp2    part order, buffer zones, density 0.55     1,223       19          -1,484 ps   -348 ns
fp3    fp2 and 16 um of rows above level-1 pair   1,089       9           -543 ps     -113 ns
fp4    fp3 at density 0.45                        1,622       9           -987 ps     -279 ns
fp5    fp3, level-1 channel 32 um, strips 3 um    1,677       23          -721 ps     -158 ns
fp6    fp5 at density 0.62                        1,579       3           -1,018 ps   -258 ns
fp7    fp3, pair over keyb, update pins east      911         7           -1,487 ps   -478 ns
fp9    fp3, 30 um of rows above level-1 pair      1,231       9           -617 ps     -142 ns
fp10   fp3, strips 3 um                           1,373       13          -1,417 ps   -338 ns
fp11   fp3 at density 0.62                        1,374       12          -607 ps     -173 ns
fp8    fp3 settings from the final scripts        1,089       9           -543 ps     -113 ns
=====  =========================================  ==========  ==========  ==========  ==========

fp8 reran the committed settings and gave a database identical to fp3's. The
base row is from the grid run on the old core (its congestion map) and
the flow's own detailed placement of that core. In fp2, 149 cells stayed in the
channels after global placement because the push out of a channel stopped at
the buffer zone above it; fp3 onwards walks through adjacent keep-outs.

The worst setup path in fp1 and fp3 is the same: ``c1_bank_q`` to the m2
registers (bank select, corrector, double-error flag). Ordered by part, the
select fans out to three groups, and fp3 misses it by 543 ps against 405 ps in
fp1. The spread among fp3 to fp6 shows that one run of each setting does not
separate the settings' effect on timing from the placer's variation.

Channels and buffer zones
-------------------------

The leaf pin channels keep their hard blockage and have no rows. Rows there
could only be powered through a via stack in the channel, which the grid does
not allow, and rows under 14 um get no taps. Repair and hold buffers get
free rows next to the pins instead: a zone 14 um deep at the mouth of every
leaf channel, and a strip 5 um wide along the pin edge of each level-1 macro
and of the queue. Hard blockages keep general logic out of the zones in global
placement, cells that global placement leaves in a keep-out are moved to its
nearest free edge, and the resize step releases the zones before the first
repair. The zones are sized for five buffers (BUFx2, 0.073 um2) on every
macro input, which fills about half of their rows:

=========================  ==================  ===================  ========
Zone                       Size                Inputs               Buffers
=========================  ==================  ===================  ========
mouth of a leaf channel    15 x 14 um          2 x 138              101 um2
level-1 pin edge           5 x 46.8 um         264                  96 um2
queue pin edge             5 x 28.0 um         143                  52 um2
=========================  ==================  ===================  ========

In fp3 the released zones held 402 buffers and 320 other cells (2.5 %
of their area) after detailed placement.

Scan chains
-----------

The clk_core chain with 0 flops was reported by the check's mutation case,
which cuts scan_in[3] from its first flop on purpose (build/pd/checks/fp_bad.log).
On the unchanged design the same check gave 2,312 flops on each of six clk_core
chains, 2,313 on the seventh and 223 on the clk_ctl chain, and the stitch gives
the same split in every run here (FLW-0964). Neither the stitch nor the check
was at fault, and neither was changed for it.

Checks
------

scripts/check_floorplan.tcl passes on fp3's global placement and on its
detailed placement. Its existing mutation case still catches 4 of 4, and a
second set (a cell in a buffer zone, a cell and a row in a leaf channel, two
keyb macros swapped, the netlist area raised by a tenth) catches 5 of 5. The
track share on fp3 passes (M6 19.3 %, M7 19.0 %). The early sign-off run on
fp3's placed DEF (with the generated feed points included) ended SIGNOFF
PARTIAL with lock, placement (taps, 127,633 of 127,633 cells), exceptions,
constrained and sdc passed.

Power grid on the new core
--------------------------

The grid follows the core by query and needed no change. The feed points of
the new core (24 VDD and 24 VSS, on the 50 um pitch) are written by
scripts/power_sources.tcl into signoff/power_sources.toml from the floorplan
database. They match the landings of flow/ir_estimate.tcl point for point. That
estimate on fp8 (flat activity scaled to 20 mW of cells, macros at the stated
22.5 mW, typical corner) gives 4.29 % on VDD and 5.25 % on VSS, against 6.73 %
and 6.90 % on the old core. Both rest on the stated macro power and are
estimates. The 3 % limit is still missed.

Not run: clock tree, routing, the sign-off ir check, and an IR estimate of the
20 um stack pitch. The timing figures are before any setup repair.


Pictures in this folder: placement_fp8.png (detailed placement of fp8) and
congestion_fp8.png (global-route congestion of fp8; marked edges exceed the
adjusted capacity). congestion_first.png is the same map on the old core.
