B2: sustained workload generator corrected
==========================================

B1 reported 0.700 issued a cycle and blamed stale entries and bank-port
contention. Counters read from the bench in the workload window did not bear
that out::

    bank port (mean of 8)   filter read 0.405  filter write 0.208  check read 0.087  idle 0.300
    per cycle               accepted 3.231  improved 1.663  filed 0.467 (0.417 into the base)
                            read by the drain 0.685  stale dropped 0.000  issued 0.700
    base advances in the window: 0

Diagnosis
---------

The generator floored its improvements one bucket above the model's
placement ceiling, which lies above every vertex. Every improving update was
therefore the vertex's best distance less one. A quarter of them hit vertices
already issued from the base and filed them into the base again, at about
0.41 a cycle, so the base never finished and the backlog in the buckets above
it was never reached. The slice issued the base at about 3 a cycle and then
kept pace with the trickle. The two levels over seeds (0.68 or 1.45) were runs
in which the base never finished or finished once.

The window was also too long for the supply. A vertex issued again must first
be improved below the distance it was issued at, which always files it in the
base, so the live entries of a 2,048-vertex slice are bounded by the fill plus
base refills. At 2.0 a cycle, 1,200 cycles need 2,400 issues.

Fix
---

Improvements are now drawn between one bucket above the drain base and the
vertex's best distance, and a vertex at or below that floor gets a
non-improving update. The window is 3/8 of the backlog at its start (702
cycles on the fill of 1,872 live entries), so that a drain of up to 8/3 a
cycle cannot empty it, and the bench fails when the live count reaches zero
inside the window. The load sweep resets the core before each step and fails
likewise. No RTL changed.

======================= ============= =============
figure                  B1            B2
======================= ============= =============
accepted a cycle        3.231         2.990
issued a cycle          0.700         2.472
backlog at start / end  1,873 / n/a   1,872 / 165
window                  1,200 cycles  702 cycles
======================= ============= =============

Over seeds 1 to 10 the workload issues 2.41 to 2.47 and accepts 2.85 to 2.99
a cycle. In the window the bank ports are about 85% busy (filter reads 0.375,
stale-check reads 0.334, writes 0.144), the busiest resource. The load sweep
(seed 1) issues 1.01 a cycle at an offered 1.00 and levels off near 1.5 from
an offered 2.00, at width 3; that plateau below the workload's figure was not
analysed further.

Open
----

The workload cannot measure a slice that issues more than about 2.67 a cycle,
since such a slice would empty the backlog inside the window and fail the
bench.
