Protocol models
===============

The updater changes the tree by copy-on-write. Every changed node is written into a free node, the new parents are written the same way, and the staging root is edited. The commit then loads the lookup root from the staging root at one edge. The nodes that the commit replaced go back to the free maps only after every lookup that compared with the old root has made its last read of the old tree. Two other writers share this machinery: the macro scrub, which the updater runs as a read and a write through two update slots, and the root correction, which r1 loads into the lookup copy of the root at the next edge.

This ordering is checked by two rumur models in ``model/``. ``make -C model`` builds and runs both and fails if either finds an error, cannot be built, or runs past five minutes. Each model runs on two threads.

Message model
-------------

``lpm_messages.m`` treats every unit as a state machine that exchanges messages through one-place channels. Timing is left free, so every order in which the messages can arrive is explored. A unit that receives a message its state does not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Unit
     - Sends
     - Receives
   * - Lookups (two in flight)
     - root correction, scrub request
     - none (root, level-1 and leaf reads are direct)
   * - Updater
     - read, write (to the slot), allocate, return unused (to the free-node manager), commit (to the root)
     - read return, write done, allocation, no node
   * - Update slot
     - read return, write done
     - read, write
   * - Root
     - release (to the free-node manager, with the commit)
     - commit, root correction
   * - Free-node manager
     - allocation, no node
     - allocate, return unused, release

The tree has two root children, each pointing at its own level-1 node, and each level-1 node points at one leaf. There are three level-1 nodes and three leaves, so one of each is free after reset. An update picks a root child, reads its level-1 node and leaf through the slot, allocates and writes a new leaf and a new level-1 node, edits the staging root and commits, or gives up before the commit. An update that finds no free node gives up and returns what it allocated. The release list waits for every lookup that was in flight when the commit took effect. A single error can appear at any time in one root child, one level-1 word or one leaf word. A lookup that reads it raises a root correction or a scrub request, and a request that meets a full register is dropped. The updater serves a pending scrub or starts an update in either order.

Pipeline model
--------------

``lpm_pipeline.m`` steps the design one clock edge at a time. The state holds the stage registers r1, r2, m1, c1 and a2 (each empty, a slot bubble or a lookup), the slot phase counter, both root copies, the level-1 leaf pointers, an error flag per word, the free maps, the release list with its delay counter, the scrub request register and the updater. The root carries one generation bit for its keys and one for each child, so that a read that mixes two versions is seen. At each edge a lookup may enter, r1 selects a root child, the level-1 macro is read for the lookup leaving r2 and the leaf macro for the lookup leaving a2, the stage after c1 that drives the leaf macros and their clock gates from flops. The updater writes a leaf only at an edge where a2 holds the bubble and a level-1 node only where r2 holds it. The commit, the root correction and the release counter act at the same edge. The only stall is the slot bubble, and there are no bypasses.

The release counter is loaded with the delay at the commit edge and counts down by one at every edge. The listed nodes become free at the edge where it reaches zero, and the updater sees them free from the following cycle. A second commit before that edge adds its nodes to the list and reloads the counter. The updater allocates the lowest free node, and a scrub whose node is free when its read slot comes is dropped.

Properties
----------

Both models check the properties below, except that message order is checked only in the message model. The pipeline model checks them after every edge and every upset.

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
   * - Ownership
     - A free node is not reachable from the lookup root and no lookup in flight still has to read it.
   * - Ownership
     - A node on the release list is not reachable from the lookup root, and a node is never free and on the release list at once.
   * - Ownership
     - An allocated node is in no tree, on no release list and in no lookup's path. A node is never released twice.
   * - Ownership
     - The updater never writes a node that is reachable from the lookup root or that a lookup in flight still has to read.
   * - Data
     - A lookup reads the level-1 node and leaf of the tree version that its root compare used.
   * - Data
     - r1 compares keys and selects a child of the same root version.
   * - Data
     - A scrub never writes content older than the node's current content.
   * - Order
     - Every message is one that the receiving state expects. A message is never sent into a full channel.
   * - Progress
     - No state is stuck. From every state the updater can get back to idle and (message model) every lookup can leave m2.

The progress properties are rumur liveness properties, which require a reachable state that satisfies them from every state. They do not assume fairness.

Results
-------

