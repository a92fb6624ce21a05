Verification
============

The block is verified by one self-checking testbench, ``lpm_slice_tb``, which
drives the ports of ``lpm_slice`` and checks every lookup result against two
references. The testbench was written from the specification and the interface
description, not from the RTL. It does not reach inside the design, override
parameters or write files.

Testbench structure
-------------------

=======================  ============================================================
File                     Contents
=======================  ============================================================
tb/lpm_ref_model.sv      reference model at the endpoint level (``lpm_ref_model``)
tb/lpm_lpm_ref.sv        plain longest-prefix reference over the installed routes
                         (``lpm_lpm_ref``)
tb/lpm_tb_items.sv       update and lookup records
tb/lpm_scoreboard.sv     models, status prediction, lookup candidates and checks
tb/lpm_slice_tb.sv       clocks, drivers, monitors and the runs
tb/models/               simulation models of the SRAM macros and the clock gate
=======================  ============================================================

The reference model keeps the sorted endpoints inside SLICE_BASE to
SLICE_LAST and, for every span, the visible route as a length and a next hop.
It applies the insert, delete and endpoint redundancy rules of the
specification's Function section at span level and predicts the status of
every update word (OK, NOT_FOUND, OUTSIDE, BAD_LENGTH). The longest-prefix
reference holds the set of installed routes and answers each key by the longest
installed route that contains it. Every lookup is answered by both references,
and a disagreement between them is an error on its own.

Refusal (FULL) depends on the tree shape, which neither reference models. The
testbench therefore learns the status of each update from UPDATES_DONE,
UPDATES_REJECTED and STATUS[7:4] and applies an update to its references only
when the block reports OK. A FULL is accepted only when FREE_NODES and STATUS,
read just before that insert was sent alone, show fewer than 12 free level-1
nodes or leaves or more than 61 root keys. Far from that limit updates are sent
in batches of up to 16, sized so that no insert of the batch can reach it, and
any refusal inside a batch is an error.

The two counters are read at different clk_core edges, so an update that
completes between the two reads would split the snapshot. UPDATES_DONE is
therefore taken only from a read that lies between two equal reads of
UPDATES_REJECTED. STATUS[7:4] is used for a single update only when both
counters read the same again after it.

Ports and checks
----------------

=============  ==================================================================
Port           Driver and checks
=============  ==================================================================
lookup         lkp_valid either random or held at 1, key held until taken, tags
               counting up. No lookup may be taken more than 4 clk_core edges
               after rst_core_n falls.
result         Every result must match the next outstanding tag, arrive exactly
               6 cycles after the accepting edge and carry res_hit and
               res_next_hop of a table state between the state at acceptance and
               the state when the result appeared. Results are also checked in
               order, so a later lookup never shows an older table than an
               earlier one. A result with res_uncorrectable must be a miss.
update link    64-bit words with bit 63 random, and random values in every field
               that the word ignores (bits 4:0, bits 11:5 of an insert, bits
               23:6 of a delete without a covering route). upd_ready must be
               0 from 4 clk_ctl edges after either reset pin falls until it
               rises.
register port  Four-phase master: raise reg_req with fields stable, wait for
               reg_ack, drop reg_req, wait for reg_ack = 0. While the port is
               open, reg_ack must rise within 8 clk_ctl cycles after reg_req
               rises and fall within 8 cycles after it falls. Outside a control
               reset, reg_ack must not rise while reg_req is 0 and must not fall
               while reg_req is 1. It must be 0 during a control reset.
counters       At the end of every run except errors, CORRECTED must equal the
               corrections that the run injected (one in split_merge, none
               elsewhere) and UNCORRECTABLE must read 0. A result with
               res_corrected or res_uncorrectable outside an injection case is
               an error in every run.
FREE_NODES     Read after an update has completed, so that the nodes released 8
               edges after its commit are counted. Exact values are required
               where the tree shape follows from the specification: the initial
               value after a core reset, after a leaf has been filled to KEYS
               keys and emptied again, and after an abandoned update.
all            No control output (lkp_ready, res_valid, upd_ready, reg_ack) may be
               unknown after a reset has acted.
=============  ==================================================================

clk_core runs at +period_ns (1.0 ns by default). clk_ctl runs at 4.014 ns with
a 0.313 ns offset, so its phase against clk_core moves through every position
during a run. Every reset used by the testbench is exactly 40 ns long, the
minimum that the interface description allows, except one longer core reset in
mid-traffic.

The table state used by the result check is counted in versions. Each update
taken by the link adds one version when its status is learnt, whatever its
outcome. A result is accepted if it equals the reference result of any version
from the one current at acceptance to the one that includes every update taken
before the result appeared.

Runs
----

