Release 1.1 (run rl3)
=====================

Release 1.1 is the commit that holds this record. Its RTL, constraints,
layout scripts and sign-off configuration are those of commit d6a74a2, the
layout of run rl3 (runs/signoff_rl3.rst); the later commits change records,
documents, the pending rows and one comment of the grid script. The whole sign-off of rl3, from a clean clone
of d6a74a2 beside the project, ended::

    SIGNOFF OPEN lpm_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars then ran on the same clone and layout, with the records and
pending rows of commit 58f4f73 (``signoff run signoff/lpm_slice.toml
--release -j 8 --out build/so_rel``, 51 minutes, while CI ran beside it)::

    SIGNOFF FAIL lpm_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

The drop fails as in the plain run, at 3.77% on VDD and 4.43% on VSS, since
an open item fails under the release bars even with its reason. Every other
check passes, the record check among them: the run's figures agree with
runs/signoff.csv, which holds rl3's recorded figures.

The block is not signed off. The open item is the static drop, a tool item:
the sign-off adds each macro view's own power to the stated macro power,
and with the macros at their stated power alone, as the specification's IR
budget takes them, the calibrated estimate is within 3% on both rails in the
workload (2.53% and 2.66%) and in scan shift (1.74% and 2.49%).

=================================  ====================  ====================
Figure                             1.0, rl1              1.1, rl3
=================================  ====================  ====================
setup at SS, func                  +41.0 ps              +29.6 ps
hold at FF                         +0.5 ps               +9.3 ps
setup at SS, shift                 +159 ps               +157 ps
port skew (sign-off)               11.0 ps               10.6 ps
workload power                     48.8 mW               47.6 mW
IR drop VDD / VSS (sign-off)       5.50% / 6.30%         3.77% / 4.43%
scan shift drop (own estimate)     3.70% / 3.83% (rt5)   2.59% / 2.98%
global route over adjusted cap.    1,217 edges           13 edges
router violations                  0                     0
placed cells                       131,351               123,760
=================================  ====================  ====================

The own checks on rl3's layout: ``make layout-checks`` (no shape above M7,
1,646 reserved tracks empty, M6 19.5% and M7 19.5%, SLVT 14.7%, the frozen
outline), ``make clock-report`` at SS and FF (clk_core mean 236.0 ps, skew
23.9 ps, worst port register 9.5 ps from the mean; 151.3, 16.7 and 8.1 ps at
FF), ``make shift-ir`` (2.59% and 2.98%) and ``make handoff`` (HANDOFF CHECK
PASS, model margins within -0.39 to +0.42 ps of the block's over 222 ports
at SS) passed in the clone. CI on a clean clone of commit 58f4f73, which
builds the same layout, ran the four-state and random-start simulations, the
scan shift through all eight chains and the bad inputs of every own check
(runs/ci_clean_clone.rst).

Not run on the release
----------------------

A release-bar run on the release commit itself (its later commits change no
input of the layout), the drop at the fast and slow corners, and a chip-level
run on the hand-off views.
