B10: the bench on the release 1.2 RTL
=====================================

Run B10 checked the RTL of the recovery (trials T4 and T5, commits 2415e17
and 7b5a088) with everything that checked release 1.1: the twelve runs of
the locked bench, the random sweep over 1,000 seeds, ``signoff``'s bench,
coverage and mutants, the hand mutants and the equivalence proofs. The
Murphi models describe the rules, not the RTL, so they were run once as
committed and once each with a rule they were built to catch. ``make
model`` said "No error found" for both (1,469,419 states in 402 s for the
filter pipeline, 623,400 in 221 s for the pool protocol). The filter model
with the release 1.0 rules failed its invariant that no vertex has two
live entries in a bucket not yet walked, and the pool model with the next
base's requests not waiting failed its assertion that a re-filed entry
does not return to the bucket it was read from.

================================= ===================== =====================
check                             release 1.1           B10
================================= ===================== =====================
twelve bench runs                 pass (B8, S7)         pass
sustained accepted, issued        2.954, 2.655          2.954, 2.655
small base accepted, issued       2.917, 2.056          2.917, 2.056
small base issues a base, backlog 69.4, 460             69.4, 460
random sweep                      1,000 seeds (B6)      1,000 seeds
coverage, lines                   100%                  100% (804 of 804)
coverage, branches                99.45%                99.46% (366 of 368)
``signoff`` mutants, all          30 of 30              29 of 30
``signoff`` mutants, control      20 of 20              19 of 20
hand mutants caught               77 of 88 (B8)         82 of 94
================================= ===================== =====================

The bench's figures are those of release 1.1 to the last digit, as the
proofs of T4 and T5 lead one to expect. The two branches left are the APB
registers' as before.

``signoff`` draws its mutants from the design, and the changed RTL gave it
another draw, with two survivors::

    survivor 10 (all): rtl/delta_scheduler.v:153: u_drain.place_bucket[30] inverted in 'place_top[30:0] == place_bucket', in the logic of u_filter[0].u_bank.place_top_walked (Yosys's $eq, pin B, bit 30 of 31)
    survivor 102 (control): rtl/vertex_filter.v:425: u_filter[3].u_bank.g_replace[0].parity stuck at 0

Survivor 10 cannot change the slice. The next base's top is the test's
only user, and only a re-placement of an entry of the next base selects it.
Such an entry's record is pending in the next base, and the entry is placed
above it at that base's top, N - 1 buckets higher, so its record is never in
the bucket it goes to and it is filed whatever the walk test says. The same
argument covers hand mutant 95 below. Survivor 102 gives the first entry of
one filter's re-placement queue the parity of the base. A re-placement of
the next base's entry through that entry would then test its record
against the base and end as stale. The bench's runs under ``signoff``
never put an entry of the next base into that queue entry of bank 3, and
the locked bench takes no new case here, so the survivor is listed in
``signoff/pending`` for a later bench. Hand mutant 60, which fixes the
parity of the compare stage in every filter, is caught by the bench.

Hand mutants
------------

Mutants 1 to 90 of run B8 were anchored again on the new RTL. Three of
them lost their logic: the separate stored and forwarded merge tests
(50 and 51) and the walk test of a clamped survivor against its top (54).
Mutants 91 to 99 are new and change the code of T4 and T5: the merge's
bucket test, the forward of the write register, the walk test of the tops
at the filter and at the top level, the drain's held limits and its upper
limit, the chunk manager's steering of the hand-off words and the partial
chunk array's walked slot. ``make hand-mutants`` ran all 94 with 51 bench
units each in 1,233 s at four processes.

82 were caught. The 11 survivors of B8 survive again, with the arguments
of runs B7 and B8 (8 equivalent and 3 that change only timing the
interface page leaves free). The one new survivor is mutant 95, which
tests the next base's top as the window's top. It is equivalent by the
argument given for ``signoff``'s survivor 10 above. That argument is
reasoning over the RTL, not a proof.

Not run
-------

The equivalence proofs (``make equiv``) are reported in T4 and T5. The
three hand mutants that change timing only, and ``signoff``'s survivor
102, need bench cases that the locked bench does not have.
