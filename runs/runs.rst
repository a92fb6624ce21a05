Runs
====

Every run that decided something, in order. Timing is clk_core at the slow
corner (SS) with 5% OCV and 30 ps uncertainty, ideal clocks, from the flow's
own reports; hold is at the same stage. Overflow is the global router's
horizontal and vertical overflow with a layer adjustment of 0.25. No run has
reached detailed routing, so no DRC count exists yet. The RTL of runs base to
fp11 is the working tree between commits 78eae65 and 6250bbb, at KEYS = 6.

======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================
Run     Stage reached       WNS (ps)     TNS (ns)    Hold      Overflow      DRC    Cell area (um2)  Record
======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================
syn1    synthesis           -133 (est.)  -60.4       n/a       n/a           n/a    14,990           first_synthesis.rst
base    detailed placement  -963         -236        -3 ps     22,443 / 350  n/a    15,330           grid_first_netlist.rst
fp1     detailed placement  -405         -83         n/a       3,148 / 5     n/a    15,330           floorplan_first_netlist.rst
fp3     detailed placement  -543         -113        n/a       1,089 / 9     n/a    15,330           floorplan_first_netlist.rst
fp8     detailed placement  -543         -113        n/a       1,089 / 9     n/a    15,330           floorplan_first_netlist.rst
ta9     detailed placement  -453         -114        n/a       n/a           n/a    n/a              (in placement_timing.rst)
ta7     detailed placement  -187         -29.7       n/a       n/a           n/a    n/a              (in placement_timing.rst)
pl12    detailed placement  -187         -29.7       n/a       1,661 / 14    n/a    16,725 (rep.)    placement_timing.rst
pl11    detailed placement  +17          0           -8.2 ps   1,544 / 14    n/a    16,725 (rep.)    placement_timing.rst
======  ==================  ===========  ==========  ========  ============  =====  ===============  ========================

The cell area is the synthesized netlist's, at LEF sizes, before scan swap and
repair, except where marked (rep.), which is after repair. n/a: not measured at
that stage. ta7 and ta9 are KEYS = 5 netlists of the lookup timing work (ta9
before it, ta7 after), pl12 and pl11 the netlist of commit 56bd387 without and
with the placement fixes (6 threads).
