Delete throughput after the endpoint-removal mend
=================================================

Requirement 4 asks for one insert or delete per 200 clk_core cycles,
sustained alongside the lookups. Since the mend that removes a redundant
endpoint wherever it is stored (runs/rtl_mends.rst), a stream of deletes
alone at full lookup rate took about 200 cycles per delete, and deletes in
ascending order from a root key took 360, while inserts took 91. The
workload run measured only a mixed stream (169 cycles per update), so it did
not show the miss. Revision 1, revision 2 and the speed grade share the
updater, so all three layouts were made again: rl5, rv2 and sg3.

Cause
-----

A delete that finds its holder enters a removal phase, in which lo and then
hi1 each get a walk of their own from the staging root: the root search, a
level-1 read and a leaf read, each read waiting for an update slot, which
comes once in 8 cycles with lookups at full rate. The shortcuts that end a
walk above the leaf are off in that phase, because the endpoint must be found
where it is stored. The leaf such a walk reaches is most often the one that
the delete's edit pass or the removal of lo has just written, so most of
these reads fetched what the work buffers already held. In the updater's unit
bench (300 hosts inserted and deleted, seed 1) the 300 deletes made 1,180
level-1 reads and 1,475 leaf reads for 1,058 and 1,187 writes.

An endpoint that is a root separator costs more. Its left side lies under the
previous root child, which a walk to the address before the endpoint found,
after which the endpoint's walk was made again. A redundant root separator is
replaced by the next endpoint (specification, Endpoint redundancy), which is
hi1 for a host, and then the next route's lo, so in ascending address order
every delete met two root separators and made five walks.

Mend
----

The updater keeps the path of its last walk (root child, level-1 node and
leaf with their bounds) marked as held while the work buffers equal the
macros. A leaf read sets the mark, and every write of the walk keeps it,
because the buffers are what was written; the held addresses follow the nodes
to the copies they are written to, which are marked as allocated in this
update, so a later write of the same node goes in place as it would after a
new read. A removal walk whose address lies in the held leaf starts there,
without the root search and the two reads. A merge, a share, a split, the
search of the root children inside the route and the start of an update end
the hold.

The left side of a root separator is now read beside the held path, through
the previous root child's level-1 node and last leaf in two slots, so no walk
back is needed. When the separator lo is replaced by hi1, the span left of
hi1 is the one left of lo, and hi1's test takes it without a read. Inserts
and edit passes walk as before. No node need, reserve or refusal limit
changes (specification, Reserve and refusal).

Case
----

The workload run now ends, after its existing mixed stream and checks, with
both resets and three streams at full lookup rate (verification plan,
Sustained workload): 300 random /32 hosts inserted and then deleted in random
order, the same with 300 /24 routes, and 200 hosts seven addresses apart
deleted in ascending order from host 6, the first root key. Each delete
stream must end at the initial tree, and the worst stream's mean is the new
figure update_interval_delete, held to 200. update_interval is now the worse
of the mixed stream and the delete streams.

Sign-off bench (``signoff run signoff/lpm_slice.toml --only bench``), run
test=workload, seed 1, with the bench of commit 2498b8c:

=====================================  ===========  ===========  ==========
Mean clk_core cycles                   a3d2042      742c77b      2498b8c
=====================================  ===========  ===========  ==========
300 random /32 deletes                 201          157          143
300 random /24 deletes                 197          156          139
200 /32 deletes ascending from host 6  360          296          173
inserts alone (both streams)           91           91           91
mixed stream (update_interval_mix)     169          154          141
update_interval (limit 200)            360, fails   296, fails   173
=====================================  ===========  ===========  ==========

On a3d2042 the run ends ``ERROR ... [workload] update_interval_delete 360
above 200`` and BENCH FAIL, with every other check passing; on 2498b8c it
passes. 742c77b has the held path alone. The lookup figures stay at 7 and 8
lookups in any 8 cycles and a latency of 7. Seeds 2 to 4 by hand give 140 to
144 for the random streams and 173 for the third. In the updater's unit bench
the 300 host deletes take 129 cycles each (184 before, max 216 against 384),
with the same 166 level-1 and 61 root separators replaced and 677 level-1 and
889 leaf reads.

