=======================
lpm_slice specification
=======================

The block is one slice of a router's IPv4 route table, one of 32 in the router
ASIC. It answers one longest-prefix lookup per cycle at 1.0 GHz and applies
route inserts and deletes alongside the lookups. Routes are held as sorted
interval endpoints in a three-level range-search B-tree, with a next hop and a
route length stored at every level. The block is implemented flat, as one level
named ``lpm_slice``, on the ASAP7 kit with the metal stack cut to M1 to M7.

The ports, registers and the outcome of every request that can meet another on
one resource are given in the interface description (``doc/interface.rst``).
The design review table is in ``doc/design_review.rst``.


Function
========

Slice range and endpoints
-------------------------

The slice owns the addresses from SLICE_BASE to SLICE_LAST, both included. A key
outside that range misses.

A route is a prefix P of length L (0 to 32) with a 12-bit next hop N. Its low
endpoint lo is P with the host bits cleared, and its high endpoint is
hi1 = lo + 2^(32-L), computed with 33 bits. The route contains the addresses
from lo to hi1 - 1.

The slice stores sorted 32-bit endpoints. The slice base is an implicit
endpoint, so lo is stored only when lo > SLICE_BASE. The address after the
slice, SLICE_LAST + 1, is an implicit endpoint too, so hi1 is stored only when
hi1 <= SLICE_LAST. A route that shares no address with the slice is ignored and
completes with status OUTSIDE. The spans between consecutive endpoints are the
units of the lookup result.

Tree
----

The tree has three levels.

* The root holds up to 63 sorted keys and 64 children. Child i covers the
  range from key i-1 to key i, where key -1 is SLICE_BASE and key ``count`` is
  SLICE_LAST + 1. A root child holds a level-1 node pointer and a hop entry.
* A level-1 node holds up to KEYS keys and KEYS+1 children, each a leaf pointer
  and a hop entry.
* A leaf holds up to KEYS keys and KEYS+1 spans, each with a hop entry.

Every endpoint is stored at one level only. A separator key in the root or in
a level-1 node is not repeated in the level below. At each level the lookup
takes the child whose index is the number of valid keys less than or equal to
the key. Unused key slots compare as greater than any key.

The child is found by a binary search over the compares of the node's keys, in
which each key decides one step. The lookup therefore takes exactly one child
whatever the compares give. While a key or the count of the node holds a
double error, the compares can be out of order, and which child is then taken
is not specified. The double error is flagged as described in Double errors.

The range of an entry is the address range below it. Its parent entry is the
entry one level up on the same path, so a span's parent is its leaf's level-1
child entry, and a level-1 child entry's parent is the root child above its
node. A root child has no parent.

Hop entries
-----------

A hop entry is 19 bits.

============  =====  ============================================================
Field         Bits   Meaning
============  =====  ============================================================
explicit      18     1 when the entry holds a route, 0 when it inherits
len           17:12  length of the route held (0 to 32)
hop           11:0   next hop of the route held
============  =====  ============================================================

An entry that inherits has len = 0 and hop = 0. There is no "no route" value.
A route is identified by its length and its position. Two routes that both
cover one range are the same route exactly when their lengths are equal,
because prefixes that share an address are nested. Next hop values are never
compared.

A route r of length L covers the range [a, b) when a and b - 1 agree in their
top L bits. The visible route of an entry, vis(E), is the route held by the
deepest explicit entry among E and the entries above it, or none.

The highest-entry rule
----------------------

Three rules hold at every clock edge at which a commit can occur.

Endpoint rule
   The lo and hi1 of every installed route that fall inside the slice are
   endpoints. No span contains a route boundary, so the longest installed
   route containing an address is the same for every address of a span. It is
   written best(s) for span s.

Visibility rule
   Every span shows its best route, vis(s) = best(s).

Highest-entry rule
   An explicit entry never holds a route that covers the whole range of its
   parent entry.

The highest-entry rule places each route at the highest entries whose range
lies wholly inside it. The highest entries of a route R are the entries whose
range lies inside [lo, hi1) while the range of their parent does not. Every
root child whose range lies inside [lo, hi1) is one of them.

Under the highest-entry rule an explicit entry never holds the route that its
parent shows, because the parent's visible route covers the parent's range.
Inherit and explicit are therefore never interchangeable, and the normal form
of the entries needs no separate rule.

Lookup
------

A lookup returns the deepest explicit entry on its path: the span, else the
level-1 child entry, else the root child entry. When none is explicit, or the
key is outside the slice, it misses (res_hit = 0, res_next_hop = 0). A double
error on the path forces a miss (see Error handling).

Insert
------

An insert carries R = (P, L, N) and no other route.

1. lo and hi1 are made endpoints where the slice stores them and they are
   missing. A new
   endpoint splits a span and both halves keep the span's entry. A full node
   is split (see Range changes).
2. For each highest entry E of R, if vis(E) is none or has a length of at most
   L, E is set to {1, L, N}. Otherwise E is left alone.

Inserting a route that is already installed replaces its next hop.

Delete
------

A delete carries R = (P, L) and the covering route, which is the longest
installed route that strictly contains R, as its length Lc and next hop C, or
no covering route. The block cannot check the covering route. A wrong one
leaves a wrong next hop over R's range.

1. If lo or hi1 is stored but is not an endpoint, the route is not installed
   and the delete completes with NOT_FOUND.
2. The holders of R are its highest entries that are explicit with length L.
   If there are none, the delete completes with NOT_FOUND and the table is
   unchanged. Otherwise each holder E is set to inherit. When a covering route
   exists, the highest entry F on E's path whose range lies inside the
   covering route is found (F is E or an entry above it). If vis(F), taken
   after E inherits, is none or has a length other than Lc, F is set to
   {1, Lc, C}.
3. lo and hi1 are removed wherever they are stored, if they are now redundant
   (see Endpoint redundancy).

In the common case F is E itself, and step 2 reads: E takes the covering route
unless E's parent already shows it, in which case E inherits. F lies above E
only after a merge has left an entry inheriting while a route hidden by longer
routes covers its whole range. Step 2 then places the covering route at its
own highest entry, where a later delete of the covering route finds it.

A route that is installed but hidden over its whole range by longer routes may
have no holder. Its delete then completes with NOT_FOUND although the route was
installed, and the table is already correct without it. Whether such a route
has a holder depends on where node boundaries fall, so the status of that
delete is OK or NOT_FOUND.

Endpoint redundancy
-------------------

An endpoint e is redundant when the routes visible on its two sides are the
same route. That is the case when both sides show none, or when both show a
route of one length Lx and e is not a multiple of 2^(32-Lx). For Lx = 0, e is
a multiple only when e = 0, which is never stored.

The lo of an installed route is never redundant, because the span to its right
shows that route or a longer one inside it, and every such route starts at lo.
The same holds for hi1. An endpoint that is neither the lo nor the hi1 of an
installed route is redundant, because every route that contains the address
on one side of it contains the address on the other. A delete therefore never
needs a new endpoint, and step 1 of a delete finds the endpoints of every
installed route.

No redundant endpoint stays in the tree once an update has completed, whether
it is stored as a leaf key, as a separator in a level-1 node or in the root,
or as a key that a merge has brought down. The endpoints held by the tree
follow from the installed routes. How they are spread over nodes, and so the
free node counts, still depends on where earlier splits and merges fell, but
with no route installed the tree is the one that initialisation leaves. An
insert makes no stored endpoint redundant, and a delete can make only its own
lo and hi1 redundant, so step 3 tests exactly these two.

Each endpoint is tested in the leaf that holds the span to its right.

* A leaf key is removed when it is redundant. Its two spans, which hold the
  same entry under the highest-entry rule, become one span with the left
  one's entry.
* A separator in a level-1 node or in the root is tested against the visible
  route of the span to its left, which lies in another leaf. When it is
  redundant it is replaced by the first key of the leaf to its right, and the
  first span of that leaf joins the last span of the leaf to its left. The
  left leaf and every node above it keep their entries, because they show the
  joined span's route and each explicit entry among them holds a route that
  contains it. The leaf to the right loses the span from its range, and for a
  root separator so does its level-1 node. Each of the two is hoisted as a
  split hoists (see Range changes), the leaf first.

A leaf that lost a key merges or shares when it is underfull, as after any
removal. A separator that such a merge brings down is the lo or hi1 of an
installed route unless it is an endpoint of the delete itself, which is then
found and tested where the merge has put it.

