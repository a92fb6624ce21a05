Release 1.4 (speed grade of revision 2, run sg1)
================================================

Release 1.4 is the commit that holds this record. It is revision 2 (ID
0x4C504D02) laid out anew with clk_core at 0.909 ns for the chip's faster
bin: run sg1, made by ``make sg-final`` from revision 2's RTL through the
whole flow on rl3's floorplan, grid and feeds (runs/speed_grade.rst). Its
flow, checks and sign-off configuration (signoff/lpm_slice_1100.toml) are
those of commit 3e62bd2, on whose clean clone ``make signoff`` built rl3,
ec1, pr1 and sg1 and ran the whole sign-off of rl3 and of sg1. The later
commits change records, documents, the pending rows, runs/signoff.csv, which
holds sg1's recorded figures, and the shift drop report, which now fails
when a rail is over its limit.

The whole sign-off of sg1 ended::

    SIGNOFF FAIL lpm_slice_1100 (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drop's pending row was written during that run (runs/signoff_sg1.rst),
so it counted the drop as failed, not open.

The release bars then ran on the same clone, after that run, with the
runs/signoff.csv that it had recorded and the drop's pending row in place,
``signoff run signoff/lpm_slice_1100.toml --release -j 8 --out
build/so_release``, 44 minutes::

    SIGNOFF FAIL lpm_slice_1100 (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

An open item fails under the release bars even with its reason, and this one
is a design miss. The drop fails as in the plain run (4.0413% and 4.8719%).
Every other check passes, the record check among them (19 of 19 figures
agree with runs/signoff.csv). The block is not signed off at 1.1 GHz.

==================================  ======================  ======================  ======================
Figure                              1.1, rl3                1.3, pr1                1.4, sg1
==================================  ======================  ======================  ======================
register map                        ID 0x4C504D01           ID 0x4C504D02, clears   ID 0x4C504D02, clears
clk_core period                     1.0 ns                  1.0 ns                  0.909 ns
workload power (TT)                 47.625 mW               47.354 mW               52.836 mW
leakage                             1.838 mW                1.690 mW                1.990 mW
SLVT share of standard cells        14.7%                   4.4%                    22.1%
setup at SS, func                   +29.6 ps                +29.7 ps                +34.0 ps
hold at FF                          +9.3 ps                 +9.2 ps                 +11.0 ps
setup at SS, shift                  +157 ps                 +67.7 ps                +143.6 ps
port skew (sign-off)                10.6 ps                 10.6 ps                 10.4 ps
least model margin, SS (lkp, res)   n/r                     106.7 / 84.5 ps         143.9 / 107.3 ps
IR drop VDD / VSS (sign-off)        3.77% / 4.43%           3.77% / 4.42%           4.04% / 4.87%
IR drop, stated power alone         2.53% / 2.66%           n/r                     2.64% / 3.03%
scan shift drop (own estimate)      2.59% / 2.98%           2.58% / 2.97%           2.72% / 3.22%
router violations                   0                       0 (no route run)        0
placed cells                        123,760                 123,772                 130,409
==================================  ======================  ======================  ======================

n/r: not recorded in that release's record. Release 1.2 (ec1) has pr1's
timing and rl3's drop to the third place (runs/release_1_3.rst). The shift
drop is the project's own estimate with the views' power added to the
stated power; with the stated power alone it is 1.74% and 2.49% on rl3 and
1.90% and 2.73% on sg1.

The hand-off views are sg1's (``make sg-handoff`` in the project's checkout
on the same routed database, df358d22, HANDOFF CHECK PASS at 0.909 ns, model margins within -0.42 to +0.47 ps of the block's over 222
ports at SS), and the integration notes' Speed grade section gives its
margins, clock trees, power and drop from sg1's runs. Releases 1.1 to 1.3
(rl3, ec1 and pr1) stay buildable and documented; ``make signoff-ec1`` and
``make signoff-pr1`` run their whole sign-offs. The speed grade is not
signed off: its drop fails, on VSS also in the project's own estimate with
the stated power alone (signoff/pending).
