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
netlist with them is equal to the patched netlist (eqcheck, strict, register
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
