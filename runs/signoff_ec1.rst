Whole sign-off of ec1 (revision 2)
==================================

Revision 2 was built and signed off from a clean clone of commit b775852
beside the project, with an empty HOME and 8 threads: ``make rev2-final`` (the
flow of revision 1 to its routed database, then the ECO, fill and GDS, which
gave the same ECO database bit for bit as the project's checkout and an
earlier clone), then ``signoff run signoff/lpm_slice_rev2.toml --record`` (43
minutes), ``make rev2-checks`` beside it and ``make rev2-shift-ir`` after it.
The run ended::

    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 26 passed; open: equiv, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

Both open items are tool items in signoff/pending. The drop is rl3's to the
fourth figure::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7724 % (at most 3), 26.4 mV at clkbuf_leaf_1__016339_ (278.586, 194.13)
            fail drop/VSS: 4.4286 % (at most 3), 31 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
    OPEN  equiv        5 of 6 items passed
            error macros: 4 of 1925 macro inputs are undecided: u_lookup.u_level1_ram0.u_macro/wd_in[0], ...[1], [2], [4]

Every check that passes on rl3 passes on ec1, the RTL check against the
patched RTL, the frozen check and the goals among them::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 508 changes
    PASS  rtl          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

===================================  ==============================================
Figure                               ec1
===================================  ==============================================
setup, func, SS / TT / FF            +29.0 / +236.6 / +309.7 ps
hold, func, SS / TT / FF             +33.0 / +18.9 / +9.2 ps
setup, shift, SS                     +93.6 ps (rl3 +156.8 ps, rst_core_n's bound)
port skew                            10.6 ps
cells added / removed / rerouted     520 / 508 / 1,516 (goals 572 / 681 / 1,526)
placed cells, wire length            123,772, 1.255 m
workload power, TT                   47.6 mW
drop VDD / VSS                       3.77% / 4.43%
coverage                             97.6% of lines, 97.1% of branches
mutants                              26 of 30 general, 17 of 20 control
DRC, router violations               none beyond a stock block's, 0
===================================  ==============================================

The project's own checks on the same layout in the clone passed: scan shift
through all eight chains (14,588 flops), the routed layout checks (no shape
above M7, 1,646 reserved tracks empty, M6 and M7 at 19.5%, SLVT 14.7%, the
frozen outline), the clock report (clk_core skew 23.9 ps at SS and 16.7 ps at
FF, port registers within 9.4 ps and 8.1 ps of the mean), the four-state
simulation of the patched RTL and netlist, and the shift drop (2.59% on VDD,
2.98% on VSS with the views' power, an estimate). The hand-off views of ec1
and their check passed in the project's checkout on the same layout (make
rev2-handoff; integration notes).

Revision 1 in the run of commit b775852
---------------------------------------

``make signoff`` of the same commit first ran revision 1's part. Its own
checks passed on rl3's layout, rebuilt bit for bit (scan shift and its bad
inputs, layout checks and their bad inputs, clock report and its case, the
hand-off views and 23 of 23 bad inputs). Its sign-off had passed 10 checks when
the machine ran out of memory, with a second whole sign-off started beside it,
and the kernel stopped it. It was not rerun. rl3's figures stand from its own
whole sign-off (runs/signoff_rl3.rst), whose layout is the same.
