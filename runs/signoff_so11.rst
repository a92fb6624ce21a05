Sign-off excerpts of run so11
=============================

Excerpts of the three whole sign-offs of run so11 (runs/shrink_root.rst),
each ``signoff run CONFIG --record`` inside ``make signoff
SIGNOFF_ARGS=--record`` on commit e45b27c, with the layouts made from an
empty build folder on commit 72cbb34: one line per check with its verdict,
the failed items with the start of their pending reason, and the verdict
line. Cut from the command's output; the notes and the rest of each pending
reason are left out.

rv3 (``signoff/lpm_slice_rev2.toml``)
-------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  macros       15 of 15 items passed, 105 s
    PASS  design       14 of 14 items passed, 143 s
    PASS  crossings    10 of 10 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 761 s
    PASS  electrical   13 of 13 items passed, 1510 s
    PASS  parasitics   3 of 3 items passed, 1522 s
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  corners      11 of 11 items passed, 1532 s
    PASS  rtl          7 of 7 items passed, 2129 s
    PASS  drc          3 of 3 items passed, 2206 s
    PASS  routing      6 of 6 items passed, 2260 s
    PASS  gatesim      24 of 24 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  power        4 of 4 items passed, 3159 s
    OPEN  ir           0 of 2 items passed, 3373 s
            fail drop/VDD: 3.838 % (at most 3), 26.9 mV at clkbuf_leaf_1__016372_ (278.586, 194.13) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
            fail drop/VSS: 4.182 % (at most 3), 29.3 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: tool: the same cause as lpm_slice's row: the sign-off adds e ...]
    PASS  exceptions   3 of 3 items passed, 3557 s
    PASS  constrained  19 of 19 items passed, 3558 s
    PASS  clocks       16 of 16 items passed, 3558 s
    PASS  sdc          23 of 23 items passed, 3558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

sg4 (``signoff/lpm_slice_1100.toml``)
-------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  macros       15 of 15 items passed, 117 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  crossings    10 of 10 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  lvs          7 of 7 items passed, 858 s
    PASS  electrical   13 of 13 items passed, 867 s
    PASS  parasitics   3 of 3 items passed, 880 s
    PASS  slack        36 of 36 items passed, 886 s
    PASS  corners      11 of 11 items passed, 890 s
    PASS  routing      6 of 6 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  rtl          7 of 7 items passed, 2259 s
    PASS  mutants      2 of 2 items passed, 2411 s
    PASS  gatesim      24 of 24 items passed, 2552 s
    PASS  power        4 of 4 items passed, 2833 s
    OPEN  ir           0 of 2 items passed, 3057 s
            fail drop/VDD: 4.0591 % (at most 3), 28.4 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.472) [open: design: the speed grade's drop on VSS misses 3% in the proje ...]
            fail drop/VSS: 4.586 % (at most 3), 32.1 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: design: the speed grade's drop on VSS misses 3% in the proje ...]
    PASS  exceptions   3 of 3 items passed, 3104 s
    PASS  constrained  19 of 19 items passed, 3105 s
    PASS  clocks       16 of 16 items passed, 3105 s
    PASS  sdc          23 of 23 items passed, 3105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice_1100 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

rl6 (``signoff/lpm_slice.toml``)
--------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  macros       15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  crossings    10 of 10 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  electrical   13 of 13 items passed, 779 s
    PASS  parasitics   3 of 3 items passed, 790 s
    PASS  slack        36 of 36 items passed, 793 s
    PASS  corners      11 of 11 items passed, 794 s
    PASS  routing      6 of 6 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2127 s
    PASS  rtl          7 of 7 items passed, 2204 s
    PASS  power        4 of 4 items passed, 2754 s
    PASS  constrained  19 of 19 items passed, 2819 s
    PASS  exceptions   3 of 3 items passed, 2819 s
    PASS  clocks       16 of 16 items passed, 2819 s
    PASS  sdc          23 of 23 items passed, 2820 s
    OPEN  ir           0 of 2 items passed, 2955 s
            fail drop/VDD: 3.848 % (at most 3), 26.9 mV at clkbuf_leaf_1__016372_ (278.586, 194.13) [open: design: with each macro at exactly its stated power, as the  ...]
            fail drop/VSS: 4.1759 % (at most 3), 29.2 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064) [open: design: with each macro at exactly its stated power, as the  ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
