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
               7 cycles after the accepting edge (6 before stage a2 was
               added with the macro clock gates) and carry res_hit and
               res_next_hop of a table state between the state at acceptance and
               the state when the result appeared. Results are also checked in
               order, so a later lookup never shows an older table than an
               earlier one. A result with res_uncorrectable must be a miss.
update link    64-bit words with bit 63 random, and random values in every field
               that the word ignores (bits 4:0, bits 11:5 of an insert, bits
               23:6 of a delete without a covering route). upd_ready must be
               0 from 4 clk_ctl edges after either reset pin falls until it
               rises. Once upd_ready reads 0 in a core reset (4 edges after
               the fall, or from the edge after test_mode was seen high), it
               must stay 0 until lkp_ready has risen after rst_core_n rose.
               This is checked in every run.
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
               keys and emptied again, after each round of the churn case and
               after an abandoned update. Whenever
               FREE_NODES and STATUS are read with no update outstanding,
               STATUS[3:1] at 0 and both reset pins high, the level-1 nodes in
               use (64 minus the free count) must equal the root key count
               plus 1. This is checked in every run.
all            No control output (lkp_ready, res_valid, upd_ready, reg_ack) may be
               unknown after a reset has acted.
=============  ==================================================================

clk_core runs at +period_ns (1.0 ns by default). clk_ctl runs at 4.014 ns with
a 0.313 ns offset, so its phase against clk_core moves through every position
during a run. Every reset used by the testbench is 40 ns long, the minimum
that the interface description allows, except one 150 ns reset in mid-traffic
in each reset run and the first core reset of the xcheck run, which holds the
pin low for about 80 ns.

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
             a default route inserted after a route at the slice base, for
             covering lengths 1 to 5 a /8 just below the covering route's end
             deleted in a slice that ends 2^26 past that end (Survivors), and
             for every covering length 1 to 31 six /32 routes inside it, away
             from its ends, inserted and deleted in another order, then the
             covering route deleted, with root key count 0 and the initial
             FREE_NODES after it
nested       a /8 deleted after 40 /24 routes below it split the nodes, inserts
             without a covering route, nested routes with one hop deleted outer
             first, 1,024 adjacent /24 routes with one hop until refusal, every
             second one deleted, then all, and after a core reset two streams
             of /24 routes grown until a /8 over both takes level-1 node 55,
             which later deletes retire and reuse (Mutants, below)
split_merge  random /18 to /32 routes until the first refusal, a single error in
             root key 27 and one in root child 63 (off every path), deletes
             near the limit that use the reserve with a lookup in every cycle,
             mixed inserts and deletes at the limit, emptying the table, a
             refill with /9 to /32 routes and emptying it again, then after a
             core reset for each of /0, /1 and /7 the upper half of the
             covering route inserted and deleted and /24 routes that fill one
             leaf exactly, with FREE_NODES at its initial value,
             the root separator shrink case: after a core reset 15 /24
             routes inside 10.128.0.0/9 in descending order, the /9,
             10.127.0.0/16 and six /24 routes below it, which leave
             10.127.0.0 as the root key in front of a level-1 node whose
             last three leaves hold the /9; the /16 deleted (the node then
             lies inside the /9, which must go up into its root child
             entry), then the /9 deleted, with lookups in every /16 of the
             node checked after each and the root key count 2 throughout
             (also run alone as +test=shrink_root),
             and the churn case: after a core reset three rounds of 40 random
             /32 routes (next hop 1) inserted and deleted in another order,
             none with a covering route, each followed by root key count 0
             and the initial FREE_NODES, then 34 such routes and a 35th
             insert that must complete OK
errors       single and double errors injected into root child 0, root key 0,
             both words of level-1 node 0 and the three words of leaf 0 of bank
             0, with the result flags, CORRECTED, UNCORRECTABLE and
             UNCORR_LOCATION, write-back of single errors, errors on a word
             read by the updater (single: status OK, double: status
             UNCORRECTABLE with UPDATES_DONE and FREE_NODES unchanged), errors
             in root key 0 read by the updater from the staging copy, a root
             count error that must survive an injection elsewhere, the
             protocol model cases (below), and on a root of exactly 41 keys a
             single error in key 10 held across two injections into key 11,
             single errors in key 40 seen by the first lookup above every
             endpoint, and a double error in key 38 flagged until the same
             two bits are flipped back,
             the starved-word case: after a core reset a single error in the
             free leaf in row 1 of bank 0 and a double error in level-1 node 0
             (bits 216 and 172 of macro 0) that points leaf pointer 0 at it,
             lookups held valid, and an update word of length 40 that must be
             counted BAD_LENGTH within 65 clk_core cycles
             (QUEUE_WORD_BOUND, Limits below), then 70 such words with
             upd_ready low for at most 16 clk_ctl cycles,
             and the root key double case: after both resets 0.0.0.0/0 (next
             hop 0x5A5) and 90 random /32 routes, bits 1 and 38 of root key 0
             and then of key 1 flipped, 20 random keys and every endpoint
             flagged uncorrectable with none corrected, CORRECTED unchanged,
             UNCORRECTABLE up by the flagged results, and every result right
             once the bits are flipped back
commit       ascending /24 inserts with a lookup in every cycle on the newest
             routes, until three level-1 splits have been committed, then wide
             routes under the same load (design review item DR-7), and four
             deletes of a /8 with FREE_NODES read eight times between each
             commit and its release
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
xcheck       a short run for the four-state check of the control outputs, a
             core reset with test_mode high (lkp_ready 0 after the first
             clk_core edge, because test_mode bypasses the synchronizer), and
             a core reset in which test_mode falls just after the first
             clk_ctl edge (Mutants, below), test_mode high for 8 clk_ctl edges
             with both pins high (upd_ready stays 1, an insert and an ID read
             complete), and a core reset with test_mode raised 0.2 ns before
             the pin falls (upd_ready 0 from the fourth clk_ctl edge)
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

Clock gate runs
---------------

Three further runs exercise the macro clock gates at the ports. They are not
in the sign-off list, which holds twelve runs, and are started by name.

===========  ==================================================================
Run          What it checks
===========  ==================================================================
scan_idle    scan_en and test_mode high for 64 and then 16 clk_core cycles
             with the block idle, so that every macro is clocked with its
             enable low; the table must answer as before, and an insert must
             complete after each period
scan_update  scan_en high for 6 cycles in each of six batches of four
             inserts, while the queue holds a head word and the updater
             works; fails (listed below)
reset_raw    24 core resets with test_mode high, spread over an update from 4
             to 149 ns after its word was taken, so that the reset edge falls
             on lookups in every stage and on the updater's macro accesses;
             every result after each reset must match the reset table
===========  ==================================================================

The scan_update run fails with 1,225 wrong results from 3,325,912 ns on (1,364
in the open simulator of the sign-off bench), while the probe below finds every
macro gate equal to its enable or scan_en and the head word unchanged. Tying
the scan_en input of the six macro gates low gives the same first error and
the same count, so the forced register gates of the pipeline and the updater
cause it. The interface keeps scan_en at 0 in
functional operation, so this is outside the specified behaviour, and the run
is kept as a listed miss.

``tb/review/lpm_gate_probe.sv`` reaches inside the block and is therefore
compiled into the testbench only for these checks, never for sign-off. It
fails the run when a macro's gated clock rises without its enable or scan_en,
or stays low with one of them, when the queue's head word changes without a
fetch, or when the queue reads in a core reset or writes in a control reset.
It also reports the updater's leaf slots next to lookups in a2 (same bank and
other bank, the cycle before and after), the latest edge after a commit at
which a lookup that read the old root reads its leaf, and the accesses at
core reset edges.

Sustained workload
------------------