Range changes
-------------

A split, merge or share changes the ranges of nodes, so the entries of the
rewritten nodes are adjusted to keep the highest-entry rule.

Split
   A node X splits into X1 and X2, whose entries start as copies of X's entry.
   For each new node, the longest route held by its children that covers the
   new node's range (if any) is hoisted. The new node's entry takes it as
   explicit, and every child whose route covers the new range inherits. A leaf
   split adds a level-1 key, and a level-1 split adds a root key.

Merge
   Siblings A and B under one parent node, with entries eA and eB, merge into
   M. M takes the longer of vis(eA) and vis(eB) among those that cover the
   merged range. It is written as explicit when that route was explicit in eA
   or eB, and as inherit when it was inherited. When neither covers the merged
   range, M inherits. Each child of A that inherits then takes vis(eA) as
   explicit, unless vis(eA) equals vis(M) or covers the merged range, in which
   cases it stays inherit. Children of B are treated the same way with vis(eB).
   A leaf merge brings the level-1 separator down into the merged leaf as a
   key, and a level-1 merge brings the root separator down into the merged
   level-1 node.

Shrink
   A node whose range loses its first span, when the separator to its left is
   replaced (see Endpoint redundancy), keeps its entry. The longest route held
   by its children that covers the new range, if any, is hoisted into the
   entry, and every child whose route covers the new range inherits, as in a
   split. The nodes to the left of the separator only grow and are not
   rewritten.

Share
   A merge followed by an even split.

A leaf with fewer than KEYS/2 keys is merged with an adjacent sibling under the
same level-1 node when a + 1 + b <= KEYS (a and b are the two key counts). Else
the two share keys. A level-1 node with fewer than KEYS/2 keys merges or shares
with an adjacent sibling under the root in the same way. The root may hold no
keys.

Why no alias condition is needed
--------------------------------

When entries held only a next hop, inheriting was decided by comparing next
hops. Two nested routes with the same next hop were then indistinguishable,
and a delete of the inner route could leave it forwarding or remove the outer
one. The control plane had to give such routes distinct next-hop indices.
Entries now carry the route length, and routes are compared by length and
position only. Nested routes may share a next hop, and no condition on next
hops remains.

Correctness
-----------

The proof below shows that the rules keep the three invariants, that a lookup
returns the longest matching prefix, and which entries an update writes.

Lemma 1
   Let E be a highest entry of R (length L). Every explicit entry strictly
   below E holds a route longer than L that lies inside R. An explicit entry F
   below E holds a route r that covers F's range, which lies inside R. Routes
   that share an address are nested, so a route r no longer than L would
   contain R and cover the range of F's parent, which lies inside E's range.
   That breaks the highest-entry rule.

Lemma 2
   If vis(E) is longer than L, E itself holds it. A route r held above E
   covers the range of E's parent. If r is longer than L it lies inside R, so
   the range of E's parent would lie inside R, and E would not be a highest
   entry.

Lookup
   By the endpoint rule best is constant over a span, and by the visibility
   rule the span shows it. The lookup returns the visible route of the key's
   span, which is the longest installed route containing the key.

Insert
   Take a highest entry E of R and a span s below it. If an explicit entry lies
   between s and E, Lemma 1 says it holds a route longer than L, which stays
   visible and stays best. Otherwise vis(s) = vis(E) = best(s). When vis(E) is
   none or no longer than L, E takes R, which is the new best(s), and a route
   of equal length is R itself. When vis(E) is longer, Lemma 2 says E holds it,
   R changes no best below E, and nothing is written. Spans outside R keep
   their paths and their best routes. R is written only at highest entries, so
   it does not cover their parents.

Delete
   An entry below a highest entry of R cannot hold R, because R would cover
   the range of its parent. An explicit entry of length L at a highest entry
   must be R, since one route of each length contains a given address. Step 2
   therefore finds exactly the entries that hold R. For a span s that showed
   R, no explicit entry lies between s and the holder E, and none lies between
   E and F either, because it would hold a route strictly containing R, no
   longer than Lc, and covering the range of its parent inside the covering
   route. So s now shows the covering route, which is its new best. Without a
   covering route, the route that E's parent shows would strictly contain R,
   so there is none and s misses. Other spans below F that inherit from F
   would have shown a route shorter than the covering route while the covering
   route contains them, which the visibility rule excludes. F is a highest
   entry of the covering route, so the highest-entry rule holds.

Range changes
   Each step of a split, merge or share leaves the visible route of every span
   unchanged, and each entry it makes explicit holds a route that does not
   cover the new parent range. In a split, a hoisted route stays visible to the
   spans that showed it, and a child that inherits cannot have shown the
   shorter route of X's entry, because the hoisted route covers it and the
   visibility rule held. In a merge, a child that inherits either keeps its old
   visible route explicitly or inherits the same route from M. A child whose
   old visible route covers the merged range but differs from M's has no span
   inheriting through it, because M's route is longer and covers those spans.
   A route held explicitly in eA or eB does not cover the parent's range, so M
   may hold it. When a redundant separator is replaced, the joined span shows
   the route that both spans showed. An explicit entry on the left path holds
   a route that contains the joined span, so a range that grows stays inside
   it, and a parent range that grows cannot make a child cover it. On the
   right side a hoisted route covers the shrunk range, so no span below it
   showed a shorter route, and the spans that inherit through the entry keep
   their visible route.

Entries written
   An update writes R's highest entries, and for a delete with a covering
   route at most one entry above each holder, on the holder's own path. R's
   highest entries are root children inside R, level-1 children in the two
   level-1 nodes whose ranges contain lo and hi1, and spans in the two leaves
   that contain them. An update therefore edits the staging root, at most two
   level-1 nodes and two leaves, plus the nodes that splits, merges and
   endpoint removals rewrite.
   No update recolours every leaf of a wide route.

Update status
-------------

Every update word completes with one status, which STATUS[7:4] shows and
UPDATES_DONE or UPDATES_REJECTED counts (codes and registers in the interface
description). Only an update with status OK is committed. The checks are made
in the order PARITY, BAD_LENGTH, OUTSIDE, then FULL for an insert or step 1
(NOT_FOUND) for a delete. UNCORRECTABLE can end an update at any read of its
walk.


Units
=====

=============================  ======================  =============================================
Unit                           Module                  Contents
=============================  ======================  =============================================
Lookup pipeline                ``lpm_lookup``          input register, r1 to c2 stages, macro wrappers
                                                       and their clock gates
Root                           ``lpm_root``            lookup and staging copies, 63 correctors and
                                                       compares, child select
Prefix-to-endpoint converter   ``lpm_prefix_conv``     lo, hi1, stored flags, OUTSIDE and BAD_LENGTH
                                                       checks
Updater                        ``lpm_updater``         walk, node edit, split, merge, copy-on-write,
                                                       commit, scrub, injection, initialisation
Free-node manager              ``lpm_free_nodes``      free maps of 64 level-1 nodes and 768 leaves,
                                                       delayed release
Arbiter                        ``lpm_arbiter``         slot schedule, lkp_ready, macro address, enable
                                                       and data muxes
Update queue                   ``lpm_update_queue``    64x64 two-clock register file and its two
                                                       clock gates, Gray pointers, parity, flush
Register block                 ``lpm_regs``            register port crossing and the register file
                                                       in clk_core
=============================  ======================  =============================================

The support modules are ``lpm_secded_enc`` and ``lpm_secded_dec`` (one code per
data width of 32, 25, 6, 247 and 120 bits), ``lpm_err_counter`` (saturating 32
bits), ``lpm_sync`` (two-flop synchronizer), ``lpm_reset_sync`` (reset
synchronizer with the test_mode bypass), ``lpm_clock_gate`` (the kit's
ICGx1_ASAP7_75t_R) and the macro wrappers ``lpm_sram_l1``, ``lpm_sram_leaf`` and
``lpm_regfile``. The top ``lpm_slice`` holds the port registers and the
instances and nothing else. Each module is in a file of its own name.


Tree and memories
=================

KEYS is 5 below the root, the setting that the first synthesis chose because
it brings the cell count nearest the planned size. The root, the level-1 nodes and the leaves are held as
follows.

============  ===================================  ==========================================
Level         Storage                              Word
============  ===================================  ==========================================
Root          flops, a lookup copy and a           keys (39,32), children (31,25), count (11,6)
              staging copy
