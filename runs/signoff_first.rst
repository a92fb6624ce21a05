Whole sign-off
==============

The sign-off command ran whole (``signoff run signoff/lpm_slice.toml``) on
the routed layouts of runs rt3 and rt5 (runs/clock_tree_and_route.rst), in
the func and shift modes at SS, TT and FF with extracted parasitics. The run
on rt3 took 100 minutes on four cores, the one on rt5 75 minutes on six;
mutants, the router's checker and the gate-level bench are most of it. A run
on rt4 was stopped after a few checks, when rt5 replaced it.

First attempt (so_full1, rt2)
-----------------------------

A run on the layout before rt3 was stopped by hand after its first checks,
because the flow started again underneath it. Two failures had shown by then,
and both were mended for rt3::

    FAIL  structure    4 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": upd_data[63]
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  crossings    8 of 9 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_updater.init_done (clk_core) to u_reset.u_sync_init_done.sync_stage1 (clk_ctl)

Bit 63 of the update word is ignored on input by the interface description,
so it is listed as an unread input with that reason. The two drivers were a
naming fault of the scan stitch: the constant that drove scan_out[0] in the
netlist still fed a register, and its net kept the port's name, so the
netlist written from the DEF drove scan_out[0] from both. The stitch now
renames such a net. The init_done synchronizer was missing from the
crossing list.

Commit e77d22c (so_full2, rt3)
------------------------------

SIGNOFF FAIL, 24 checks passed. The failures::

    ERROR routing      5 of 6 items passed
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.492 % (at most 3), 52.4 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
            error drop/VSS: power.sources: ['M7', 50.0, 199.26] lies on no wire of VSS
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row lpm_slice:mutants:all: remove the row
    ERROR record       0 of 1 items passed

The router's checker stops on a cut layer without a via, and the
seven-layer technology still held V9 (and Pad) above M7, so the routing
rules were not checked at all; V9 and Pad are now removed with M8 and M9.
rst_core_n had lost its port buffer to repair before placement ended; a
missing input buffer is now put back at the pin and every port buffer is
kept from repair. The VSS feed points in the committed list came from an
earlier, taller core; the list is regenerated from the floorplan. The
mutant row had been removed from the pending list after the run started
(26 of 30 are caught). The record check had no runs/signoff.csv yet; the
next run records one.

Everything else passed: setup +38.3 ps at SS in func mode and +180 ps in
shift mode, hold +8.3 ps at FF, clocks and port registers (port skew
14.9 ps), crossings, DRC (no marker beyond a stock block's), LVS, equivalence
of the final netlist, the bench (16 items), the gate-level bench (24), and
coverage (97.7% of lines, 97.2% of branches).

The VDD drop is the miss that stays. The worst point is the east leaf
macro, and the drop grows from about 5 mV at the west edge to 30 to 47 mV
east of x = 175 um, over and above the leaf row. The macros draw 57 of the
69 mW (their Liberty tables plus the stated 2.0 and 0.5 mW each), and over
the macros there are neither rails nor M6 straps: a leaf macro reaches the
grid only through the one or two single-track M7 tap straps of each net that
cross it, and from there along M7 to the first M6 strap north of the leaf
row, about 85 um away. The M6 and M7 shares are at 19.3% and 19.0% of their
20%, so the fix has to move copper rather than add it: M6 straps over the
leaf row within the same share, and stacks from every M7 strap over a macro
down to its M4 stripes. That change is not made here.

Commit 93b84b5 (so_final, rt5)
------------------------------

``signoff run signoff/lpm_slice.toml -j 6 --record`` on a clean clone of
commit 93b84b5, which wrote runs/signoff.csv::

    SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 3596 s
            fail drop/VDD: 7.4951 % (at most 3), 52.5 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
            fail drop/VSS: 8.3281 % (at most 3), 58.3 mV at u_queue.u_regfile.u_macro (225.742, 182.736)

The lock check reads the locked limits from outside the project, which a
clone elsewhere does not reach, so it was not applicable there; it passes in
the project's own checkout (run so_full2, and CI). Antenna has no rules on
this kit, and the run froze, rebuilt and faulted nothing.

=====================================  ================  ================
Figure                                 rt3 (so_full2)    rt5 (so_final)
=====================================  ================  ================
setup, func, SS / TT / FF              +38.3 / +239 /    +42.2 / +211 /
                                       +297 ps           +286 ps
setup, shift, SS                       +180 ps           +148 ps
hold, worst (FF)                       +8.3 ps           +9.5 ps
clock latency, skew (clk_core)         255 ps, 39.4 ps   280 ps, 48.6 ps
port skew                              14.9 ps           34.5 ps
clock slew at the pins (TT)            28.3 ps           29.1 ps
routing check                          error (V9)        pass, no marker
electrical                             rst_core_n        pass
                                       unbuffered
DRC, LVS                               pass              pass
power (TT, workload)                   68.8 mW           68.9 mW
macro power (Liberty and stated)       57.4 mW           57.4 mW
IR drop VDD, VSS                       7.49%, error      7.50%, 8.33%
placed cells, cell area                128,070,          130,664,
                                       17,359 um2        17,534 um2
=====================================  ================  ================

The clocks check passes rt5 with a port skew of 34.5 ps under its own bound,
while the project's clock report holds the 30 ps rule and fails the routed
rt5 at 31.2 ps (runs/clock_tree_and_route.rst). The VSS drop, now computed
with feed points from the current floorplan, is worst at the queue macro,
the only macro in the north-east, which the VSS feeds at (50i, 50j) reach
through the same single-track M7 tap straps as the leaf row. Both drops
stay in signoff/pending with these figures; they rest on the abstract SRAM
views and the stated macro power, so they are estimates.