The figures below come from ``make -C model check`` and ``make -C model delay`` on this tree, with rumur 2025.02.02 and two threads. Logs are written to ``build/model``. The rows marked a2 are those of the present design, with stage a2 (leaf macros driven one stage after c1, for their clock gates) and the updater's order of service (specification, Scrub and injection). They come from ``model/run.sh check``, ``delay`` and ``bad`` with a time limit of 2,400 s (``MODEL_TIME_LIMIT``), since the pipeline run takes longer than the default 300 s on a shared machine. In the delay runs with a2, delays 0 to 3 fail at both periods and 4 and 8 pass, with 1,585,132 and 1,954,034 states at period 4 and 6,789,231 and 11,960,981 at period 8. The other rows are from before a2.

.. list-table::
   :header-rows: 1

   * - Run
     - Slot period
     - Release delay
     - Result
     - States
     - Time (s)
   * - messages
     - not timed
     - until the lookups leave
     - pass
     - 2,900,124
     - 38
   * - messages (a2)
     - not timed
     - until the lookups leave
     - pass
     - 2,900,124
     - 56
   * - pipeline (a2)
     - 8
     - 8
     - pass
     - 11,960,981
     - 312
   * - pipeline (a2)
     - 8
     - 4
     - pass
     - 6,789,231
     - 178
   * - pipeline (a2)
     - 8
     - 3
     - fail
     -
     - 0
   * - pipeline (a2)
     - 4
     - 4
     - pass
     - 1,585,132
     - 33
   * - pipeline (a2)
     - 4
     - 3
     - fail
     -
     - 0
   * - pipeline
     - 8
     - 8
     - pass
     - 4,559,707
     - 80
   * - pipeline
     - 8
     - 3
     - pass
     - 2,056,409
     - 36
   * - pipeline
     - 8
     - 0, 1, 2
     - fail
     -
     - 0
   * - pipeline
     - 4
     - 8
     - pass
     - 808,913
     - 10
   * - pipeline
     - 4
     - 3
     - pass
     - 540,015
     - 7
   * - pipeline
     - 4
     - 0, 1, 2
     - fail
     -
     - 0

Neither model found an error in the design as the specification describes it.

Release delay
-------------

The smallest safe delay is 4 edges with stage a2, at both slot periods (3 before it). A lookup that compares in r1 in the cycle before the commit edge C reads its level-1 node at edge C+1 and its leaf at edge C+4 (C+3 before a2). With a delay of 3 its leaf is free from edge C+3 while it still has to read it (``free leaf unreachable``, 24 steps at period 8), as a delay of 2 was before a2 (counterexample below). The result does not depend on the slot period, because the last read of an old lookup is fixed by the pipeline alone. The period only changes how soon the updater can write a freed node. The model runs at the design's period of 8.

The design uses 8. Every spare stage added before the leaf read moves the last read one edge later and adds one edge to the minimum, as a2 did. The lookup latency may grow from 7 to 11 cycles, so at most four more spare stages can be added and the minimum can reach 4 + 4 = 8. The delay of 8 is therefore safe for every allowed placement of spare stages. A spare stage after the leaf read changes nothing.

Faults
------