Each run is selected by ``+test=NAME`` and takes ``+seed=N`` (default 1). Each
has a watchdog that prints BENCH FAIL. The last line of a run is BENCH PASS or
BENCH FAIL.

===========  ==================================================================
Run          What it checks
===========  ==================================================================
basic        the initial leaf filled with KEYS endpoints and emptied three times
             with FREE_NODES at its initial value after every update, single
             routes, replaced hops, host bits in the prefix, BAD_LENGTH
             (length 33 and 63, cover length not below the length), NOT_FOUND,
             random inserts and deletes of /8 to /32, emptying the table
ranges       for every covering length 0 to 31, a route at 0.0.0.0 one bit
             longer deleted with that covering route, with lookups inside and
             just above the covering route; nested routes with shared
             endpoints, /0, /32 at 0.0.0.0 and
             255.255.255.255, both insert orders of a /24 and a /8 on one base,
             a /12 between a /8 and a /16, the same-hop neighbours case of
             design review item DR-3, a slice of 10.64.0.0 to 10.127.255.255
             with routes on both edges, OUTSIDE routes and keys outside the slice,
             a default route inserted after a route at the slice base
nested       a /8 deleted after 40 /24 routes below it split the nodes, inserts
             without a covering route, nested routes with one hop deleted outer
             first, 1,024 adjacent /24 routes with one hop until refusal, every
             second one deleted, then all
split_merge  random /18 to /32 routes until the first refusal, a single error in
             root key 27 and one in root child 63 (off every path), deletes
             near the limit that use the reserve with a lookup in every cycle,
             mixed inserts and deletes at the limit, emptying the table, a
             refill with /9 to /32 routes and emptying it again
errors       single and double errors injected into root child 0, root key 0,
             both words of level-1 node 0 and the three words of leaf 0 of bank
             0, with the result flags, CORRECTED, UNCORRECTABLE and
             UNCORR_LOCATION, write-back of single errors, errors on a word
             read by the updater (single: status OK, double: status
             UNCORRECTABLE with UPDATES_DONE and FREE_NODES unchanged), errors
             in root key 0 read by the updater from the staging copy, a root
             count error that must survive an injection elsewhere, and the
             protocol model cases (below)
commit       ascending /24 inserts with a lookup in every cycle on the newest
             routes, until three level-1 splits have been committed, then wide
             routes under the same load (design review item DR-7)
reset_core   core reset in mid-traffic, at 25 offsets through an update transfer
             and at 14 cycles of a register read and of a register write, each
             with the next lookup, update word or register access presented
             through the reset
reset_ctl    the same with the control reset
reset_both   the same with both pins together, and both pins overlapping in
             either order
regs         reset values, read and write fields, read-only registers and
             unmapped addresses ignoring writes, reads without side effects,
             registers after a control reset and after a core reset
workload     sustained run (below)
xcheck       a short run for the four-state check of the control outputs, and a
             core reset with test_mode high (lkp_ready 0 after the first
             clk_core edge, because test_mode bypasses the synchronizer)
===========  ==================================================================

The errors run relies on the initial tree of the specification's Injection
section (level-1 node 0 and leaf 0 of bank 0) and installs only a default
route, which is held in root child 0 and leaves those nodes in place. For a
single error in a root field it requires exactly one flagged result and one
count. For a macro word it requires CORRECTED to rise by the number of flagged
results plus one for the scrub, and no flag after the write-back. For a double
error every result must be flagged and UNCORRECTABLE must rise by that number.

The staging root cases inject into root key 0 of the lookup copy with no
lookup running, so that the load at the start of the next update copies the
error into the staging copy. That update replaces the hop of the default
route, which adds no endpoint. A single error must give status OK and raise
CORRECTED. A double error must give status UNCORRECTABLE, raise UNCORRECTABLE
by exactly 1, leave UPDATES_DONE and FREE_NODES unchanged and set
UNCORR_LOCATION to root key 0. In both cases neither counter may move during
the following 300 cycles with nothing running. The root count case injects a
single error into the count and then one into root child 5, which is off
every path while the root has no keys. The first lookup must still find the
count error, so exactly one result is flagged and CORRECTED rises by 1. The
split_merge run repeats this with root key 27 once the root holds more than 27
keys.

The reset runs check the outcomes given in the interface description's Resets
at the ports section. After a core reset the tree, the counters and the
registers must be at their reset values, and words taken before upd_ready fell
must not be executed. After a control reset the tree, registers and counters
must be unchanged, and the words taken before the pin rose must have run as a
prefix in the order taken, the rest flushed. A register write interrupted by a
control reset must leave the old or the new value, and one interrupted by a
core reset must leave the reset value or the new value.

Sustained workload
------------------

