Surviving mutants and a second draw
===================================

The project's own draw (seed 1) met its bars on both revisions with
survivors that had no test or no finished analysis. In the control draw of
revision 1, 96 and 104 survived because the sign-off's proofs that they change
no output ran out of time, 108 was explained from the RTL only and 111 was not
analysed. Revision 2's control draw holds the first three as 97, 105 and 109.
The general draw's 5, 7, 9 and 17 keep the reasons in the verification plan
(Survivors), since nothing below reaches them.

Each survivor was read against the RTL and the mutated netlist of its draw,
and every case added for one was run on that netlist twice from the mutant's
.cmd file: with the survivor selected, where it must fail, and with no mutant
selected, where every run must pass. The testbench changed only by new cases at
the end of five runs (commit 92e447c). Every existing run keeps its stimulus,
checks and expected values, and revision 2's bench patch applies to the
changed bench unchanged in content (eco/tb.patch, new line offsets only).

Project draw
------------

==========  =======================================  ==============================
Mutant      Change                                   Outcome
==========  =======================================  ==============================
96 (97)     cover_valid forced to 1 ahead of the     equivalent: root_in_cover is
            root_in_cover test, root_dirty logic     loaded only as cover_valid and
                                                     a range test, on every path to
                                                     the leaf span loop
104 (105)   op_delete forced to 1 in the leaf span   equivalent: an insert never
            loop, root_dirty logic                   has cover_valid set
108 (109)   entry 3 dropped from the fresh-leaf      equivalent at the ports: no
            test of the free-node manager            update has four fresh leaves
                                                     at a leaf read (6,388 reads
                                                     probed, at most 3); the new
                                                     unit bench fails on it
111         S_L1_MERGE_SEPARATOR match of            equivalent: the staging child
            sibling_root_entry inverted              word does not change from that
                                                     state to S_L1_MERGE_ENTRY
==========  =======================================  ==============================

Numbers in parentheses are revision 2's. The four reasons come from reading
the RTL, and 108's also from a probe bound into a scratch build of the twelve
runs. No formal proof was run.

Second draw
-----------

``signoff run signoff/lpm_slice_rev2.toml --only mutants --seed 2 -j 8`` ran
once, on a clean clone of commit 3132bcd (the bench before this change), in 7
minutes 42 seconds::

    PASS  mutants      2 of 2 items passed, 460 s
            note: survivor 0 (all): ...lpm_root.sv:111: u_lookup.u_root.g_key[40].syndrome[0] stuck at 0
            note: survivor 2 (all): ...lpm_prefix_conv.sv:24: bit 6 of the value after 'if (len == LEN_W'(length)) begin' inverted ...
            note: survivor 8 (all): ...lpm_secded_dec.sv:20: u_lookup.u_root.g_key[38].u_key_dec.syndrome[1] stuck at 0
            note: survivor 18 (all): ...lpm_reset_sync.sv:18: u_reset.u_reset_sync_core.reset_pin_n inverted in '!reset_pin_n' ...
            note: survivor 94 (control): ...lpm_updater.sv:718: 'remove_left_vis.len == LEN_W'(length)' stuck at 1 ...
            note: survivor 95 (control): ...lpm_root.sv:204: u_lookup.u_root.key_fix[10] stuck at 1 ...
            note: survivor 97 (control): ...lpm_free_nodes.sv:118: u_updater.u_free.bank_free[220] stuck at 0 ...

It caught 26 of 30 general and 17 of 20 control mutants, with one proved
equivalent in each draw and one control mutant set aside by rule. Six of the
seven survivors are reachable from the ports and now fail. The draw was not
repeated on the new bench. The bench of commit 92e447c was built against the
draw's mutated netlist instead::

    0 errors       ERROR 99109500 ns [errors] wrong result ...: key 15800000 ... got hit 1 hop 501, expected one of: [v368 hit 0 hop 0]
    2 ranges       ERROR 97654912 ns [ranges] wrong result ...: key 80000000 ... got hit 1 hop 1025, expected one of: [v249 hit 0 hop 0]
    8 errors       ERROR 99894724 ns [errors] root key 38 double: 0 of 4 results flagged uncorrectable, 0 corrected, expected 4 of 4
    18 xcheck      ERROR 3077144 ns [xcheck] upd_ready low 1 clk_ctl edges after test_mode rose with both reset pins high
    94 split_merge ERROR 300402052 ns [split_merge] upper half of a /0 deleted, a full initial leaf, FREE_NODES: register 09 reads 02fe003f, expected 02ff003f
    95 errors      ERROR 98765500 ns [errors] root key 10 held across injections: 0 of 1 results flagged corrected, 0 uncorrectable, expected 1 of 1
    97 commit      BENCH PASS

