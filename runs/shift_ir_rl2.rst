Static drop in scan shift on run rl2 (estimate)
===============================================

Run rl2 moves the level-1 pair to the core's north-east corner
(runs/signoff_rl2.rst). The shift-mode drop was estimated on it by the same
whole command as for rl1, in the clean clone of commit c6ddd24 that made rl2::

    make shift-ir SHIFT_IR_SIGNOFF=build/signoff/lpm_slice THREADS=3

The method, the checks and their bad inputs are those of the record "Static
drop in scan shift on the release layout rl1 (estimate)". The random pattern
was run, with one seed and one window of 200 cycles. Every one of the 554,909
signal pins took simulated activity, and 0.27% of the window's net time was
unknown. The report::

    power table: 291068 instances, internal 8.13 mW, switching 4.02 mW, leakage 1.81 mW, total 13.96 mW
    estimate: cells 8.90 mW, macros 27.56 mW with the stated power, total 36.46 mW
    VDD: worst 28.7 mV (4.09%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, 291068 nodes, over the 3% limit
    VSS: worst 26.9 mV (3.84%) at 208.38 44.06 on u_lookup.u_leaf_ram_b1_keyb.u_macro, 291068 nodes, over the 3% limit
    SHIFT IR ESTIMATE OVER LIMIT

=========  ===========  ===========
Rail       rl1          rl2
=========  ===========  ===========
Power      36.87 mW     36.46 mW
VDD        3.70%        4.09%
VSS        3.83%        3.84%
=========  ===========  ===========

As in func mode, the level-1 pair's stated power now lands east of the last
VDD feed column, so VDD at the east leaf macro rose by 2.8 mV. Both rails stay
over the limit, and the figures remain estimates, since sign-off has no shift
mode for its drop. The alternating pattern and the bad inputs were not run
again on rl2.
