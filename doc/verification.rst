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
update link    64-bit words with bit 63 random. upd_ready must be 0 from 4 clk_ctl
               edges after either reset pin falls until it rises.
register port  Four-phase master: raise reg_req with fields stable, wait for
               reg_ack, drop reg_req, wait for reg_ack = 0. reg_ack must rise
               within 8 clk_ctl cycles while the port is open, must be 0 during a
               control reset and must not rise without a request.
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
basic        single routes, replaced hops, host bits in the prefix, BAD_LENGTH
             (length 33 and 63, cover length not below the length), NOT_FOUND,
             random inserts and deletes of /8 to /32, emptying the table
ranges       nested routes with shared endpoints, /0, /32 at 0.0.0.0 and
             255.255.255.255, both insert orders of a /24 and a /8 on one base,
             a /12 between a /8 and a /16, the same-hop neighbours case of
             design review item DR-3, a slice of 10.64.0.0 to 10.127.255.255
             with routes on both edges, OUTSIDE routes and keys outside the slice,
             a default route inserted after a route at the slice base
nested       a /8 deleted after 40 /24 routes below it split the nodes, inserts
             without a covering route, nested routes with one hop deleted outer
             first, 1,024 adjacent /24 routes with one hop until refusal, every
             second one deleted, then all
split_merge  random routes until the first refusal, deletes near the limit that
             use the reserve, mixed inserts and deletes at the limit, emptying
             the table twice
errors       single and double errors injected into root child 0, root key 0,
             both words of level-1 node 0 and the three words of leaf 0 of bank
             0, with the result flags, CORRECTED, UNCORRECTABLE and
             UNCORR_LOCATION, write-back of single errors, and errors on a word
             read by the updater (single: status OK, double: status
             UNCORRECTABLE with UPDATES_DONE and FREE_NODES unchanged)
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
xcheck       a short run for the four-state check of the control outputs
===========  ==================================================================

The errors run relies on the initial tree of the specification's Injection
section (level-1 node 0 and leaf 0 of bank 0) and installs only a default
route, which is held in root child 0 and leaves those nodes in place. For a
single error in a root field it requires exactly one flagged result and one
count. For a macro word it requires CORRECTED to rise by the number of flagged
results plus one for the scrub, and no flag after the write-back. For a double
error every result must be flagged and UNCORRECTABLE must rise by that number.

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
update_interval                 mean clk_core cycles per completed        <= 200  153
                                update, queue kept non-empty
lookup_latency_max              largest accept-to-result latency          <= 11   6
==============================  ========================================  ======  =====================

Before the sustained part of that run the table held 228 routes and 450
endpoints, with 27 free level-1 nodes, 655 free leaves and 36 root keys.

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

All twelve runs pass on the current RTL with seeds 1 and 2 in Verilator. The
twelve runs of one seed take about 17 s together on one core; the longest are
split_merge (4.9 s) and nested (3.0 s).

====================  ========  ====================================================
Check                 Result    Note
====================  ========  ====================================================
twelve runs, seed 1   pass      basic 0.7 s, ranges 0.4 s, nested 3.0 s, split_merge
                                4.8 s, errors 0.5 s, commit 0.4 s, reset_core 0.7 s,
                                reset_ctl 0.6 s, reset_both 0.8 s, regs 0.2 s,
                                workload 1.2 s, xcheck 0.05 s
twelve runs, seed 2   pass
four-state xcheck     pass
random start, 3 x 3   fail      6 of 9 runs stop on the RTL's own assertions
                                a_level1_free and a_leaf_free in the arbiter, which
                                fire in the first cycles of the power-up reset,
                                before the reset has acted. The testbench reports
                                no error in these runs.
====================  ========  ====================================================

Each check of the testbench was seen to fail on a wrong input: a behavioural
stand-in with a 5-cycle latency failed the latency check, one that kept
res_valid high through a core reset failed the result-tag check, and one that
did not record the location of an updater double error failed the
UNCORR_LOCATION check.

Limits of the checks
--------------------

* After every route is deleted, separators stay in the root and in level-1
  nodes until a merge removes them (specification, Endpoint redundancy). The
  testbench therefore requires root key count 0 and the initial FREE_NODES only
  after a core reset. After deletes it checks that every lookup misses, that
  exactly one level-1 node is in use per root child and that at most 7 leaves
  are in use under each. The split_merge run ended with 11 root keys, 12
  level-1 nodes and 45 leaves in use.
* A delete of an installed route that is hidden over its whole range by longer
  routes may complete with OK or NOT_FOUND (specification, Delete). Such a
  delete is sent alone and both outcomes are accepted.
* Results of lookups taken before a core reset are not checked for their value,
  only for their tag and latency.
* The slice range is changed only after a core reset, as the interface
  description requires.
* No gate-level simulation, coverage or mutant run has been made with this
  testbench yet.
