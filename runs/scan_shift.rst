Scan shift through the placed chains
====================================

The shift check takes the placed design of layout run base after repair
(``3_place.odb``), traces the eight chains in the database, writes the gate
netlist and shifts a pseudo-random pattern through every chain in the
simulator. It is run by ``tools/scan/scan_shift.sh``, and the bad inputs in
``tests/cases/scan_*.tcl`` by ``tools/scan/scan_shift_cases.sh``.

Method
------

The trace starts at each scan_in port and follows the SI pins from flop to
flop, through buffers and inverters, until it reaches a scan_out port. It
counts the flops and the inversions, and reports a chain that breaks, forks,
loops or ends on another chain's port. Every scan flop must lie on exactly one
chain.

The simulation runs the written netlist in four states with the platform's
cell models (RVT, copied under the LVT and SLVT names at run time) and the
project's SRAM models, without timing. Every flop starts at X. The inputs are
held as follows.

===========================  =====================================
Input                        Value
===========================  =====================================
scan_en, test_mode           1
rst_core_n, rst_ctl_n        1
scan_in[6:0]                 pattern, on clk_core
scan_in[7]                   pattern, on clk_ctl
clk_core, clk_ctl            10 ns period, one clock at a time
other inputs                 0
===========================  =====================================

Chains 0 to 6 are shifted first with clk_ctl at rest, then chain 7 with
clk_core at rest, so a flop on the other clock stops its chain. Each chain
gets its longest stitched or traced length plus 128 cycles of a 32-bit
xorshift pattern. The flush length is the smallest delay at which scan_out
repeats scan_in, with or without inversion, over the last 64 cycles and then
over every cycle from the delay on. The check fails when any of these holds:

* the trace reports a fault, or a scan flop is on no chain;
* a chain does not flush in its window, or scan_out is X after the flush;
* the flush length differs from the traced length, or the flush polarity
  from the parity of the traced inversions;
* the traced length or last flop differs from the stitch's own report in the
  placement log (``chain N: K flops on CLOCK, ends on NAME``);
* a tool, file or log line is missing, or the simulation exits non-zero.

Result on run base
------------------

The whole check took 4 s on two threads (0.8 s for the trace and netlist,
3 s to compile and run the simulation). The same table came out of
``3_3_place_gp.odb``, the design straight after the stitch.

======  ========  ========  ======  =======  ==========  ======  ======
Chain   Clock     Stitched  Traced  Flushed  Inversions  Parity  Result
======  ========  ========  ======  =======  ==========  ======  ======
0       clk_core  2312      2312    2312     2312        0       pass
1       clk_core  2312      2312    2312     2312        0       pass
2       clk_core  2312      2312    2312     2312        0       pass
3       clk_core  2312      2312    2312     2312        0       pass
4       clk_core  2312      2312    2312     2312        0       pass
5       clk_core  2312      2312    2312     2312        0       pass
6       clk_core  2313      2313    2313     2313        1       pass
7       clk_ctl   223       223     223      223         1       pass
======  ========  ========  ======  =======  ==========  ======  ======

All 16,408 scan flops are on a chain. Every inversion is a flop's QN, so a
chain of odd length returns the pattern inverted. In every chain scan_out
left X in exactly the cycle of the flush length, which agrees with a start
from X.

Bad inputs
----------

Each case edits the database in the trace session before the netlist is
written. All three failed with exit 1.

``scan_misorder`` swaps the SI pins of flop 700 of chain 1 and flop 1600 of
chain 3::

    case: SI of u_lookup.u_root.lookup_child_q\[1514\]$_DFFE_PP_ and u_lookup.u_root.lookup_key_q\[250\]$_DFFE_PP_ swapped
    1  clk_core  2312  1412  -  1412  -  FAIL: trace ends on scan_out[3]; does not flush within 3340 cycles; trace and stitch lengths differ; ends on u_lookup.u_root.lookup_key_q[698]$_DFFE_PP_, stitched to end on u_lookup.u_root.staging_child_q[797]$_DFFE_PP_
    3  clk_core  2312  3212  -  3212  -  FAIL: trace ends on scan_out[1]; does not flush within 3340 cycles; trace and stitch lengths differ; ends on u_lookup.u_root.staging_child_q[797]$_DFFE_PP_, stitched to end on u_lookup.u_root.lookup_key_q[698]$_DFFE_PP_
    SCAN SHIFT FAIL: chain 1, chain 3

``scan_cut`` leaves the SI pin of flop 1000 of chain 4 open::

    case: SI of u_updater.inject_bits_r\[6\]$_DFFE_PP_ left open
    4  clk_core  2312  999  -  999  -  FAIL: trace broken after u_updater.inject_bits_r\[5\]$_DFFE_PP_; does not flush within 2441 cycles; trace and stitch lengths differ; ends on u_updater.inject_bits_r[5]$_DFFE_PP_, stitched to end on u_lookup.c1_bank_q[1]$_DFF_P_
    SCAN SHIFT FAIL: trace: 1313 flops on no chain of 16408, chain 4

``scan_wrong_clock`` moves the clock pin of flop 100 of chain 7 to clk_core.
The trace finds the chain whole, and only the flush fails::

    case: u_queue.u_sync_read_pointer.sync_stage1\[3\]$_DFF_P_ clocked by clk_core
    7  clk_ctl  223  223  -  223  -  FAIL: does not flush within 351 cycles
    SCAN SHIFT FAIL: chain 7

A missing stitch log, a log without the stitch lines and a missing simulator
each failed the check as well.

Not checked
-----------

* The order inside a chain is compared with the stitch only at its length
  and last flop. Two flops that trade places whole (SI and QN together) in the
  same chain, or at the same position in two chains of equal length, pass.
* The simulation has no timing, so hold and setup on the shift paths are left
  to the timing checks. Capture, the change of scan_en and test_mode = 0 are
  not simulated.
* Only the placed design was run. The design after the clock tree and the
  routed netlist were not, because run base has not reached them.
* Verilator was not run on this netlist. Its timing for 100,000 cells is not
  known here.
* The LVT and SLVT cells are simulated with the RVT models, which have the
  same functions.
* The trace recognises buffers and inverters by their cell names (BUF, HB,
  INV, CKINV). Any other cell on a scan path is reported as a break.
* The check needs the placement stage's results and log in the build folder,
  so it is not part of the CI run, which starts without them.