The workload run first fills the table until fewer than 32 level-1 nodes are
free, with /0, /1, /2 and /8 routes among the routes. It then keeps at least
eight updates outstanding while lkp_valid is held at 1 in every cycle, with
inserts and deletes of /20 to /32 routes and of eight wide routes of /0 to /8.
It prints four figures.

==============================  ========================================  ======  =====================
Figure                          Meaning                                   Limit   Run test=workload,
                                                                                  seed 1
==============================  ========================================  ======  =====================
lookup_window_min               fewest lookups taken in 8 cycles while    >= 7    7
                                updates are pending
lookup_window_idle_min          the same with nothing pending             >= 8    8
update_interval                 mean clk_core cycles per completed        <= 200  150
                                update, queue kept non-empty
lookup_latency_max              largest accept-to-result latency          <= 11   6
==============================  ========================================  ======  =====================

Before the sustained part of that run the table held 228 routes and 451
endpoints, with 27 free level-1 nodes, 655 free leaves and 36 root keys.

Protocol model cases
--------------------

Each counterexample of the protocol models (Protocol models, Faults and
Release delay) has a case at the ports.

==========================================  ==========================================
Counterexample                              Case
==========================================  ==========================================
release too early, node reused at once      split_merge: deletes near the limit use
(pipeline_delay0, delays 1 and 2)           the reserve and reuse released nodes
                                            while a lookup is taken in every cycle
commit over two edges, or a spare stage     commit: level-1 splits that add root keys
between compare and select (DR-7)           while a lookup is taken in every cycle
root correction against a commit            errors: single error in root child 0, a
(messages_fault4 and 5, pipeline_fault3     lookup in every cycle while eight updates
and 4)                                      rewrite that child. Results must be
                                            correct, and after the updates no result
                                            may be flagged and the counters must hold
                                            still.
scrub replayed over a reused leaf           errors: single error in leaf 0 of bank 0,
(messages_fault3)                           a lookup in every cycle, four updates
                                            queued two cycles later that replace and
                                            free that leaf. The same checks as above.
==========================================  ==========================================

The commit edge and the scrub slots are not visible at the ports, so these
cases show only that no wrong or stale result appears. They do not show that
the hazard was reached in a given run.

How to run
----------

