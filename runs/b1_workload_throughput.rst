B1: sustained workload throughput
=================================

The workload run of the bench offers all four ingress ports every cycle with
uniformly spread IDs, half of the updates improving their vertex, and starts
its window of 1,200 cycles with a backlog of about 1,880 live entries and
egress always ready. On the landed RTL it prints::

    FIGURE accepted_per_cycle 3.231
    FIGURE issued_per_cycle 0.700
    FIGURE workload_backlog 1873

Accepted meets its goal of 2.0; issued misses it. Over 40 seeds the issued
figure is bimodal, about 0.68 or about 1.45, on the landed RTL and on the one
before the timing work alike. In the first 100 cycles after egress is released
the slice issues about 3.3 a cycle, so the drain path itself is not the limit.

Diagnosis
---------

The slice accepts 3.2 updates a cycle because the filters can, not the 2.0 of
the plan's budget. Half of them improve a vertex that already has an entry
waiting, so about 1.6 entries a cycle become stale. Each stale entry still
costs a chunk slot, a stale-check read on a bank port shared with 0.4 filter
reads and 0.2 filter writes a cycle, and drain time. Improvements that land in
the base keep it from finishing. What is left for live entries is about 0.7 a
cycle. Placing the workload's improvements above the base, as relaxed edges
are, moved the figure from 0.671 to 0.700 only.

Open
----

The goal ``bench_issued_per_cycle`` of 2.0 is not met and is listed in
``signoff/pending``. The candidates are a cap on accepted updates near the
plan's budget when the drain has a backlog, and a wider stale-check path
(reads of the vertex store that do not compete with the filters). Neither was
tried.
