=====================
lpm_slice interface
=====================

``lpm_slice`` takes lookups and returns results on clk_core, and takes route
updates and register accesses on clk_ctl. Every input is registered at the
block edge and every output comes from a flop, so no output depends
combinationally on an input. The function behind the ports, the reset
lengths and the error rules are given in the specification
(``doc/specification.rst``).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 10 6 55

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     -
     - west
     - lookup and update clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - clk_ctl
     - in
     - 1
     -
     - north
     - control clock, 250 MHz, asynchronous to clk_core
   * - rst_ctl_n
     - in
     - 1
     - async
     - north
     - control reset, active low
   * - lkp_valid
     - in
     - 1
     - clk_core
     - west
     - lookup offered
   * - lkp_key
     - in
     - 32
     - clk_core
     - west
     - IPv4 address to look up
   * - lkp_tag
     - in
     - 16
     - clk_core
     - west
     - returned unchanged with the result
   * - lkp_ready
     - out
     - 1
     - clk_core
     - west
     - the block takes a lookup at this edge if lkp_valid is 1
   * - res_valid
     - out
     - 1
     - clk_core
     - east
     - one cycle per accepted lookup
   * - res_tag
     - out
     - 16
     - clk_core
     - east
     - lkp_tag of the lookup
   * - res_next_hop
     - out
     - 12
     - clk_core
     - east
     - next hop of the longest matching route, 0 on a miss
   * - res_hit
     - out
     - 1
     - clk_core
     - east
     - 1 when a route matched
   * - res_corrected
     - out
     - 1
     - clk_core
     - east
     - a single error was corrected on the lookup's path
   * - res_uncorrectable
     - out
     - 1
     - clk_core
     - east
     - a double error was found on the path, the result is a forced miss
   * - upd_valid
     - in
     - 1
     - clk_ctl
     - north
     - update word offered
   * - upd_data
     - in
     - 64
     - clk_ctl
     - north
     - update word (see Update word)
   * - upd_ready
     - out
     - 1
     - clk_ctl
     - north
     - the block takes the word at this edge if upd_valid is 1
   * - reg_req
     - in
     - 1
     - clk_ctl
     - north
     - register request level
   * - reg_write
     - in
     - 1
     - clk_ctl
     - north
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - clk_ctl
     - north
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_ctl
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - clk_ctl
     - north
     - register acknowledge level
   * - reg_rdata
     - out
     - 32
     - clk_ctl
     - north
     - read data, valid while reg_ack is 1 after a read
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, forces the clock gates on
   * - test_mode
     - in
     - 1
     -
     - south
     - selects the raw reset pins in place of the synchronized resets
   * - scan_in
     - in
     - 8
     -
     - south
     - chain inputs, chains 0 to 6 on clk_core, chain 7 on clk_ctl
   * - scan_out
     - out
     - 8
     -
     - south
     - chain outputs

In functional operation scan_en and test_mode are 0.


Lookups and results
===================

A lookup is taken at a clk_core edge at which lkp_valid and lkp_ready are both
1. While lkp_ready is 0 the source may hold, change or withdraw its lookup.
lkp_ready does not depend on lkp_valid. It is 0 during a core reset and the
initialisation after it. Afterwards it is 1, except that while an update, a
scrub or an injection is pending it is 0 in one cycle of every 8, on a fixed
phase. At least 7 lookups are therefore taken in any 8 consecutive cycles with
lkp_valid held at 1 outside a reset, and 8 when nothing is pending.

A lookup taken at edge n drives its result on res_* from edge n + 7 until edge
n + 8, so the receiver registers it at edge n + 8. (Before the macros' clocks
were gated and stage a2 was added, these were n + 6 and n + 7.) res_valid is 1 for exactly
that cycle. Results leave in the order the lookups were taken, one for each
lookup, and cannot be held back. While res_valid is 0 the other res_* outputs
are not specified.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 15 15

   * - Case
     - res_hit
     - res_next_hop
     - res_corrected
     - res_uncorrectable
   * - a route contains the key
     - 1
     - N of the longest route containing the key
     - 1 if a single error was corrected on the path
     - 0
   * - no route contains the key
     - 0
     - 0
     - as above
     - 0
   * - double error on the path
     - 0
     - 0
     - as above
     - 1
   * - key outside SLICE_BASE to SLICE_LAST
     - 0
     - 0
     - not specified
     - not specified

The path of a lookup, the write-back of corrected words and the counting rules
are given in the specification's Error handling section.


Update link
===========