The workload run first fills the table until fewer than 32 level-1 nodes are
free, with /0, /1, /2 and /8 routes among the routes. It then keeps at least
eight updates outstanding while lkp_valid is held at 1 in every cycle, with
inserts and deletes of /20 to /32 routes and of eight wide routes of /0 to /8.
It prints the figures below, given here from the whole sign-off of revision 2
in run so9 (a clean clone of commit e34ebdc, runs/delete_covering.rst), with
those of the RTL of commit 5f32dd3, before a delete's endpoints were tested
in their own edit passes, in parentheses (the same bench run by hand).

==============================  ========================================  ======  =====================
Figure                          Meaning                                   Limit   Run test=workload,
                                                                                  seed 1
==============================  ========================================  ======  =====================
lookup_window_min               fewest lookups taken in 8 cycles while    >= 7    7 (7)
                                updates are pending
lookup_window_idle_min          the same with nothing pending             >= 8    8 (8)
update_interval_mix             mean clk_core cycles per completed        <= 200  124 (141)
                                update of the mixed stream, queue kept
                                non-empty
update_interval_insert          the worse of the two streams of inserts   <= 200  91 (91)
                                alone
update_interval_delete          the worst of the streams of deletes       <= 200  156 (279)
                                alone
update_interval                 the worse of update_interval_mix and      <= 200  156 (279)
                                update_interval_delete
lookup_latency_max              largest accept-to-result latency          <= 11   7 (7)
==============================  ========================================  ======  =====================

Before the sustained part of that run the table held 228 routes and 449
endpoints, with 27 free level-1 nodes, 655 free leaves and 36 root keys. In
the same bench the split_merge run, emptied after filling to the first
refusal, left 0 root keys, 1 level-1 node and 1 leaf in use, and the same
after its second emptying.

After both resets the run continues from the initial tree, with a lookup
taken in every cycle and the window and latency figures still measured. It
inserts 300 distinct random /32 host routes with the queue kept full, deletes
them in random order, and then does the same with 300 /24 routes. A third
delete stream, in ascending order from a root key, follows them. The table
must be the initial tree after each delete stream. A stream's mean runs from
the cycle in which its first word is taken to the UPDATES_DONE read that
counts its last, rounded up. The run prints the worse insert stream as
update_interval_insert, the worst of the six delete streams as
update_interval_delete and the mixed part as update_interval_mix, and
update_interval is the worse of the mix and the delete streams. Each of these
means is held to the 200 cycles of the specification's Verification plan
section. In run so9 the random /32 and /24 delete streams took 116 and 117
cycles per delete, the third 131, and both insert streams 91.

The means of the random streams move with the order by a few cycles (115 to
120 per delete over seeds 1 to 4 by hand on commit e34ebdc),
and the end of a stream is seen only at the counter reads, about every 240
cycles, so a stream's mean can read up to one cycle high.

The third stream inserts 200 /32 hosts seven addresses apart from 0.0.0.0 in
ascending order and deletes them in ascending order from host 6, ending with
hosts 0 to 5. Its order matters because the left side of a root separator
lies under the previous root child and costs a delete two more slots
(specification, Reserve and refusal). A redundant root separator is replaced by
the next endpoint (Endpoint redundancy), so in ascending order from a root key
both endpoints of each delete are root separators until the deletes reach the
last level-1 node. Random orders seldom delete one, and in ascending order from
the slice base level-1 merges bring the root keys down before the deletes reach
them. The lo of host 0 is the slice base and is not stored, so every leaf
splits at seven keys, and with even splits (Range changes) the lo of host 6 is
the first root key. If a six-key level-1 split gave its left half three keys
instead, the first root key would be the lo of host 8, which the stream reaches
with two keys still in the level-1 node to its left, so the walks would recur
from there. The stream's routes do not depend on the seed, and it gives 131
cycles per delete with seeds 1 to 4 on commit e34ebdc.
The three streams add 79 us of simulated time to the workload run.

Three streams of covering routes follow, each from the initial tree:

* 50 distinct random /20 routes, with 4 distinct random /32 hosts inside each
* 40 distinct /24 routes inside one random /16, which holds no route of its
  own, with 5 distinct hosts inside each /24
* 100 distinct random /16 routes, with one random /24 route inside each

Every route of a stream is inserted in random order with a random next hop
and counted. The covering routes are then deleted in random order without a
covering route, each word sent at the first clk_ctl edge with upd_ready high,
while the routes inside them stay installed. Only these deletes are timed, by
the rule above. The routes left are then deleted untimed, and the table must
be the initial tree. Each stream prints its mean per delete, and the worst of
the three takes part in update_interval_delete. Because a stream holds only
40 to 100 timed deletes, the counter reads about 240 cycles apart let its mean
read up to 6 cycles high (40 deletes), 5 (50) or 3 (100). The mean also
includes the 12 cycles from the reg_ack of the counting read to the end of
that read (seed 1), which adds less than one cycle per delete. The three
streams add about 190 us of simulated time to the workload run. In run so9
they took 156, 153 and 131 cycles per delete, and the /20 stream gives
update_interval_delete.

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

Four-state simulation
---------------------

A second, short testbench (``tb/four_state/four_state_tb.sv``) runs
``lpm_slice`` in the simulator's four-state mode from an unknown start. Every
register and every macro array starts at X, and the testbench drives every
input to a known value from time 0. The run fails at once if no control output
is unknown at the start, so a simulator setting that starts registers at 0
cannot pass it unseen.

Both reset pins are low from time 0 for 40 ns, with both clocks running, as
the specification's Resets section requires at power-up. Then the testbench
makes two lookups on the empty table, reads ID, STATUS and FREE_NODES, writes
SLICE_LAST, sends one insert and waits for UPDATES_DONE to read 1, and makes
four lookups whose results are compared with the expected hit and next hop. A
core reset alone and a control reset alone follow, each 40 ns long, each with
a lookup and register reads after it. The clocks are those of the main
testbench (1.0 ns and 4.014 ns).

The outputs are sampled half a cycle after each edge of their clock. From the
first sample after the pins rise, every sample is checked by the rules below.
During every reset, including the one at power-up, lkp_ready, upd_ready and
reg_ack must also read 0 from the fourth edge after the pin falls, as the
interface description's Resets at the ports section gives.

=================  =========  ==============================================
Output             Class      Rule
=================  =========  ==============================================
lkp_ready          control    0 or 1 in every clk_core cycle
res_valid          control    0 or 1 in every clk_core cycle
upd_ready          control    0 or 1 in every clk_ctl cycle
reg_ack            control    0 or 1 in every clk_ctl cycle
res_tag            data       known while res_valid is 1
res_next_hop       data       known while res_valid is 1
res_hit            data       known while res_valid is 1
res_corrected      data       known while res_valid is 1
res_uncorrectable  data       known while res_valid is 1
reg_rdata          data       known while reg_ack is 1 after a read
scan_out           test       not checked
=================  =========  ==============================================

res_hit, res_corrected and res_uncorrectable are flags, but the interface
description leaves every res_* output other than res_valid unspecified while
res_valid is 0, so they are checked as data. The run prints the number of
cycles in which they are unknown with res_valid at 0 (17 in both runs below,
all before the first result; 18 with stage a2).

``tools/sim/four_state.sh`` runs the testbench on the RTL and on the
synthesized netlist (``build/synth/lpm_slice.v``). The netlist run uses the
kit's cell models, with the LVT and SLVT cells taken from the RVT models, the
macro models in ``tb/models`` and no specify blocks, so it has no delays. The
script fails on an unknown output, a wrong result, a simulator error or crash,
a missing file, a time-out or a run that prints no verdict.

