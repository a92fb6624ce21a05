Release 1.0 (run rl1)
=====================

Release 1.0 is the commit that holds this record. Its RTL, constraints,
layout scripts and sign-off configuration are those of commit 7d9fc0c; the
later commits change records, documents, the pending list's text and the
floorplan and layout checks' handling of the frozen outline. A clean clone of
commit 7d9fc0c ran ``make final
THREADS=8`` (about 6 minutes) and then ``signoff run signoff/lpm_slice.toml
-j 8 --record --out build/so_rel``, which took 46 minutes. That is
``make signoff`` with the cores named. The own checks ran afterwards on the
same build. The verdict line::

    SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open check::

    OPEN  ir           0 of 2 items passed, 2020 s
            fail drop/VDD: 5.4981 % (at most 3), 38.5 mV at u_lookup.u_leaf_ram_b2_span.u_macro (305.468, 44.064)
            fail drop/VSS: 6.3016 % (at most 3), 44.1 mV at rebuffer18145 (183.492, 139.32)

The lock check is not applicable in a clone outside the project's own place.

The release bars ran on the same clone and layout (``signoff run
signoff/lpm_slice.toml --release -j 8``, 48 minutes)::

    SIGNOFF FAIL lpm_slice (not signed off): 26 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The drop fails as in the plain run, since an open item fails under the
release bars. The record check compared the run's figures with
runs/signoff.csv of commit 7d9fc0c, which still held rt5's (lookup latency 6,
68.9 mW, 26,984 excepted endpoints): the clone's file had been reset before
the run. The release commit holds rl1's recorded figures, against which those
three items agree.

Layout
------

The gated RTL, the rt5 power grid and the outline frozen at RTL freeze. The
first build of this RTL grew the core by one row and four sites, because the
outline was still sized from the netlist's area; the sign-off of that layout
was stopped, and the layout settings now hold the frozen 721 rows by 5,772
sites.

=================================  ====================  ====================
Figure                             rt5 (commit 93b84b5)  rl1 (commit 7d9fc0c)
=================================  ====================  ====================
setup at SS, func                  +42.2 ps              +41.0 ps
hold at FF                         +9.5 ps               +0.5 ps
setup at SS, shift                 +148 ps               +159 ps
port skew (sign-off)               34.5 ps               11.0 ps
own clock report, worst port reg.  31.2 ps (fails)       11.6 ps SS, 11.8 ps FF
workload power                     68.9 mW               48.8 mW
macro power                        57.4 mW               36.7 mW
IR drop VDD / VSS                  7.50% / 8.33%         5.50% / 6.30%
global route over adjusted cap.    1,550 edges           1,217 edges
router violations                  0                     0
placed cells                       130,664               131,351
SLVT share                         18.2%                 20.5%
coverage, lines / branches         97.7% / 97.2%         97.6% / 97.1%
mutants, general / control         26 / 18 of 30 / 20    26 / 16 of 30 / 20
=================================  ====================  ====================

The own checks on rl1: ``make layout-checks`` passes (no shape above M7, 1,646
reserved tracks empty, M6 19.3% and M7 19.0% of the tracks, SLVT 20.5%, the
frozen outline at 50.10% starting utilization), ``make clock-report`` passes
at SS and FF (clk_core 294.2 ps mean at SS, skew 22.1 ps; 197.6 ps and
28.2 ps at FF), ``make scan-shift`` passes through all eight chains with its
bad inputs, and ``make handoff`` passes (model margins within -0.54 to
+0.01 ps of the block's over 222 ports). The first run of the layout check
failed its outline rule, which still compared the core with the netlist's
area; the floorplan and layout checks now take the frozen outline from the
layout settings.

Hold at FF
----------

Hold at FF has 0.5 ps left, against +9.5 ps on rt5. The flow repairs hold
with a 15 ps margin on its own extraction, and the sign-off's fast corner
reads minimum RC. This margin holds the check but leaves nothing for a chip
that times the block flat; the hand-off model gives the ports' hold margins.

Not run on the release
----------------------

A release-bar run on the release commit itself, the drop in scan shift on rl1 (it was estimated on rt5),
and a chip-level run on the hand-off views.