Level 1       2 x fakeram7_64x256, one node per    494 data bits in 2 x (256,247)
              address across both macros
Leaves        3 banks of 3 x fakeram_256x128,      360 data bits in 3 x (128,120)
              one leaf per row across a bank
Update queue  1 x fakeregfile_64x64                63 payload bits and one parity bit
============  ===================================  ==========================================

Every code is an extended Hamming code (Hamming check bits and an overall
parity bit), so it corrects one flipped bit and detects two. Each root key,
root child and the root count has a code of its own, so only the fields a
lookup needs are corrected in r1.

Root fields
   A key is 32 bits in a (39,32) codeword. A child is
   {l1_ptr[5:0], entry[18:0]} (25 bits) in a (31,25) codeword. The count (0 to
   63) is 6 bits in an (11,6) codeword. One copy holds
   63 x 39 + 64 x 31 + 11 = 4,452 bits, and both copies 8,904 flops.

Level-1 node
   data[2:0] is the count (0 to KEYS), followed by the KEYS keys of 32 bits,
   the KEYS+1 leaf pointers of 10 bits and the KEYS+1 entries of 19 bits. At
   KEYS = 5 this uses 3 + 160 + 60 + 114 = 337 of the 494 bits, and the rest is
   zero. Macro 0 holds data[246:0] and macro 1 data[493:247].

Leaf
   data[2:0] is the count, followed by the KEYS keys and the KEYS+1 entries. At
   KEYS = 5 this uses 3 + 160 + 114 = 277 of the 360 bits. Key macro A holds
   data[119:0], key macro B data[239:120] and the span macro data[359:240]. The
   entries start at bit 163, so they straddle key macro B and the span macro.
   A leaf is always read whole, so no function depends on which macro holds a
   field.

The exact packing is given by the pack and unpack functions in ``lpm_pkg``,
which the RTL, the reference model and the testbench share.

A leaf pointer is {bank[1:0], row[7:0]}, and bank 3 is invalid. A level-1
pointer is 6 bits.

KEYS = 7 no longer fits. A leaf at KEYS = 7 needs 3 + 7 x 32 + 8 x 19 = 379
data bits, more than the 360 that three (128,120) words carry. With the earlier
14-bit entries, which held no length, it needed 339 bits. A level-1 node at
KEYS = 7 would still fit in 459 bits, so the leaf sets the limit. KEYS = 6 fits as
well, with more capacity for the same macros, but gave 3% more cells in the
first synthesis.

Capacity
--------

The level-1 fan-out bounds the capacity, not the leaf count. Inserts are
refused below 12 free level-1 nodes and one insert adds at most two nodes, so
the tree holds at most 54 of the 64 level-1 nodes, at most 53 root keys and at
most 54 x 6 = 324 leaves of the 768. With full nodes that is
53 + 54 x 5 + 324 x 5 = 1,943 endpoints. With nodes at the merge limit of two
keys it is about 500. The remaining leaves are the free pool for copy-on-write.
The root and leaf refusal limits below are therefore not reached before the
level-1 limit, and they stay as guards.


Lookup pipeline
===============

========  ========================================================  ================================
Stage     Work in the cycle                                         Registered at its end
========  ========================================================  ================================
in        accept (lkp_valid and lkp_ready)                          key, tag
r1        correct the count and the valid root keys, 63 compares,   child codeword, child index,
          count the keys below or equal, select the child, compare  per-key double-error flags,
          the key with the slice range in 16-bit halves             range halves
r2        correct the child, find the first double error, join the  level-1 macro address, hop so far
          range halves, arbiter mux
m1        macro read, correct both words                            level-1 node, error flags
c1        KEYS compares, child select, leaf address, hop override   leaf pointer (bank, row), hop so
                                                                    far
a2        arbiter mux, bank enables to the leaf clock gates and     one-hot bank select copies,
          macros, leaf address to the macros                        hop so far
m2        bank read, bank merge by part, correct three words        leaf, error flags by part
c2        KEYS compares, span select, hop override                  res_* outputs
========  ========================================================  ================================

A lookup accepted at a clk_core edge has its result on the res_* outputs from
the seventh edge after it. The latency is 7 cycles, against a limit of 11. The
root is read only in r1, which registers all that later stages need of it, so
a commit can fall on any edge. The compare, child select and child address of
c1 and c2 each complete in one cycle, as required of every level below the
root.

Every input is registered at the block edge and every output comes from a
flop. A spare stage may be added only outside c1 and c2, and it would change
the latency given here and in the testbench. Stage a2 is such a spare stage,
added after c1 so that the leaf banks' clock gates get their enables from
flops (see Macro clock gates): c1 registers the leaf pointer it selected, and
a2 drives the leaf macros from that register. The latency was 6 cycles
before a2.

The bank select is registered in a2 as one-hot copies, one for each part and
quarter of the leaf word, so that each copy drives only 32 bits of one part's
three macros. A scrub request is raised one stage after each corrector, from
its registered flags and address.

The path estimates below were made before layout at the SS corner with 5% OCV
and 30 ps uncertainty. They are estimates. The placed figures are in the run
records.

=====  ==========================================================================
Stage  Estimate
=====  ==========================================================================
r1     63 key correctors 150 ps, compares 150 ps, count 120 ps, 64:1 select 120 ps,
       about 730 ps
r2     child corrector, arbiter, wire to the level-1 pair, macro setup 55 ps,
       about 580 ps with the pair over the keya group; with the pair at the
       east edge the address wire is about 200 um and 130 ps more, about
       710 ps
m1     macro clock to output 240 ps (10% derate on a typical-only view), SEC-DED
       250 ps, about 750 ps
m2     as m1 with the bank select, about 790 ps
c1     compare 150 ps, count 60 ps, 7:1 select 70 ps, hop override, register,
       about 450 ps (it was about 640 ps while c1 also drove the leaf macros);
       placed with this RTL the leaf pointer arrives at 834 ps, +80.5 ps, since
       repair leaves slower cells where a path has slack
a2     register to the arbiter 30 ps, bank decode, 210 um to the farthest leaf
       macro 150 ps, macro setup 55 ps, about 350 ps; the enables end at the
       bank's clock gate, about 200 ps
c2     compare, span select, hop override, output register, about 520 ps
=====  ==========================================================================


Updates
=======

Update slot
-----------

The arbiter counts a free-running 3-bit phase. While a slot is pending it holds
lkp_ready low in phase 7, one cycle in every 8. A slot is pending while the
queue is not empty, the updater is busy, or a scrub or an injection waits. The
empty cycle travels down the pipeline. Two cycles after the lkp_ready low cycle
it gives the updater the level-1 macros (slot_l1), in the cycle of stage r2,
and three cycles later the leaf macros (slot_leaf), in the cycle of stage a2,
for one read or write each. A slot can carry one
level-1 access and one leaf access (one bank). Read data returns one cycle
after the macro edge through the m1 and m2 correctors. With no slot pending,
lkp_ready stays high. Lookups therefore keep at least 7 of every 8 cycles.

During the initialisation that follows a core reset the updater owns every
cycle of the macros and lkp_ready is low.

Walk, copy-on-write and commit
------------------------------

The updater takes the head word of the queue and converts it to lo and hi1.
The staging root is loaded from the lookup root when an update starts. The
updater walks the staging root, reads the level-1 nodes and leaves it needs
through slots, and writes every changed node into a free node. Each parent that
points to a rewritten node is itself rewritten into a free node, and the
staging root is edited in place. A commit loads the lookup root from the
staging root at one clk_core edge. A lookup whose r1 cycle follows the commit
edge uses the new tree throughout, and a lookup whose r1 cycle precedes it uses
the old tree throughout.

An update that ends with any status other than OK is not committed. The nodes
it allocated were never reachable and return to the free lists at once.

Delayed release
---------------

The nodes that a commit replaced are released only after every lookup that
entered before the commit has left m2. A lookup accepted one cycle before the
commit reads its leaf at the fourth edge after the commit (C+4) and leaves m2 six
cycles after it, so releasing the nodes 8 cycles after the commit is enough.
The pipeline model gives 4 edges as the smallest safe delay with stage a2. Level-1 nodes return at the eighth edge after the
commit. Leaves are held in short lists and return one per cycle from the
eighth edge, so the last of up to eight leaves returns at most 7 edges later,
which is later and therefore also safe. The next update starts only after that
release, so the free counts it checks include every node that earlier commits
gave back.

Reserve and refusal
-------------------

