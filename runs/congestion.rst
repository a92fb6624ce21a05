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