An update word is taken at a clk_ctl edge at which upd_valid and upd_ready are
both 1. Words are executed one at a time in the order they were taken. The
queue holds up to 64 words. upd_ready is 0 when the write side counts the
queue full, and it may fall with room left, because the write side sees the
read pointer through a synchronizer. It rises again a few clk_ctl cycles after
the core takes a word. While upd_ready is 0 the source may hold, change or
withdraw its word. The outcome of each word is seen only in the registers.

Update word
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 15 25 50

   * - Bits
     - Field
     - Insert
     - Delete
   * - 63
     - (parity)
     - ignored on input
     - ignored on input
   * - 62
     - op
     - 0
     - 1
   * - 61:30
     - prefix
     - P
     - P
   * - 29:24
     - length
     - L
     - L
   * - 23:12
     - hop
     - N
     - next hop C of the covering route
   * - 11:6
     - cover_len
     - ignored
     - length Lc of the covering route
   * - 5
     - cover_valid
     - ignored
     - 1 when a covering route exists
   * - 4:0
     - reserved
     - ignored
     - ignored

The covering route of a delete is the longest installed route that strictly
contains the deleted route. With cover_valid = 0, hop and cover_len are
ignored. Host bits of the prefix are cleared, which is not an error. The block
replaces bit 63 with an even parity bit over the word when it writes the
queue, and checks it when it reads the word.

Update status
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - committed
   * - 1
     - FULL
     - insert refused by the reserve rule, nothing changed
   * - 2
     - NOT_FOUND
     - delete of a route that is not installed, or of an installed route that
       has no holder because longer routes hide it everywhere
   * - 3
     - OUTSIDE
     - the route shares no address with the slice, ignored
   * - 4
     - BAD_LENGTH
     - length above 32, or a delete with cover_valid = 1 and cover_len >= length
   * - 5
     - UNCORRECTABLE
     - a double error on an updater read, the update is abandoned
   * - 6
     - PARITY
     - the queue word failed its parity check and was dropped

A delete of an installed route that is the longest match for no address of the
slice completes with OK or NOT_FOUND, depending on where node boundaries fall.
Every other update's status follows from the installed routes and the slice
range alone.


Register port
=============

Handshake
---------

The register port uses a four-phase level handshake on clk_ctl.

1. The master raises reg_req with reg_write, reg_addr and reg_wdata stable, and
   holds them until it sees reg_ack at 1.
2. The block performs the access in clk_core and raises reg_ack. For a read,
   reg_rdata is valid from the edge at which reg_ack rises until reg_ack falls.
3. The master drops reg_req.
4. The block drops reg_ack.

A new access starts only when reg_ack reads 0. While the port is open, reg_ack
rises at most 8 clk_ctl cycles after reg_req rises, and falls at most 8
clk_ctl cycles after reg_req falls. Reads have no side effects. A write to a
WC register clears it (see Clearing counters), and writes to the other
read-only registers (ID, STATUS and FREE_NODES) are ignored. Unmapped addresses
read 0 and ignore writes. The port serves accesses only when neither reset is
in progress and the core's initialisation has ended.

Register map
------------

Addresses are word addresses. Reset values are set by the core reset. A
control reset changes no register. RO registers ignore writes, RW registers
read back what was written, WO registers read 0, and WC registers are read-only
except that a write of any value clears them. Bits that the table does not name
read 0.

.. list-table::
   :header-rows: 1
   :widths: 7 22 7 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C504D02
     - constant
   * - 0x01
     - SLICE_BASE
     - RW
     - 0x00000000
     - first address of the slice
   * - 0x02
     - SLICE_LAST
     - RW
     - 0xFFFFFFFF
     - last address of the slice, included
   * - 0x03
     - STATUS
     - RO
     - 0x00000001
     - [0] initialisation done, [1] updater busy with a queue word, [2] queue
       not empty, [3] injection pending, [7:4] status of the last completed
       update (0 before the first), [15:8] root key count
   * - 0x04
     - UPDATES_DONE
     - WC
     - 0
     - updates completed with status OK, saturating
   * - 0x05
     - UPDATES_REJECTED
     - WC
     - 0
     - updates completed with any other status, saturating
   * - 0x06
     - CORRECTED
     - WC
     - 0
     - single errors corrected by lookups and updater reads, saturating
   * - 0x07
     - UNCORRECTABLE
     - WC
     - 0
     - double errors found by lookups and updater reads, saturating
   * - 0x08
     - UNCORR_LOCATION
     - WC
     - 0
     - latest double error: [1:0] level (0 root, 1 level-1, 2 leaf), [3:2] leaf
       bank, [15:8] leaf row, level-1 node or root field (keys 0 to 62, count
       63, child i as 64 + i), [31] valid
   * - 0x09
     - FREE_NODES
     - RO
     - 0x02FF003F
     - [6:0] free level-1 nodes, [25:16] free leaves, nodes awaiting release
       not included
   * - 0x0A
     - QUEUE_PARITY_ERRORS
     - WC
     - 0
     - queue words dropped for parity, saturating
   * - 0x10
     - INJECT_TARGET
     - RW
     - 0
     - [1:0] level (0 root key or count, 1 root child, 2 level-1 node, 3 leaf),
       [3:2] macro (level-1 0 or 1, leaf 0 key A, 1 key B, 2 span), [5:4] leaf
       bank, [15:8] leaf row, level-1 node, root key (0 to 62, 63 for the count)
       or root child (0 to 63)
   * - 0x11
     - INJECT_BITS
     - RW
     - 0
     - [8:0] first codeword bit to flip, [24:16] second bit, [31] flip the
       second bit as well
   * - 0x12
     - INJECT_GO
     - WO
     -
     - a write of any value starts the injection, reads 0