The worst delete needs 5 level-1 nodes and 5 leaves. The copies of the
edited level-1 nodes and leaves on the two endpoint paths take 2 + 2. The
removal of lo rewrites the leaf and level-1 node that hold the span to its
right, which its edit already copied, or which it copies itself when the edit
stopped above them. For hi1 they can be the next leaf and level-1 node, 1 + 1
more. Each of the two removals can then share at both levels, and a share
splits once, 1 + 1 each. A merge and a separator's replacement allocate
nothing. Replaced nodes come back only after the commit. The worst insert
needs 6 and 6. Each of its two endpoint inserts can split a leaf and a level-1
node, 2 + 2 each, and the edits take another 2 + 2.

Six level-1 nodes and six leaves are kept in reserve for deletes, which covers
the worst delete. An insert
is refused with status FULL, and nothing changes, when at its start fewer than
12 level-1 nodes or fewer than 12 leaves are free, or the root holds more than
61 keys. Deletes may use the reserve and never need a new endpoint, so every
route can always be deleted. A delete never leaves more nodes in use than it
found, because a merge frees a node, a share and a separator's replacement
keep the count, and a delete splits only inside a share. The root loses a key
in a level-1 merge and keeps its count otherwise. The implementation needs at
most 4 level-1 nodes and 4 leaves for an insert, so the refusal limits hold a
margin.

Since the tree's endpoints follow from the installed routes, a table from
which every route has been deleted is the tree that a core reset leaves: root
count 0, one level-1 node and one leaf in use, and neither holds a key.

A delete edits lo's path first, then the root children inside the route, and
hi1's path last, and every holder it meets inherits. An endpoint is tested in
its own pass when that pass has read the leaf holding the span to its right,
once the holders on the path have inherited, because the spans on both sides
of it then show their final routes. This takes a leaf key, and a lo that
separates two leaves under one level-1 node, whose left side one more slot
reads from the sibling leaf. For such a lo the pass reads the leaf to its
right even when that leaf lies wholly inside the route. hi1's pass is the
delete's last edit, so its removal merges and shares as any removal does.
lo's pass comes before the edits of hi1's path. A leaf share there with
hi1's leaf could move spans that still hold the route off that path, and a
level-1 merge could bring such entries down from root children not yet
edited. lo is therefore tested in its pass only when no level-1 merge can
follow and, if lo's leaf also holds the address before lo, when that leaf
keeps at least KEYS/2 keys, holds hi1 too, or would merge with a sibling
below lo or wholly inside the route.

Every other endpoint, a root separator or a lo left over, is taken afterwards
in a removal walk of its own to the leaf that holds the span to its right,
hi1 first while the path of its pass is still held. lo's walk starts at the
root child that lo's pass found, unless a level-1 split or merge has moved
the root's children since. The left side of a level-1 separator is the last
span of the sibling leaf, which one more slot reads. The left side of a root
separator is the last span of the previous root child, whose level-1 node and
last leaf two more slots read without disturbing the path in hand.

The updater holds the path of its last walk while the work buffers equal the
macros: the root child, the level-1 node and the leaf. A removal walk, and a
delete's pass for hi1, whose address lies under the held path starts at the
deepest held node that contains it, without the root search and the reads
above it. A separator that bounds the held leaf on the right takes its left
side from that leaf without a read, and a root key that bounds the held root
child on the right starts its walk at the next root child. A leaf merge,
share or split ends the hold of the leaf, a level-1 merge or split ends the
whole hold, and the search of the root children inside the route leaves only
the last root child it read held. That search starts at lo's root child,
because a delete does not change the root before it.

An insert recolours a boundary node before it splits it, and the split
then hoists as the Range changes rules state. The updater's unit tests check
the lookups and the highest-entry rule after every such insert, but this order
has not been proved to give the same tree as splitting first. The work buffers hold KEYS + KEYS/2 keys, because a merge
starts from a node with fewer than KEYS/2 keys.

Scrub and injection
-------------------

Scrubs and injections are done by the updater between updates, never inside
an update's reads and writes. When the updater is idle it serves a pending
scrub first, then a pending injection, then the next queue word. After a
scrub, though, a waiting injection or queue word is served before the next
scrub, so scrubs run back to back only while nothing else waits.

A scrub or a macro injection takes two update slots. A scrub of a free node
or of bank 3 takes none, and neither does a root injection. Once the updater
has ended its work in progress, with the release after a commit, the queue
word at the head of the queue therefore waits for at most two scrubs and one
injection, which is six update slots, whatever scrub requests arrive. Each
further injection that software starts in that time adds four slots, for
itself and one more scrub.


Error handling
==============

The node words are protected against upsets in the SRAM cells and the root
flops, which the survey of fault models describes in section 6, "Failures and
fault models of soft errors" (*A Survey of fault models and fault tolerance
methods for 2D bus-based multi-core systems and TSV based 3D NOC many-core
systems*). Scrubbing corrected words back into the array follows the practice
described in its section 8, "Fault tolerance methods for SRAM based FPGA".

Correction on the path
----------------------

A lookup's path is the root count, every root key below the count, the
selected root child, both words of the level-1 node and the three words of the
leaf. Each is decoded on the way to the compare. A single error is corrected
and the lookup proceeds with the corrected value. Its result carries
res_corrected = 1. Root keys at or above the count are not on the path and are
not reported. A word read through a pointer that holds a double error is not
on the path, and whether its errors are flagged and counted is not specified.

For a key outside the slice the result is a miss, and whether its path's
errors are flagged or counted is not specified.

Root write-back
---------------

A corrected root field is written back into the lookup copy at the edge after
it was corrected. The staging copy is not written by a lookup. The write-back
is dropped when the lookup copy was written by a commit or an injection at any
edge from the read of the field up to the write-back edge, because that write
may hold newer data. A commit therefore wins over a correction on the same
edge. A dropped correction costs nothing but a second count, because the next
lookup corrects the field again.

Macro scrub
-----------

A lookup that corrects a macro word raises a scrub request {level, bank,
address}, unless it has found a double error earlier on its path or in the
node that holds the word. A word read after a double error may not be on the
path, and a scrub of a node with a double error ends without a write, so such
a request could repair nothing. The request register holds one request, and
further requests while it is full are dropped (their corrections are still
counted). The updater serves the request by reading the word through a slot
and writing the corrected word back in the next slot. This is a
read-modify-write of the current content, and the updater is the only writer,
so a scrub never restores older data. The node may have been replaced or freed since the lookup read it.
Writing back its current content is then harmless.

Double errors
-------------

A double error on a lookup's path forces a miss (res_hit = 0,
res_next_hop = 0) with res_uncorrectable = 1. The word is left as it is. The
child that such a lookup takes is one stored child of the node (Tree), so
res_corrected is set and a root child is written back only for single errors
on the path, as for any other lookup.

A double error on an updater read abandons the update with status
UNCORRECTABLE, so it is not committed. Later updates that read the same word
fail the same way. Lookups through it miss with the flag until a core reset
and a reload of the table.

A double error on a scrub read or an injection read leaves the word unchanged
and ends the scrub or the injection.

Two flipped bits in one codeword are a double error, whether they were flipped
together or the second came before the first was corrected. Single errors in
different codewords of one node (the two level-1 words, the three leaf words,
or two root fields) are each corrected.

Counters and location
---------------------

CORRECTED counts one for each lookup result with res_corrected = 1 and one for
each updater read (update, scrub, injection) that corrected a macro word or a
staging root field.
UNCORRECTABLE counts one for each lookup result with res_uncorrectable = 1 and
one for each updater read that found a double error. Both counters saturate at
2^32 - 1 and can take two counts in one cycle. With no update running, a single
error injected into a root field is counted once, by the first lookup that
reads it. A single error injected into a macro word is counted once by each
lookup that reads it before the scrub, and once by the scrub.

UNCORR_LOCATION holds the location of the latest double error since the last
clear and its valid bit. Root fields are numbered 0 to 62 for keys, 63 for the
count and 64 + i for child i. For a lookup, the location is that of the first
double error on its path. When two double errors are found in one cycle, the
lookup's location is kept.

In revision 2 a register write clears each counter and UNCORR_LOCATION
(interface, Clearing counters). The clear takes effect at the clk_core edge at
which the access is served, and the counter then holds the events counted at
that edge alone, which is the counter's increment of that cycle. A clear has
priority over saturation, and a double error found at that edge has priority
over the clear of UNCORR_LOCATION. The clear is next-state logic of the counter
flops and of their clock-gate enables, so revision 2 adds no flop.

