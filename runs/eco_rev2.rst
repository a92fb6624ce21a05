Revision 2 by ECO (run ec1)
===========================

Revision 2 clears the five counters and UNCORR_LOCATION on a register write
(interface, Clearing counters) and reads ID 0x4C504D02. It was made as a
functional ECO on run rl3's routed database as make rebuilds it (the route
stage's database before fill, whose hash the CI record gives), by ``make
rev2-final`` (specification, Revision 2). The ECO reran from a clean clone of
commit bdff060 to the same database bit for bit.

The patch's cone
----------------

The patched copy synthesizes to 105,004 cells, as revision 1, but with every
gate placed and named anew, so the cone is found by logic, not by names. The
equivalence check of the two synthesized netlists gives 199 changed inputs:
the D pins of the five counters (160) and of UNCORR_LOCATION (32), bits 0 and
1 of the read data held for clk_ctl (the ID), and the enables of the five
counter clock gates. No flop is added or removed.

=========================================  ======
Cone patch (``build/rev2/eco/cone.tsv``)   Count
=========================================  ======
changed inputs                             199
cells in the cones                         520
nets taken from the routed database        419
matches proved on every pattern            191
matches that differ on some pattern        54
matches left to sampling, not taken        99
start cells left without a reader          681
start nets whose pins change               1,006
new nets                                   520
=========================================  ======

The cones take a net of the database only where its logic is proved equal on
every pattern of its start points (up to 22). A first version that also took
nets matched on 32,768 sampled patterns failed the equivalence check on
UNCORR_LOCATION and two counters: the patched D of UNCORR_LOCATION[0] and an
existing net differ in 16 of the 2^20 patterns of their 20 start points,
which sampling missed. The proved cones converge in one round, and the start
netlist with them is equal to the patched netlist (the equivalence checker, strict, register
by register).

The ECO's goals were set from this table before the ECO first ran on the
database: cells added at most the cones' 520 and a tenth for repair (572),
cells removed at most the 681 start cells without a reader, nets rerouted at
most the 520 new nets and 1,006 start nets whose pins change (1,526).

The ECO on the database
-----------------------

=====================================  =============================================
Step (``build/rev2/eco/apply.log``)    Result
=====================================  =============================================
cells added                            520, none of them flops
start cells removed                    508 (the database has merged or buffered
                                       some of the 681)
placement                              legalized around locked start cells; 20 cells
                                       moved over 12 rows, the farthest 5.3 um
repair, new cells only                 197 resized, no buffer added; 61 endpoints
                                       miss setup at the placement estimate, all of
                                       them start paths that repair may not touch
                                       and that meet at sign-off
nets routed again                      993 (incremental global route, overflow of
                                       20 rerouted with its neighbours)
detailed route                         0 violations after 6 iterations, 26 s
                                       for the whole stage on 8 threads
routed netlist against the patched     equal, strict, scan_en held at 0
one
=====================================  =============================================

The worst paths through new cells, from the flow's own timing with
extracted parasitics and no derate (``eco/timing.tcl``):

===========================  ===========  ==========================================
Corner                       Slack (ps)   Endpoint
===========================  ===========  ==========================================
SS, setup                    +127.2       QUEUE_PARITY_ERRORS bit 14, from the queue
                                          macro's read data (parity check)
FF, hold                     +17.6        UNCORR_LOCATION bit 15
===========================  ===========  ==========================================

The path from the clk_ctl flops that hold the address to the counters is
bounded at 1.0 ns by the register port's crossing constraint and meets it with
+363.4 ps at SS.

Before and after
----------------

Whole sign-off of each revision (rl3's own run, runs/signoff_rl3.rst, and
ec1's from a clean clone, runs/signoff_ec1.rst):

==========================================  ====================  ====================
Figure                                      rl3 (revision 1)      ec1 (revision 2)
==========================================  ====================  ====================
setup, func, SS / TT / FF (ps)              +29.6 / +246.8 /      +29.0 / +236.6 /
                                            +309.4                +309.7
hold, func, SS / TT / FF (ps)               +33.0 / +18.8 / +9.3  +33.0 / +18.9 / +9.2
setup, shift, SS (ps)                       +156.8                +93.6
port skew (ps)                              10.6                  10.6
placed cells                                123,760               123,772
cell area (um2)                             17,065.8              17,065.6
wire length (m)                             1.250                 1.255
power, workload, TT (mW)                    47.6                  47.6
drop VDD / VSS                              3.7723% / 4.4286%     3.7724% / 4.4286%
DRC, LVS, router violations                 clean                 clean
frozen                                      n/a                   pass, 508 removed
                                                                  cells excepted
cells added / removed / nets rerouted       n/a                   520 / 508 / 1,516
equiv                                       pass                  4 points undecided
rtl                                         pass                  pass
==========================================  ====================  ====================

Shift mode lost 63 ps at SS on rst_core_n's 1.0 ns bound (the pin to
u_updater.l1_split_key[2] through the test-mode reset path): the cones read
the core reset, which adds loads to an existing reset net that repair may not
touch. The path still meets its bound by 93.6 ps.

The global route's congestion map of ec1's routed database shows 2 cells over
the adjusted capacity, against 21 for rl3's routed database by the same
method (``make rev2-pictures``; the flow's own global route of rl3 had 13).

What was not done
-----------------

The sign-off's equiv check against the resynthesized patched netlist leaves
four level-1 write-data inputs undecided (u_lookup.u_level1_ram0.u_macro
wd_in[0], [1], [2] and [4]); none differs. A larger patience and a patched
netlist synthesized to revision 1's operator choices left the same four. The
check passes in full against the start netlist with the cones, and the ECO
stage proves the routed netlist equal to the resynthesized one with every
point decided, so the item stays open as a tool item in signoff/pending.

The drop sweep over lattice offsets was not rerun on ec1, whose grid, feeds
and start placement are rl3's.