With no mutant selected all twelve runs ended BENCH PASS on the same build.

=======  ==========================================  ===========================
Mutant   Cause                                       Case (run)
=======  ==========================================  ===========================
0        key 40 compared without syndrome bit 0,     single errors in key 40 of
         so the first lookup after an error in it    a 41-key root, first lookup
         takes the wrong child                       above every endpoint
                                                     (errors)
2        cover conversion shifts the covering        covering lengths 1 to 5, a
         range by 2^26 when bit 26 of the deleted    /8 deleted just below the
         prefix is set                               covering route's end
                                                     (ranges)
8        key 38's corrector misses a double error    double error in key 38 with
         whose syndromes differ in bit 1             bits 1 and 3 (errors)
18       clk_ctl copy of the core reset inverted     test_mode high with both
         on the raw-pin path                         pins high, and raised before
                                                     a core reset (xcheck)
94       endpoint alignment tested at /8 for short   short covering routes, then
         covering routes, so a redundant endpoint    /24 routes that fill a leaf
         stays                                       exactly, FREE_NODES
                                                     (split_merge)
95       key 10 written back at every root clock     key 10's error held across
         edge, so an injection elsewhere cleans it   two injections into key 11
         unseen                                      (errors)
97       row 220 missing from the leaf row           none at the ports: needs 255
         search's any-free flag                      of a bank's 256 leaves in
                                                     use; unit bench
=======  ==========================================  ===========================

Figures
-------

==========================  =======================  =======================
Figure                      Before (rl3, ec1)        After (rl3r, ec1r)
==========================  =======================  =======================
general, revision 1         26 of 30                 26 of 30
control, revision 1         16 of 20                 16 of 20
general, revision 2         26 of 30                 26 of 30
control, revision 2         17 of 20                 17 of 20
lines, revision 1           97.6 % (1,836 of 1,881)  97.6 % (1,836 of 1,881)
branches, revision 1        97.1 % (883 of 909)      97.1 % (883 of 909)
lines, revision 2           97.6 % (1,840 of 1,885)  97.6 % (1,840 of 1,885)
branches, revision 2        97.1 % (885 of 911)      97.1 % (885 of 911)
seed-2 draw, revision 2     26 of 30, 17 of 20       six of its seven survivors
                                                     fail (draw not repeated)
==========================  =======================  =======================

The before column is the whole sign-off of rl3 and of ec1. The after column
is the whole sign-off of commit 0be7968 (runs rl3r and ec1r,
runs/signoff_0be7968.rst), which gave the same figures as ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on each revision with the bench of
commit 92e447c. The project's draw is unchanged, since its survivors are
equivalent or out of reach, and so is coverage, since the new cases run code
that other runs reach already. In the whole sign-off the runs took 9.6 s
together on revision 1 (7.4 s in rl3's run) and 11.7 s on revision 2 (13.7 s
in ec1's run), against the 40 s budget, and the twelve runs passed on both
netlists of each revision from every start (gatesim, 24 of 24). The new cases add 39 us of simulated time to errors, 12 us to
ranges, 11 us to split_merge, 6 us to commit and 2 us to xcheck.

Not done
--------

* No formal proof of the four equivalent control survivors.
* The seed-2 draw was run once, on the old bench, and only on revision 2. Its
  mutants were rerun one by one on the new bench.
* Mutant 97 of the seed-2 draw and 108 of the project's draw are checked only
  by the unit bench of the free-node manager, which runs on RTL copies with
  the change written in, not on the mutated netlist.
* The limits of the new cases are listed in the verification plan (Limits of
  the checks).