The reset values of STATUS and FREE_NODES are those seen after the
initialisation, which is the first moment the port serves an access. Because
the port opens only after initialisation, STATUS[0] reads 1.

This is revision 2 of the register map, identified by ID 0x4C504D02. Revision 1
(ID 0x4C504D01) has no clears. Its five counters and UNCORR_LOCATION are RO and
return to 0 only with a core reset.

SLICE_BASE and SLICE_LAST are written after a core reset and before the first
update word is sent, and software waits for reg_ack before it sends that word.
With SLICE_BASE above SLICE_LAST every key misses and every route is OUTSIDE.

Clearing counters
-----------------

A write of any value to UPDATES_DONE, UPDATES_REJECTED, CORRECTED,
UNCORRECTABLE or QUEUE_PARITY_ERRORS sets that counter to 0, and a write to
UNCORR_LOCATION sets it to 0 with its valid bit [31]. The data written is not
used. The clear takes effect at one clk_core edge between the rise of reg_req
and the rise of reg_ack, the edge at which a read started at the same clk_ctl
edge would return its value. No other register is affected. A saturated counter
that is cleared counts again from 0.

Events at the edge of the clear are not lost.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event counted at the edge of the clear
     - Value after the clear
   * - none
     - 0
   * - one event of the counter
     - 1
   * - two events of CORRECTED or UNCORRECTABLE in one cycle
     - 2
   * - a double error, for UNCORR_LOCATION
     - the location of that error, with [31] at 1

Events at later edges add to the counter as usual, and those at earlier edges
are discarded. A read that starts after reg_ack of the clear has risen returns
the events counted from the edge of the clear onwards.

Injection
---------

A write to INJECT_GO sets STATUS[3], and STATUS[3] clears when the bits have
been flipped, or when the read of a macro word found a double error and the
injection was dropped. A macro injection writes the whole node back corrected,
with the chosen bits flipped in the target word, so the word then holds exactly
the injected error. A root injection flips the bits of the stored codeword. Bit
numbers count from bit 0 of the codeword as the macro or root copy stores it.
The following are not supported and their outcome is not specified: a target
that does not exist (bank 3, a macro index above the node's macros, a level-1
node above 63), a bit number at or above the codeword width, equal first and
second bits with [31] set, and a write to INJECT_TARGET or INJECT_BITS while
STATUS[3] is 1. A write to INJECT_GO while STATUS[3] is 1 is ignored.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a lookup and an update slot on one macro
     - They cannot meet. The slot takes a cycle in which lkp_ready was 0, so no
       lookup entered in it. A lookup offered in that cycle is taken at a later
       edge.
   * - lookups and a commit
     - A lookup taken at or after the commit edge uses the new tree, one taken
       before uses the old tree, each in full. The commit edge is not visible
       at the ports. Each result equals the old or the new table's answer, and
       once a result shows the new table every later one does. An update is
       committed before UPDATES_DONE counts it, so a lookup taken after reg_ack
       of a read that shows the count uses the new tree.
   * - an update word and a full queue
     - upd_ready is 0 and the word is not taken. It is taken at a later edge at
       which upd_ready is 1. No word is lost, repeated or reordered.
   * - two update words
     - executed one at a time, in the order taken
   * - a write to SLICE_BASE or SLICE_LAST with routes installed
     - Not supported. Lookups use the new range from a clk_core edge between
       the rise of reg_req and the rise of reg_ack. Stored endpoints are not
       moved, and updates convert against the new range. Software must reset
       the core first.
   * - a register access and lookups or updates
     - The order is free. A counter or STATUS read returns its value at one
       clk_core edge between the rise of reg_req and the rise of reg_ack.
   * - a clear and an event of the same register on one edge
     - The event is counted after the clear, and a double error recorded on
       that edge is kept in UNCORR_LOCATION (see Clearing counters).
   * - an injection while an update runs
     - The injection is applied after the running update completes and before
       the next queue word is taken.
   * - an injection and a pending scrub
     - The scrub is served first, unless the updater's last service was a
       scrub.
   * - an update word and scrub requests
     - The word is taken within a bound in update slots, whatever requests
       arrive (specification, Scrub and injection).
   * - a commit and a root correction on one edge
     - The commit is applied and the correction is dropped. A later lookup
       corrects the field again and counts it again.
   * - a root injection and a root correction
     - The injection is applied to the stored codeword and the correction is
       dropped.
   * - two single errors in one codeword
     - a double error, handled as in the specification's Double errors section
   * - a scrub or injection of a macro word and lookups reading it
     - Lookups between the slot read and the slot write read the earlier
       content, corrected. Lookups after the write read the new content.


