Whole sign-off of rl3 (grid for the drop)
=========================================

Run rl3 is rl2's RTL and floorplan with the power grid of the fourth drop
attempt (runs/ir_drop.rst): the feeds at the block's chosen offset on the
chip's lattice (specification, Feed points), three M7 straps of each net in
every 21 tracks east of x = 150 um and one west of it, and tap straps every
5 um whose stacks have their M4 and M6 pads laid as bars along the track. A
clean clone of commit d6a74a2, placed beside the project so that the lock is
compared, ran ``make final THREADS=8`` (4 minutes) and then ``signoff run
signoff/lpm_slice.toml -j 8 --record``, which took 49 minutes. The verdict
line::

    SIGNOFF OPEN lpm_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open check::

    OPEN  ir           0 of 2 items passed, 2066 s
            fail drop/VDD: 3.7723 % (at most 3), 26.4 mV at clkbuf_leaf_1__016339_ (278.586, 194.13)
            fail drop/VSS: 4.4286 % (at most 3), 31 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
            note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 24 points of power.sources

Every other check passes, the lock among them, and DRC with the bar pads
(258 rules, no violation beyond the stock block's). The calibrated estimate
(``make ir-estimate IR_SIGNOFF=build/signoff/lpm_slice``) equals the
sign-off node for node on both nets.

=================================  ====================  ====================
Figure                             rl2 (commit c6ddd24)  rl3 (commit d6a74a2)
=================================  ====================  ====================
setup at SS, func                  +53.1 ps              +29.6 ps
setup at TT / FF, func             +245 / +306 ps        +247 / +309 ps
hold at FF                         +8.2 ps               +9.3 ps
hold at SS / TT                    +28.5 / +15.1 ps      +33.0 / +18.8 ps
setup at SS, shift                 +203 ps               +157 ps
port skew (sign-off)               6.4 ps                10.6 ps
clock skew (sign-off)              20.4 ps               23.9 ps
workload power                     48.5 mW               47.6 mW
macro power                        36.6 mW               36.6 mW
IR drop VDD / VSS                  6.31% / 5.81%         3.77% / 4.43%
drop, macros at stated power only  n/m                   2.53% / 2.66%
scan shift drop (own estimate)     4.09% / 3.84%         2.59% / 2.98%
global route over adjusted cap.    215 edges             13 edges
router violations                  0                     0
M6 / M7 grid share                 19.4% / 19.0%         19.5% / 19.5%
placed cells                       125,730               123,760
placed cell area                   17,234 um2            17,066 um2
wire length                        1,257 mm              1,250 mm
coverage, lines / branches         97.6% / 97.1%         97.6% / 97.1%
mutants, all / control             86.7% / 80.0%         86.7% / 80.0%
=================================  ====================  ====================

n/m: not measured. The overflow is that of ``make pictures``, which routes
the global-route database again.

The drop fell by 2.5 points on VDD and 1.4 on VSS. The worse rail is VSS at
the east leaf macro, which lies 10 um east of the last VSS feed column; VDD's
worst node is a clock buffer at the north edge beside level-1 macro 1, in the
band north of the last VDD feed row. With each macro at its stated power
alone, as the specification's IR budget takes it, the calibrated estimate is
within 3% on both rails in func mode and in scan shift (runs/ir_drop.rst).
The sign-off adds the views' own 14.1 mW to the stated 22.5 mW.

Setup at SS lost 23.5 ps, on a path inside the free-node manager
(u_updater.u_free.target_bank to row_candidate), and still passes. The dense
east M7 straps and the doubled tap straps take routing tracks in the east,
where that logic stands; the global route's overflow fell at the same time,
since the bar pads return the horizontal tracks beside every tap strap.

Not checked
-----------

The shift drop is the project's own estimate; sign-off judges the drop in
func mode at the typical corner only. The lattice offset was chosen on rl2's
grid; the sweep of offsets on rl3's grid is in the integration notes.
