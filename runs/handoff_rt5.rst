Hand-off views of rt5
=====================

``make handoff`` on the routed database of run rt5 failed its check: the
slow timing model gave ten lookup inputs 20.3 to 25.8 ps less setup margin
than the block's own timing without derates, over the 20 ps agreement that
the check asked. The runs below are on the same database (rt5, the layout of
commit 93b84b5), with 4 threads.

Cause
-----

The worst setup path of lkp_valid at SS was timed in the session that writes
the slow model, with the constraints' derates and after they were taken off,
and compared with the model's setup check at zero transition. The layout
program's report lines are in tools/logs/handoff_arc_rt5.txt.

=========================================  ==============  ===============
lkp_valid to u_lookup.in_key_q[5], SS      With derates    Without derates
=========================================  ==============  ===============
data path from the port to D               363.32 ps       346.02 ps
capture clock latency at the register      248.41 ps       261.48 ps
library setup time                         19.77 ps        19.77 ps
data + setup - capture latency             134.68 ps       104.31 ps
setup in the model (written under the      134.68 ps
derates)
setup in the model (written after
``unset_timing_derate``)                                   104.31 ps
=========================================  ==============  ===============

The model's setup check equals the block's path under the derates to the
hundredth of a picosecond. The model had been written with the constraints'
5% late and early derates in force, and it built them into its setup and
hold checks: 17.30 ps of late derate on the data path and 13.07 ps of early
derate on the capture clock, 30.37 ps on lkp_valid. The clock-to-output arcs
were unaffected (res_valid 472.8 ps in both models). Inputs with long paths
behind them (lkp_valid, some lkp_key and lkp_tag bits, each through hold
buffers) lost the most, which is why only ten inputs crossed 20 ps.

The other suspects were already ruled out by the build: each corner was
written in a session with only its libraries loaded, and the model's
constraints had no ``set_driving_cell``.

Fix
---

``flow/handoff_timing.tcl`` records the port slack with the derates first,
then calls ``unset_timing_derate`` and writes the model, so that the model
holds the cell and wire delays alone and the chip applies its own derates.
The check now also takes out the reference register's offset from the mean,
which the timing report gives through the arrival at an input and the
required time at an output. With both, the model and the block agree within
a picosecond, and the agreement is now 2 ps, derived in the integration
notes, section Timing models.

The typical-corner model, the GDS and the set-up script of the seven-layer
technology were added to the views in the same change.

========================================  ==========================  ==========================
Figure                                    Before                      After
========================================  ==========================  ==========================
SS model, lkp_valid setup                 134.7 ps                    104.3 ps
SS least setup margin on the model        120.0 ps (lkp_valid)        150.3 ps (lkp_valid)
Model less block, SS                      -25.8 to +3.3 ps            -0.63 to +0.04 ps
Model less block, TT                      no model                    -0.64 to 0.00 ps
Model less block, FF                      -15.1 to +1.1 ps            -0.47 to +0.01 ps
Agreement asked by the check              20 ps, reference offset     2 ps, reference offset
                                          left in                     taken out
Least hold margin on the models           10.3 ps (upd_valid, FF)     13.9 ps (upd_valid, FF)
Views                                     LEF, SS and FF models,      and the GDS, the TT model
                                          netlists, SPEF, SDC         and the set-up script
Check                                     FAIL, 10 problems           PASS
Bad inputs caught                         15 of 15                    23 of 23
========================================  ==========================  ==========================

The before figures of the model less block count the block's slack from the
reference register, as the check then did; the offset it left in is -1.0 to
+6.4 ps on rt5.

Bad inputs
----------

``make handoff-cases`` made 23 bad inputs from the views and the check failed
on each with the expected finding. The eight new ones are the slow model
written with the removal of the derates made a no-op (lkp_valid margin
120.0 ps on the model against 150.3 ps in the block), a required time at
res_hit moved by 3 ps in the slow report, a typical report without the port
times, a missing typical model, a GDS cut short, a GDS with a shape on M8, a
missing set-up script, and a set-up script that keeps M8.

Not checked
-----------

* The 2 ps agreement covers the output tables' reading on rt5, where the
  largest residual is 0.64 ps (lkp_ready, TT). A port net that is much
  longer on a later layout can take more, and the check would then fail on a
  sound model.
* The models were read back in the layout program only. No chip-level timing
  run has used them.
* The clock report's insertion counts the clock port's driver and the models'
  does not, so the two differ by about 14 ps at SS. The check does not
  compare them.
* The model and the block's own timing come from one session, so an error
  common to both (parasitics, libraries) passes the agreement. The corner
  order of the outputs and the read-back are the only guards there.
* The whole CI run with the new hand-off step was not run; the step's two
  targets were run by hand on rt5 as above.