==============  =======  ======  =============================================
Run             Result   Time    Figures
==============  =======  ======  =============================================
RTL             pass     1 s     659 clk_core and 164 clk_ctl cycles checked,
                                 98 reset samples, 8 results, 22 register reads
netlist         pass     2 s     the same figures
==============  =======  ======  =============================================

The figures come from one run of ``tools/sim/four_state.sh`` on this RTL and on
the synthesized netlist of that time (output build/four_state, log
build/four_state.log). With the macro clock gates and stage a2 both
runs pass with 659 clk_core and 164 clk_ctl cycles, 99 reset samples, 8
results and 22 register reads (make four-state on the netlist of make synth).

An earlier run of the script, made before the
control reset held the queue's flush at its request, failed on the netlist with
508 errors, the first lkp_ready unknown at 50.0 ns, then res_valid, upd_ready
and reg_ack. The queue's pointers (write_gray, read_gray and their
synchronizers) and its flush state (flush_state) had no reset then. In the RTL
the case default of the flush state machine turned an unknown state into
FLUSH_REQUEST, but in the netlist the flush state stayed unknown, and so did
the pointers, q_valid and slot_request. The control reset now holds
flush_state at FLUSH_REQUEST, so the flush runs after the release from any
power-up state and both pointers are zero before the ports open, as the
specification's Both resets section states.

Each bad input in ``tests/cases/four_state_*.sed`` is a sed script that
removes one reset from a copy of one RTL file at run time.
``four_state.sh --cases`` runs the RTL check on each and requires the unknown
output that the file names. The results below come from one such run (output
build/four_state_cases).

=============================  =======  ==================================
Case                           Result   First error
=============================  =======  ==================================
init_done reset removed        caught   lkp_ready unknown at 44.0 ns
inject_pending reset removed   caught   lkp_ready unknown at 50.0 ns
reg_ack reset removed          missed   none, listed as a miss in the case
=============================  =======  ==================================

The reg_ack case shows the limit of the RTL run. The case default of the
register port's state machine takes an unknown state to PORT_IDLE and clears
reg_ack, so the RTL never shows reg_ack unknown. A netlist synthesized from the
same change, run with the queue flops started at 0, showed reg_ack unknown from
the reset until the first access. The RTL run therefore cannot show that every
control register is reset. The netlist run could show it, but the cases are
applied to the RTL only. A removed reset of res_valid_q was also tried and left
out of the cases, because the pipeline empties while lkp_valid is 0, so no
model of the design shows res_valid unknown with it.

The check uses one stimulus and the synthesized netlist before scan
insertion, with scan_en and test_mode at 0.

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
four states. It fails when any of those runs fails or when an assertion of the
RTL fires. The arbiter's assertions check only after the first internal reset,
because the state before it is arbitrary, and they read rst as sampled at the
clock edge. With ``--cases`` the script runs each bad input in
``tests/cases/random_start_*.sed``, a sed script that moves the level-1 or the
leaf slot by one cycle in a copy of the arbiter, and requires a_level1_free or
a_leaf_free to fire.

Results
-------

Run so12 ran ``make signoff`` on commit 3cc246f, on the layouts rl7, rv4
and sg5, which differ from run so11's rl6, rv3 and sg4 only in the clock
cells' rail stacks and the wires after them (runs/ir_drop.rst, Attempt 6);
the RTL, the benches and the netlists up to the clock tree are those of
so11. On each layout the bench passed 16 of 16 with workload figures 7, 8,
156 and 7 (the mix 124, at 0.908 ns on the speed grade 122), and the
gate-level runs passed 24 of 24. Coverage was 97.4% of lines (2,034 of
2,088) and 97.2% of branches (959 of 987) on rl7, 97.4% and 97.2% on rv4
(2,038 of 2,092 lines, 961 of 989 branches) and 97.7% and 97.4% on sg5
(2,043 and 963), as in so11. In so11 sg4's coverage had risen by two lines
and one branch of the updater over so10 (the ifs at lines 1165 and 2119 of
revision 2's copy of rtl/lpm_updater.sv, in a delete's holder search under
a covering route); which run reached them on the speed grade, whose clock
changes the bench's timing, was not traced. The draws caught 26 of 30
general mutants on each layout, 17 of 20 control mutants on revision 1 and
18 of 20 on revision 2 and the speed grade, with the survivors of
Survivors. ``make unit``, ``unit-cases``, ``unit-updater``,
``unit-updater-cases`` and ``bench-cases`` passed in the same run, and ``make rev2-unit`` in rv4's own checks.

The bench with the delete streams and the RTL of commit a3d2042 (the bench
of commit 2498b8c, run alone with ``signoff run`` on bench) failed the
workload run with ``update_interval_delete 360 above 200``, every other check
passing: 201 and 197 cycles per delete for the random /32 and /24 streams and
360 for the ascending one, against 143, 139 and 173 on the mended RTL.

The bench with the covering-route streams and the RTL of commit 5f32dd3 (the
workload run by hand with seeds 1 to 4, the other eleven runs with seed 1)
failed the workload run with ``update_interval_delete 279 above 200`` for
seed 1, every other check passing, and the other eleven runs passed. With
seed 1 the first three delete streams gave 143, 139 and 173 as before. The
covering streams gave these cycles per delete:

====  ===================  ===================  ===================
Seed  /20 holding 4 /32    /24 holding 5 /32    /16 holding a /24
====  ===================  ===================  ===================
1     277                  279                  204
2     272                  267                  192
3     277                  279                  208
4     272                  273                  192
====  ===================  ===================  ===================

update_interval_delete read 279, 272, 279 and 273, and the workload run
failed on that check alone for each seed. The /16 stream lies near the limit,
and its end is seen only at a counter read, so its verdict on an RTL close to
200 cycles can turn on that read's phase (19,107 and 20,311 cycles for seeds
2 and 1, five read periods apart). With the RTL of commit be479fe, which
tests a delete's endpoints in its own edit passes (runs/delete_covering.rst),
the same bench passes: 166, 165 and 136 cycles per delete with seed 1, 156 to
166, 159 to 165 and 134 to 136 over seeds 1 to 4, and update_interval 166.

The bench with the three new cases and the RTL of commit 4cc191a (the bench
of commit 04f6317, run alone with ``signoff run`` on lock, design and bench)
failed split_merge in the churn case from its first round (FREE_NODES
02fd003f after round 0 and 02fb003f after round 1, one root key left after
round 2) and errors in the starved-word case (the word not counted 1,008
cycles after it was taken, upd_ready low for 503 clk_ctl cycles) and in the
root key double case (for key 0, 9 of the 20 random keys and 44 of the 362
endpoint keys flagged corrected, and after the flip-back results with the
next hop of another route). The clock-domain harness's late_write_pointer
case failed 12 of its 60 checks on that RTL.

The power-up flush ends one clk_ctl cycle later than before the queue's mend,
which shifts the bench's random stimulus (449 endpoints instead of 451 before
the sustained part).

At 0.909 ns the bench's clock toggles every half period at its 1 ps
resolution and runs at 0.910 ns, and the ``regs`` run then planned a register
clear 29 cycles after the edge that served it, since its cycle arithmetic
divides by the nominal period; the speed grade's bench therefore runs at
0.908 ns, which is exact at that resolution.

The figures of earlier runs follow.

