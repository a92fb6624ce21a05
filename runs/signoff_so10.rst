Sign-off excerpts of run so10
=============================

Excerpts of the three whole sign-offs of run so10 (runs/delete_covering.rst,
section Sign-off), each ``signoff run CONFIG --record`` from an empty build
folder on the sources of commit e34ebdc: one line per check with its
verdict, the failed items with the start of their pending reason, and the
verdict line. Cut from the command's output; the notes and the rest of each
pending reason are left out. A pending reason is the one that
signoff/pending held when the run started: the drop rows have since been
restated with these runs' figures, and rl6's row, which then read as a tool
item, is now a design miss (3.02% on VSS with the stated power alone).

rv3 (``signoff/lpm_slice_rev2.toml``)
-------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  crossings    10 of 10 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 626 s
    PASS  electrical   13 of 13 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  slack        36 of 36 items passed, 702 s
    PASS  corners      11 of 11 items passed, 702 s
    PASS  rtl          7 of 7 items passed, 2487 s
    PASS  routing      6 of 6 items passed, 2531 s
    PASS  drc          3 of 3 items passed, 2635 s
    PASS  gatesim      24 of 24 items passed, 2770 s
    PASS  mutants      2 of 2 items passed, 2856 s
    PASS  constrained  19 of 19 items passed, 2869 s
    PASS  clocks       16 of 16 items passed, 2869 s
    PASS  exceptions   3 of 3 items passed, 2869 s
    PASS  sdc          23 of 23 items passed, 2869 s
    PASS  power        4 of 4 items passed, 3099 s
    OPEN  ir           0 of 2 items passed, 3196 s
            fail drop/VDD: 3.838 % (at most 3), 26.9 mV at clkbuf_leaf_1__016372_ (278.586, 194.13) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
            fail drop/VSS: 4.182 % (at most 3), 29.3 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

sg4 (``signoff/lpm_slice_1100.toml``)
-------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  macros       15 of 15 items passed, 82 s
    PASS  crossings    10 of 10 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  electrical   13 of 13 items passed, 1124 s
    PASS  parasitics   3 of 3 items passed, 1135 s
    PASS  slack        36 of 36 items passed, 1137 s
    PASS  corners      11 of 11 items passed, 1138 s
    PASS  rtl          7 of 7 items passed, 1701 s
    PASS  routing      6 of 6 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 2143 s
    PASS  gatesim      24 of 24 items passed, 2241 s
    PASS  mutants      2 of 2 items passed, 2443 s
    PASS  power        4 of 4 items passed, 2532 s
    PASS  clocks       16 of 16 items passed, 2549 s
    PASS  constrained  19 of 19 items passed, 2549 s
    PASS  exceptions   3 of 3 items passed, 2549 s
    PASS  sdc          23 of 23 items passed, 2549 s
    OPEN  ir           0 of 2 items passed, 2641 s
            fail drop/VDD: 4.0591 % (at most 3), 28.4 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472) [open: design: the speed grade's drop on VSS misses 3% in the proje ...]
            fail drop/VSS: 4.586 % (at most 3), 32.1 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: design: the speed grade's drop on VSS misses 3% in the proje ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_1100 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

rl6 (``signoff/lpm_slice.toml``)
--------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  macros       15 of 15 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  electrical   13 of 13 items passed, 585 s
    PASS  parasitics   3 of 3 items passed, 594 s
    PASS  slack        36 of 36 items passed, 596 s
    PASS  corners      11 of 11 items passed, 597 s
    PASS  rtl          7 of 7 items passed, 1609 s
    PASS  routing      6 of 6 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 1877 s
    PASS  gatesim      24 of 24 items passed, 2006 s
    PASS  power        4 of 4 items passed, 2021 s
    OPEN  ir           0 of 2 items passed, 2142 s
            fail drop/VDD: 3.848 % (at most 3), 26.9 mV at clkbuf_leaf_1__016372_ (278.586, 194.13) [open: tool: the sign-off adds each macro view's own power (1.345 p ...]
            fail drop/VSS: 4.1759 % (at most 3), 29.2 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the sign-off adds each macro view's own power (1.345 p ...]
    PASS  mutants      2 of 2 items passed, 2165 s
    PASS  clocks       16 of 16 items passed, 2486 s
    PASS  exceptions   3 of 3 items passed, 2486 s
    PASS  constrained  19 of 19 items passed, 2486 s
    PASS  sdc          23 of 23 items passed, 2486 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

