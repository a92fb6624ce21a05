Release 1.3 (revision 2, run pr1)
=================================

Release 1.3 is the commit that holds this record. It is revision 2 (ID
0x4C504D02, the register clears of release 1.2) on layout pr1: ec1 with
23,502 cells swapped to a higher threshold voltage where their paths had
slack, made by an ECO on ec1's routed database that changes no function,
placement, clock tree or wire (runs/power_recovery.rst). Its ECO stage and
sign-off configuration (signoff/lpm_slice_pr1.toml) are those of commit
0ac266c, on which ``make signoff`` built rl3, ec1 and pr1 from a clean
clone and ran the whole sign-off of rl3 and of pr1; the later commits change
records, documents, the pending rows' text and runs/signoff.csv, which holds
pr1's recorded figures.

The whole sign-off of pr1 ended::

    SIGNOFF OPEN lpm_slice_pr1 (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt, levels, faults, record

The release bars then ran on the same clone, after that run, with the
runs/signoff.csv that it had recorded (the file that commit 0e351ff holds),
``signoff run signoff/lpm_slice_pr1.toml --release -j 8 --out
build/so_release``, 53 minutes::

    SIGNOFF FAIL lpm_slice_pr1 (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults

An open item fails under the release bars even with its reason. The drop
fails as in the plain run (3.7667% and 4.4244%, a tool item in
signoff/pending). Every other check passes, the record check among them (19
of 19 figures agree with runs/signoff.csv), and equiv, which fails under
release 1.2's bars on ec1, passes on pr1. The block is not signed off.

==================================  ======================  ======================  ======================
Figure                              1.1, rl3                1.2, ec1                1.3, pr1
==================================  ======================  ======================  ======================
register map                        ID 0x4C504D01           ID 0x4C504D02, clears   ID 0x4C504D02, clears
workload power (TT)                 47.625 mW               47.628 mW               47.354 mW
leakage                             1.838 mW                1.838 mW                1.690 mW
SLVT share of standard cells        14.7%                   14.7%                   4.4%
setup at SS, func                   +29.6 ps                +29.0 ps                +29.7 ps
hold at FF                          +9.3 ps                 +9.2 ps                 +9.2 ps
setup at SS, shift                  +157 ps                 +93.6 ps                +67.7 ps
port skew (sign-off)                10.6 ps                 10.6 ps                 10.6 ps
least model margin, SS (lkp, res)   n/r                     167.5 / 168.6 ps        106.7 / 84.5 ps
IR drop VDD / VSS (sign-off)        3.77% / 4.43%           3.77% / 4.43%           3.77% / 4.42%
scan shift drop (own estimate)      2.59% / 2.98%           2.59% / 2.98%           2.58% / 2.97%
router violations                   0                       0                       0 (no route run)
placed cells                        123,760                 123,772                 123,772
==================================  ======================  ======================  ======================

n/r: not recorded in release 1.1's record. The drop figures are rounded from
3.7667% / 4.4244% (pr1) and 3.7724% / 4.4286% (ec1, rl3); the shift drop is
the project's own estimate.

The hand-off views are pr1's (``make pr1-handoff``, HANDOFF CHECK PASS,
model margins within -0.40 to +0.41 ps of the block's over 222 ports at SS),
and every figure of the integration notes comes from pr1's runs but the drop
sweep over lattice offsets, which is rl3's and was not rerun, and the
sections that pr1 shares with ec1 and rl3 unchanged (pins, abstract, grid,
feeds), which say so. Revisions 1 and 2 on their earlier layouts stay
buildable and documented as releases 1.1 (runs/release_1_1.rst) and 1.2
(runs/release_1_2.rst); ``make signoff-ec1`` runs ec1's whole sign-off.
