Release 1.2 (revision 2, run ec1)
=================================

Release 1.2 is the commit that holds this record. Its RTL patches,
testbench patches, ECO stage and sign-off configuration are those of commit
b775852, on which run ec1 was built and signed off from a clean clone
(runs/signoff_ec1.rst); the later commits change records, documents, the
pending rows' text and runs/signoff.csv, which holds ec1's recorded figures.
Revision 2 reads ID 0x4C504D02 and clears the five counters and
UNCORR_LOCATION on a register write (interface, Clearing counters).

The whole sign-off of ec1 ended::

    SIGNOFF OPEN lpm_slice_rev2 (not signed off): 26 passed; open: equiv, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

The release bars then ran on a clean clone of commit ed3b5d8 (b775852 with
ec1's recorded figures; the same ECO database bit for bit), ``signoff run
signoff/lpm_slice_rev2.toml --release --out build/so_release``::

    SIGNOFF FAIL lpm_slice_rev2 (not signed off): 27 passed; failed: equiv, ir; not applicable: lock, antenna, rebuilt, levels, faults

An open item fails under the release bars even with its reason. The drop
fails as in the plain run (3.77% and 4.43%), and equiv leaves the same four
level-1 write-data inputs undecided. Every other check passes, the record
check among them (19 of 19 figures agree with runs/signoff.csv). The block is
not signed off; both items are tool items in signoff/pending.

=================================  ====================  ====================
Figure                             1.1, rl3              1.2, ec1
=================================  ====================  ====================
register map                       ID 0x4C504D01         ID 0x4C504D02, clears
setup at SS, func                  +29.6 ps              +29.0 ps
hold at FF                         +9.3 ps               +9.2 ps
setup at SS, shift                 +157 ps               +93.6 ps
port skew (sign-off)               10.6 ps               10.6 ps
workload power                     47.6 mW               47.6 mW
IR drop VDD / VSS (sign-off)       3.77% / 4.43%         3.77% / 4.43%
scan shift drop (own estimate)     2.59% / 2.98%         2.59% / 2.98%
router violations                  0                     0
placed cells                       123,760               123,772
=================================  ====================  ====================

The hand-off views are ec1's (``make rev2-handoff``, HANDOFF CHECK PASS,
model margins within -0.40 to +0.41 ps of the block's over 222 ports at SS),
and every figure of the integration notes comes from ec1's runs but the
drop sweep over lattice offsets, which is rl3's and was not rerun. Revision 1
stays buildable from the unpatched sources and documented as release 1.1
(runs/release_1_1.rst).

Not run on the release
----------------------

The bad inputs of the hand-off check on ec1's views (run on rl3's views in the
make signoff run of commit b775852), a release-bar run of revision 1 from
commit ed3b5d8, and a chip-level run on the hand-off views.