``make -C model bad`` runs each model once per fault below. Each run must end in a counterexample, so the target is expected to fail. It prints ``bad: all 10 faults caught (expected failure)`` and exits with status 1, or exits with status 2 if a fault went unnoticed or a run could not be made. Step counts are rules fired in the trace of the run of ``model/run.sh bad`` on this tree, which is short but not always the shortest because two threads search at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Counterexample
   * - messages_fault1
     - The updater sends the release list to the free-node manager itself, beside the commit.
     - The release arrives before the commit. The release list then holds nodes that the lookup root still reaches ("released node not reachable from the lookup root", 17 steps).
   * - messages_fault2
     - The release list is applied without waiting for the lookups in flight.
     - Two lookups enter on the old root, an update of child 0 commits and its old level-1 node is freed while a lookup still has to read it ("free level-1 node unreachable", 18 steps).
   * - messages_fault3
     - The scrub writes back the word that the lookup saw instead of reading the node again.
     - A lookup on the old tree sees an upset leaf and raises a scrub. The update commits, the old leaf is freed and reused by a second update, and the scrub then writes the first tree's leaf over it ("scrub wrote content older than the node's current content", 41 steps).
   * - messages_fault4
     - A root correction is kept when the commit comes first.
     - r1 sees an upset in child 0, the update of child 0 commits, and the correction then puts the old level-1 pointer back into the lookup root (19 steps).
   * - messages_fault5
     - A root correction is written into both root copies.
     - The update has already pointed staging child 0 at its new level-1 node. The correction writes the old pointer into the staging copy too, and the commit installs it (19 steps).
   * - pipeline_fault1
     - The commit copies the keys at one edge and the children at the next.
     - A lookup accepted at the commit edge compares with the new keys and selects from the old children ("r1 compared keys and selected a child of different root versions", 22 steps).
   * - pipeline_fault2
     - A spare stage sits between the root compare and the child select.
     - A lookup compares in the cycle before the commit and selects in the cycle after it ("lookup compared with one root and selected from another", 22 steps).
   * - pipeline_fault3
     - The root correction is loaded after the commit at the same edge.
     - The corrected old pointer overwrites the committed child and the old level-1 node goes onto the release list while still reachable (46 steps).
   * - pipeline_fault4
     - The root correction is written into both root copies.
     - As messages_fault5, cycle by cycle (21 steps).
   * - pipeline_delay0
     - Release delay 0.
     - The old level-1 node is free at the commit edge while the lookup that compared in the cycle before still has to read it (21 steps).

In ``make -C model delay`` the delays 1 and 2 fail in the same way on the leaf. With a delay of 2, a lookup compares in r1 on child 1 in the cycle before the commit, the commit replaces child 1, and the old leaf is freed at edge C+2 while that lookup is in m1 and reads the leaf at C+3. With a2 the delay of 3 fails the same way one edge later: the old leaf is freed at edge C+3 while the lookup is in c1 and reads the leaf at C+4 from a2.

Rules for the design
--------------------

The models pass with these rules, and the faults above show what breaks without them.

* The commit loads every field of the lookup root from the staging root at one edge. r1 compares the keys and selects the child pointer and hop from the same register state in one cycle.
* The free-node manager starts the release delay from the commit pulse itself, never from a separate updater request.
* Replaced nodes become free exactly 8 edges after the commit. A second commit before then adds its nodes to the list and reloads the counter.
* An update that gives up before its commit returns the nodes it allocated at once. They were never reachable.
* The updater loads the staging root for the next update only after its commit has taken effect.
* A root correction goes into the lookup copy only and is dropped when a commit falls on the same edge. The staging copy is never corrected by a lookup. An upset copied into the staging copy by the load at update start comes back with the commit and is corrected again, so it is counted again.
* A scrub always reads the node through a slot and writes the corrected word in a following slot, with no update write to the node in between. It may run before or after an update that was queued while its request was pending.
* A scrub request for a node that is free when the scrub starts is dropped, to save two slots. A node on the release list is scrubbed normally, because lookups on the old tree may still read it. The message model shows that scrubbing a free node would also be safe.

Limits of the models
--------------------

The models leave out the following, and the properties are shown only for what remains.

* Keys, hop entries and the route rules are not modelled. A tree version is the set of node pointers, and a node's content is known only through its leaf pointer and through the writes made to it.
* Each level-1 node has one leaf, and an update rewrites exactly one level-1 node and one leaf. Splits, merges and root-only updates are not modelled, except that the pipeline model's root generation bits stand for a change of the root keys.
* Double errors, error injection through the register port, the update queue and the register block are not modelled. An update that gives up stands for every abandoned update.
* There is at most one single error at a time. Errors are placed only in words that are in use.
* The pipeline model always has a slot pending, so a bubble enters every slot period. Its updater does not read through slots. An update always waits in it, so after a scrub the updater starts an update before it serves the next scrub. Stages m2 and c2 are not kept, because a lookup makes no further read after the leaf read.
* The release delay was searched at slot periods 4 and 8 for the delays 0, 1, 2, 3 and 8 only before a2, and for 0, 1, 2, 3, 4 and 8 with a2 (``make -C model delay``, which now expects the minimum at 4, passes: 0 to 3 fail, 4 and 8 pass at both periods). Delays 5 to 7 were not run.
* Stage a2 is modelled; no further spare stage is. The argument that 8 covers them is the derivation above, not a model run.
