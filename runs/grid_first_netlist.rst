Power grid and channels on the first full netlist
=================================================

Run: the placed design of the main flow (3_place.odb, 110,499 cells from
synthesis, 131,013 instances), regridded in place by flow/pdn.tcl, static
drop by flow/ir_estimate.tcl at the typical corner (0.7 V). Cells at a flat
activity of 0.1 scaled to 20.0 mW (no workload trace exists yet), clock gate
outputs spread over their sinks, macros at the stated 2.0 and 0.5 mW (22.5 mW).
All drop figures are estimates resting on the stated macro power.

Cause
-----

The old VSS feed row at y = 50 um lay 3.0 um from the nearest VSS M6 strap, so
each feed's 4 mA ran along one single-track M7 strap (12.5 ohm/um) before it
reached M6. Moving every feed onto its nearest M6 and M7 crossing took VSS from
24.2 % to 14.2 % on the old grid. What remains is spreading in M7 and M6 and the
V6 cuts at each feed: with M7 ideal the new grid drops 2.4 %, with M6 ideal
4.1 %, with V6 ideal 5.5 %.

=========================  ==========  ==========  ======  ======
Grid                       VDD drop    VSS drop    M6      M7
=========================  ==========  ==========  ======  ======
old, feeds as given        17.65 %     24.23 %     18.4 %  3.6 %
old, feeds on crossings    17.54 %     14.24 %     18.4 %  3.6 %
new                        6.73 %      6.90 %      18.9 %  19.0 %
new, 25 um feed pitch      2.79 %      2.20 %      18.6 %  19.0 %
=========================  ==========  ==========  ======  ======

Global route of the same placement (M2 to M7, adjustment 0.25):

=====  ============  ===================  =================  ======
Grid   over-full     horizontal overflow  vertical overflow  time
=====  ============  ===================  =================  ======
old    20,000 (cap)  45,686               76,390             30 s
new    10,222        22,443               350                48 s
=====  ============  ===================  =================  ======

The congestion map of the first full netlist on the old core is congestion_first.png in this folder.
Not met: 3 % per rail. Not run: the sign-off ir check, detailed routing.
