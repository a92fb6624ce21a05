Placement timing on clk_core
============================

On the committed RTL (commit 56bd387) the placed design now meets clk_core
after repair and detailed placement, with 17 ps of slack (pl11), where the
committed flow missed by 187 ps (pl12). Two changes did it: cells that global
placement leaves in the leaf row are moved north to the leaf stage instead of
west into the root strip, and the resize step runs a setup repair on placement
wires after its design repair.

Runs pl0 to pl12 are layout variants of the flow (FLOW_VARIANT, results under
build/orfs/results/asap7/lpm_slice/), each from one netlist through detailed
placement (3_place.odb) with 6 threads. pl0 to pl10 were made while the updater
was being edited, from a netlist (build/pl/synth/lpm_slice.v) of the RTL of
commit ca558b7, taken with ``git show`` into a folder of its own. The updater
change was committed between pl10 and pl11, and pl11 and pl12 use the netlist of
commit 56bd387 (build/pl/synth2/lpm_slice.v). Timing is clk_core at the slow
corner with 5 % OCV and 30 ps of uncertainty, ideal clocks and placement
parasitics, from the flow's detailed-placement metrics. Path lists come from
the same database with the same parasitics. Every run uses the placer's default
seed except pl7.

On the committed RTL
--------------------

=====  ======================================  ========  ========  =========  ==========  ==========
Run    Flow                                    WNS (ps)  TNS (ns)  Endpoints  H overflow  V overflow
=====  ======================================  ========  ========  =========  ==========  ==========
pl12   committed                               -187      -29.7     306        1,661       14
pl11   with the two changes                    +17       0         0          1,544       14
=====  ======================================  ========  ========  =========  ==========  ==========

pl12 gives the same figures as the earlier run of that netlist with the
committed flow (ta7). Its worst groups were ``lookup_key_q`` to
``r1_child_cw_q`` (-187 ps, 31 endpoints), ``key_index`` to ``key_data`` (-167
ps, 32) and ``key_data`` to ``key_index`` (-155 ps, 6). Hold before the clock
tree is -8.2 ps in pl11. The cell area after repair is 16,725 um2. The sections
below trace the causes on the earlier netlist, where they were found.

Starting point
--------------

pl0 is the committed flow on the netlist of commit ca558b7. The worst groups of
failing endpoints were:

=========================================================  ==========  =========
Start and end                                              Worst (ps)  Endpoints
=========================================================  ==========  =========
``c1_select_q`` to ``m2_leaf_q``                           -214        134
``u_root.lookup_key_q`` to ``r1_child_cw_q``               -155        31
``u_updater.key_data`` to ``u_updater.key_index``          -115        4
``u_updater.l1_slot_used`` to level-1 macro 0 ``wd_in``    -105        5
``u_updater.key_index`` to ``u_updater.key_data``          -99         32
=========================================================  ==========  =========

Leaf-row cells west of the row
------------------------------

A leaf path of pl0 (to ``m2_leaf_q[17]``, -189 ps) runs from a ``c1_select_q``
copy at (85.7, 58.9) um through a buffer chain that goes to (150, 100) and back
to the bank mux of the keya part at (86.9, 12.7), then to the corrector at x =
150 to 180 um (arrival in ps, location in um)::

     431.4  rebuffer2987/Y (150.0,99.9) INVx1_ASAP7_75t_L
     494.3  _107316_/C2 (86.9,12.7) AO222x2_ASAP7_75t_SL
     637.6  _107316_/Y (86.9,12.7) AO222x2_ASAP7_75t_SL
     690.5  rebuffer19469/A (152.0,87.5) INVx2_ASAP7_75t_SL
    1116.3  u_lookup.m2_leaf_q[17]$_DFF_P_/D (199.2,91.8) SDFHx1_ASAP7_75t_R

Global placement had put that mux at (151.3, 12.5) um, on the edge of bank 2's
macro next to the pins it reads. Its centre lay on the macro, not in a
keep-out, so the keep-out pass left it alone, and the legalizer took it to the
nearest free row at that height. Below y = 86 um the leaf row fills the core
from the west leaf channel to the east edge, so the nearest row is the root
strip west of x = 87.6 um. Cells pushed out of the west leaf channel to its
nearest side went to the same column. That is the column at x of about 87 um.

flow/keepouts.tcl now also moves cells whose centre lies on a macro, and a cell
in the leaf row (its macros and pin channels, which reach the south core edge)
steps out north only, past the buffer zone at the channel mouth. In pl3 the
pass moved 1,069 cells (342 in pl0), the select and mux cells sit above the
row, and the worst leaf path rose from -214 ps to -10 ps (42 endpoints still
missed by up to that). TNS fell from -37.7 ns to -14.1 ns.

Setup repair in the resize step
-------------------------------

After pl3 the r1 paths were the worst. Their compare logic was compact (x = 60
to 65 um), but it was made of x1 cells sized in synthesis without wires, and
the select output still crossed to the r1 registers near level-1 macro 0. The
resize step had only the design repair (slew, capacitance, fanout), so no cell
on a failing path had been sized for its placed wire. flow/repair_setup.tcl
(POST_RESIZE_TCL) runs a setup repair on placement parasitics after it, and the
detailed placement then legalizes the result. In pl4 the repair took 30 s and
left the cell area at 16,741 um2 (16,766 in pl0). It inserted 5,357 buffers and
removed 4,611, swapped pins on 261 cells, and resized 86,582 cells (11,529 up,
12,617 down and 62,436 to another threshold voltage), most of them on paths
that already met. It also rebuilt 919 small cones of logic, which makes the
equivalence check of the placed netlist slower. The design repair before it
found the same 120 slew and 9 capacitance violations as in pl0.