The testbench is built with Verilator from the models, the RTL file list and
the testbench files in this order::

   verilator --binary --timing -Wno-fatal --top-module lpm_slice_tb \
       tb/models/*.v $(cat rtl/files.f) tb/lpm_tb_items.sv tb/lpm_ref_model.sv \
       tb/lpm_lpm_ref.sv tb/lpm_scoreboard.sv tb/lpm_slice_tb.sv
   obj_dir/Vlpm_slice_tb +test=workload +seed=1

``+verbose`` prints every update as its status is learnt.
``tools/sim/reset_random_start.sh`` runs reset_core, reset_ctl and reset_both
in the simulator from three random start states each, and the xcheck run in
four states. It fails when any of those runs fails.

Results
-------

The figures below come from the sign-off runs ``--only lock,design,bench,coverage``
(output build/so_tb2) and ``--only mutants`` (output build/so_tb2_mutants) on
this testbench, and from the twelve runs with seed 2 in Verilator.

====================  ========  ====================================================
Check                 Result    Note
====================  ========  ====================================================
twelve runs, seed 1   pass      8.5 s together: basic 0.6 s, ranges 0.9 s, nested
                                1.4 s, split_merge 2.4 s, errors 0.6 s, commit
                                0.4 s, reset_core 0.4 s, reset_ctl 0.5 s,
                                reset_both 0.5 s, regs 0.2 s, workload 0.8 s,
                                xcheck 0.06 s
twelve runs, seed 2   pass
coverage              pass      97.8 % of lines, 97.4 % of branches
mutants, general      fail      24 of 30 caught, 26 required
mutants, control      pass      18 of 20 caught, 14 required (4 set aside by the
                                rule for idle RAM pins and unused reads, 1 proved
                                equivalent, all redrawn)
four-state xcheck     not run   not repeated with this version of the testbench
random start, 3 x 3   not run   not repeated with this version. The earlier run
                                stopped in 6 of 9 runs on the RTL's own assertions
                                a_level1_free and a_leaf_free in the arbiter, which
                                fire before the power-up reset has acted.
====================  ========  ====================================================

Each check of the testbench was seen to fail on a wrong input: a behavioural
stand-in with a 5-cycle latency failed the latency check, one that kept
res_valid high through a core reset failed the result-tag check, and one that
did not record the location of an updater double error failed the
UNCORR_LOCATION check. Each check added for the mutants was seen to fail on
the mutant it answers.

Mutants
-------

=======  ==================================  =========================================
Mutant   Change                              Caught by
=======  ==================================  =========================================
6        merge cover test, bit 26 of the     basic, wrong result after merges under a
         route address stuck at 1            wide route (also split_merge refill)
14       cover length conversion, one        ranges, covering route of every length
         length compared with bit 4 flipped
26       register port state, bit 0          xcheck and every run, four-phase order of
         inverted                            reg_ack against reg_req
90       root count write-back on every      errors, root count error lost on an
         root clock edge                     injection elsewhere
92, 93   staging key read counted in the     errors, idle UNCORRECTABLE count after a
         wrong states                        staging double error (run hangs)
99       write-back of root key 27 on every  split_merge, root key 27 error lost on an
         root clock edge                     injection into child 63
102,     leaf_loaded inverted or never set   basic, FREE_NODES after a leaf is filled
107                                          to KEYS endpoints a second time
=======  ==================================  =========================================

The survivors and why no port check reaches them:

=======  ==================================  =========================================
Mutant   Change                              Reason
=======  ==================================  =========================================
5        bit 23 of root key 58 inverted on   Key 58 is on a lookup path only with 59 or
         the load into the staging copy      more root keys, and the root holds at most
                                             53 (Limits, below).
9        syndrome bit of the root key 62     The same for key 62, which needs 63 root
         decoder                             keys.
7        saturation value of                 Needs 2^32 - 1 parity errors.
         QUEUE_PARITY_ERRORS
12       hold_core && !reopen inverted in    The held level only matters for a stale
         the clk_ctl reset closure           init_done, which a 40 ns reset does not
                                             leave (Limits). Every run passed with it
                                             in the mutant check.
17       test_mode path of the clk_core      With test_mode high the pin also drives
         reset synchronizer stuck            the internal reset directly, which clears
                                             lkp_ready at the same edge as the lost
                                             path would. The xcheck case passes.
28       retired flag of level-1 node 55     Node 55 is allocated only when 55 level-1
         inverted                            nodes are busy at once. split_merge holds
                                             53 in use at the limit, and a trial with
                                             /12 to /32 routes there did not reach it.
108      fresh-leaf test of the free-node    Read from the RTL, not confirmed by a
         manager stuck at 0                  run: a leaf written earlier in the same
                                             update is retired instead of rewritten in
                                             place and comes back 8 edges after the
                                             commit, so FREE_NODES read after the
                                             update does not differ.
111      S_L1_MERGE_SEPARATOR match of       Not analysed yet.
         sibling_root_entry inverted
=======  ==================================  =========================================

Limits of the checks
--------------------

* After every route is deleted, separators stay in the root and in level-1
  nodes until a merge removes them (specification, Endpoint redundancy). The
  testbench therefore requires root key count 0 and the initial FREE_NODES only
  after a core reset. After deletes it checks that every lookup misses, that
  exactly one level-1 node is in use per root child and that at most 7 leaves
  are in use under each. The split_merge run (seed 1) ended with 11 root keys,
  12 level-1 nodes and 48 leaves in use.
* Exact FREE_NODES values are checked only where the tree shape follows from
  the specification (see Ports and checks). The leaf capacity KEYS is taken
  from the shared package, which sets 5, while the Tree and memories section
  of the specification still gives 6.
* Only the mean update interval of the workload run is bounded (200 cycles,
  the figure of the specification's verification plan). The specification
  gives no bound for a single update, so an updater that is slow on some
  updates but keeps the mean is not caught.
* Root keys 58 and above are never on a lookup path. The refusal rule keeps at
  least 12 level-1 nodes free at the start of an insert, so the root holds at
  most 53 keys (specification, Capacity). A fault in those keys, or in their
  decoders, cannot be seen at the ports.
* The error counters saturate at 2^32 - 1. No run comes near that count, so
  saturation is not checked.
* test_mode is raised in one case only, a core reset in the xcheck run. Scan
  shift (scan_en) is not exercised by this testbench.
* A core reset shorter than the 40 ns minimum is not applied, so the rule
  that a stale init_done cannot reopen the ports is not reached: at 40 ns the
  clk_ctl side sees init_done fall before it sees the pin rise.
* A delete of an installed route that is hidden over its whole range by longer
  routes may complete with OK or NOT_FOUND (specification, Delete). Such a
  delete is sent alone and both outcomes are accepted.
* Results of lookups taken before a core reset are not checked for their value,
  only for their tag and latency.
* The slice range is changed only after a core reset, as the interface
  description requires.
* No gate-level simulation has been made with this version of the
  testbench.
* The general mutant bar (26 of 30) is not met. Of the six survivors, 5, 7 and
  9 cannot be reached within the capacity and run length, and 12 and 17 show
  no difference at the ports under the stimulus the interface allows.
