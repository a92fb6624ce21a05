Global-route congestion over the level-1 pair
=============================================

The release layout rl1 routes with no detailed-router violation, but its
global route leaves edges over the capacity that the router is given after
the layer adjustment of 0.25: 1,480 edges by 1,638 tracks in the flow's last
pass, and 1,217 edges when ``make pictures`` routes the same database again
(runs/congestion_rl1.png). Every such edge still has free raw tracks. This
record gives the cause and the attempts made against it. All runs are the
release RTL and grid from floorplan to global route (``make grt``,
THREADS = 8), so they differ from rl1 only in the change named.

Cause
-----

Almost all of the overflow is horizontal, on M6 (1,137 of the 1,708 tracks of
the first pass) and M4 (421), in columns over level-1 macro 1 and in the
bands above and below it (x = 140 to 185 um, y = 90 to 199 um). Over a macro
only M5, M6 and M7 are free, and M6 is the only east-west layer there.

The nets that cross the span of macro 1 (x = 150 to 182 um, north of the leaf
row) were counted on rl1's placed database:

=====================================================  =====
Nets crossing macro 1                                  rl1
=====================================================  =====
read data of level-1 macro 0 to the node register      256
write data of the updater to macro 0                   243
write data of the updater to macro 1                   250
read data of macro 1                                   29
other logic                                            479
total                                                  1,273
=====================================================  =====

The placer puts the level-1 node register (u_lookup.m1_node_q, 337 flops)
east of macro 1, near the compare and the updater that read it, and the
root's child tables (lookup_child_q and staging_child_q, 1,984 flops each) in
the pair's channel and below it. Both macros' pins face the channel, so the
read data of macro 0 and all of the updater's level-1 write data cross
macro 1 on M6.

Attempts
--------

=====  ===================================================  ===========  ======  ======  ==========
Run    Change against rl1's floorplan                       Edges over   M4      M6      Worst
                                                            adj. cap.    tracks  tracks  slack (ps)