Run rl2, commit c6ddd24 with the level-1 pair moved (runs/signoff_rl2.rst),
gave the same verification figures in its whole sign-off as the release.
The release, commit 7d9fc0c, ran the whole sign-off (run rl1, output so_rel,
runs/release.rst): bench 16 of 16 with a latency of 7 and workload figures 7,
8 and 151, gate-level runs 24 of 24, coverage 97.6% of lines (1,836 of 1,881)
and 97.1% of branches (883 of 909), mutants 26 of 30 and 16 of 20, and
equivalence of the final netlist. CI ran the four-state and random-start
simulations on it. The runs scan_idle, reset_raw and the gate probe of the
macro clock gates' review, and the failing run scan_update, are not part of
the sign-off's bench and did not run there. The figures below come from the
whole sign-off run of commit 93b84b5 (output so_final, runs/signoff_first.rst)
unless a row names another run. The table after it gives the checks of the
macro clock gates and stage a2 before their layout. The run times of the bench row are those of the earlier
whole run of commit e77d22c (output so_full2), with the same testbench.

====================  ========  ====================================================
Check                 Result    Note
====================  ========  ====================================================
bench                 pass      16 of 16: the twelve runs with seed 1, one design
                                instance, both clock periods and the share of
                                each run in core reset. The runs took 11.2 s
                                together: basic 0.5 s, ranges 1.0 s, nested
                                4.3 s, split_merge 2.4 s, errors 0.4 s, commit
                                0.3 s, reset_core 0.4 s, reset_ctl 0.5 s,
                                reset_both 0.4 s, regs 0.07 s, workload 0.9 s,
                                xcheck 0.04 s
gate-level runs       pass      24 of 24: the twelve runs on the synthesized and on
                                the final netlist, each from three random start
                                states and from all ones
coverage              pass      97.7 % of lines (1,824 of 1,867) and 97.2 % of
                                branches (882 of 907), 90 % required
mutants, general      pass      26 of 30 caught, 26 required. In the run of
                                commit e77d22c the check failed only because
                                signoff/pending still listed this draw as a
                                known miss, a row since removed.
mutants, control      pass      18 of 20 caught, 14 required (2 proved equivalent
                                and 3 set aside by the rule for idle RAM pins and
                                unused reads, all redrawn)
twelve runs, seed 2   not run   not repeated with this version of the testbench
random start, 3 x 3   pass      9 of 9 runs of tools/sim/reset_random_start.sh,
                                and the xcheck run in four states (output
                                build/random_start). Both slot cases fire their
                                assertion (output build/random_start_cases).
====================  ========  ====================================================

The macro clock gates and stage a2, runs before their layout:

====================  ========  ====================================================
Check                 Result    Note
====================  ========  ====================================================
bench                 pass      16 of 16 (build/so_bench), latency 7 in every run;
                                workload figures 7, 8, 151 and 7
coverage              pass      97.6 % of lines (1,836 of 1,881) and 97.1 % of
                                branches (883 of 909)
mutants, general      pass      26 of 30 caught, 26 required, with the merge case
                                of basic for mutant 6; without it 25 of 30
mutants, control      pass      16 of 20 caught, 14 required. Survivors 108 and
                                111 as before; 96 and 104, which the run of
                                so_final proved equivalent and set aside, were
                                left undecided: the property proof of 96 (pdr),
                                4.6 s in so_final, ran out of its CPU limit on
                                this RTL, in both runs of the branch (the second,
                                build/so_bench3, on three cores with nothing
                                else of this branch running). No test was
                                written for them
equivalence           pass      make equiv THREADS=2: the placed netlist proved
                                equal in 411 s. With THREADS=4 the same job gave
                                exit 2 (INCONCLUSIVE, unmatched-registers) on the
                                placed and on the synthesized netlist; with 2
                                threads both prove equal
four-state            pass      RTL and synthesized netlist
random start, 3 x 3   pass      9 of 9, and both slot cases fire their assertion
                                (the leaf slot case now moves bubble_delay_q[4])
protocol models       pass      make model; release delay 4 is the smallest safe
gate-level runs       not run   not run on this branch
====================  ========  ====================================================

The uncovered lines and branches are listed in coverage/uncovered.txt of the
run. Among them is the case default of the queue's flush state
(rtl/lpm_update_queue.sv, line 109). The control reset holds that state at
FLUSH_REQUEST, so the default is taken only from a random power-up state before
the first control reset has acted, and the coverage runs never start from one.
The case defaults of the register port state and of the updater state are on
the list too.

Before the arbiter's assertions waited for the first internal reset, 6 of 9
random-start runs stopped on a_level1_free and a_leaf_free. A sweep over seeds
1 to 20 of the three reset runs, made with an earlier
version of the testbench and before a_event_range in the lookup pipeline waited
in the same way, stopped in 12 of 60 runs on that assertion (seeds 7, 8, 12 and
14). The sweep has not been repeated since.

Each check of the testbench was seen to fail on a wrong input: a behavioural
stand-in with a 5-cycle latency failed the latency check, one that kept
res_valid high through a core reset failed the result-tag check, and one that
did not record the location of an updater double error failed the
UNCORR_LOCATION check. Each check added for the mutants was seen to fail on
the mutant it answers. In the mutant runs of the sign-off run, mutant 28
failed the level-1 node count ("55 level-1 nodes in use with 53 root keys")
and mutant 12 failed the upd_ready check of a core reset.

Mutants
-------

The mutants below needed a case or a check of their own. Each is listed with
the run that caught it in the sign-off run named in Results.

=======  ==================================  =========================================
Mutant   Change                              Caught by
=======  ==================================  =========================================
6        merge cover test, bit 26 of the     basic, the merge under a covering route
         route address stuck at 1            (below): the /8 stays in the merged
                                             leaf's spans after its delete
12       hold_core && !reopen inverted in    xcheck, upd_ready reopens on a stale
         the clk_ctl reset closure           init_done when test_mode falls one
                                             clk_ctl edge into a core reset
14       cover length conversion, one        ranges, covering route of every length
         length compared with bit 4 flipped
26       register port state, bit 0          xcheck and every run, four-phase order of
         inverted                            reg_ack against reg_req
28       retired flag of level-1 node 55     nested, a retire of that node goes
         inverted                            uncounted and FREE_NODES shows more
                                             level-1 nodes in use than root children
90       root count write-back on every      errors, root count error lost on an
         root clock edge                     injection elsewhere
92, 93   staging key read counted in the     errors, idle UNCORRECTABLE count after a
         wrong states                        staging double error (run hangs)
99       write-back of root key 27 on every  split_merge, root key 27 error lost on an
         root clock edge                     injection into child 63
102,     leaf_loaded inverted or never set   basic, FREE_NODES after a leaf is filled
107      (the draw of an earlier RTL, in     to KEYS endpoints a second time
         which leaf_loaded had other
         readers; see 113 under Survivors)
=======  ==================================  =========================================

The basic run ends with a merge under a covering route. After a core reset,
10.0.0.0/8, 10.0.0.0/9, the /16 routes at 10.1, 10.3, 10.129, 10.5 and 10.131
and 12.0.0.0/8 are inserted in that order, which with this RTL's split point
(a leaf of seven keys splits at its fourth) leaves a leaf [10.3.0.0,
10.128.0.0) of three keys whose entry holds the /9 and, to its right, a leaf
[10.128.0.0, 10.132.0.0) of three keys whose entry holds the /8. Deleting
10.5.0.0/16 leaves the first leaf with one key, and it merges with the second.
The /9 does not cover the merged range and the /8 does, so the merged leaf's
entry must take the /8. The /8 is then deleted, and every span from
10.128.0.0 to 10.131.255.255 outside the two /16 routes must miss. Mutant 6,
whose cover test of the sibling side fails wherever bit 26 of the range is 0,
leaves the merged entry inheriting and the /8 explicit in the sibling's spans,
where the delete does not find it. The random traffic of basic caught this
mutant before the leaf address stage a2 moved the update timing, and no longer
reached the merge afterwards (25 of 30 in the first bench of the macro clock gate change),
so the case was added. A trial on a copy of the RTL with the mutant written in
failed the case at the lookups after the delete of the /8.

