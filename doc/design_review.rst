=============
Design review
=============

Each finding below was shown on a concrete case against the design as it then
stood. DR-1 to DR-11 were found on the first version of the design, and DR-12
to DR-16 on the version that fixed them. DR-17 to DR-19 are not reviewers'
findings: each records a change made past the RTL freeze for a report of a
run (the RTL's macro clock gates, the floorplan's level-1 pair, then the
power grid), and DR-17 and DR-18 were broken by concrete cases after they
were made. DR-20 records revision 2's register clears, broken by concrete
cases against the interface text and the patched RTL by a review with no part
in the change. Where a later finding replaced an
earlier fix, the fix column gives the design as it stands now. A finding stays
open until the test or run named for it exists and passes. The testbench runs
named below passed in the bench check of the whole sign-off run of commit
0e8739d (twelve runs). Layout figures come from the runs in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 19 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - high
     - An insert took the hop it replaces from the span at lo. With 10.0.0.0/8
       to hop 1 and 10.0.0.0/16 to hop 2 installed, inserting 10.0.0.0/12 to
       hop 3 replaced hop 2, so 10.0.0.1 returned 3 instead of 2 and 10.2.0.0
       returned 1 instead of 3. Inserting 10.0.0.0/24 and 10.0.0.0/8 gave a
       table that depended on their order.
     - Inserts carry only their own route. Entries hold the route length, and
       an insert writes a highest entry only where the visible route is none
       or no longer than its own (see DR-13).
     - ``test=nested`` with both insert orders, a /12 between a /8
       and a /16, and a default route inserted after a route at the slice base
     - closed (``test=ranges``, ``test=nested`` pass)
   * - DR-2
     - high
     - A wide route rewrote every leaf in its range. A /8 over a half-full
       slice touched about 400 leaves and 57 level-1 nodes, more than were
       free, and took about 2,100 cycles against the limit of 200.
     - Hop entries at three levels (root child, level-1 child, span) and the
       highest-entry rule. An update edits the staging root, at most two
       level-1 nodes and two leaves, and the nodes its splits and merges make.
       Leaves are allocated round-robin over the banks.
     - ``test=split_merge`` with /0 to /8 routes on a table more than half
       full, and ``test=workload`` (update_interval)
     - closed (``test=workload``: 153 cycles per update)
   * - DR-3
     - high
     - Adjacent spans with equal hops lost their shared endpoint. With
       10.0.0.0/8 to A, 10.0.0.0/16 to B and 10.1.0.0/16 to B, the endpoint
       10.1.0.0 was removed, so deleting 10.0.0.0/16 found no span inside its
       range and 10.0.0.1 kept B.
     - An endpoint is redundant only when the same route, compared by length
       and alignment, is visible on both sides. The endpoints of every
       installed route therefore stay, and a delete finds its holders by
       length.
     - ``test=nested`` with this case, ``test=split_merge`` deleting on a
       table filled until inserts are refused
     - closed (``test=ranges``, ``test=nested``, ``test=split_merge`` pass)
   * - DR-4
     - high
     - The queue was flushed by resetting a Gray pointer under the other
       domain's synchronizer. From w = r = 85 a control reset could be read as
       87, replaying update 22. A core reset left upd_ready high for up to
       three words, which were then erased.
     - Flush by a four-phase request and acknowledge. A pointer moves by more
       than one step only while the other side is not reading it. upd_ready
       is a flop (see DR-16). Words taken before a core reset closes the port
       are discarded with the table, and after a control reset each is
       executed once or dropped.
     - ``test=reset_ctl``, ``test=reset_core`` and
       ``test=reset_both`` with the pointers wrapped, a reset in every cycle of
       a queue transfer, upd_valid held high, and an access in the first cycle
       after each reset
     - closed (the reset runs pass, the random-start reset runs pass 9 of 9,
       and the four-state simulation of the RTL and the netlist passes after
       the flush state was given its reset)
   * - DR-5
     - high
     - The register request and acknowledge were toggles reset on one side
       only. A core reset between request and service gave an acknowledge for
       a write that was never done, and a control reset made a phantom write.
     - Four-phase level handshake with both levels reset to 0. A new access
       starts only when the acknowledge reads 0, also on the block's side after
       a control reset. The held address and data are outside the control
       reset. Reads have no side effects.
     - ``test=regs``, and ``test=reset_core`` and ``test=reset_ctl``
       with a reset in every cycle of a read and of a write, against the
       outcomes in the interface description
     - closed (``test=regs`` and the reset runs pass)
   * - DR-6
     - medium
     - Corrected errors were never written back. One root upset was counted
       on every lookup, which wraps a 32-bit counter in 4.3 s, and a second
       upset in the same word made the error permanent.
     - Corrected root fields are written back into the lookup copy (see
       DR-15). Corrected macro words are scrubbed by the updater through
       update slots. The counters saturate, and the location of the latest
       double error is kept in UNCORR_LOCATION.
     - ``test=errors`` with single and double errors injected at
       each level and on an updater read
     - closed (``test=errors`` passes)
   * - DR-7
     - medium
     - A spare stage between the root compare and the pointer select let a
       lookup compare with the old root and select from the new one after a
       split, which gave a wrong hop without a flag.
     - The root is read in r1 only, which registers all that later stages
       need of it, so a commit can fall on any edge.
     - ``test=commit``, a level-1 split commit with lookups above the
       new root key in every cycle around the commit, and the pipeline model
     - closed (``test=commit`` and both models pass)
   * - DR-8
     - high
     - The first IR figure of 1.3% used the sheet resistance of one 0.032 um
       wire. A resistive mesh of the grid as drawn gave 11.9% on VDD at the
       north-east corner.
     - Single-track M7 straps on up to 20% of the tracks with a strap under
       every feed point, wide M6 straps over the rails on up to 20% of the
       tracks, multi-cut V6, and cell power held near 20 mW.
     - IR estimate on the first placed layout with the workload's
       power, then the sign-off IR check of the first full build
     - open, a tool item: the sign-off IR check of run rl3 gives 3.77% on
       VDD at a clock buffer beside level-1 macro 1 and 4.43% on VSS at the
       east leaf macro (rl2: 6.31% and 5.81%; rl1: 5.50% and 6.30%), with the
       views' own power added to the stated macro power. With each macro at
       its stated power alone the calibrated estimate gives 2.53% and 2.66%
       in the workload and 1.74% and 2.49% in scan shift. Of five attempts
       (runs/ir_drop.rst) the macro clock gates and the grid of rl3 (feed
       offset, east M7 straps, tap straps every 5 um with bar pads, DR-19)
       landed. The fifth, eight trial floorplans for the power density at
       global route, found none below 3.6% on the worse rail in the
       workload, and the workload's power spread evenly over the core gives
       3.66% with even M7 straps. The best trial (3.90% on the worse rail,
       3.70% at the worst offset with the stated power against rl3's 4.10%)
       overflowed 397 global-route cells, so rl3 stays
   * - DR-9
     - high
     - With the level-1 pair in the south row the row was 274 um long in a
       271 um core, and the pair's 1,042 pins had to leave through leaf 0's
       15 um channel, which has about 870 vertical tracks.
     - The level-1 pair stands north of the leaf row, stacked at the east
       edge with its pins facing west (DR-18), so its pins no longer leave
       through a leaf channel. The leaf row alone is about 225 um.
     - global route of the first floorplan with no overflow and its
       congestion map in the run record, and the floorplan target check
     - open by its test: the facing pair over the keya group left 1,217 edges
       over the adjusted capacity on the release layout rl1; with the pair
       stacked at the east edge (DR-18) run rl2 has 215, and with the tap
       stacks' pads laid as bars (DR-19) run rl3 has 13, each over by one
       track and none without free tracks; the detailed route is clean
   * - DR-10
     - medium
     - The cell estimate summed to 54,000 rather than the stated figure, and a
       recount of the root gave more. KEYS moves the count by only 2 to 3%,
       and hold buffers at the macros were not counted.
     - Root keys have their own code, so only keys and the selected child are
       corrected in the root stages. KEYS is 5, the setting nearest the
       planned size, because 7 no longer fits the leaf word once entries carry
       lengths. The first synthesis gives the
       count by unit and sets the core size.
     - cell count by unit from the first synthesis, in its run record
     - closed: 104,582 cells at KEYS = 5 (first synthesis record); the routed
       layout has 128,082 instances with the tree, hold and repair buffers
   * - DR-11
     - medium
     - A via stack from every rail to every M7 strap blocked about a third of
       the M4 tracks and half of the M6 tracks over the rows, and its M6 pads
       alone could exceed the 20% share.
     - Rails join the grid under the M6 straps, with their vias inside the
       strap's footprint a few micrometres apart, and none in a macro pin
       channel.
     - the track-share script on the first grid, counting the M4
       and M6 tracks left for signals
     - closed: M6 19.3%, M7 19.0%, 98.7% of M4 and 81.1% of M6 tracks left;
       on the routed layout the grid holds 19.3% of M6 and 19.0% of M7 (run
       rt3, layout checks)
   * - DR-12
     - high
     - A route held at a span could end up covering the whole range of its
       leaf after that leaf split. A delete looks only at the highest entries
       inside the route, now the new level-1 child entry, so it missed the span
       and the deleted route kept forwarding.
     - Entries carry the route length, and the highest-entry rule holds at
       every commit edge. On a split the longest route that covers a new
       node's range is hoisted into the node's entry and its children inherit.
       Merges and shares follow the merge rule of the specification.
     - ``test=split_merge`` with deletes after splits and merges at
       both levels
     - closed (``test=nested``, ``test=split_merge`` pass)
   * - DR-13
     - high
     - Inserts needed the covering route's hop from the control plane, and
       entries that held only a hop could not tell nested routes with equal
       hops apart. The control plane had to give such routes distinct alias
       hops, or deletes left wrong results.
     - Inserts carry no covering hop. Entries carry the route length, routes
       are compared by length and position, and no condition on next hops
       remains.
     - ``test=nested`` with nested routes of equal hops in both
       insert orders, checked against a plain longest-prefix reference
     - closed (``test=nested`` passes)
   * - DR-14
     - high
     - A delete first made lo and hi1 endpoints, which could split nodes. On a
       table filled to the refusal limit a delete could need more nodes than
       the reserve, so the table could not always be emptied.
     - Endpoint redundancy compares routes by length and alignment, so the
       endpoints of an installed route are never removed and a delete never
       adds one. A delete with a missing endpoint completes with NOT_FOUND.
       The reserve of 6 level-1 nodes and 6 leaves covers the worst delete.
     - ``test=split_merge``, filling until FULL and then deleting every
       route
     - closed (``test=nested``, ``test=split_merge`` pass)
   * - DR-15
     - high
     - A corrected write-back could overwrite newer data. A root field
       corrected by a lookup and written into both copies could overwrite the
       updater's edits in the staging copy or a value just committed. A macro
       word written back after a delay could replace a node that an update had
       rewritten since.
     - Root corrections go only into the lookup copy, and are dropped when a
       commit or an injection wrote that copy since the field was read, so a
       commit on the same edge wins. Macro words are scrubbed by the updater,
       the only writer, as a read-modify-write between updates.
     - ``test=errors``, ``test=commit`` with a root correction on the
       commit edge, and the messages and pipeline models
     - closed (``test=errors``, ``test=commit`` and both models pass)
   * - DR-16
     - high
     - upd_ready was cleared asynchronously when a reset asserted, so it could
       fall at any point of the source's cycle. The source and the block could
       disagree on whether the word at that edge was taken, and the core could
       start its reset while the control side still took words.
     - Ready and acknowledge are flops in their own clock. The core's internal
       reset waits until the control side has closed the port and said so
       through a synchronizer. The minimum reset lengths include that closure.
     - ``test=reset_core``, ``test=reset_ctl`` and ``test=reset_both``
       at the minimum lengths, and the four-state reset simulation
     - closed (reset runs, the random-start runs and the four-state check of
       the RTL and the netlist pass)
   * - DR-17
     - medium
     - Reason from the sign-off report of run rt5, not from a review: the
       static IR drop misses 3% (7.50% on VDD at the east leaf macro, 8.33% on
       VSS at the queue macro). The macros' views charge 1.345 pJ at every
       clock edge, enabled or not, so 57.4 of the 68.9 mW of the workload run
       were the macros'. All nine leaf macros were clocked every cycle while a
       lookup reads one bank of three, and the queue's register file every
       cycle while it is read about once in 150.
     - The clocks of the level-1 pair, of each leaf bank and of both queue
       ports go through lpm_clock_gate, enabled by the macros' own enables and
       forced on by scan_en (specification, Macro clock gates). A bank gate
       enabled from c1 would miss its setup (rt5: +73.7 ps at ce_in, gates 120
       to 191 ps ahead of their sinks), so c1 registers the leaf pointer and a
       new stage a2 drives the leaf macros and their gates from flops. The leaf
       slot moves one cycle later and the lookup latency goes from 6 to 7
       cycles (limit 11). Estimated saving in the workload: about 16 mW on the
       leaves, 3 mW on the queue, up to 0.7 mW on the level-1 pair.
     - the twelve bench runs with the latency of 7, coverage and mutants, the
       equivalence check, the four-state and random-start simulations, the
       protocol models with stage a2, and the sign-off power and IR checks of a
       layout made from this RTL
     - closed by its tests: nine concrete cases (update slot beside a lookup
       in a2, a lookup across a commit, release against a read in a2, core and
       control reset during a gated access, queue write beside a fetch with
       the head word held, scan_en and test_mode, enable glitches) were run
       with the gate probe and the runs scan_idle and reset_raw, and all hold
       (doc/verification.rst). The specification's Delayed release section
       gave the fifth edge for the leaf read of a lookup accepted one cycle
       before a commit, where the RTL and the pipeline model give the fourth
       (C+4); the text is corrected and the release margin is unchanged. The
       run scan_update, scan_en raised during updates, fails through the older
       register gates, outside the interface, and is a listed failing run. A
       gate that opens too often costs only power, and only the probe sees it.
   * - DR-18
     - medium
     - Reason from the congestion record, not from a review: with the level-1
       pair facing each other across a channel over the keya group, the
       global route of rl1 left 1,217 edges over the adjusted capacity. The
       users of the level-1 data (node register, compare, the updater's write
       path) stood east of macro 1, so about 1,270 nets of read and write data
       crossed macro 1 on M6, the only east-west layer over a macro. Holding
       the correctors in the channel, stacking the pair at the west position,
       widening the channel and moving the pair east each raised the count.
     - Both level-1 macros stand in R0 at the core's north-east corner, one
       above the other, 2.16 um apart (specification, Floorplan). Every user
       of the level-1 data is west of the pin edge, and nothing but the result
       pins stands behind the pair.
     - global route with no more overflow than rl1, detailed route clean, the
       floorplan check and its mutation case, and the whole sign-off of the
       layout
     - open: run rl2 has 215 edges over the adjusted capacity (rl1: 1,217)
       and its whole sign-off is SIGNOFF OPEN with only the drop open. Six
       concrete cases were worked on the routed layout. The r2
       address, now about 200 um, keeps +149.8 ps of setup and +64.5 ps of
       hold at FF; the read data to the node register +87.5 ps; the updater's
       write data +59.7 ps and +25.5 ps of hold; the clock report passes and
       the level-1 clocks arrive about 3 ps after the register mean; scan and
       the update slot timing are unchanged. Four findings were corrected: the
       floorplan check wanted the macros exactly flush, which the site and
       track grids do not allow; the specification still put the result
       register at the east edge and the register block under all the
       register pins, 39 of which now lie over macro 1; and it kept the r2
       estimate at 580 ps and gave the pin-edge zones as one. One finding
       stands: the pair moves 9.4 mW east of the last VDD feed column, and the
       drop on VDD rose from 5.50% to 6.31% while VSS fell from 6.30% to
       5.81% (DR-8)
   * - DR-19
     - medium
     - Reason from the drop record, not from a review: with the feeds at
       (25 + 50i, 25 + 50j) um for VDD and (50i, 50j) um for VSS, VSS had 18
       points in the core and both nets had bands fed from one side, 39 um
       east of the last VDD column and 47 um north of the last VSS row, where
       the level-1 pair and bank b2 draw the most. The tap stacks' square
       pads covered two horizontal tracks at every rail, so the tap straps
       could not come closer within the M6 share, and they caused the global
       route's last 215 edges.
     - The block states its place on the chip's feed lattice, VDD at
       (12 + 50i, 14 + 50j) um, with every slice at the same offset
       (specification, Feed points). East of x = 150 um the M7 period holds
       three straps of each net, west of it one. Tap straps come every 5 um,
       and their stacks use single-track vias with bar pads (specification,
       Rails and straps).
     - grid share and reserved tracks by the own layout checks, the drop
       estimate, global and detailed route, and the whole sign-off of the
       layout
     - open: run rl3 passes every check but the drop, at 3.77% and 4.43%
       (DR-8), with M6 and M7 at 19.5%, 13 edges over the adjusted capacity
       and DRC clean with the bar pads. Setup at SS fell from +53.1 ps to
       +29.6 ps on a free-node manager path in the east. The offset was
       chosen on rl2's grid; a 12.5 um sweep on rl3's grid finds offsets
       about 0.2 points better on the worse rail (runs/ir_drop.rst, Run rl3).
       Broken afterwards by concrete cases on rl3's files, by a review with
       no part in the change. Holds: every feed lies on a crossing of its own
       M7 and M6 straps with a via; no strap lies on or beside a reserved
       track; every bar is a plain rectangle at or over the minimum area and
       encloses its cuts as the kit's vias do; every rail has stacks no more
       than 4.5 um from any point. Findings, written into the specification:
       (high) the same lattice offset for every slice and the chip's track
       grids together allow slice origins only 600 um apart in x and 150 um
       in y, 2.86 times the die's area a slice, so the chip must either make
       its feed lattice and track grids commensurate or accept other offsets
       and their drop (up to 7.14%), which no run has tried; (medium) 432 of
       the 2,252 macro M4 supply stripes under or beside an M6 strap get no
       stack; (medium) most bars fall between two tracks, not on one, and
       add end-of-line markers in classes that the sign-off's DRC accepts;
       (low) the tap spacing runs 4.0 to 8.1 um and a feed strap's move
       leaves M6 gaps up to 8.1 um
   * - DR-20
     - medium
     - Revision 2 clears the five counters and UNCORR_LOCATION on a register
       write (interface, Clearing counters). Cases taken cycle by cycle on the
       patched RTL: a clear meeting one event and two events at its edge, and
       a double error for UNCORR_LOCATION; a clear raised during each reset,
       in flight when it asserts and in the first cycle after it ends; a
       clear in each cycle of the crossing from clk_ctl, with the held
       address and write flag; a read and a clear back to back; a clear of a
       saturated counter with 0 to 3 events; writes to ID, STATUS,
       FREE_NODES and unmapped addresses. Every case held on the RTL. Found:
       (medium) the clock-domain unit harness left the counter's new restart
       input open; (medium) no test met UPDATES_DONE, UPDATES_REJECTED or
       QUEUE_PARITY_ERRORS exactly at the clear's edge, or UNCORRECTABLE with
       two events, and mutants of these survived the bench; (low) ignored
       writes were checked only with every counter at 0, so a clear decoded
       on four address bits survived; (low) no core reset met a clear in
       flight; (low, in revision 1's text) the core-reset row of Register
       access and resets said reg_ack rises only after initialisation, while
       an access served between the pin's fall and the internal reset is
       acknowledged during the reset and not performed again; (low) the text
       was silent on a clear meeting each reset and on two double errors in
       one cycle.
     - The RTL is unchanged. The interface table gains a row for a clear
       meeting each reset and the corrected core-reset row; the specification
       says the lookup's location is kept for two double errors in a cycle,
       and that a control reset keeps the counters apart from a write in
       flight. The tests below were added.
     - sign-off bench ``test=regs`` (tasks ``clears_meet_one_event``,
       ``clears_meet_scrub``, ``clears_in_stream``, ``clears_during_updates``,
       ``clears_and_resets`` with control, core and both resets 0 to 9
       clk_ctl cycles into a clear, ``ignored_writes`` with counters
       non-zero); unit bench ``tests/unit/clears`` (every register at, before
       and after the clear's edge, two events a cycle, saturated clears);
       clock-domain harness ``tests/unit/cdc`` (restart connected, saturated
       clears with 0 to 3 events)
     - closed for the bench and the clears unit bench, which pass on the
       patched copy and fail on revision 1's RTL and on copies with the
       QUEUE_PARITY_ERRORS clear removed, a completion dropped at the edge, a
       clear decoded on four address bits or a clear that loads one event for
       two. The clock-domain harness, which failed some seeds of its slow_core
       setting on both revisions for a cause of its own (Verification plan),
       passes 48 of 48 runs on both after its fix. A clear of
       QUEUE_PARITY_ERRORS with a count above 0 is tested only in the unit
       benches, since no port can cause a queue parity error.
