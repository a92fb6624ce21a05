Macro clock gates and stage a2
==============================

These runs belong to the change past the RTL freeze that gates the macros'
clocks (specification, Macro clock gates; design review DR-17). The reason is
the sign-off report of run rt5: the static IR drop misses 3% (7.50% on VDD,
8.33% on VSS), and 57.4 of the 68.9 mW of the workload run are the macros',
whose views charge 1.345 pJ at every clock edge, enabled or not.

Timing of the leaf enable on rt5
--------------------------------

From the routed database and the SS parasitics of the sign-off run (so_final),
read in a session of its own with the functional constraints (func mode, SS,
5% OCV, 30 ps uncertainty, propagated clocks):

=====================================================  ===========  ===========  ========
Endpoint                                               Data (ps)    Clock (ps)   Slack
=====================================================  ===========  ===========  ========
u_leaf_ram_b2_span ce_in, from m1_key_q[2] through     1,122.2      258.8        +73.7
the c1 compare and the bank decode
u_leaf_ram_b2_span addr_in[0]                          1,101.9      258.8        +94.0
u_level1_ram0 ce_in, from init_done                    823.0        283.2        +397.4
u_queue.u_regfile ren_in, from core_reset_q            852.5        267.7        +352.4
u_queue.u_regfile wen_in (clk_ctl)                     429.0        82.0         +3,487.9
=====================================================  ===========  ===========  ========

The register gate u_lookup.u_cg_m1 has its clock pin at 184.7 ps and its
registers at 304.5 ps, 120 ps below it; the clock tree record gives 191 ps
for the gates on average (clock_tree_and_route.rst). The ICG's enable setup
is 57 to 70 ps at SS for slews up to 40 ps, against the macros' 50 ps. A bank
gate enabled from c1 would therefore have had about 73.7 - (120 to 191) -
(7 to 20) = -55 to -135 ps, so the leaf pointer is registered in c1 and stage
a2 drives the macros and their gates from flops. The latency goes from 6 to 7
cycles.

Run gt1: placement of the gated RTL
-----------------------------------

The RTL of commit 1df0f3e, synthesized (make synth, 105,016 cells, 14,588
registers, 109 clock gates, against 104,393 and 102 for the frozen RTL in the
same flow), then make resize THREADS=4 (repair and detailed placement). Timing
from a session of its own on 3_place.odb with the flow's constraints, ideal
clocks and placement parasitics:

===============================  ==========  ========  =========================================
Endpoint                         Data (ps)   Slack     Start
===============================  ==========  ========  =========================================
u_cg_leaf_b0 ENA                 553.9       +333.1    init_done, through the slot mux
u_cg_leaf_b1 ENA                 520.6       +370.5    init_done
u_cg_leaf_b2 ENA                 574.8       +311.6    init_done
u_cg_level1 ENA                  500.3       +385.4    the updater's l1_request
u_queue.u_cg_read ENA            515.0       +412.5    rst_core_n (raw pin path)
u_queue.u_cg_write ENA           183.5       +741.1    rst_ctl_n (clk_ctl)
u_cg_a2 ENA                      355.4       +553.8    init_done
c1_bank_q[1] D                   834.0       +80.5     m1_node_q[134], the c1 compare
===============================  ==========  ========  =========================================

With the clocks ideal the gates' clock pins arrive with their registers; a
tree that puts a bank gate 191 ps above its macros leaves it at least
+120 ps. The worst path of the design is -18.0 ps, from
u_updater.u_free.target_bank[1] to u_updater.u_free.row_candidate[2] in the
free-node manager, which the change does not touch; pl11 had +17 ps on the
frozen RTL's netlist. The clock tree, routing and the sign-off power and IR
checks of this RTL have not been run.

Equivalence
-----------

make equiv with THREADS=4 ended in exit 2 (INCONCLUSIVE, unmatched-registers;
the only registers without a partner were the 82 that nothing reads, 76 before
plus the six length bits of a2_entry_q) after 427 s. The same job on the
synthesized netlist gave the same verdict with 4 threads. With 2 threads the
synthesized netlist proved equal, as did two partial versions of the change
(the gates alone, a2 alone), and make equiv THREADS=2 proved the placed netlist
equal in 411 s. The verdict depends on the thread count; the cause is not
found.

Protocol models
---------------

make model with MODEL_TIME_LIMIT=1800 (the pipeline run exceeds the default
300 s): messages pass (2,900,124 states, 94 s), pipeline pass (11,580,605
states, 543 s), both on a machine shared with other jobs. Release delays 3 and
4 at periods 8 and 4: 3 fails (free leaf unreachable), 4 passes (6,408,855 and
1,489,014 states). make -C model delay, with one thread and the same time
limit, passes: delays 0 to 3 fail at both periods and 4 and 8 pass.