A scratch copy of the bench that reads the root keys inside the block (not
kept) measured streams the bench cannot build at the ports. With the mended
RTL: 300 hosts deleted ascending from the lowest root key 176 to 178 cycles
per delete (299.7 to 301.3 on 742c77b), 200 hosts seven apart in that order
174 (295.4), and rounds that delete every route with an endpoint on a root key
168 to 183 busy cycles per delete (196 to 199 from first word to last count,
the queue empty between rounds). The deletes whose hi1 is a root key cost 192
to 201 busy cycles each, but a table holds only 11 to 17 of them. Tables of
320 routes of every length with 240 deleted at random took 173 to 175 on
742c77b.

Layouts
-------

The mend changes the updater throughout its removal phase, so an ECO on the
routed databases would have rebuilt most of the updater; the three layouts
were laid out anew from the mended sources with rl4's floorplan, grid, feeds
and settings, at 8 threads: rl5 (revision 1, ``make final``), rv2 (revision
2, ``make rt-final``) and sg3 (the speed grade, ``make sg-final``). Their
routed databases are rl5 a172883f, rv2 e4913a36 and sg3 42cc08b7 (sha256 of
5_2_route.odb), the same in a working clone and in the clean clone of the
sign-off run. The detailed route of each ended with no violation.

The speed grade laid out with rl4's settings alone (run sg3a, commit 3acc2a1)
missed setup: the sign-off's slack check (``signoff run
signoff/lpm_slice_1100.toml --only slack``) gave -4.0 ps at SS on five capture
registers of the root compare, u_lookup.r1_child_cw_q[27], [26], [24], [14]
and [15], with hold +2.7 ps; the flow's own report read -13.3 ps. Its logic is
sg2's, which met with +21.5 ps; the updater's new states moved the placement,
and the global route left the root compare 22 ps worse than sg2's. The capture
registers sat early on their gated tree (218 ps against 255 ps at the launch)
and launch paths with 44 to 87 ps to spare. Two other remedies were tried on
the same layout and failed: swapping the flops at both ends of every path
below 10 ps to SLVT (18 flops) gained 1 ps, and a 20 ps setup margin for the
flow's repair (run sg3m) gave -38.3 ps in the flow's report.

The speed grade's routed step now moves each register that ends a setup path
below 3 ps to a later leaf net of the same gate within 30 um, when its paths
out keep 20 ps, its hold 5 ps and the design's worst hold its value less 2
ps (specification, Speed grade; flow/clock_tree_routed_grade.tcl). On sg3, 28
registers of r1_child_cw_q moved, and the flow's worst setup went from -13.2
to +1.6 ps with its worst hold unchanged at +1.6 ps; the sign-off's slack
check on that layout gave +10.8 ps of setup and +2.6 ps of hold.

Sign-off
--------

Run so7 ran the steps of ``make signoff`` one by one on a clean clone of
commit 432911e (``make rt-checks``, the sign-off of rv2, ``rt-ir-stated``,
``rt-shift-ir``). The clone was then brought to 55673ae, which adds the
speed grade's routed step, and run so8 continued there (``sg-checks``, the
sign-off of sg3, ``sg-ir-stated``, ``sg-shift-ir``, ``make final``, the unit
benches, rl5's scan shift, layout checks, clock report and hand-off cases,
the sign-off of rl5, its stated-power drop estimate and scan shift drop).
Every own check on each layout passed.

==============================  ===============  ===============  ===============
Figure (whole sign-off)         rv2 (so7)        sg3 (so8)        rl5 (so8)
==============================  ===============  ===============  ===============
verdict                         OPEN, 26 passed  OPEN, 26 passed  OPEN, 26 passed
open                            ir (tool item)   ir (design miss) ir (tool item)
setup, func, SS / TT / FF (ps)  +47.3 / +240.3   +10.8 / +174.7   +50.0 / +250.7
                                / +297.0         / +233.0         / +303.0