The nested run ends with a case that drives the level-1 pool to its deepest
point. After a core reset, two streams of adjacent /24 routes grow down and up
from 96.128.0.0 in batches until 26 level-1 nodes are free, and eight /18
routes, four on each side of that address, are placed over them. The streams
then grow one insert at a time until 12 level-1 nodes are free, and each stream
stops one insert short of its next level-1 split, from the split period that it
has shown. A /8 over both streams splits the level-1 node at each end, so that
one insert takes 4 level-1 nodes with 52 in use and 56 are busy at once.
Deletes of the /18 routes, each of which rewrites two level-1 nodes, then
alternate with /24 deletes under the node written second, and FREE_NODES and
STATUS are read after each, so that the level-1 node count of Ports and checks
applies. With this RTL's allocation order, lowest free node first, the /8 is
the first update that writes level-1 node 55, and the deletes after it retire
that node and write it again three times. Mutant 28 loses the count of the
second retire and fails the check at the next read. The case relies on the
allocation order and the split points of this RTL, which the specification
leaves open. With another order it still passes but may not reach the node,
and the run prints how many root keys the /8 added (2 when both ends split).
In the bench of the sign-off run the streams held 314 and 307 routes, and the
/8 added 2 root keys and left 10 level-1 nodes free.

The xcheck run adds a core reset in which test_mode falls 0.1 ns after the
first clk_ctl edge that follows the pin's fall. The clk_ctl side has then taken
the raw pin, while its synchronized copy of the pin still reads high for two
more edges. The upd_ready check of Ports and checks must hold through that gap,
which is the specification's rule that a stale init_done cannot reopen the
ports (Resets, Core reset). Mutant 12 reopens the link in the gap, and
upd_ready reads 1 at the second edge. The specification neither allows nor
forbids a change of test_mode inside a reset. The case takes test_mode to
select only which reset the block follows.

The survivors and why no port check reaches them:

=======  ==================================  =========================================
Mutant   Change                              Reason
=======  ==================================  =========================================
5        bit 23 of root key 58 inverted on   Key 58 is compared by a lookup, corrected
         the load into the staging copy      or read by the updater only while the
                                             count is above 58, and the refusal rule
                                             holds the root at 53 keys or fewer
                                             (Limits, below). A commit copies the
                                             flipped bit into lookup key 58, which
                                             stays above the count.
9        syndrome bit of the root key 62     The decoder's flags and corrected word
         decoder                             are used only while the count decodes
                                             above 62. That needs 63 keys, or a
                                             double error in the count, which forces
                                             a miss located at the count. Only
                                             res_corrected could then differ, for a
                                             single error injected into key 62, and
                                             the specification defines the path
                                             through the count, so it gives no
                                             expected value there.
7        saturation value of                 The block sets the parity bit itself when
         QUEUE_PARITY_ERRORS                 it writes the queue, so a parity error
                                             needs an upset in the queue macro, which
                                             no port can cause. Saturation needs
                                             2^32 - 1 of them.
17       test_mode path of the clk_core      Equivalent at the ports. The path is used
         reset synchronizer stuck            only while test_mode is 1 and rst_core_n
                                             is 0, when the core reset is taken from
                                             the pin directly and holds lkp_ready at 0
                                             whatever the hold input. If test_mode then
                                             falls with the pin still low, the
                                             registered reset is low for one clk_core
                                             edge, and the reset goes on for at least
                                             two more edges and clears every flop
                                             again. The flops without reset that can
                                             move in that edge (the queue read pointer,
                                             taken from the frozen write pointer, and
                                             the first initialisation write of level-1
                                             node 0) end with the same values. A trial
                                             outside the testbench compared every
                                             output in every cycle against the RTL,
                                             over the xcheck run and over test_mode
                                             falling at nine offsets inside core and
                                             both resets, and found no difference.
95       cover_valid forced to 1 ahead of    Equivalent. root_in_cover is loaded only
         the root_in_cover test of the leaf  in S_FETCH_E, as cover_valid and the root
         span loop, in the logic of          child's range lying inside the covering
         root_dirty (control)                route, and the core reset clears it with
                                             cover_valid. cover_valid changes only in
                                             S_POP, and every path from S_POP to the
                                             leaf span loop passes S_FETCH_E or starts
                                             at a root child that S_FETCH_E loaded in
                                             the same update. In that loop
                                             root_in_cover therefore implies
                                             cover_valid, and the forced term never
                                             changes root_dirty.
98       the removal-phase term of early_hi  Equivalent in function, slower. early_hi
         held at 0, so hi1 is never tested   is then never 1, so hi1 is not tested in
         in its own pass (control)           its own pass and takes a removal walk,
                                             which starts at the held leaf or level-1
                                             node and tests and removes it by the same
                                             rules, so the tree and every result stay
                                             the same. Only the update interval grows:
                                             the workload run gives 177 cycles per
                                             update with seed 1 against 156 (the
                                             mutant's own run in rl6's sign-off),
                                             inside the 200 that the bench holds it
                                             to. No check at the ports bounds the
                                             interval more tightly than the
                                             specification. The updater bench's
                                             edit-pass check fails on the same change
                                             in the RTL (case early_hi_off, Unit
                                             benches of the updater).
103      op_delete forced to 1 in the leaf   Equivalent. The delete branch can set
         span loop, in the logic of          root_dirty only when cover_valid is 1.
         root_dirty (control)                S_POP loads cover_valid from bits 62 and
                                             5 of the word at the edge at which
                                             op_delete takes bit 62, and the core
                                             reset clears both, so an insert never has
                                             a covering route and the forced branch
                                             leaves root_dirty unchanged.
107      fourth entry of the fresh-leaf      Equivalent at the ports. The stuck term is
         list dropped from the fresh test    the compare with entry 3 of the list, and
         of the free-node manager (control)  the updater reads the fresh test only when
                                             it reads a leaf on its walk. An insert
                                             reads its second leaf after at most two
                                             leaf allocations. A delete's edit walks
                                             copy at most the two endpoint leaves, the
                                             removal of lo copies its leaf only where
                                             the edit did not, and its share adds one,
                                             so entry 3 is still empty when the
                                             removal of hi1 reads its leaf. That walk
                                             allocates after its last fresh test. The
                                             unit bench of the free-node manager fails
                                             on this change. The probe that counted
                                             leaf reads was not repeated after the
                                             endpoint removal change.
112      S_L1_MERGE_SEPARATOR match of       Equivalent. sibling_root_entry is read
         sibling_root_entry inverted         only in S_L1_MERGE_ENTRY. From
         (control)                           S_L1_MERGE_START to S_L1_MERGE_ENTRY the
                                             staging child index holds the sibling's
                                             index and nothing writes the staging root,
                                             so the registered child word is the
                                             sibling's root child in every cycle from
                                             S_L1_MERGE_SEPARATOR on. The mutant loads
                                             that word again in each later state, and
                                             S_L1_MERGE_ENTRY sees the same entry. A
                                             double error on the word ends the update
                                             in S_L1_MERGE_SEPARATOR in both designs.
113      leaf_loaded inverted (control)      Not decided. leaf_loaded is read only by
                                             the three edit-pass tests of a delete,
                                             at the end of the level-1 loop, where a
                                             pass that read or kept its leaf has it
                                             at 1. The mutant then tests no endpoint
                                             in its edit pass, and each takes a
                                             removal walk, which tests and removes it
                                             by the same rules: its own run in rl6's
                                             sign-off passed with 183 cycles per
                                             update against 156. A pass that reaches
                                             the loop without reading its leaf has
                                             leaf_loaded at 0, and the mutant may then
                                             test on the registers of an earlier
                                             leaf. A scratch copy of the RTL with the
                                             three reads inverted failed the workload
                                             run, with a leaf left in use after the
                                             /24 and /16 covering streams (FREE_NODES
                                             02fe003f, expected 02ff003f) and 195
                                             cycles per update, while the draw's
                                             netlist mutant passed it; the difference
                                             between the two was not traced. The
                                             updater bench's edit-pass check fails on
                                             the RTL copy (case early_tests_off).