Resets at the ports
===================

The minimum low time of each reset pin and the time until the ports reopen are
given in the specification's Resets section. A shorter reset is not supported.
The times below count clock edges after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Port
     - Core reset alone
     - Control reset alone
     - Both resets
   * - lookup
     - lkp_ready is 0 at most 4 clk_core edges after rst_core_n falls, and
       rises when initialisation ends
     - unaffected
     - as for the core reset
   * - result
     - A lookup taken before lkp_ready fell returns its result or is dropped,
       never a wrong one. res_valid is 0 from the internal reset until the
       first new result.
     - unaffected
     - as for the core reset
   * - update link
     - upd_ready is 0 at most 4 clk_ctl edges after rst_core_n falls. The
       running update is abandoned. Every word taken before upd_ready fell is
       discarded with the table, even if it was executed first.
     - upd_ready is 0 at most 4 clk_ctl edges after rst_ctl_n falls. An update
       already taken from the queue completes. Each word taken before
       upd_ready fell is executed once or dropped, never repeated.
     - as for the core reset, and the queue is flushed after initialisation
   * - register port
     - see Register access and resets
     - see Register access and resets
     - see Register access and resets
   * - tree, registers, counters
     - tree emptied, registers and counters at their reset values
     - unchanged
     - as for the core reset

Register access and resets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State when the reset asserts
     - Core reset
     - Control reset
   * - reg_req at 1, reg_ack not yet risen
     - The access is performed before the internal reset, or after
       initialisation on the reset values, or at both times. When it is
       performed before the internal reset, reg_ack can rise while the core
       is still in reset, a read returns the value from before the reset, and
       the reset clears a write's effect. Otherwise reg_ack rises after
       initialisation.
     - The access is performed once or not at all, with the address and data
       the master gave. reg_ack stays 0.
   * - a clear (a write to a WC register) in flight
     - The register reads 0 after the reset, and counts only events from the
       end of initialisation on, whether the clear was performed before the
       internal reset, after initialisation, or at both times.
     - The clear is performed once, at an edge before the port reopens, or
       not at all. If the master keeps reg_req at 1 through the reset, it is
       performed again after it, and events counted between the two clears
       are discarded.
   * - reg_ack at 1
     - The access was performed. reg_ack falls after reg_req falls, also while
       the core is in reset. The reset then clears the access's effect.
     - The access was performed. reg_ack is 0 at most 4 clk_ctl edges after
       rst_ctl_n falls.
   * - reg_req at 0, reg_ack at 1
     - reg_ack falls
     - reg_ack is 0 at most 4 clk_ctl edges after rst_ctl_n falls
   * - reg_req raised during the reset or initialisation
     - waits, and is performed after initialisation
     - not served during the reset. A reg_req still at 1 when the port opens
       starts a new access.

A master reset with rst_ctl_n holds reg_req at 0 while it is low. A master that
keeps reg_req at 1 through a control reset gets its access performed again
after it.

A clear is a register write and follows the table. It is never performed
while the internal core reset is asserted or during the initialisation after
it, so a clear that waits for the port is performed after initialisation, and events counted between the end
of the initialisation and the clear are discarded.

An update word taken in the clk_ctl cycle in which a reset asserts is treated
as any word taken before upd_ready fell (see the table above).

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - After a core reset (alone or with a control reset)
     - After a control reset alone
   * - lookup
     - taken at the first edge with lkp_ready at 1, misses on the empty table
     - no change, lookups continue through the reset
   * - update link
     - taken at the first edge with upd_ready at 1, applied to the empty table
       with the slice range as then written
     - taken at the first edge with upd_ready at 1, applied to the unchanged
       tree after every word taken before the reset has been executed or dropped
   * - register port
     - served after initialisation, reads the reset values
     - served once the port opens, reads the unchanged registers