hold, worst at FF (ps)          +7.1             +2.6             +11.7
shift setup at SS (ps)          +163.5           +168.4           +160.2
port skew, clk_core at SS (ps)  13.1             8.6              12.9
drop VDD / VSS, views' power    3.79% / 4.07%    3.99% / 4.50%    3.79% / 4.06%
drop, stated power alone        2.57% / 2.82%    2.69% / 3.23%    2.57% / 2.74%
scan shift drop, views' power   2.60% / 2.98%    2.71% / 3.22%    2.60% / 2.98%
power at TT (mW)                48.675           53.118           48.208
cells synthesized / placed      107,751 /        105,439 /        107,361 /
                                130,747          131,353          127,879
coverage, lines / branches      97.1% / 96.9%    97.4% / 97.2%    97.1% / 96.9%
mutants, general / control      26/30, 18/20     26/30, 18/20     26/30, 18/20
bench workload figures          7, 8, 173, 7     7, 8, 173, 7     7, 8, 173, 7
global-route overflow           23 gcells        17 gcells        26 gcells
==============================  ===============  ===============  ===============

Before this change rl4, rv1 and sg2 gave +37.4, +47.9 and +21.5 ps of setup
at SS, +10.5, +4.0 and +6.9 ps of hold at FF, and 48.002, 48.200 and 53.438
mW. The workload run is longer now, since it ends with the streams of
inserts and deletes alone, so its power is not the same measurement as
before. The global route of each layout left fewer gcells over capacity than
before (45, 38 and 32), all cleared by the detailed route.

Excerpts::

  SIGNOFF OPEN lpm_slice_rev2 (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.047296 ns (at least 0), u_lookup.u_root.lookup_key_q[1731]$_DFFE_PP_/QN to u_lookup.r1_child_cw_q[12]$_DFF_P_/D
  hold/func/FF 0.007128 ns (at least 0), scan_in[6] to u_lookup.m2_part_double_q[2]$_DFF_P_/SI
  drop/VDD 3.7936 % (at most 3), 26.6 mV at clkbuf_leaf_1__016362_ (278.586, 194.13)
  drop/VSS 4.0704 % (at most 3), 28.5 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)

  SIGNOFF OPEN lpm_slice_1100 (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.010823 ns (at least 0), u_lookup.u_root.lookup_key_q[1029]$_DFFE_PP_/QN to u_lookup.r1_child_cw_q[27]$_DFF_P_/D
  hold/func/FF 0.002615 ns (at least 0), u_lookup.r1_child_cw_q[25]$_DFF_P_/QN to u_lookup.r1_child_cw_q[13]$_DFF_P_/SI
  drop/VDD 3.9923 % (at most 3), 27.9 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472)
  drop/VSS 4.4993 % (at most 3), 31.5 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)

  SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.050046 ns (at least 0), u_lookup.u_root.lookup_key_q[109]$_DFFE_PP_/QN to u_lookup.r1_child_cw_q[12]$_DFF_P_/D
  hold/func/FF 0.011699 ns (at least 0), reg_wdata[4] to reg_wdata_q[4]$_DFF_P_/D
  drop/VDD 3.7939 % (at most 3), 26.6 mV at clkbuf_leaf_1__016362_ (278.586, 194.13)
  drop/VSS 4.061 % (at most 3), 28.4 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)

Not done or weak: the ECO stages were not used, since the change is in the
updater throughout; pr1's threshold swaps were not repeated on rv2 or sg3;
sg3's hold margin is +2.6 ps, on the scan path into a register that the
routed step moved; the delete streams that the bench holds bound only the
orders it can build at the ports, and the worst stream found from the root
keys inside the block (180 to 183 busy cycles per delete) rests on a scratch
bench that is not kept; the held path is argued equal to a new walk by the
specification's rule, not proved, and is checked by the bench, the updater's
unit benches with their stored-key check after every update, and the
scratch probes, which found no mismatch.