=======  ==================================  =========================================

The numbers above are those of the draw in rl7's whole sign-off (run so12,
the sources of commit e34ebdc), the same as in runs so10 and so11. It
caught 26 of 30 general and 17 of 20 control mutants, proved 91 and 95 equivalent, set 103 and 104 aside by its
rule without proof, and left 98, 112 and 113, so the reason given for 103
above is not needed for the bar. Mutant 107, the fresh test without entry 3,
belongs to the earlier draw of commit 5dba9b4 and is not in this one; its
row stays because the unit bench of the free-node manager keeps its case.
Revision 2's draw (rv4 and sg5) numbers 95, 98, 103 and 112 as 96, 99, 104
and 113, proves 91 and 96 equivalent, sets 104 and 105 aside, and has no
leaf_loaded mutant, so it catches 18 of 20 control mutants. The sign-off's
proofs decided none of the control survivors within their time limit. The
reasons for 98, 103, 107, 112 and 113 were found by reading the RTL and the
mutated netlist, and no formal proof of them was run. Mutants 98 and 113
still survive the sign-off's bench: the edit-pass check that fails on their
RTL copies is in the updater's unit bench, which the sign-off does not run,
and no check at the ports holds the update interval below the
specification's 200.

Mutant 109 of the draw of commit 5dba9b4 sets the alignment compare of a /9 in the leaf
key's redundancy test to 1, which keeps a deleted host's endpoints under a /9
covering route. On the tree before the ranges run's hosts under covering
routes were added (commit b92b403) it survived the testbench, with 16 of 20
control mutants caught. The ranges run now fails on it with FREE_NODES
02fe003f instead of 02ff003f once the /9 and its hosts are deleted, and passes
with no mutant selected (the mutated netlist of that draw with the new
testbench). Revision 2's draw holds it as mutant 110, which the ranges run
also catches.

Unit bench of the free-node manager
-----------------------------------

``tests/unit/free_nodes`` drives ``lpm_free_nodes`` alone (make unit). It takes
all 767 leaves, eight to a commit, and checks that every leaf taken by the
current update reads fresh and not free, and no longer fresh after the
commit. It then makes each of the 768 leaves in turn the only free one and
requires a count of 1 and exactly that leaf offered, and does the same for the
64 level-1 nodes. make unit-cases runs it on two changed copies of the
manager, the fresh test without entry 3 (mutant 107) and row 220 missing from
the row search's any-free flag (mutant 97 of the seed-2 draw), and requires
both to fail. The top-level bench cannot reach either change.

Unit benches of the updater
---------------------------

``tests/unit/updater/run.sh`` drives ``lpm_updater`` alone with a model of the
slots and macros, or the whole block. Two of its runs check the order of
service under scrub requests.

=================================  ==============================================
Run                                Checks
=================================  ==============================================
``+test=scrubs``                   A scrub request is held high, first for a free
                                   leaf and then for a level-1 node in use. With
                                   nothing else waiting, at least 20 and 4 scrubs
                                   are taken in 80 cycles. A BAD_LENGTH word, and
                                   a word sent together with an injection, must
                                   be taken within 56 cycles (six update slots and
                                   one slot period for the phase). The injection
                                   must be served first, and the held scrub of the
                                   node in use must repair the injected word
                                   before the word is taken.
``scrub``                          The whole block from a random power-up state.
                                   After both resets and a core reset alone, a
                                   double error is injected into two leaf pointer
                                   bits of level-1 node 0 (196 and 178, or the
                                   pair given by +first and +second), and lookups
                                   with random keys are then offered in every
                                   cycle. A word of length 40 must end BAD_LENGTH
                                   and an insert through the node UNCORRECTABLE,
                                   each within 400 cycles, and lkp_ready must
                                   then stay 1 for 800 cycles.
=================================  ==============================================

The second run starts from Verilator's random state, because the broken
pointer names a leaf that was never written and only its power-up content
can decode as a single error.

``make unit-updater`` runs basic, errors, random and slice (40 operations
each), scrubs, churn (two rounds of 24 hosts), cover (8 hosts), shrink_root
and the whole-block smoke and scrub benches, all with seed 1. It fails when a run
exits with an error or prints no PASS line. Each bench is built once at -O0
with 4 jobs, because at the default optimisation the updater bench alone took
over 5 minutes to compile. From an empty build folder the target took 1 min
41 s on the loaded machine (commit 2624b96). On the RTL before the mends the
updater bench does not build, because it reads a register that RTL lacks, the
scrub bench fails and the smoke bench passes. On the updater with the /9
alignment compare stuck at 1, run cover fails and the other eight pass. CI
runs the target with ``make unit-updater-cases``.

Each run of the updater bench counts the endpoints that a delete tests in an
edit pass (specification, Reserve and refusal): lo, hi1 at the end of its own
pass, and hi1 in lo's leaf, and prints them with the number of committed
deletes. A run of ten or more deletes fails when no lo or no hi1 is tested in
its own edit pass, since every endpoint would then take a removal walk, which
keeps the tree right but slows each delete. With seed 1 the runs random,
slice, churn and cover test 24, 17, 44 and 259 lo endpoints and 4, 2, 4 and 4
hi1 endpoints in their own pass. ``make unit-updater-cases``
(``tests/unit/updater/cases.sh``) runs churn on two changed copies of the
updater, one with leaf_loaded's three reads inverted (early_tests_off) and
one with early_hi held at 0 (early_hi_off), and requires each to fail with
the check's error line; both do (0 lo and 0 hi1, and 44 lo and 0 hi1 in their
own pass, of 48 deletes).

Run shrink_root of the updater bench makes the sequence of the split_merge
run's root separator shrink case and checks that 10.127.0.0 is a root key
before the /16's delete and 10.128.0.0 after it, so that the case still
replaces a root separator, then the highest-entry rule, the stored endpoints
and lookups after each delete. A delete that makes a root separator
redundant replaces it by the first key of the leaf to its right
(specification, Endpoint redundancy and Shrink), and the level-1 node to its
right may then lie inside a route that its children hold; the random runs
replace 22 to 33 root separators in 800 operations (seeds 1 to 4), but none
in front of such a node. ``make unit-updater-cases`` also runs shrink_root on
a copy of the updater whose loop over the node's children during that hoist
ends after child 0 (shrink_root_one), and requires it to fail with a rule
error after the /16's delete; it does (child 1 of the node holds the /9).
``make bench-cases`` (``tests/cases/bench_shrink_root.sh``) builds the
whole-block bench from the file lists of design.json, as the sign-off builds
it, and runs +test=shrink_root on the RTL, which must pass, and on the same
changed copy, which must fail with a wrong result at the ports; it does, with
next hop 0F0 of the deleted /9 in the node's leaves after the /9's delete.

Further draw
------------

One further draw (signoff run --seed 2 --only mutants) was run once on
revision 2, on the testbench of commit 3132bcd, before the cases of this
section were added. It caught 26 of 30 general and 17 of 20 control mutants
(one proved equivalent in each draw and one control mutant set aside by rule).
Each survivor was then answered, and each new case was run on the mutated
netlist of that draw with the survivor selected (the mutant's .cmd file),
where it fails, and with no mutant selected, where it passes. The draw itself
was not repeated. The bars are judged on the project's own draw.

=======  ==================================  =========================================
Mutant   Change                              Case or reason
=======  ==================================  =========================================
0        syndrome bit 0 of root key 40's     errors: a single error in key 40 (bits 37
         compare path stuck at 0             and 31) of a root of 41 keys, then the
                                             first lookup above every endpoint, which
                                             must take child 41 and miss
