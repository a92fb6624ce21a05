Whole sign-off of both revisions, commit 0be7968
================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone
of commit 0be7968 beside the project, with an empty HOME and no other
sign-off or CI run on the machine. It rebuilt revision 1's layout (run rl3r)
and made revision 2 from it by the ECO (run ec1r), ran the project's own
checks on each, and the sign-off command on each configuration, one after the
other. It took 2 hours 40 minutes in all (15:39 to 18:20 of the machine's clock). The commit carries the bench cases for the
surviving mutants (runs/mutant_survivors.rst); the RTL, constraints, flow and
ECO are those of rl3 and ec1.

Both layouts came out bit for bit as before: rl3's routed database
(5_2_route.odb) hashes to 9244fb10 and the ECO's routed database to 9ee9db89,
as in the runs of commits d6a74a2 and b775852. The verdicts are those of rl3
and ec1::

    SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 26 passed; open: equiv, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone, which has no copy of the locked limits
beside it. signoff lock passes in the project's checkout at this commit.

Revision 1 (rl3r)
-----------------

Every check but ir passes. The drop is rl3's to the fourth figure, and stays
the listed tool item::

    OPEN  ir           0 of 2 items passed, 3186 s
            fail drop/VDD: 3.7723 % (at most 3), 26.4 mV at clkbuf_leaf_1__016339_ (278.586, 194.13)
            fail drop/VSS: 4.4286 % (at most 3), 31 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
    PASS  gatesim      24 of 24 items passed, 2523 s
    PASS  mutants      2 of 2 items passed, 3491 s

The project's own checks on the same layout passed: the unit bench of the
free-node manager and its two bad inputs, scan shift through all eight chains
(14,588 flops) and its bad inputs, the routed layout checks and their bad
inputs, the clock report at both corners (clk_core skew 23.9 ps at SS and 16.7
ps at FF, port registers within 9.5 ps and 8.1 ps of the mean) and its case,
the hand-off views with 23 of 23 bad inputs caught, and the shift drop (2.59%
on VDD, 2.98% on VSS with the views' power, an estimate).

Revision 2 (ec1r)
-----------------

Every check but equiv and ir passes, the frozen check, the RTL check against
the patched RTL and the ECO's goals among them. Both open items are the
listed tool items, tried again here with the same result::

    OPEN  equiv        5 of 6 items passed, 808 s
            error macros: 4 of 1925 macro inputs are undecided: u_lookup.u_level1_ram0.u_macro/wd_in[0], ...[1], [2], [4]
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7724 % (at most 3), 26.4 mV at clkbuf_leaf_1__016339_ (278.586, 194.13)
            fail drop/VSS: 4.4286 % (at most 3), 31 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
    PASS  frozen       7 of 7 items passed, 601 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 3433 s

The ECO added 520 cells, removed 508 and routed 1,516 nets again, as before.
The own checks passed on the same layout: scan shift through all eight chains
and its bad inputs, the routed layout checks, the clock report (clk_core skew
23.9 ps at SS and 16.7 ps at FF, port registers within 9.4 ps and 8.1 ps of
the mean), the four-state simulation of the patched RTL and netlist, the unit
benches of the clears, the clock domains (48 of 48) and the free-node manager,
and the shift drop (2.59% on VDD, 2.98% on VSS with the views' power, an
estimate).

Both runs wrote their figures with --record. They equal the committed
runs/signoff.csv to its stored precision, so the file is unchanged.

Figures
-------

===================================  =======================  =======================
Figure                               rl3r                     ec1r
===================================  =======================  =======================
setup, func, SS / TT / FF            +29.6 / +246.8 / +309.4  +29.0 / +236.6 / +309.7
                                     ps                       ps
hold, func, SS / TT / FF             +33.0 / +18.8 / +9.3 ps  +33.0 / +18.9 / +9.2 ps
setup, shift, SS                     +156.8 ps                +93.6 ps
port skew                            10.6 ps                  10.6 ps
placed cells                         123,760                  123,772
workload power, TT                   47.6 mW                  47.6 mW
drop VDD / VSS                       3.77% / 4.43%            3.77% / 4.43%
coverage, lines / branches           97.6% / 97.1%            97.6% / 97.1%
mutants, general / control           26 of 30 / 16 of 20      26 of 30 / 17 of 20
bench runs together                  9.6 s                    11.7 s
DRC, router violations               none beyond a stock      none beyond a stock
                                     block's, 0               block's, 0
===================================  =======================  =======================

The mutant and coverage figures equal those of rl3 and ec1, because every
survivor of the project's draw is equivalent or out of the ports' reach
(verification plan, Survivors). The bench figures of the workload run are
unchanged (7, 8, 151 and 7).