Injection
---------

Software injects errors through INJECT_TARGET, INJECT_BITS and INJECT_GO. A
macro injection reads the word through a slot, corrects it, re-encodes it,
flips the chosen bits and writes it back in the next slot. A root injection
flips the chosen bits of the stored codeword in the lookup copy at one edge
while no update runs, so the next update's staging copy includes it. The
initial tree uses level-1 node 0 and leaf 0 of bank 0, so tests can find it.
Other node numbers depend on the allocation order, which is not specified.


Clocks, resets and modes
========================

Clocks
------

========  ===========  ============  ================  ==============================================
Clock     Func period  Shift period  Uncertainty       Domain contents
                                     (setup, hold)
========  ===========  ============  ================  ==============================================
clk_core  1.0 ns       10 ns         30 ps, 10 ps      lookup, updater, free-node manager, arbiter,
                                                       queue read side, register file
clk_ctl   4.0 ns       10 ns         120 ps, 10 ps     update link, register port, queue write side
========  ===========  ============  ================  ==============================================

The clocks are asynchronous. The SDC has modes func and shift and names its
clocks as above. Port budgets count from the mean clock arrival, with a
minimum of 0. They are 450 ps for lkp_*, 500 ps for res_* and 1.6 ns for upd_*
and reg_*, in both directions. Inputs are driven by BUFx4_ASAP7_75t_R and
outputs load 10 fF.

The crossings are the queue's Gray pointers, the register request and
acknowledge levels with their held address and data, the reset closure and
init_done levels, and the flush request and acknowledge. Each is bounded by
set_max_delay of at most 1.0 ns. Every crossing enters through a two-flop
synchronizer (``lpm_sync``), except the held register fields, which are stable
while the request that guards them is high.

Resets
------

Each reset pin (rst_core_n, rst_ctl_n, active low) is taken as data through a
two-flop synchronizer in each domain that needs it, and the logic takes the
synchronized reset synchronously, because the kit's scan flops have no
asynchronous reset. Ready and acknowledge outputs are flops in their own clock
and are never cleared by a reset pin directly. The lengths below assume that
both clocks run at their functional periods while a reset is low. A reset
with a stopped clock does not complete.

A synchronizer is counted as three edges of its clock, two flops plus one edge
for an input that changes at a sampling edge. Every action that follows a
synchronized level is one flop, so one more edge.

Core reset
^^^^^^^^^^

The clk_ctl side sees rst_core_n low through its synchronizer, drops upd_ready
and stops passing new register requests to the core. One edge later it raises
ctl_closed, so that the last word accepted before upd_ready fell has been
written and its write pointer published. ctl_closed is also high while the
clk_ctl side is itself in reset. The clk_core side applies its internal reset
only when its own synchronized rst_core_n is low and ctl_closed, synchronized
into clk_core, is high. The internal reset is a registered level.

=====================================================  ==================
Step                                                   Time
=====================================================  ==================
clk_ctl synchronizer of rst_core_n                     3 x 4.0 ns
flop that drops upd_ready and the register port        1 x 4.0 ns
ctl_closed flop                                        1 x 4.0 ns
clk_core synchronizer of ctl_closed                    3 x 1.0 ns
internal reset flop                                    1 x 1.0 ns
one edge under the internal reset                      1 x 1.0 ns
**minimum low time of rst_core_n**                     **25 ns**
=====================================================  ==================

The core's own synchronizer of rst_core_n runs in parallel and takes 3 ns.
Its release also takes two to three edges, which adds margin.

The internal reset clears the pipeline, the updater, the free maps (all nodes
free but level-1 node 0 and leaf 0), the counters, the registers and both root
copies. It does not reset the queue's read pointer. When the internal reset
ends, the updater writes level-1 node 0 (count 0, ptr[0] = leaf {0, 0}, all
entries inherit) and leaf 0 (count 0, all entries inherit), leaves the root
empty (count 0, child 0 = {node 0, inherit}), and moves the queue's read pointer
to the synchronized write pointer, which drops every unread word. The clk_ctl
side holds its write pointer still while ctl_closed is high, so that value is
exact. Then init_done rises and lkp_ready opens. Initialisation ends at most 64
clk_core cycles after rst_core_n rises.

The clk_ctl side reopens the update link and the register port only after it
has seen init_done low and then high again since it raised ctl_closed, and
only when its synchronized read pointer equals its write pointer. A stale
init_done from before the reset therefore cannot reopen the ports. ctl_closed
falls when the ports reopen, at most 4 clk_ctl cycles after init_done rises.

Control reset
^^^^^^^^^^^^^

