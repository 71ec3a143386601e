B6: random traffic over many seeds
==================================

The bench runs random traffic at two seeds. Run B6 ran the same test,
``+test=random +seed=N`` with back-pressure and every width of the test,
at many more seeds on Verilator builds of the bench, to judge the base
advance of release 1.1 before the release. The sweep is now
``tests/random_sweep/run.sh``, called by ``make random-sweep`` (300 seeds in
CI).

Findings on the RTL of run W4
-----------------------------

On the RTL of 862c2bd (run W4) seeds 1 to 400 gave ten failures, where the
RTL of release 1.0 passed seeds 9 to 400::

    seed 20:  the slice does not become idle within 40000 cycles, 1833 vertices not yet issued with their distance
    seed 371: model: egress3 offers vertex 0x3a7 from bucket 94 while vertex 0x12a, improved to 11526 at cycle 22711, is live in bucket 90

Nine seeds hung. In each, the base's slot stayed occupied with its chunk
list empty and nothing in the hand-off queue, so the base never read out and
the walk never turned. The last list chunk had asked for a flush while
survivors filled the partial chunk, which was then handed off as a full
chunk. The flush found the partial chunk empty and was handed off empty.
While it waited in the hand-off queue behind the full chunk it counted as a
hand-off for the walked slot, so the read of the full chunk, the slot's
last, did not clear the occupied flag, and the empty flush then left the
queue without a chunk. A flush that brings no entry no longer counts as a
hand-off for the walked slot (18f90d9).

Seed 371 issued out of order. Vertex 0x12a had been clamped into bucket 89
from beyond the window, with the relation above. With 89 the base, its
entry was read from the chunk list and its check found it pending with the
relation above, so its bank filed it again. The next base, 94, had been
committed in the cycle of the check's read, because the commit needed only
the base's list read. The re-placement therefore met the floor at 94 and was
filed there with the relation below, although its own bucket is 90, and
94's entries were offered while it was live. The commit now waits until no
entry of the base with the relation above is in the chunk buffers, a check
queue, a check or a re-placement (18f90d9). The base's partial chunk can
hold such an entry too, so the commit also waits until the base is read
out, partial chunk included (c607cc4), which is the rule of the Murphi
models.

Results
-------

================================ ============= ============== ======================
RTL                              N             seeds          failed
================================ ============= ============== ======================
release 1.0 (3692f10)            32            9 to 400       0
W4 (862c2bd)                     32            1 to 400       9 hangs, 1 order
W4 (862c2bd)                     24            1 to 400       14 hangs
18f90d9                          32            1 to 1,000     0
c607cc4                          32            1 to 1,000     0
c607cc4                          24, 40        1 to 300 each  0
================================ ============= ============== ======================

The sweep was seen to fail on a bad input: ``make random-sweep-bad`` applies
``tests/faults/advance_faults.patch``, which restores the drain and chunk
manager of W4, and its 100 seeds fail at seed 20. The empty-flush fault
alone, on the RTL of c607cc4 with the other fix kept, passed all of seeds 1
to 1,000: with the commit at read-out the sweep no longer reaches it, so
that fix rests on the trace above and not on a failing test.

The bench's twelve runs pass on c607cc4. The commit at read-out costs the
small-base workload about a cycle and a half a base::

    probe small base: a base: 35.5 cycles, 14.4 chunk reads, 1.0 direct flushes, 0.0 written flushes, 90.0 checks, 72.4 issues, walk starved 0.3
    probe small base: a base: move to commit 26.3 cycles (19), commit to turn 1.3 (20), turn to move 6.5 (20)

======================================= ======= ======== ============
figure                                  B5      B6       goal
======================================= ======= ======== ============
bench_small_base_accepted_per_cycle     3.047   2.917    at least 2.0
bench_small_base_issued_per_cycle       2.102   2.056    at least 2.0
bench_small_base_issued_per_base        71.0    69.4     at most 100
bench_small_base_backlog_end            441     460      at least 1
bench_accepted_per_cycle                2.932   2.954    at least 2.0
bench_issued_per_cycle                  2.650   2.655    at least 2.0
bench_refill_issued_per_cycle           2.581   2.553
small base alone, seeds 1 to 3, issued  2.089,  2.039,
                                        2.048,  2.052,
                                        2.072   2.066
======================================= ======= ======== ============

At N = 24 the RTL of c607cc4 passes the random sweep, but two directed
cases written for N = 32 fail on their expected pulses (``test=config``,
width write and first update, and ``test=directed,group=order``, the slot
wrap case); they were not analysed, since the slice is built at 32.
