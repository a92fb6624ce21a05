Whole sign-off of rl2 (stacked level-1 pair)
============================================

Run rl2 is the release RTL and grid with the level-1 pair stacked at the
core's north-east corner (specification, Floorplan; design review DR-18;
runs/congestion.rst). A clean clone of commit c6ddd24 ran ``make final
THREADS=8`` (3.5 minutes) and then ``signoff run signoff/lpm_slice.toml -j 8
--record``, which took 60 minutes. The verdict line::

    SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open check::

    OPEN  ir           0 of 2 items passed, 2667 s
            fail drop/VDD: 6.3126 % (at most 3), 44.2 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
            fail drop/VSS: 5.8144 % (at most 3), 40.7 mV at u_lookup.u_level1_ram1.u_macro (297.209, 173.088)

Every other check passes, among them setup and hold at SS, TT and FF in both
modes, the clocks and port budgets, electrical, routing, DRC, LVS, power, the
bench, the gate-level bench, coverage, mutants, equivalence and the goals.
The lock check is not applicable in a clone outside the project's own place.
The layout is the one of run cg7 in the congestion record: the power and ir
checks of cg7 gave the same drop to 0.1 mV.

=================================  ====================  ====================
Figure                             rl1 (commit 7d9fc0c)  rl2 (commit c6ddd24)
=================================  ====================  ====================
setup at SS, func                  +41.0 ps              +53.1 ps
setup at TT / FF, func             +215 / +302 ps        +245 / +306 ps
hold at FF                         +0.5 ps               +8.2 ps
hold at SS / TT                    +19.6 / +8.1 ps       +28.5 / +15.1 ps
setup at SS, shift                 +159 ps               +203 ps
port skew (sign-off)               11.0 ps               6.4 ps
clock skew (sign-off)              29.2 ps               20.4 ps
workload power                     48.8 mW               48.5 mW
macro power                        36.7 mW               36.6 mW
IR drop VDD / VSS                  5.50% / 6.30%         6.31% / 5.81%
global route over adjusted cap.    1,217 edges           215 edges
router violations                  0                     0
placed cells                       131,351               125,730
placed cell area                   17,546 um2            17,234 um2
wire length                        1,389 mm              1,257 mm
coverage, lines / branches         97.6% / 97.1%         97.6% / 97.1%
mutants, all / control             86.7% / 80.0%         86.7% / 80.0%
=================================  ====================  ====================

The overflow is that of ``make pictures``, which routes the global-route
database again (the flow's own last pass gave 1,480 and 298 edges). rl2's
remaining 215 edges lie in two groups of columns about 5 um apart, at
x = 107 to 132 um and 232 to 242 um (runs/congestion_rl2.png); their cause
was not traced.

With the pair in the corner, the level-1 data no longer crosses a macro,
the routed wire is 9.5% shorter, and setup, hold and the clock skew improved.
Hold at FF, +0.5 ps on rl1, is +8.2 ps. The drop moved from VSS to VDD: the
pair's 9.4 mW is now drawn east of the last VDD feed column, so the worse rail
is VDD at 6.31%, against 6.30% on VSS for rl1 (runs/ir_drop.rst).

Not checked
-----------

The release bars (``--release``) were not run on rl2. The hand-off views of
rl2 were built and checked only by CI's ``make handoff-cases``; the
integration notes keep rl1's figures.
