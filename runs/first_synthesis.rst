First synthesis of the full RTL
===============================

Run syn1: ``make synth`` and ``make synth-units`` on the full RTL at KEYS = 6,
slow corner libraries (LVT, RVT, SLVT), 1.0 ns on clk_core, 6 threads, 14 s.
The per-unit count comes from a second run that keeps the modules. Excerpt of
the synthesis report::

  FLOW-040: 109491 cells, 16312 of them registers, area 30842.8 (macros included); the clock of 1000 ps
            is met with 1 ps to spare, by an estimate of the layout

Cell count by unit
------------------

=====================================  ========  =======
Unit                                   Cells     Flops
=====================================  ========  =======
root (in the lookup)                   40,765    8,905
lookup pipeline, level-1 and leaves    27,520    1,266
updater                                24,760    3,026
free-node manager                      12,578    2,588
register block                         1,715     439
port registers and glue                1,396     106
prefix-to-endpoint converter           540       0
update queue                           296       54
arbiter                                63        9
reset control                          27        15
total, macros not counted              109,660
=====================================  ========  =======

SLVT is 10.0% of the cells, LVT 15.1% and RVT 74.9%.

The plan expected about 64,000 cells before hold buffers. The root holds its
8,905 flops as the plan expected, but every flop is a DFFHQN with an inverter
on its output, because the flops with a true output have no scan twin, and its
63 key correctors are larger than budgeted. The free-node manager kept three
copies of its maps, which a later revision of the updater removed.

Setting KEYS
------------

The specification sets KEYS to the value that brings the cell count nearest
50,000. Once hop entries carry a route length, KEYS = 7 no longer fits the
leaf word (379 data bits against 360), so only 5 and 6 remain. Both were
synthesized from the same later RTL with the unit count run:

=====  ==================  =======
KEYS   Cells (no macros)   Flops
=====  ==================  =======
6      107,598             14,651
5      104,582             14,252
=====  ==================  =======

KEYS is set to 5. The leaf word then uses 277 of its 360 data bits and the
level-1 word 337 of 494.

Not met
-------

The count is about twice the requirements' 50,000 estimate and 5% over the
specification's planned size of 100,000 cells, inside the 1.5 times that the
synthesized netlist may hold.
