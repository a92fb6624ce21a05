Four RTL defects mended, and the layouts made again
===================================================

Four defects of the RTL were found by running the block at its ports against
the specification and the interface description. Revision 1, revision 2 and
the speed grade share the sources concerned. Each was mended at its cause,
each has a case in the project's own testbench that failed on the RTL of
commit 4cc191a and passes on the mended RTL, and the three layouts were made
again from the mended sources: rl4 (revision 1), rv1 (revision 2 at 1.0 GHz)
and sg2 (the speed grade at 0.909 ns).

Capacity lost under churn
-------------------------

The updater removed an endpoint only as the lo or hi1 of the delete itself,
and only where it was a leaf key. An endpoint that was a separator in a
level-1 node or in the root when its last route went stayed for ever, and a
leaf or level-1 merge brought such separators down into the merged node as
keys, where no later delete found them. Under churn they split leaves and
level-1 nodes until inserts were refused FULL on a nearly empty table.

Each delete now takes lo and hi1 in turn, with a walk of its own to the leaf
that holds the span to the endpoint's right, and removes the endpoint
wherever it is stored when it is redundant (specification, Endpoint
redundancy). A leaf key is removed as before. A separator is tested against
the span on its left, read from the sibling leaf in one more slot for a
level-1 separator, or found by a walk to the address before the endpoint for
a root separator. A redundant separator is replaced by the first key of the
leaf to its right, whose first span joins the left leaf's last span, and the
right leaf (and for a root separator its level-1 node) is hoisted over its
smaller range (specification, Range changes, Shrink). Keys that a merge brings
down are found by the next endpoint's walk. The worst delete needs 5
level-1 nodes and 5 leaves, inside the reserve of 6 and 6, so the refusal
limits do not change.

Case: the split_merge run ends with three rounds of 40 random /32 routes
inserted and deleted (specification, Endpoint redundancy: with no route
installed the tree is the one that initialisation leaves), then 34 routes and
a 35th insert that must complete OK. On the RTL of 4cc191a::

  ERROR 318806242 ns [split_merge] churn, round 0 emptied: FREE_NODES 02fd003f, expected 02ff003f
  ERROR 330286282 ns [split_merge] churn, round 1 emptied: FREE_NODES 02fb003f, expected 02ff003f
  ERROR 341726182 ns [split_merge] churn, round 2 emptied: root key count 1, expected 0

On the mended RTL the run passes, and after its own deletes it leaves 0 root
keys, one level-1 node and one leaf in use (9 or 10 root keys before). The
updater's unit bench adds a churn run (up to 20 rounds of 60 hosts, 772
level-1 and 168 root separators replaced), a cover run (hosts deleted under a
covering route of every length) and a check after every update that each
stored key is the lo or hi1 of an installed route; the whole-block smoke
bench ran 170 rounds through the ports with FREE_NODES back at 0x02FF003F
after each, and 34 hosts and a /8 then went in with nothing refused.

Child select under a double error
---------------------------------

The root selected its child with a one-hot made from the compare vector,
which is one-hot only while the compares are ordered. A double error in a
root key or in the root count breaks the order, so several children were
selected, their codewords ORed, the OR often decoded as a single error
(res_corrected and CORRECTED set with no single error present), and the root
write-back stored the "corrected" OR over a good root child. The level-1 and
leaf compares used the same select.

The child is now found by a binary search over the compares at the root, at
level 1 and in the leaf: each key decides one step, so exactly one child and
its own index are taken whatever the compares give (specification, Tree).
Which child is taken while a double error stands is not specified, and the
double error is flagged as before.

Case: the errors run injects bits 1 and 38 into root key 0 (then key 1) of
a table of 0.0.0.0/0 and 90 random /32 routes, looks up 20 random keys and
every endpoint, flips the bits back and looks up every endpoint again. On the
RTL of 4cc191a::

  ERROR 116160500 ns [errors] root key 0 double: 20 of 20 random keys flagged uncorrectable, 9 corrected, expected 20 of 20 and none
  ERROR 118273500 ns [errors] wrong result ... key 55ebcd24 ... got hit 1 hop 333, expected one of: [v532 hit 1 hop 2786]

On the mended RTL every result under the error is flagged uncorrectable and
none corrected, CORRECTED does not move, and every result after the
flip-back is right.

The binary search is one stage deeper than the old select on the root
compare path, the tightest path of the speed grade. sg2 meets 0.909 ns with
it (below): its worst path at SS in the flow's repair after the tree was
u_lookup.r1_child_cw_q at -18.4 ps, closed by the repair.

Queue starved by scrub requests
-------------------------------

With a level-1 leaf pointer broken by a double error, every lookup read a
free leaf, whose content often decoded as a single error, and raised a scrub
request although the lookup already carried a double error. The updater
served a pending scrub before any queue word, dropped the scrub of a free
node at once, and found the next lookup's request a cycle later, so a queue
word waited for as long as lookups ran.