pl10 gives the repair alone on the committed flow. Its worst path is close to
pl8's, but 120 leaf endpoints from ``c1_select_q`` still miss and TNS is
-4.2 ns, so both changes are kept.

Runs on the earlier netlist
---------------------------

=====  ===================================================  ========  ========  =========
Run    Change                                               WNS (ps)  TNS (ns)  Endpoints
=====  ===================================================  ========  ========  =========
pl0    committed flow                                       -214      -37.7     337
pl1    root lookup region                                   -791      -116.6    443
pl2    pl1 and the leaf-row step-out                        -228      -37.0     393
pl3    leaf-row step-out                                    -152      -14.1     246
pl4    pl3 and setup repair in the resize step              -45       -0.095    11
pl5    pl4 and a buffer on every scan_out port              -51       -0.173    8
pl6    pl4 and the root lookup region                       -310      -6.4      48
pl7    pl4 with placer seed 2                               -8        -0.071    25
pl8    the files of this change (same as pl4)               -45       -0.095    11
pl9    pl8 with a guard added to the step-out               -45       -0.095    11
pl10   committed flow and setup repair, no step-out         -50       -4.2      173
=====  ===================================================  ========  ========  =========

pl8 ran from the changed files in place, and pl9 from their final form, in
which the step-out also skips a spot that is still covered after its hops. Both
gave a database identical to pl4's. Endpoints are the failing setup endpoints
of clk_core. Hold before the clock tree is -8.5 ps in pl8 and -8.4 ps in pl0,
and it is repaired after the clock tree.

On that netlist the two worst misses of pl8 are in the updater:
``l1_slot_used`` to the write data of level-1 macro 0 (-45 ps) and ``nav`` to
``s_index`` (-12 ps). The other nine endpoints miss by less than 6 ps, two of
them ``r1_child_cw_q``. The single pl7 draw met all but 8 ps, so the placement
spread alone still moves the worst path by about 40 ps.

Tried and not adopted
---------------------

A root lookup region (pl1, pl2, pl6) held the lookup copy of the root, its load
muxes, the r1 registers, the lookup input registers and the whole fan-in of the
r1 registers in an exclusive region of 77.5 x 111.2 um on the west edge (27,649
cells, 4,308 um2, half of its area), and buffers that repair put inside it
joined its group before detailed placement. The r1 paths did not improve (-170
ps in pl2 against -152 ps in pl3). The cells that had to stay outside were
pulled to the region instead: the staging copy spread around it, and the
configuration registers ``slice_base`` and ``slice_last``, whose compare feeds
``r1_range_q``, moved some 45 um west, away from the register block and the
updater that also read them. With the setup repair the region was 265 ps worse
than without it (pl6 against pl4, led by ``slice_last`` to ``rdata_core``), and
it was dropped.

A buffer on every scan_out port (pl5) took the 10 fF port load off the last
flop of each chain. That flop is a root key flop for three of the eight chains,
and in pl3 the port load delayed its output by 75 ps on the worst r1 path.
After the setup repair it made no difference beyond the spread of one draw, and
it was not adopted.

Checks
------

scripts/check_floorplan.tcl passes on pl11 after global placement (buffer zones
held free) and after detailed placement (zones released, holding 261 buffers
and 431 other cells, 3.2 % of their area), and likewise on pl8. On the global
placements of pl11 and pl8 the mutation cases still fail as they should:
tests/cases/floorplan_mutations.tcl catches 4 of 4 and
tests/cases/floorplan_zone_mutations.tcl 5 of 5. scripts/track_share.tcl passes
on pl11 (M6 19.3 %, M7 19.0 %) and on pl8, as the grid was not changed.

Overflow is from flow/congestion.tcl on the detailed placement, in tracks over
the adjusted capacity. Every over-full edge of every run here still has free
tracks. On the earlier netlist:

=====  ==========  ==========
Run    H overflow  V overflow
=====  ==========  ==========
pl0    3,398       89
pl3    1,799       65
pl4    3,525       117
pl7    1,839       49
pl10   2,891       82
=====  ==========  ==========

pl4 (the same database as pl8) is 4 % above pl0, and pl7, which differs from
pl4 only in the placer's seed, is at half of it. The spread between draws is
larger than the effect of the changes, and on the committed RTL pl11 is 7 %
below pl12. In pl0, pl4 and pl10 the over-full edges lie where they lay before,
over the level-1 pair and south-east of it (x = 120 to 200 um, y = 80 to 200
um).

Not run
-------

No setting was swept. Placement density, timing-driven placement settings and
repair margins were left as committed because the two changes above reached
the aim, and the updater's placement was not examined further. Each setting
has one draw, except pl4 and pl7. The runs called the flow's stages directly
and not through the Makefile targets (place, resize, checks), so the
Makefile's stamps and its own check run were not exercised. The clock tree,
routing and sign-off timing were not run, so the figures here are placement
estimates with ideal clocks. The equivalence check of the placed netlist was
not run on pl8 or pl11, and its run time after the rebuilt cones is unknown.
The seed draw (pl7) and the tried changes were run on the earlier netlist
only.
