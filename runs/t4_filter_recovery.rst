T4: the filters' tests, restructured with the function kept
===========================================================

Run A1 put 8,617 of release 1.1's growth of 14,489 cells (by unit) in the
eight filters, about 1,080 each. Trial T4 was the first of the attempts at
that cause. It read the filter's merge, walk, check and raise tests against
the mapped count and changed those whose work is done twice or could be
done once for all banks, keeping every port of the filter cycle-exact.

Each variant was judged by a synthesis of one filter (bank 1) alone, with
the flow's libraries and delay target, which takes a few seconds. That
count runs about 0.5% noisy from one netlist order to the next, so a
variant had to win by more than about 30 cells to count.

Changes kept
------------

The merge and the improvement were tested twice, once against the record
read from the vertex store and once against the write register, and the
result was then selected by the forward. The record is now selected first,
with its pending bit forced to one on the forwarded side as the write
register always holds it, and each test is made once. The same-bucket test
also uses the placed bucket in place of a choice between the top and the
survivor's own bucket. These differ only below the floor, where the floor
is walked and the survivor is filed in any case. This took one 32-bit
comparison, two 31-bit equality tests and one 32-bit bucket mask test from
each filter, at the cost of a 64-bit select.

The walk test of a clamped survivor compared the top (the window's or the
next base's, chosen per survivor) with the floor in every filter. Both tops
and the floor are shared, so the two tests are now made once at the top
level and each filter picks one of the two bits.

=============================== ============ ============== ==============
variant                         one filter   change         kept
=============================== ============ ============== ==============
release 1.1                     3,432        n/a            n/a
record selected first           3,313        -119           yes
and the tops' floor tests once  3,192        -121           yes
=============================== ============ ============== ==============

Variants measured and not kept
------------------------------

Three more variants were measured on top of the kept ones and dropped,
since the mapping came out larger or the gain did not cover its risk:

=================================================== ============ ========
variant                                             one filter   change
=================================================== ============ ========
one walked-bucket test shared by the re-placement   3,235        +43
and the stale check, which never read in one cycle
stale check by one subtraction from the lower       3,244        +52
bound and a masked test of the bits above the width
relation, raise and walk tests from one offset to   3,143        -49
the floor and small offsets of the tops and the
proposal
bucket mask made once at the top level              n/a          +315 in
                                                                 the flat
                                                                 synthesis
=================================================== ============ ========

The offset variant is exact only while the tops lie less than 64 buckets
above the floor and the base never above it, which holds in the drain but
would need its own proof, and it saves 49 cells a filter. The comparisons
that A1 named cost little once mapped. Taken out one at a time, the
bucket shift of the read stage was worth about 300 cells of a filter,
each 32-bit comparison of the stale check about 100 and the other tests 20
to 100. The mapper already shares and narrows most of the wide tests, and
most of a filter is the shift, the selects of its pipeline and queues, and
its 386 flops, which the function needs.

Result
------

========================== ========== ========== ============ ===========
netlist                    synthesis  placed     placement    change
                                                 setup WNS    placed
========================== ========== ========== ============ ===========
release 1.1 (W5, W8)       70,260     69,095     +25.7 ps     n/a
T4                         69,310     68,268     +45.6 ps     -827
========================== ========== ========== ============ ===========

The synthesis counts include the 12 macros. The placement WNS of W8 came
from a scan-enable path, and T4's worst path runs from the proposal's slot
to the next base's top in the drain::

    1         45.6  clk   proposal_slot[3]$_SDFF_PP0_/QN               place_top[31]$_SDFFE_PP0P_/D                 top

Verification
------------

``make equiv`` proved each of the eight filters equal to release 1.1's in
eqy, partition by partition, with the two floor tests put back inside the
filter for the proof. A copy with the two tests swapped failed the proof,
as it should. The twelve bench runs passed with the figures of release
1.1 unchanged (sustained 2.954 accepted and 2.655 issued a cycle, small
base 2.917 and 2.056, 69.4 issues a base), and the random sweep passed
1,000 seeds. The hand mutants and ``signoff``'s coverage and mutants were
run on the RTL with every change of this release, in run B10.
