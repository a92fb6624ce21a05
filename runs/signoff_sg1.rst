Sign-off report of run sg1
==========================

Excerpt of the whole sign-off of the speed grade, ``make signoff-sg THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone of commit 8155499 brought to 3e62bd2
(runs/speed_grade.rst, part 2). One line a check with its time in seconds,
then the failing items, the figures and the verdict. The lock check, not
applicable in a clone, is left out of the list::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  macros       15 of 15 items passed, 120 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  crossings    10 of 10 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 581 s
    PASS  electrical   13 of 13 items passed, 1248 s
    PASS  parasitics   3 of 3 items passed, 1258 s
    PASS  slack        36 of 36 items passed, 1262 s
    PASS  corners      11 of 11 items passed, 1267 s
    PASS  routing      6 of 6 items passed, 1490 s
    PASS  power        4 of 4 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1714 s
    PASS  gatesim      24 of 24 items passed, 1727 s
    FAIL  ir           0 of 2 items passed, 1850 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  rtl          7 of 7 items passed, 1869 s
    PASS  clocks       16 of 16 items passed, 2743 s
    PASS  exceptions   3 of 3 items passed, 2743 s
    PASS  constrained  19 of 19 items passed, 2743 s
    PASS  sdc          23 of 23 items passed, 2743 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

    fail drop/VDD: 4.0413 % (at most 3), 28.3 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472)
    fail drop/VSS: 4.8719 % (at most 3), 34.1 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)

    figures: bench_lookup_window_min=7 bench_lookup_window_idle_min=8 bench_update_interval=152
        bench_lookup_latency_max=7 synth_cells=1.0566e+05 die_area_um2=62882 core_area_um2=60676
        cell_area_um2=17472 wire_length_um=1.2423e+06 power_mw=52.836 period_ns=0.909
        setup_slack_ns=0.033968 hold_slack_ns=0.010974 timed_endpoints=62408 exceptions=14
        excepted_endpoints=27780 max_delays_ns=0.909

    SIGNOFF FAIL lpm_slice_1100 (not signed off): 26 passed; failed: ir; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults, record

The drop's pending row (lpm_slice_1100:ir:drop/*) was added to signoff/pending
while this run was under way, and the run
counts ir as failed rather than open.