2        host mask bit 26 of the cover       ranges: covering lengths 1 to 5 with bit
         conversion inverted                 26 set in the deleted prefix. An entry
                                             past the covering route's end is taken as
                                             inside it, and lookups there return the
                                             covering route
8        syndrome bit 1 of root key 38's     errors: a double error in key 38 (bits 1
         corrector stuck at 0                and 3), which must be flagged on every
                                             result with UNCORRECTABLE and
                                             UNCORR_LOCATION
18       raw-pin path of the clk_ctl copy    xcheck: test_mode high with both pins
         of the core reset inverted          high, and a core reset with test_mode
                                             raised before the pin falls
94       length-8 compare of the endpoint    split_merge: a redundant endpoint of a
         alignment test stuck at 1           short covering route is kept, so the leaf
         (control)                           splits one /24 route early and FREE_NODES
                                             reads 0x02FE003F instead of 0x02FF003F
95       write-back of root key 10 on every  errors: a single error in key 10 held
         root clock edge (control)           across two injections into key 11 must
                                             still be flagged and counted once
97       row 220 missing from the any-free   Not reachable from the ports within the
         flag of the leaf row search         bench. The flag differs only when row 220
         (control)                           is the only free row of the bank that the
                                             round-robin points at, and the update then
                                             waits forever. That needs 255 of the
                                             bank's 256 leaves in use, while the table
                                             holds at most 324 leaves and allocation
                                             moves to the next bank at every leaf, and
                                             steering leaves into one bank would rest on
                                             the allocation order, which the
                                             specification leaves open. The unit bench
                                             of the free-node manager fails on it.
=======  ==================================  =========================================

Revision 2
----------

Revision 2 (register clears) is checked on a copy of the sources with the
patches of the RTL, the testbench and its scoreboard applied (``make
rev2-src``). The locked testbench's check that writes to read-only registers
are ignored is changed for the six clearable registers only, and the ID check
expects 0x4C504D02. The clears run inside the regs run, since the design
description allows no thirteenth run.

===========================  ============================================================
Check                        What it checks
===========================  ============================================================
regs, clears in a stream     clears of UNCORRECTABLE, UNCORR_LOCATION and
                             QUEUE_PARITY_ERRORS while a lookup is flagged every cycle,
                             all six registers against the scoreboard's model
regs, one event at the edge  a lookup result one cycle before, at and after the clear's
                             edge, for UNCORRECTABLE, UNCORR_LOCATION and CORRECTED
regs, two events at the      a level-1 single error and its scrub counted at the clear's
edge                         edge (CORRECTED reads 2)
regs, updates                40 clears and reads while 30 updates run, replayed against
                             the model's window of each completion
regs, resets                 a clear raised during each reset, and control, core and both
                             resets 0 to 9 clk_ctl cycles into a clear, with and without
                             reg_req held
regs, ignored writes         ID, STATUS, FREE_NODES and 24 unmapped addresses written with
                             every counter but QUEUE_PARITY_ERRORS non-zero, then each
                             register cleared, all six read after every write
unit bench, clears           lpm_regs alone: events of every register one cycle before, at
                             and after the clear's edge, two events a cycle, clears of
                             saturated counters, ignored writes, reads that must not clear
                             (``tests/unit/clears``, 788 checks)
unit harness, clock domains  the queue and register crossings over four clock settings and
                             six seeds, with saturated clears of 0 to 3 events, and the
                             late_write_pointer case, every fetch checked against the
                             written words (``tests/unit/cdc``)
===========================  ============================================================

On revision 2 the sign-off's lock, design and bench pass (16 of 16), coverage
is 97.4% of lines (2,038 of 2,092) and 97.2% of branches (961 of 989) in rv4's
whole sign-off (run so12). Its mutant draws catch 26 of 30 (general) and 18
of 20 (control), with 91 and 96 proved equivalent and 104 and 105 set aside
by rule. The general survivors are revision 1's 5, 7, 9 and 17, and the
control survivors 99 and 113 are revision 1's 98 and 112, in the updater,
with the same reasons (Survivors). The unit bench
of the clears passes on the patched copy and fails on revision 1's RTL and on
copies with the QUEUE_PARITY_ERRORS clear removed, a completion dropped at the
clear's edge, the clear decoded on four address bits, or a clear that loads
one event for two. No port can cause a queue parity error, so a clear of a
non-zero QUEUE_PARITY_ERRORS is checked only in the unit benches.

The clock-domain harness failed runs in its slow_core setting (clk_core at
8 ns) with "init_done did not rise after the core reset", on revision 1 as on
revision 2 (18 and 13 of 40 seeds in the plain and metastable variants on
revision 1). The cause was the harness. It stamped the rise of init_done on
the next clk_core edge, a whole 8 ns late, while the ports may reopen two
clk_ctl cycles after the rise, and its bound on the reopening after both
resets counted the six clk_core steps of the flush at 1 ns. The harness now
stamps the rise itself and, outside the specified clocks, bounds the
reopening by 12 clk_ctl and 6 clk_core cycles. The specification's reset
lengths hold at slow_core (60 ns and 64 ns derived, 90 ns applied). With the
fix both revisions pass every run of the four clock settings, and slow_core
passes 40 of 40 seeds in both variants. The fixed harness still fails when the
ports reopen during initialisation or when the core drops the flush
acknowledge four cycles late.
It does not fail when the reopening no longer waits for init_done to have
been seen low, because with resets of the specified length init_done has
fallen on the control side long before, so that guard is not exercised.

The late_write_pointer case runs the harness at the functional clocks with
1,020 ps on the path into the write pointer's synchronizer and a clk_core edge
5 ps after every clk_ctl edge, in both variants and for the six seeds. In
every run of the harness, once the core reset has acted, each fetch must find
1 to 64 written words, counted from the real pointers. On RTL that drops the
flush request at the edge that zeroes the write pointer the case fails 12 of
12 runs, because the core fetches at read pointer 0 with a stale synchronized
write pointer after the power-up flush, and in one run after a control reset,
where the scoreboard also reports stale words. With the request dropped one
clk_ctl edge later, as the specification orders, the harness passes 60 of 60
runs on revision 1 (``bash tests/unit/cdc/run.sh``) and on revision 2 (``make
rev2-unit``). Delays of 2,900 and 3,900 ps on that path also pass and 5,100 ps
fails, in two seeds of each variant with 60 episodes. The harness replaces no
RTL in the plain variant, but it delays the path by forcing the synchronizer's
input, so the case depends on the simulator's force on an instance port.

Limits of the checks
--------------------

* With every route deleted the tree is the initial one (specification,
  Endpoint redundancy). The testbench requires root key count 0 and the
  initial FREE_NODES after a core reset and after each round of the churn
  case, which uses /32 routes alone. After the other deletes it checks that
  every lookup misses, that exactly one level-1 node is in use per root child
  and that at most 7 leaves are in use under each. The initial tree after
  deletes is also checked by the updater's unit bench (``tests/unit/updater``,
  run churn, with rounds of 40 host inserts and their deletes in random order,
  and run cover, with hosts deleted under a covering route of every length).
  The ranges run of the testbench deletes six hosts under a covering route of
  every length and requires the initial tree once the covering route is gone.
  Its random, slice, churn and cover runs also check after updates that each
  key stored in the root, a level-1 node or a leaf is the lo or hi1 of an
  installed route, and every run checks that no update takes more nodes than
  the reserve. The whole-block smoke bench of the same folder (``run.sh smoke
  +churn=N``) reads FREE_NODES and STATUS through the register port after
  each of N rounds of 40 host inserts and deletes.
