Sign-off excerpts of run so12
=============================

Excerpts of the three whole sign-offs of run so12 (runs/ir_drop.rst,
Attempt 6), each ``signoff run CONFIG --record`` inside ``make signoff
SIGNOFF_ARGS=--record`` on commit 3cc246f, with the layouts rl7, rv4 and sg5
run again from the global route on commit c27abb4: one line per check with
its verdict, the failed items with the start of their pending reason, and
the verdict line. Cut from the command's output; the notes and the rest of
each pending reason are left out. The drop rows' pending reasons were
written again with this run's figures after the sign-offs had printed them.

rv4 (``signoff/lpm_slice_rev2.toml``)
-------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  macros       15 of 15 items passed, 111 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  crossings    10 of 10 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 603 s
    PASS  electrical   13 of 13 items passed, 868 s
    PASS  parasitics   3 of 3 items passed, 874 s
    PASS  slack        36 of 36 items passed, 877 s
    PASS  corners      11 of 11 items passed, 879 s
    PASS  routing      6 of 6 items passed, 1497 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  gatesim      24 of 24 items passed, 1702 s
    PASS  rtl          7 of 7 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1906 s
    PASS  power        4 of 4 items passed, 2553 s
    PASS  exceptions   3 of 3 items passed, 2614 s
    PASS  constrained  19 of 19 items passed, 2615 s
    PASS  clocks       16 of 16 items passed, 2615 s
    PASS  sdc          23 of 23 items passed, 2615 s
    OPEN  ir           0 of 2 items passed, 2771 s
            fail drop/VDD: 3.6716 % (at most 3), 25.7 mV at clkbuf_leaf_0__016372_ (278.856, 150.39) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
            fail drop/VSS: 4.1803 % (at most 3), 29.3 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

sg5 (``signoff/lpm_slice_1100.toml``)
-------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  macros       15 of 15 items passed, 92 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  crossings    10 of 10 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  electrical   13 of 13 items passed, 1175 s
    PASS  parasitics   3 of 3 items passed, 1180 s
    PASS  slack        36 of 36 items passed, 1183 s
    PASS  corners      11 of 11 items passed, 1183 s
    PASS  routing      6 of 6 items passed, 1289 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  rtl          7 of 7 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  power        4 of 4 items passed, 1718 s
    OPEN  ir           0 of 2 items passed, 1916 s
            fail drop/VDD: 4.0484 % (at most 3), 28.3 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472) [open: tool: the same cause as lpm_slice's row, with the stated pow ...]
            fail drop/VSS: 4.5843 % (at most 3), 32.1 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the same cause as lpm_slice's row, with the stated pow ...]
    PASS  exceptions   3 of 3 items passed, 2505 s
    PASS  constrained  19 of 19 items passed, 2505 s
    PASS  clocks       16 of 16 items passed, 2505 s
    PASS  sdc          23 of 23 items passed, 2505 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_1100 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

rl7 (``signoff/lpm_slice.toml``)
--------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  macros       15 of 15 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  crossings    10 of 10 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  routing      6 of 6 items passed, 1321 s
    PASS  electrical   13 of 13 items passed, 1455 s
    PASS  parasitics   3 of 3 items passed, 1464 s
    PASS  slack        36 of 36 items passed, 1469 s
    PASS  corners      11 of 11 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  gatesim      24 of 24 items passed, 1808 s
    PASS  mutants      2 of 2 items passed, 1944 s
    PASS  rtl          7 of 7 items passed, 2091 s
    PASS  power        4 of 4 items passed, 2196 s
    OPEN  ir           0 of 2 items passed, 2414 s
            fail drop/VDD: 3.654 % (at most 3), 25.6 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472) [open: tool: the sign-off adds each macro view's own power (1.345 p ...]
            fail drop/VSS: 4.1756 % (at most 3), 29.2 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the sign-off adds each macro view's own power (1.345 p ...]
    PASS  exceptions   3 of 3 items passed, 2778 s
    PASS  clocks       16 of 16 items passed, 2778 s
    PASS  constrained  19 of 19 items passed, 2778 s
    PASS  sdc          23 of 23 items passed, 2778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own drop estimates after each sign-off:

::

    rl7  IR LIMIT PASS VDD 2.3296% within 3%
    rl7  IR LIMIT PASS VSS 2.6784% within 3%
    rl7  shift VDD: worst 18.2 mV (2.60%) at 225.74 182.74 on u_queue.u_regfile.u_macro, within the 3% limit
    rl7  shift VSS: worst 20.9 mV (2.98%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, within the 3% limit
    rv4  IR LIMIT PASS VDD 2.5959% within 3%
    rv4  IR LIMIT PASS VSS 2.6844% within 3%
    rv4  shift VDD: worst 18.3 mV (2.61%) at 225.74 182.74 on u_queue.u_regfile.u_macro, within the 3% limit
    rv4  shift VSS: worst 20.9 mV (2.98%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, within the 3% limit
    sg5  IR LIMIT PASS VDD 2.3707% within 3%
    sg5  IR LIMIT PASS VSS 2.9727% within 3%
    sg5  shift VDD: worst 19.1 mV (2.73%) at 225.74 182.74 on u_queue.u_regfile.u_macro, within the 3% limit
    sg5  shift VSS: worst 22.6 mV (3.22%) at 305.47 44.06 on u_lookup.u_leaf_ram_b2_span.u_macro, over the 3% limit

The last line ended ``make signoff`` with an error (listed as
``sg_shift_ir``); every step before it passed.