A control reset restarts the update link and the register port and flushes the
queue. The tree, the registers and the counters are untouched, apart from a
register write in flight, and lookups go on. The flush is a four-phase
handshake. The clk_ctl side raises the flush request and holds its write
pointer. The clk_core side, when it is not under its own internal reset, stops
reading the queue, sets its read pointer to zero and raises the acknowledge.
An update already taken from the queue completes. The clk_ctl side then sets
its write pointer to zero and drops the request one clk_ctl edge later. The
clk_core side sees the request fall, by which time the zero write pointer has
passed its synchronizer, and drops the acknowledge. The zero write pointer
therefore reaches its synchronizer at least 3.0 ns before the fall can reach
the request's, one clk_ctl period (4.0 ns) less the crossing bound of 1.0 ns
(3.09 ns with the speed grade's 0.909 ns). The core fetches again one clk_core
edge after its synchronizer takes the fall, so the order holds even when the
write pointer's synchronizer resolves one edge late, and those 3.0 ns are left
for the clock skew between the two paths, which the crossing bound leaves out.
A pointer changes by more than one step only while the other side is not
reading it, so no word is replayed or lost by the synchronizers. The flush
state is set by the reset and cleared only by the handshake, so a flush that
is still running when the reset ends completes with upd_ready low.

=====================================================  ==================
Step                                                   Time
=====================================================  ==================
clk_ctl synchronizer of rst_ctl_n                      3 x 4.0 ns
flush request flop (upd_ready and reg_ack low)         1 x 4.0 ns
clk_core synchronizer of the request                   3 x 1.0 ns
read pointer zeroed, acknowledge flop                  1 x 1.0 ns
clk_ctl synchronizer of the acknowledge                3 x 4.0 ns
write pointer zeroed                                   1 x 4.0 ns
**minimum low time of rst_ctl_n**                      **36 ns**
=====================================================  ==================

At that length both pointers are zero before the pin rises. The reset holds
the flush at its request from any starting state, so the falling half of the
handshake always follows the release, and takes at most 6 clk_ctl and 4
clk_core cycles. upd_ready rises at most 11 clk_ctl cycles plus 4
clk_core cycles (48 ns) after rst_ctl_n rises.

Both resets
^^^^^^^^^^^

Each pin must stay low for its own minimum length, in any order and with any
overlap.

The specified minimum low time is 40 ns for each pin, with both clocks running.
It covers the 25 ns and 36 ns derived above with margin for clock phases that
fall at the worst edge, and it is the length that the testbench applies in its
minimum-length cases. ctl_closed is high while the clk_ctl side is in reset, so the core
reset cannot wait on a side that is itself in reset. The core answers the
flush request only after its initialisation, so with both resets the flush
completes after init_done. upd_ready and the register port then open at most 16
clk_ctl cycles after lkp_ready rises, or 48 ns after rst_ctl_n rises if that
is later. At power-up both resets must be applied together, and the flush
gives both queue pointers a known value.

Modes
-----

The modes are func and shift. In shift mode both clocks run at 10 ns, scan_en
is high and test_mode is high. test_mode = 1 selects the raw reset pins in
place of the synchronized resets, so the tester controls reset during capture.
scan_en forces every clock gate on through the ICG's SE pin. Clock gates sit on
the root copies, the pipeline level registers, the updater's node images, the
counters and the clocks of the twelve macros (see Macro clock gates).

Macro clock gates
-----------------

The macros' Liberty views charge 1.345 pJ at each edge of a clock pin, rising
and falling, whether or not the macro is enabled, so a macro whose clock runs
draws 2.69 mW at 1 GHz. Each macro clock therefore runs only in the cycles in
which the macro is accessed. Macros that share an enable share one gate, an
``lpm_clock_gate`` (ICGx1_ASAP7_75t_R) with scan_en on its SE pin:

.. list-table::
   :header-rows: 1
   :widths: 24 10 28 38

   * - Gate
     - Clock
     - Macros
     - Enable, the same signal as the macros' enable pin
   * - u_lookup.u_cg_level1
     - clk_core
     - both level-1 macros
     - l1_enable: a lookup in r2, or the updater's access in its level-1 slot
   * - u_lookup.u_cg_leaf_b0, _b1, _b2
     - clk_core
     - the three macros (key A, key B, span) of bank 0, 1 or 2
     - leaf_enable[b] in a2: a lookup in a2 whose leaf pointer is in bank b,
       or the updater's access to bank b in its leaf slot
   * - u_queue.u_cg_read
     - clk_core
     - queue register file, rclk
     - fetch: the head word is read
   * - u_queue.u_cg_write
     - clk_ctl
     - queue register file, wclk
     - write_now: a word is written

Each gate's enable is the signal that drives its macros' enable pins (ce_in,
ren_in, wen_in), which stay connected. A macro that is not enabled changes
nothing at an edge, so a macro now sees exactly the edges at which it acts,
and the function is that of the ungated clock. A lookup whose leaf pointer
holds the invalid bank 3 enables no bank, as before.

Read data
   A macro's output holds its last read word while its clock is stopped, as
   it did while not enabled. The level-1 and leaf words are registered by m1
   and m2 at the edge after the read, and m2 merges the bank registered in a2,
   whose macros were clocked at that read. The queue's head word is the
   register file's output itself, held from its fetch until the next fetch,
   which is the only read. Nothing uses read data after the word is replaced.

Resets
   The gates have no state of their own beyond the ICG's latch. During a core
   reset and the initialisation after it the updater owns both slots, and its
   requests are cleared by the reset, so the core-side macros are not clocked
   until the updater's first write. The queue reads only while serving, never
   in a core reset, and writes only outside a control reset. An access whose
   gate opened in the cycle before a reset edge completes at that edge, as the
   macro's enabled access did before; read data that returns after a reset is
   dropped with the cleared valid flags.

Scan and test mode
   scan_en forces every macro gate on, as it does the other gates, so in
   shift mode every macro is clocked at every edge. test_mode selects the raw
   reset pins only and does not act on the gates, as for the other gates. In
   capture (scan_en low) a gate follows its functional enable.

Timing
   The ICG samples its enable against its own clock pin, which the tree places
   ahead of the macros' clock pins by the gate and the buffers below it, and
   the ICG's enable setup is 57 to 70 ps at SS (slews up to 40 ps) against the
   macros' 50 ps. On the routed layout of run rt5 (SS, func mode, 30 ps
   uncertainty) the leaf enable that c1 drove from the level-1 compare reached
   the span macro of bank 2 at 1,122.2 ps against a macro clock at 258.8 ps,
   +73.7 ps of slack. The register gate u_lookup.u_cg_m1 has its clock at
   184.7 ps and its registers at 304.5 ps, 120 ps above them, and the clock
   tree record gives 191 ps for the gates on average. Enabled from c1, a bank
   gate would therefore miss by about 55 to 135 ps, so the bank enables come
   from stage a2, which drives them from flops through the arbiter mux and the
   bank decode. The other enables had room on rt5: the level-1 ce_in +397.4 ps
   (from init_done through the slot mux), the queue's ren_in +352.4 ps (from
   the core reset flop through fetch) and wen_in +3,487.9 ps on clk_ctl, so a
   gate 190 ps above them leaves about +190, +140 and +3,280 ps. After
   repair and detailed placement of this RTL (ideal clocks, placement
   parasitics, SS, 30 ps uncertainty) the bank gates' enables have +311.6 to
   +370.5 ps at their gates (from init_done through the slot mux), so 191 ps
   of tree above the macros leaves at least +120 ps. The level-1 gate has
   +385.4 ps, the queue's read gate +412.5 ps and its write gate +741.1 ps,
   and the c1 path to the registered leaf pointer +80.5 ps. The clock tree
   and the routed figures are still to be measured.

Scan
----

Scan is full scan with mux-D flops in eight chains. Chains 0 to 6 are on
clk_core and chain 7 on clk_ctl. No chain mixes clocks, so no lockup latch is
needed. Chain i runs from scan_in[i] to scan_out[i]. The RTL drives scan_out
from a constant and leaves scan_in unread. The flow swaps the flops after the
floorplan and stitches the chains by location after global placement, with
the clk_core flops split evenly over chains 0 to 6, and reconnects scan_out[i]
to the last flop of chain i. The chain lengths come from that run. A scan shift
simulation through every chain checks the stitch.


Floorplan
=========

Core size
---------

The core is 1.6:1 landscape and is sized for 50% utilisation, counting cells
and macros. The cell area is that of every instance of the synthesized netlist
as the layout tool reads it, at its LEF size, before scan flops are swapped in
and before repair. The floorplan computes the core from it on every run, with
A = (cell area + macro area) / 0.5, the height rounded to the nearest whole
row (0.27 um) and the width then rounded up to whole sites (0.054 um), which
keeps the aspect within one row and one site of 1.6. The die adds 2.16 um on
every side, which is 8 rows, 40 sites and 45 M4 tracks. The outline is fixed
at RTL freeze, with the netlist of the frozen RTL (commit 756f514, KEYS = 5).

===================  =====  ===============  =========================
Macro                Count  Size (um)        Area (um2)
===================  =====  ===============  =========================
fakeram_256x128      9      16.72 x 84.0     9 x 1,404.5 = 12,640.3
fakeram7_64x256      2      33.25 x 46.8     2 x 1,556.1 = 3,112.2
fakeregfile_64x64    1      8.36 x 28.0      234.1
total                12                      15,986.6
===================  =====  ===============  =========================

=========================  ==========================================
Figure                     Frozen RTL (KEYS = 5)
=========================  ==========================================
cells                      104,381, 14,347.1 um2
macros                     12, 15,986.6 um2
core                       5,772 sites x 721 rows, 311.688 x 194.670 um,
                           60,676 um2
aspect and utilisation     1.6011, 49.99 %
die                        316.008 x 198.990 um, 62,882 um2
=========================  ==========================================

Placement
---------

The nine leaf macros stand in one row along the south edge, flush with the
east edge, ordered by part (keya, keyb, span) from west to east and by bank
0, 1, 2 within a part. All nine share the address, the three macros of a part
share their write data, and the bank select is made for each part ahead of its
corrector. Ordered so, each part's write data and bank select stay within its
three macros, and only the selected 384 bits travel to the leaf stage. In bank
order the 384 write-data nets ran along the row at one pin height each, over
macros where only M6 runs east-west.

The root and the input stage take the west strip by the lookup pins, and the
queue macro, the register block and the updater take the north band under the
update and register pins. The result register stands west of the level-1 pair,
and its nets reach the east pins, which lie behind the pair, over the pair on
M6. The register block's flops stand west of the pair too, under the middle of
the north pins, since the east 39 north pins lie over level-1 macro 1.

The two level-1 macros stand one above the other at the east edge, flush with
the core's north and east edges to within a site and an M4 track, 2.16 um
apart, both in R0 so that their pins
face west. Macro 1 is the north one. The level-1 correctors, the node register
and the updater's level-1 write path are placed west of the pin edge, among
the compare and the updater that use them, so no level-1 data crosses a
macro. A pair facing each other across a channel over the keya group, the
first floorplan, put the channel between macro 0 and those users, and about
1,270 nets of level-1 read and write data then crossed macro 1 on M6, the only
east-west layer over a macro (the congestion record). The address from r2
runs from the root strip to the pin edge, about 200 um, on a few nets.

The leaf pin channels (15 um) have hard blockages and no rows. Rows there
could only be powered by a via stack inside the channel, and rows under 14 um
beside a macro get no taps. Repair and hold buffers for the macro inputs are
given free rows next to the pins instead. Global placement sees hard blockages
over these buffer zones, and the resize step removes them before the first
repair.

=========================  ===================  ===========================
Zone                       Size                 Five buffers an input
=========================  ===================  ===========================
mouth of a leaf channel    15 x 14 um           2 x 138 inputs, 101 um2
level-1 pin edges          2 x (5 x 46.8 um)    2 x 264 inputs, 192 um2
queue pin edge             5 um x 28.0 um       143 inputs, 52 um2
=========================  ===================  ===========================