* Exact FREE_NODES values are checked only where the tree shape follows from
  the specification (see Ports and checks). The leaf capacity KEYS is taken
  from the RTL package (lpm_pkg), which sets 5 as the specification's Tree and
  memories section gives, so the leaf-fill cases follow the package.
* Only the mean update intervals of the workload run are bounded (200 cycles,
  the figure of the specification's verification plan). The specification
  gives no bound for a single update. The starved-word case holds one word of
  length 40 to 65 clk_core cycles (QUEUE_WORD_BOUND in the testbench). That is
  the specification's six update slots behind scrubs and injections (Scrub and
  injection), one slot period for the slot phase, 4 cycles for the word's
  crossing and fetch, and 5 for a BAD_LENGTH word from S_POP to the
  UPDATES_REJECTED count. The case's upd_ready check takes the same bound in
  clk_ctl cycles (16), which leaves out the read pointer's crossing back to
  clk_ctl. It holds here because a scrub of a free leaf takes no slot, and
  upd_ready did not fall in the errors run with seed 1. Apart from this case
  an updater that is slow on some updates but keeps the mean is not caught.
* Root keys 58 and above are never on a lookup path. The refusal rule keeps at
  least 12 level-1 nodes free at the start of an insert, so the root holds at
  most 53 keys (specification, Capacity). A fault in those keys, or in their
  decoders, cannot be seen at the ports.
* The error counters saturate at 2^32 - 1. No run of the testbench comes near
  that count, so saturation is checked only by revision 2's unit benches,
  which preload the counters.
* test_mode is raised only in the xcheck run: in three core resets and for 8
  clk_ctl edges with both pins high, never in a control reset. That the ports
  stay open with test_mode high and no reset is read from the specification's
  rule that test_mode selects the raw reset pins only, since the interface
  keeps test_mode at 0 in functional operation and has no row for it. Scan
  shift (scan_en) is not exercised by this testbench.
* A core reset shorter than the 40 ns minimum is not applied. At 40 ns the
  clk_ctl side sees init_done fall before it sees the pin rise, so the rule
  that a stale init_done cannot reopen the ports is reached only by the xcheck
  case in which test_mode falls inside the reset.
* A delete of an installed route that is hidden over its whole range by longer
  routes may complete with OK or NOT_FOUND (specification, Delete). Such a
  delete is sent alone and both outcomes are accepted.
* Results of lookups taken before a core reset are not checked for their value,
  only for their tag and latency.
* The slice range is changed only after a core reset, as the interface
  description requires.
* The gate-level runs use the cells' functional models without delays, so
  they check the netlists' function and their start from random states, not
  their timing.
* The general draw meets its bar with 26 of 30 and no margin. Of the four
  survivors, 5, 7 and 9 cannot be reached within the capacity and run length,
  and 17 is equivalent at the ports. Of the control draw's survivors, 112
  (revision 2's 113) is shown equivalent by reading the RTL, with no formal
  proof; 98 (revision 2's 99) changes only the update interval, and 113 of
  revision 1's draw is not decided (Survivors). Both pass the sign-off's
  bench, whose workload run holds the interval only to the specification's
  200; the updater bench's edit-pass check fails on their RTL copies.
* The root key cases of the errors run cover keys 10, 38 and 40 only. A fault
  in the compare path of another key shows only on the first lookup after an
  injection into that key, between its true and its wrong value, and is not
  looked for beyond keys 0 and 27. Key 38's wrong correction of a single
  error, which leaves a hidden double error, is not checked.
* The root of exactly 41 keys in the errors run, and the leaf of exactly KEYS
  keys and the root key in front of the /9 in the split_merge cases rest on
  this RTL's split points, which the specification leaves open. With other
  split points the cases still pass but may not reach the faults; the errors
  run prints a note when the count passes 41, and the updater bench's
  shrink_root run fails when its root keys are not the ones the case needs,
  while the whole-block case sees only the root key count.
* The third delete stream of the workload run finds the first root key by
  assuming even splits. A design that splits elsewhere, or splits a leaf
  before its second endpoint is added, may place the root keys so that fewer
  of the stream's deletes remove a root separator, and the stream then bounds
  less of that cost.
* Delete streams chosen from the root keys that the tree holds at the time
  cannot be built at the ports. A scratch copy of the bench that read the
  root keys inside the block measured them on the RTL of commit 5f32dd3,
  before the delete order changed, and was not run again. Deleting, in
  rounds, every route with an endpoint on a root key took 168 to 169 busy
  cycles per delete on a table of 300 hosts and 180 to 183 on tables of 320
  routes of every length (196 to 199 from the first word to the last count
  over five seeds, the queue running empty between rounds). The deletes
  whose hi1 is a root key took 192 and 201 busy cycles each, but such a
  table holds only 11 to 17 of them. 300 hosts deleted in ascending order
  from the lowest root key took 176 to 178 cycles per delete. These are the
  worst streams found. The copy is not part of the project, and the bench
  holds no such stream.
* Bursts of deletes of aggregates that hold many routes, after a random fill
  that leaves their endpoints as separators, are the slowest streams that a
  second scratch copy of the bench (not kept) built at the ports on commit
  e34ebdc. Over seeds 1 to 12 the worst were 25 /16 routes holding 16 hosts
  each, 30 /20 routes holding 14 hosts with a /0 covering route, and 22 /16
  routes holding 18 hosts with a /12 covering route, deleted in ascending
  order: 189 to 193 cycles per delete to the last completion, and up to 201
  by the bench's own measure, whose counter reads are about 240 cycles apart
  (runs/delete_covering.rst). The workload run's covering streams hold one
  to five routes under each aggregate and stay below these figures.
* The cover case of the ranges run relies on a nearly empty tree with one root
  child spanning the slice. The other effect of mutant 2 of the seed-2 draw, a
  covering route above the span that is missed after a merge, shows only when
  that covering route is later deleted, and has no case.
* The reference model drops redundant endpoints at every level, as the
  specification does, so its endpoints are the tree's. It does not model
  where splits and merges fall, so it cannot predict node counts. Endpoint
  removal is therefore checked at the ports only through exact FREE_NODES
  values on fresh trees (basic and split_merge), after the churn rounds and
  after the hosts under covering routes (ranges), and at every level by the
  updater's unit bench.
* The churn case runs three rounds of /32 routes. Redundant endpoints under
  routes shorter than /32 are looked for at the ports only by the ranges run,
  six hosts for each covering length, and only through the node counts once
  the covering route is deleted too. A kept endpoint that a later merge
  removes is not seen there. The updater's unit bench (run cover) checks every
  stored key. Only the unit and smoke benches run more churn rounds.
* The root key double case sees a child select that takes several children
  only where their codewords' OR decodes as a single error, or where it writes
  such an OR back over a child. Whether that happens depends on the table
  drawn. On the RTL of commit 04f6317 the case failed for every seed from 1 to
  24. Double errors in level-1 and leaf keys, whose children are selected the
  same way in c1 and c2, and in the root count have no such case.
* The starved-word case takes the leaf that the broken pointer names from the
  level-1 node's packing in lpm_pkg, and gives that leaf a single error so that
  every lookup asks for a scrub of a free leaf. A broken pointer to a leaf that
  decodes clean raises no scrub request and is not a case. Bits 196 and 178
  name row 64 of bank 0, which no earlier update of the errors run writes, so
  a four-state simulation reads it as unknown. Other pointer bits and a queue
  held full for longer than 70 words are not tried.
* The FREE_NODES reads of the commit case land between commit and release in
  3 of 4 rounds with this RTL's timing. Fresh-list entries 1 and 2 are checked
  only by the unit bench.