A lookup that has met a double error on its path raises no scrub request at
level 1 or in the leaf (specification, Correction on the path and Macro
scrub). After a scrub the updater serves a waiting injection or queue word
before the next scrub, so the word at the head of the queue waits for at
most six update slots whatever scrub requests arrive (specification, Scrub
and injection).

Case: the errors run breaks leaf pointer 0 of level-1 node 0 (bits 216 and
172, which name a leaf that an earlier update wrote; the report's bits 196
and 178 name a row that the run never writes, which decodes clean from the
bench's start and raises no request), gives that leaf a single error, runs
lookups with random keys and sends an update word of length 40, then 70
more. On the RTL of 4cc191a::

  ERROR 102869098 ns [errors] starved word: length 40 not completed 1008 cycles after the word was taken
  ERROR 105149050 ns [errors] starved word: upd_ready low for 503 clk_ctl cycles with lookups running

On the mended RTL each word completes BAD_LENGTH within the bound and
upd_ready does not stay low. The updater's unit benches add a run with a
scrub request held high (+test=scrubs) and a whole-block bench with the
report's broken pointer (run.sh scrub), both failing on the old RTL.

Queue flush order
-----------------

The clk_ctl side of the queue zeroed its write pointer and dropped the flush
request on the same edge. The two cross through separate synchronizers, and
the clk_core side fetches one edge after it sees the request fall, so a
write pointer crossing slower than the request could leave a stale
synchronized pointer at the fetch, and the core would pop words that were
never written.

The request now falls one clk_ctl edge after the write pointer is zeroed, as
the specification's Control reset orders. The crossings keep their bound of
1.0 ns (0.909 ns in the speed grade) with ignored clock latency, so the zero
reaches its synchronizer at least 3.0 ns (3.09 ns) ahead of the request's
fall; the reason stands beside the bound in the constraints. The flush and
the reopening after a control reset take one clk_ctl cycle more (upd_ready
at most 48 ns after rst_ctl_n rises, was 44 ns).

Case: the clock-domain harness (tests/unit/cdc) runs late_write_pointer,
1,020 ps on the write pointer's crossing and a clk_core edge 5 ps after each
clk_ctl edge, and checks in every run that each fetch finds 1 to 64 written
words. On the RTL of 4cc191a 12 of 60 checks fail (the core fetches at read
pointer 0 with a stale synchronized write pointer after the power-up flush);
on the mended RTL 60 of 60 pass. Delays of 2,900 and 3,900 ps pass and
5,100 ps fails, as the margin says.

Workload figures
----------------

====================================================  ===========  ==========
Bench figure (workload run)                           4cc191a      mended
====================================================  ===========  ==========
lookups in any 8 cycles, updates pending (min 7)      7            7
lookups in any 8 cycles, none pending (8)             8            8
mean cycles per update, queue kept full (max 200)     151          169
lookup latency (max 11)                               7            7
====================================================  ===========  ==========

The figures of the mended RTL are those of the whole sign-offs of rl4 and
rv1 (run so5, below). The update interval rose because each delete now walks
to both endpoints and reads the left side of a separator; the longest delete
seen in the updater's random run took 384 cycles.

Layouts
-------

Revision 1 and the speed grade were laid out anew as before. Revision 2 was
made earlier by a functional ECO on revision 1's routed database (ec1) and a
threshold-voltage swap ECO for power (pr1). The mends touch the child select
of all three compare levels, the updater's state machine throughout and the
queue, so an ECO on ec1 would have rebuilt most of the lookup and the
updater; revision 2 is now laid out from its patched sources through
revision 1's whole flow (``make rt-final``, flow/rev2.mk), with revision 1's
floorplan, pins, grid, feeds and settings. The ECO stages stay in the tree
outside the build and CI (eco/rev2_eco.mk, power_eco/) and run at commit
4cc191a. pr1's swaps were not repeated on rv1.

Each layout was built at 8 threads in the working tree and again in a clean
clone, with the same routed database: rl4 c43923a3, rv1 9f4bbdb6, sg2
ac696533. The detailed route of each ended with no violation.

Run so5 ran the steps of ``make signoff`` one by one on a clean clone of
commit ebbb455 (``make final``, the unit benches, the sign-off of rl4, its
stated-power drop estimate and scan shift drop, ``make rt-checks``, the
sign-off of rv1, ``rt-ir-stated``, ``rt-shift-ir``, ``sg-checks``, the
sign-off of sg2, ``sg-ir-stated``, ``sg-shift-ir``). The clone was brought to
commit 6437ee6, which changes only signoff/pending (the ECO's equivalence
row and pr1's drop row), before rv1's sign-off started. rl4's scan shift,
routed layout checks, clock report and hand-off cases ran on the same clone
and layout at commit 669a0ab, before the last bench changes, and were not
repeated.

==============================  ===============  ===============  ===============
Figure (whole sign-off, so5)    rl4              rv1              sg2
==============================  ===============  ===============  ===============
verdict                         OPEN, 26 passed  OPEN, 26 passed  OPEN, 26 passed
open                            ir (tool item)   ir (tool item)   ir (design miss)
setup, func, SS / TT / FF (ps)  +37.4 / +247.2   +47.9 / +232.1   +21.5 / +183.1
                                / +298.2         / +289.4         / +228.6
hold, worst at FF (ps)          +10.5            +4.0             +6.9
shift setup at SS (ps)          +139.6           +174.4           +162.8
port skew (ps)                  11.0             10.5             9.1
drop VDD / VSS, views' power    3.80% / 4.40%    3.82% / 4.41%    4.03% / 4.87%
drop, stated power alone        2.56% / 2.65%    2.58% / 2.80%    2.70% / 3.11%
scan shift drop, views' power   2.60% / 2.98%    2.61% / 2.98%    2.72% / 3.22%
power at TT (mW)                48.002           48.200           53.438
cells synthesized / placed      106,869 /        106,791 /        105,855 /
                                126,088          128,561          132,558
SLVT share                      14.79%           14.97%           25.32%
coverage, lines / branches      97.6% / 97.4%    97.7% / 97.4%    97.6% / 97.3%
mutants, general / control      26/30, 17/20     26/30, 17/20     26/30, 17/20
bench workload figures          7, 8, 169, 7     7, 8, 169, 7     7, 8, 173, 7
global-route overflow           45 gcells        38 gcells        32 gcells
==============================  ===============  ===============  ===============

Before the mends, rl3 gave +29.6 ps at SS and +9.3 ps hold at FF, pr1 +29.7
ps and +9.2 ps, sg1 +34.0 ps and +11.0 ps. sg2's worst setup path is the
root compare into r1 (u_lookup.u_root.lookup_key_q to u_lookup.r1_child_cw_q),
12.5 ps less than sg1's worst, which the binary search's extra stage
accounts for. rv1's hold at FF, +4.0 ps after the 10 ps uncertainty, is the
smallest margin of the three, from scan_in[3] to the first flop of its chain;
its worst setup path at SS runs from the lookup's path-double flags into the
location register (u_lookup.r1_path_double_q to u_lookup.r2_location_q).
sg2's bench runs clk_core at 0.908 ns against the same 4 ns clk_ctl
(specification, Speed grade), and its mean update interval reads 173 cycles.

The drop is open on every layout as on the earlier ones. With the views'
power added to the stated macro power the sign-off reads 3.80% to 4.41% on
rl4 and rv1; with each macro at its stated power alone the calibrated
estimate stays within 3%, so those rows remain tool items (signoff/pending).
On sg2, with the stated power scaled to 1.1 GHz, the estimate with the
stated power alone gives 2.70% and 3.11%, so VSS misses 3% there too and the
row stays a design miss, as on sg1 (2.64% and 3.03%): sg2's cells draw
13.31 mW at 0.909 ns against rv1's 11.62 mW at 1.0 ns on the same grid. Its
scan shift drop with the views' power, 2.72% and 3.22%, is over 3% as on
sg1 (listed as sg_shift_ir), so the steps of make signoff end with an error
there, after every sign-off has run.

Not done: pr1's threshold swaps on rv1, and a release record for the new
layouts. The global route of each layout leaves more gcells over capacity
than rl3's 13, all cleared by the detailed route (listed in signoff/pending).

Sign-off excerpts (run so5)
---------------------------

rl4, rv1 and sg2, the open check and the verdict of each whole sign-off (the
pending row's text after each fail line is cut here)::

  OPEN  ir           0 of 2 items passed, 3033 s
          fail drop/VDD: 3.8029 % (at most 3), 26.6 mV at clkbuf_leaf_1__016348_ (278.586, 194.13)
          fail drop/VSS: 4.4004 % (at most 3), 30.8 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
  SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  OPEN  ir           0 of 2 items passed, 2799 s
          fail drop/VDD: 3.821 % (at most 3), 26.7 mV at clkbuf_leaf_1__016348_ (278.586, 194.13)
          fail drop/VSS: 4.4084 % (at most 3), 30.9 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
  SIGNOFF OPEN lpm_slice_rev2 (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  OPEN  ir           0 of 2 items passed, 1746 s
          fail drop/VDD: 4.0317 % (at most 3), 28.2 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472)
          fail drop/VSS: 4.8686 % (at most 3), 34.1 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
  SIGNOFF OPEN lpm_slice_1100 (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Scan shift drop, views' power (make shift-ir, rt-shift-ir, sg-shift-ir)::

  VDD: worst 18.2 mV (2.60%) at 225.74 182.74 on u_queue.u_regfile.u_macro, 295642 nodes, within the 3% limit
  VSS: worst 20.9 mV (2.98%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 295642 nodes, within the 3% limit
  VDD: worst 18.2 mV (2.61%) at 225.74 182.74 on u_queue.u_regfile.u_macro, 297989 nodes, within the 3% limit
  VSS: worst 20.9 mV (2.98%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 297989 nodes, within the 3% limit
  VDD: worst 19.0 mV (2.72%) at 225.74 182.74 on u_queue.u_regfile.u_macro, 297523 nodes, within the 3% limit
  VSS: worst 22.6 mV (3.22%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 297523 nodes, over the 3% limit