A buffer (BUFx2, 0.073 um2) at five to an input fills about half of each
zone's rows.

Pins
----

====================  ========================================================  =====
Edge                  Ports                                                     Pins
====================  ========================================================  =====
west                  lkp_valid, lkp_key[31:0], lkp_tag[15:0], lkp_ready,       52
                      clk_core, rst_core_n
east                  res_valid, res_tag[15:0], res_next_hop[11:0], res_hit,     32
                      res_corrected, res_uncorrectable
north                 upd_valid, upd_data[63:0], upd_ready, reg_req,            143
                      reg_write, reg_addr[7:0], reg_wdata[31:0], reg_ack,
                      reg_rdata[31:0], clk_ctl, rst_ctl_n
south                 scan_en, test_mode, scan_in[7:0], scan_out[7:0]            18
====================  ========================================================  =====


Power grid and metal
====================

Signals route on M2 to M7, and no shape of the block lies above M7. The grid is
M1 rails, horizontal M6 straps and vertical M7 straps.

Reserved M7 tracks
------------------

M7 tracks lie at x = 0.016 + 0.064n um. The chip reserves every third track,
n = 3k, which is x = 0.016 + 0.192k um. The block puts no shape on a reserved
track within its width and spacing. Only a 0.032 um wire fits between two
reserved tracks, so every M7 strap is a single-track wire on a free track.

Rails and straps
----------------

=====  ==========  ==========================================================
Layer  Direction   Use
=====  ==========  ==========================================================
M1     horizontal  rails at every row boundary (row height 0.270 um), VDD and
                   VSS alternating
M6     horizontal  wide straps over rails of their own net, at most 20% of
                   the M6 tracks (pitch 0.064 um)
M7     vertical    single-track straps on free tracks, at most 20% of the M7
                   tracks
=====  ==========  ==========================================================

Rails join the grid under the M6 straps, with their stacked vias inside the
strap's footprint at a spacing of a few micrometres, and no stack stands in a
macro pin channel. M7 crosses M6 with multi-cut vias and reaches the rails and
the macros' M4 stripes through stacked vias on tap straps, one of each net
about every 5 um. A tap strap takes the strap of its net nearest its target,
and none stands within 2 um of a macro's pin edge, so the spacing runs from 4.0
to 8.1 um. Across the frozen core, 311.688 um wide, there are 4,870 M7
tracks, and 1,646 reserved tracks lie across the die, so at most 974 straps
fit the 20% share. A track-share script counts the grid's tracks on M6 and M7,
pads included, and the M4 and M6 tracks left for signals.

The grid is laid where the current is. The macros and most of the logic lie
east of x = 150 um: in the workload 39.7 mW of the 47.6 mW (83%) is drawn
there, about 57 mA on each rail, at four and a half times the current density
of the west. The drop map of the first grid, which had two straps of each net
in every 21 M7 tracks across the core, read 3 to 10 mV west of that line and
20 to 40 mV east of it. East of x = 150 um every 21 tracks (1.344 um) hold
three M7 straps of each net (28.6% of the tracks), and west of it one (9.5%),
which gives 19.5% across the core. Wider M6 straps (0.416 or 0.544 um) on the
feed rows would cover the rails of the other net beside them, whose stacks
then have no room, so every M6 strap stays 0.288 um. The M6 straps lie
over every 20th rail of their net (5.4 um), 0.288 um wide, except where a
strap moves to a feed row (Feed points), which leaves gaps of up to 8.1 um.

A stack from M7 to a rail has single-track vias, and its M4 and M6 pads are
bars one wire wide along the track, 84 x 24 nm and 70 x 32 nm, the layers'
minimum area. Square pads of the same area covered two or three horizontal
tracks at every stack of a tap strap, and the router found 17 or 18 of about
26 tracks free beside each tap strap (run record Global-route congestion over
the level-1 pair, Residual edges on rl2). A bar covers one track where the
rail lies on an M4 or M6 track and two where it falls between, which the rail
pitch of 0.270 um makes the common case. With bars the tap straps could come
twice as close, which the drop needed, within the share.

Cells that drive a clock net get stacks of their own. Each switches on every
enabled clock edge, and the largest clock buffers draw 20 to 30 uW, as much as
fifteen registers. A rail under no M6 strap of its net reaches the grid only
through the tap stacks, each a single cut on every via layer, and a tap stack
5 um away carries such a buffer's current alone. Once the clock trees and
their repair have placed the clock cells, at the start of the global route,
each clock cell's rail that lies under no M6 strap of its net gets a stack to
every M7 strap of that net crossing the cell, unless another stack of the net
lands on the rail within 0.3 um, and a stack to the nearest strap of the net
where none crosses the cell and no stack lands within it. None comes within
2 um of a macro's pin edge beside the macro. The stacks are copies of a tap
stack, with its vias and bar pads. The layouts hold 1,590 (revision 1), 1,856
(revision 2) and 1,964 (speed grade) of them, from 861, 971 and 1,069 clock
cells.