=====  ===================================================  ===========  ======  ======  ==========
cg0    none (reproduces rl1's global route exactly)          1,480        421     1,137   +14.7
cg1    node register in a region over the channel and       2,757        993     1,990   n/k
       20 um below the pair
cg2    node register in a region 24 x 50 um below the        2,555        853     2,005   n/k
       channel
cg3    node register and its whole fan-in cone (1,694        2,052        729     1,570   n/k
       cells, the correctors) in a region over the
       channel
cg4    pair stacked on the west position, both facing        4,159        1,591   3,421   +18.0
       east
cg5    channel widened from 25.9 to 45 um                    1,832        662     1,552   +14.4
cg6    pair over the middle leaf part, 29 um below the       2,095        318     1,698   -8.5
       core's top
cg7    pair stacked at the east edge, flush with the         298          100     235     +21.0
       north-east corner, both facing west
cg8    as cg7, centred on the last VDD feed column           234          n/k     n/k     n/k
       (x = 275 um)
cg9    as cg7, its east edge on that column                  2,220        n/k     n/k     n/k
=====  ===================================================  ===========  ======  ======  ==========

Edges over the adjusted capacity are from the flow's last global-route pass;
the M4 and M6 tracks are those of its first pass. Worst slack is the flow's
at global route (SS, estimated parasitics); n/k: not kept.
cg8 and cg9 were routed to the end; their worst slack after routing was
+26.4 and -70.2 ps, against +35.7 ps for cg7.

Attempt 1, the correctors into the channel (cg1 to cg3). The placer keeps
every other cell out of a region, which the first two runs showed: the
region with the register alone pushed the child tables from the channel to
the band above the pair (their centroid moved from y = 143 to 169 um), and
the correctors stayed outside. With the whole cone in the region over the
channel (cg3), the read data no longer crossed macro 1, but the register's
fan-out to the compare and the updater did: 776 other nets crossed instead
of 479, and the write data still did. Attempt 2, the pair stacked (cg4): no
level-1 data crosses a macro, but the stack walls the root strip off from
the east half north of the leaf row, and everything between them crowds
through 15 um under the stack. Attempt 3, more room at the crossing (cg5,
cg6): a wider channel gave the placer room for the child tables and the
correctors side by side, and the pair over the middle leaf part put the
channel among the consumers, but each moved the overflow rather than
removed it, and cg6 lost setup.

The layer adjustments were also probed on rl1's placed design with the
global router alone, not as a fix: with 0.3 on M2 and 0.2 on M6 and M7, the
count fell from 1,269 to 1,021 edges, and with M6 at 0.1 M6 still kept 612
tracks over. The crossing demand over macro 1 is above 90% of M6's raw
tracks there, so no adjustment and no placement of the correctors alone
brings it to zero.

Attempt 4, the pair stacked at the east edge (cg7). The stack of cg4 failed
because it stood between the root strip and everything east of it. Flush with
the north-east corner, nothing stands behind it but the 32 result pins, and
every user of the level-1 data is west of its pin edge: the node register, the
correctors, the compare and the updater's write path. The count fell from
1,480 to 298 edges, the rest scattered with none over 60 tracks in a 20 um
square, and setup improved. Routed, it has no router violation, the worst
slack after routing is +35.7 ps, the result outputs keep +125.9 ps of their
budget (rl1: +226.1 ps) and the address from r2, now about 200 um long,
+149.8 ps.

The stack moves 9.4 mW of level-1 macro power east of the last VDD feed
column. With the sign-off's power and ir checks on cg7 the drop became 6.31%
on VDD (44.2 mV at the east leaf macro, from 38.5 mV on rl1) and 5.81% on VSS
(40.7 mV at level-1 macro 1, from 44.1 mV), so the worse rail stays at the
rl1 figure (6.30%). cg8 and cg9 moved the stack west onto the VDD feed
column; with the calibrated estimate (cg7's instance powers, cells renamed by
repair left without power) cg8 gave 5.90% on VDD and 6.40% on VSS, and cg9
walled off the strip east of it (2,220 edges, -70 ps). The stack stays flush
east.

Outcome
-------

The pair stacked at the east edge landed (specification, Floorplan; design
review DR-18), and the layout made from it is rl2. The attempts of the first
three rounds are in the history (commit 3307d0f, reverted).

Not checked
-----------

cg1 to cg6 were not routed in detail, since none lowered the count at global
route. The drop figures of cg8 and cg9 are estimates with part of the cell
power missing.

Residual edges on rl2
---------------------

Routed again from its global-route database, as ``make pictures`` does, rl2
has 215 edges over the adjusted capacity by 244 tracks. Every one of them is
horizontal (141 tracks on M6, 85 on M4, 18 on M2), and 242 of the 244 tracks
lie on the gcell edges beside the grid's 63 tap columns, the M7 straps that
carry stacked vias down to the rails, about 5 um apart. The flow's last pass
has 323 of its 327 tracks there. The over-full edges stand 10 to 70 um north
of the leaf row and clear of every macro, in three groups. The nets that
cross them were followed through the logic to the nearest registers, macros
or ports:

=============  =============  ======  ======  =====  ==================================================
Columns        Rows           Gcells  Tracks  Nets   Largest groups of nets (source to sink)
(x, um)        (y, um)                over
=============  =============  ======  ======  =====  ==================================================
109 to 134     126 to 155     51      81      775    u_lookup.u_root.lookup_child_q to itself (198),
                                                     to and from u_lookup.r1_child_cw_q (132),
                                                     u_updater.state and ridx to staging_child_q (110)
231 to 255     99 to 141      85      130     1,102  u_updater.inject_bits_r to the macros' write data
                                                     (201), u_updater.g_key_slot.level1_key to
                                                     g_child_slot.level1_entry and the level-1 macros
                                                     (173), u_lookup.m1_node_q to c1_entry_q (86)
174 to 219     97 to 158      29      31      420    level1_key to level1_entry (53), m1_node_q to
                                                     c1_entry_q (51), inject_bits_r to the
                                                     macros (36)
=============  =============  ======  ======  =====  ==================================================

A tap column has a stack at every rail of its net, one every 0.54 um over the
rows, and one on every M4 stripe of a macro it crosses (12,850 and 3,440
stacks). On the horizontal layers each stack leaves a 46 x 46 nm pad on M4,
where the layer's minimum area of 0.002 um2 is laid as a square, a
54 x 54 nm pad on M6 beside the 46 x 54 nm M6 enclosure of its M5 to M6 via,
and a 38 x 18 nm pad on M2. With their spacing the square pads cover two or
three tracks each. At the edge beside a column the router keeps 5 of the 9
M4 tracks and 3 of the 6 M6 tracks that it gives other edges after the
adjustment, and about 10 of the 11 on M2, so a column edge takes 17 or 18
wires where its neighbours take about 26. The report gives the worst one
(x = 239.4 um, y = 127.7 um) a capacity of 17 and a use of 21. A column runs
the full height of the core, so no net can go round it, and the column edges
carry the demand of the edges beside them: 15.2 against 15.3 tracks on
average in the west group and 15.9 against 16.0 in the east group, where the
rows north of the leaf row average 8.8. The columns overflow only where the
placement puts that much horizontal wiring.

Nothing else fills an edge. With every tap-column stack taken out of a copy
of the database and the same placement routed again, no edge is over, so the
macros' obstructions, the leaf channels and buffer zones, the reserved M7
tracks (vertical, and no vertical edge is over), the M6 straps and the cells'
pins do not fill any edge at this placement. The stacks' pads do take
global-route capacity on rl2: without them the router's derated resource
grows by 4.1% on M4 and 5.2% on M6.

The cause is in the grid. The change proposed for it keeps every stack and
cut and lays the pads of the horizontal layers as bars along the track at
the layer's minimum area: 84 x 24 nm on M4, as the rail stacks under the M6
straps already have, and 70 x 32 nm on M6, with the M5 to M6 via enclosed
along x only, which its via rule allows. ``make stack-probe`` rebuilds the
tap-column stacks of a global-route database in four ways and routes the same
placement again. On rl2's database:

=====  ==============================================  ===========  ======  ====  ====  ====
Probe  Tap-column stacks                               Edges over   Tracks  M2    M4    M6
                                                       adj. cap.    over
=====  ==============================================  ===========  ======  ====  ====  ====
orig   as built                                        215          244     18    85    141
bar    pads on M4 and M6 as bars along the track       12           12      4     3     5
half   every second stack of a column and net          14           14      2     4     7
none   none                                            0            0       0     0     0
=====  ==============================================  ===========  ======  ====  ====  ====

orig reproduces the route of the database as built. The probes keep rl2's
placement, so they were not timed. The unchanged build, made again from the
floorplan to global route, repeats rl2 exactly: 298 edges in
the flow's last pass and a worst setup slack of +20.95 ps.

The probes give the router plain boxes. In one further run by hand the bars
were made as grid shapes on rl2's database, the M4 and M6 pads replaced and
the M5 to M6 vias redrawn with their M6 enclosure along x, and the same
placement was routed globally (12 edges over, as in the probe) and in
detail. The detailed router ended with no violation, as it does on rl2 and
on the unchanged database in the same run. The sign-off DRC and the drop
estimate have not run on the bars, and the thinned stacks were seen by the
global router alone. bar keeps every cut, so its drop should not move. half removes half of the rail
cuts of the tap columns, and its drop was not estimated. The capacities at a
column edge were read by hand from routes of the same database confined to
M4 and M5 and to M4 to M7, and the M2 figure is the difference to the
report's totals. A net that feeds several groups is counted once, under the
registers, macros or ports that most of its paths reach.

Bar pads in the grid (rl3)
--------------------------

The grid script now builds the tap stacks from the kit's single-track vias
and lays their M4 and M6 minimum-area pads as 84 x 24 nm and 70 x 32 nm bars
(specification, Rails and straps). The bars also cut the pads' M6 share by
1.5 points, which let the tap straps come every 5 um for the drop
(runs/ir_drop.rst, attempt 4), twice as many columns as on rl2. Routed again
as ``make pictures`` does, rl3 has 13 edges over the adjusted capacity by one
track each, all horizontal, at x = 200 to 246 um and y = 103 to 134 um west
of the level-1 pair (runs/congestion_rl3.png), against rl2's 215 edges by
244 tracks. The detailed router ended with no violation, and the sign-off's
DRC passed on the bars (runs/signoff_rl3.rst). The remaining 13 edges were
not traced.