Two weaknesses of these stacks stand. The bars are not on the M4 and M6
track grids, and next to signal wires that end within a track of them they
give end-of-line spacing markers (M4.S.3 to M4.S.5, M6.S.3 and M6.S.4 of the
kit's deck), classes that a stock block also has and that the sign-off's DRC
accepts. A macro's M4 supply stripe that runs under or beside an M6 strap
gets no stack, since the stack's M6 pad has no room there: on rl3 that is 432
of the 2,252 stripes (about a fifth of each leaf macro's), which rely on the
macro's own connection between its stripes. Only 49 of them lie under an
M6 strap of their own net, where V4 and V5 cuts could join them. On rl3's
placement that lowers the workload's drop by 0.2 to 0.3 points and raises the
VSS drop with the stated macro power by 0.04 to 0.06 points, and full arrays
of cuts would wall off M5 across the macro, so they are not joined.

Feed points
-----------

The chip lands each net at M7 points on a 50 um lattice, VDD and VSS offset
by (25, 25) um. The block is placed on that lattice so that VDD falls at
(12 + 50i, 14 + 50j) um and VSS at (37 + 50i, 39 + 50j) um in block
coordinates, wherever they fall inside the core. This is a placement rule for
the chip: every slice sits at the same lattice offset. The chip's reserved
M7 tracks (0.192 um apart) and the grids of the pin layers M4 and M5 must
also fall on the block's, so a slice's origin can move only by a common multiple of 50 um and
those pitches: 600 um in x (3,125 reserved-track pitches, which keeps the M5
grid of the north and south pins too) and 150 um in y (3,125 M4 pitches, the
layer of the west and east pins). Slices at a smaller pitch sit at different
lattice offsets, and their drop then ranges as the integration notes show
(Drop at other lattice offsets), up to 7.14% on the worse rail.

The offset follows from the core's size and the drop map. The core spans x =
2.16 to 313.85 um and y = 2.16 to 196.83 um. Columns x0 + 50i fall inside it
seven times when x0 lies between 2.2 and 13.8 um and six times otherwise, and
rows y0 + 50j four times for both nets when one net's y0 lies between 2.2 and
21.8 um. So one net gets 28 points and the other 24, where an offset outside
those ranges gives 24 and 18 (the first grid's feeds, VDD at (25 + 50i,
25 + 50j) um). VDD, the worse rail on the first grid, takes the seven columns,
x0 = 12 um puts its last column at x = 312 um over the level-1 pair and the
east leaf macro and the last VSS column at x = 287 um beside them, and y0 =
14 um puts a row of each net over each level-1 macro (VDD at 114 and 164 um,
VSS at 139 and 189 um). No band along an edge is fed from one side deeper than
about 37 um (VSS south of y = 39 um). The drop at this offset, at the first
grid's and at the worst offset on the lattice is given in the integration
notes, as estimates.

Under every feed point a strap of its net runs on the nearest free track, and
the M6 strap of that net nearest the feed row moves onto the rail of its net
nearest the feed, so that the feed lands on a crossing of its own straps. A
strap of the other net within two rails of it moves three rails away. For
example the VDD feed at x = 12 um falls between track 187 (11.984 um) and
track 188 (12.048 um), both free, so its strap is on track 187.

IR budget
---------

Static IR drop is limited to 3% per rail. The block is one level, so the whole
budget applies from the M7 feed points to the cell rails, and the chip's drop
above the feed points is its own. Each fakeram_256x128 and fakeram7_64x256 is
taken at 2.0 mW and the queue at 0.5 mW, 22.5 mW in all. The macros' clocks
are gated to their accesses (Macro clock gates), so that the views' clock power
is drawn by one leaf bank rather than three and by the queue only when it is
read or written, about 20 mW less in the workload run than with free-running
macro clocks (an estimate from the views' energy per edge). Cell power is held near
20 mW by clock gating, which gives about 0.06 A on each rail at the nominal
supply. A resistive mesh model of this grid, made before layout, gave about 2.7%
on VDD with 20 mW of cell power and 3.5% with 40 mW. These are estimates. The
drop is estimated on the first placed layout with the workload's power, and the
sign-off IR check gives the figure of record.

The sign-off adds the stated macro power to each macro view's own power, and
the views charge 1.345 pJ on every clock edge, so the macro clock gates
(Macro clock gates) are part of the IR budget. A grid that joins every M7
strap to the macros' M4 stripes and adds M6 combs and short M7 straps at each
feed brought the estimate under 3% on both rails with the gates, but only with
the M6 share at 22.5% and M7 at 20.1%, and its stacks over the leaf row left
the router thousands of violations. The grid above is the one that routes. On
revision 2's layout rv4 the sign-off, which adds the views' own power (about
14 mW in the workload), gives 3.67% on VDD and 4.18% on VSS. With each macro
at its stated power alone, as this budget takes the macros, the calibrated
estimate gives 2.60% and 2.68% in the workload, and it fails a layout that
exceeds 3% on either rail. Without the clock cells' own stacks (Rails and
straps) the same estimate gave 3.02% and 3.04% on VSS on revision 1 and the
speed grade, at their largest clock buffers. The attempts and their figures
are in the run records.

The floorplan holds the drop only at the block's feed offset. With the
stated macro power the worse rail ranges from 2.53% to 4.10% over a 12.5 um
sweep of the offset (integration notes). Floorplans that spread the macros
across the core or moved the level-1 pair out of the north-east corner were
tried at global route. Spread evenly over the core, the workload's power
gives 3.66% on the worse rail at this offset with even M7 straps, so no
floorplan reaches 3% with the views' power added. The best trial lowered the
worse rail to 3.90% at this offset and 3.70% at the worst offset, but
overflowed 397 global-route cells, since the level-1 pair brings its 256
read-data pins out within 12.3 um at the foot of its pin edge and routes
only with nothing east of it. The block keeps the floorplan above.


Revision 2
==========

Revision 2 adds the register clears (interface, Clearing counters) and reads
ID 0x4C504D02. It changes lpm_regs, lpm_err_counter and the ID constant of
lpm_pkg, and nothing else. The change is next-state logic of the five counters,
of UNCORR_LOCATION and of two read-data bits, and the enables of the five
counter clock gates, so no flop is added.

Revision 2 is made from a copy of the sources with the patches of the RTL,
the testbench and its model applied. The copy is laid out through revision 1's
whole flow, with revision 1's floorplan, pins, grid, feeds and settings, and
signed off against the same limits. Revision 1 stays buildable from the
unpatched sources.

Speed grade
===========

The speed grade is revision 2 laid out for the chip's faster bin. Its
function, registers, ID (0x4C504D02), outline, pins, macro placement, grid
and feeds are revision 2's and revision 1's, and so is the lookup latency.
Only the clock and the figures that follow it differ:

==============================  ==================  ==================
Figure                          Revision 1 and 2    Speed grade
==============================  ==================  ==================
clk_core period in func mode    1.0 ns              0.909 ns
set_max_delay of a crossing     at most 1.0 ns      at most 0.909 ns
stated power, 256x128, 64x256   2.0 mW              2.2 mW
stated power, queue             0.5 mW              0.55 mW
==============================  ==================  ==================

clk_ctl stays at 4.0 ns, scan shift at 10 ns, and the port budgets at 450 ps,
500 ps and 1.6 ns, since they are the neighbours' delays.

The speed grade is a new layout from revision 2's RTL, not an ECO. Its
netlist is synthesized with revision 1's functional constraints (1.0 ns) and
the speed grade's crossing bounds, since synthesis at 0.909 ns leaves the
compares slower; placement, clock tree, repair and routing run at 0.909 ns
with revision 1's floorplan, grid and settings. One step is added after
routing: a register that ends a setup path with less than 3 ps moves its
clock pin to a later leaf net of the same gate within 30 um, when its own
paths out keep 20 ps and its hold 5 ps. The capture registers of the root
compare take this useful skew, because they launch paths with tens of
picoseconds to spare.


Protocol models
===============

Two Murphi models, run with rumur by ``make model`` outside CI, check the
protocols of the updater before its RTL is relied on. Each runs at the
smallest size at which requests collide, and a message that a state does not
expect is an error.

Messages model
   The updater, the free-node manager, the root unit, the arbiter slot and the
   scrub path exchange read, write, allocate, commit, release and correction
   messages over a few level-1 nodes, leaves and root children, with two
   lookups in flight and single upsets injected one at a time. It checks
   ownership (a free node is unreachable, a node is never allocated while
   reachable or awaiting release), data (a lookup reads one tree version, a
   scrub never writes content older than the node's, a root correction never
   survives a commit and never reaches the staging copy), and the absence of
   deadlock. Selectable faults show that each check fails when its rule is
   broken.

Pipeline model
   The lookup pipeline cycle by cycle, with the root copies, the slot bubble,
   commit edges, root write-back and the release delay, and only the stalls
   the design has. It checks that every lookup uses one tree version, that no
   slot meets a lookup on a macro, that a write-back never overwrites newer
   data, and that a released node is not reused while a lookup can still
   read it.

What each model found, what its writer had to decide and what a model leaves
out are recorded in the run records. Each counterexample becomes a testbench
case.


Verification plan
=================

The self-checking testbench ``lpm_slice_tb`` is written from this
specification and the interface description by someone other than the RTL's
author. Its reference model is checked against a plain longest-prefix
reference. Runs are chosen by ``+test=NAME`` and ``+seed=N``, each has a
watchdog, and the last line is ``BENCH PASS`` or ``BENCH FAIL``. All runs
together take less than 40 s in the simulator.

===========  ======================================================================
Run          Content
===========  ======================================================================
basic        empty table after reset, single inserts and lookups, result timing,
             tags and order
ranges       slice base and last, clipped endpoints, OUTSIDE, routes at the slice
             edges, default route
nested       nested routes with equal and different next hops, both insert orders,
             a /12 between a /8 and a /16, deletes with and without a covering
             route, delete after same-hop neighbours, hidden routes
split_merge  splits, merges and shares at both levels with hoisting, deletes after
             splits, merges under a route hidden by longer ones
fill         filling until FULL, wide routes (/0 to /8) on a table more than half
             full, then deleting everything using the reserve
errors       single and double errors injected at every level and on an updater
             read, flags, counters, location, scrub
commit       a level-1 split commit with lookups in every cycle around it, a root
             correction on a commit edge
reset_core   core reset at its minimum length in mid-traffic, in every cycle of a
             queue and a register transfer, first access after it
reset_ctl    the same for the control reset, with the queue pointers wrapped
reset_both   both resets from a random start state, alone, overlapped and together
regs         register map, reset values, handshake, unmapped addresses
workload     sustained lookups and updates, prints the figures below
===========  ======================================================================

The workload run prints ``FIGURE lookup_window_min`` (fewest lookups accepted in
any 8 cycles while updates are pending, with lkp_valid held high, at least 7),
``FIGURE lookup_window_idle_min`` (the same with no update pending, 8),
``FIGURE update_interval`` (mean cycles per completed update with the queue kept
non-empty, at most 200) and ``FIGURE lookup_latency_max`` (at most 11, 7 by
design). The update interval is measured on a mixed stream of inserts and
deletes and on streams of deletes alone, because requirement 4 asks for one
insert or delete per 200 cycles, and the figure is the worse of them
(``update_interval_mix`` and ``update_interval_delete``, with
``update_interval_insert`` for inserts alone, each at most 200). The run also
gives the activity for the power estimate.

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output (lkp_ready, res_valid,
upd_ready, reg_ack) is unknown after reset, the floorplan and scan target check,
and the grid's track share. The sign-off command checks the testbench on RTL
and netlists, coverage, mutants, equivalence, crossings, timing in both modes,
the grid, IR drop, DRC and LVS. None of these has run yet. Their results go
into the run records, and the design review table names the run that covers
each finding.
