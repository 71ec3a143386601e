B3: throughput accounting and the base refill workload
======================================================

Run B3 counts, in each window of the load sweep and of both workloads, what
the slice does with every update and where each bank port's cycles go. The
bench opens a window and a probe bound into the slice counts filter reads and
writes, stale checks, filings, drain phases and macro enables, while the
bench and the reference model count offers, acceptances, improvements,
issues and live vertices. The probe is compiled only by ``tb/probes/run.sh``,
so the sign-off bench and the netlist benches never see it. The bench is that
of f61b031 and the RTL that of cf804e3. Figures are per cycle of ``clk`` over
each window, at seed 1 and width 8 (L = 3) for the sweep, width 16 for the
workloads.

Load sweep
----------

========= ======= ======== ========= ====== ====== ===== ====== ===== ========== ======= ============ ======== ========
offered   offered accepted improving filed  stale  stale issued live  bank port  advance walk starved issues a drain
(nominal) (seen)                            checks                    busy, of 8 share                 base     per busy
========= ======= ======== ========= ====== ====== ===== ====== ===== ========== ======= ============ ======== ========
1.00      1.022   1.015    1.002     0.695  1.022  0.013 1.010  67    0.381      0.253   0.295        45       2.23
1.24      1.195   1.188    1.160     0.780  1.127  0.010 1.117  74    0.437      0.265   0.245        50       2.28
1.48      1.468   1.445    1.405     0.853  1.272  0.005 1.265  112   0.516      0.247   0.198        56       2.28
1.72      1.738   1.710    1.640     0.912  1.458  0.018 1.420  158   0.601      0.210   0.158        81       2.25
2.00      1.988   1.938    1.835     0.953  1.683  0.035 1.657  193   0.683      0.195   0.138        111      2.48
2.24      2.265   2.087    1.978     0.970  1.518  0.033 1.512  254   0.695      0.210   0.155        121      2.38
2.48      2.625   2.175    2.018     0.978  1.552  0.025 1.520  280   0.721      0.205   0.138        152      2.31
========= ======= ======== ========= ====== ====== ===== ====== ===== ========== ======= ============ ======== ========

The seen offer counts every cycle in which a port holds valid, including
those in which ready is low. Live is the mean number of vertices whose least
distance has not yet been issued. The advance share is the part of the
window in the wait and settle steps of the base advance and in the cycle
that decides it, and walk starved the part in which the drain has no entry
to check. The last column is the issue rate over the remaining cycles. The waiting
columns below give the part of the cycles in which a check or an update is
held for its bank port.

The bank ports split as follows (mean of the eight banks, then the busiest
bank's update reads):

========= =========== ===== =========== ============= ============== ==============
offered   update read write stale check check waiting update waiting busiest reads
========= =========== ===== =========== ============= ============== ==============
1.00      0.128       0.126 0.128       0.035         0.026          0.152 (bank 0)
2.00      0.243       0.229 0.210       0.146         0.191          0.278 (bank 6)
2.48      0.273       0.253 0.194       0.159         0.419          0.305 (bank 2)
========= =========== ===== =========== ============= ============== ==============

The macro models' own enable counts equal the filter's port use in every
window (0.721 a cycle at 2.48), and no egress FIFO ever refused a check for
want of room.

The plateau is the slice's. The stimulus keeps offering more improving work
than is issued from 1.48 a cycle on (2.018 against 1.520 at the top step), and
the live backlog grows through every window instead of running out. The
generator's improvements land one to three buckets above the drain base, so
every base holds only what it held when it became the base, 45 to 152
entries here. Each base then costs a fixed part of the window: about a fifth
in the base advance, whose wait step grows from 5 to 14.5 cycles a base as
ingress fills the banks, and another seventh with nothing to check while the
walk restarts on the new base. In the busy cycles the drain issues about 2.3
a cycle. It reads one chunk every two cycles at most, 2.85 entries a cycle
at the 5.7 entries a chunk seen, and its stale checks share each bank's single
port with filter reads and writes, so a check waits for its port in 16% of
the cycles.
Above 2.0 a cycle the banks also hold ingress back: each surviving update
takes the port twice, the busiest bank is 81% busy, and some ingress ready is
low in 45% of the cycles at the top step. The sweep therefore measures the
per-base cost of the drain and not a saturated bank port.

Sustained workload
------------------

The goal figures are unchanged, 2.990 accepted and 2.472 issued a cycle (702
cycles from a backlog of 1,872). The counts show the other limit:

======================== ============================================================
item                     per cycle
======================== ============================================================
ports                    offered 4.000, accepted 2.990, improving 1.137, filed 0.276
drain                    stale checks 2.675, stale 0.208, issued 2.472
bank port (mean of 8)    update read 0.376, write 0.144, stale check 0.334, busy 0.854
waiting for the port     checks 0.275, updates 0.315 (mean of 8)
drain phases             draining 0.962, advance 0.047, walk starved 0.043
base advances            3 in the window, 578 issues a base
======================== ============================================================

With 578 entries a base the advance costs little, and the bank ports, 85%
busy, are the saturated resource. Stale checks take a third of every bank,
a check waits for its port in 28% of the cycles, and the drain issues 2.72 a
cycle in the cycles it has entries to check.

Base refill workload
--------------------

The second workload (``+test=base_refill``, run by ``+test=throughput`` after
the sweep) is the sustained workload with a quarter of the improvements drawn
in the base bucket, between the base's first distance and the vertex's best.
It prints its own figures, which are not goals:

================================ =======
figure                           B3
================================ =======
bench_refill_accepted_per_cycle  3.159
bench_refill_issued_per_cycle    0.879
bench_refill_base_share          0.246
bench_refill_backlog             1,868
bench_refill_backlog_end         1,332
================================ =======

The final bench reads REPLACED and checks the macro enables at every idle
point, and the APB reads that adds move the random traffic after them. With
that bench and the re-placement RTL (fa1970f) the same figures read 3.161,
0.936 and 0.283; the sustained workload's 2.990 and 2.472 are unchanged.

The base never advanced in the window. By quarters of the window the slice
issued 2.389, 0.394, 0.349 and 0.349 a cycle: it drains the 512 entries that
the fill put in bucket 1 at the workload's rate, and from then on the base is
refilled at 0.387 a cycle, so it is never finished and the issue rate is the
refill rate. The drain has nothing to check in 35% of the cycles and reads
4.07 entries a chunk, since each refill reaches it by a flush of the partial
chunk. The slice does what the specification asks, because a base advance
waits for every improvement in flight for the base. A refill that does not
stop, unlike the light edges of a settled bucket, holds the base for good, so
the figure is the stimulus's and not a bound of the slice.

Not checked
-----------

The figures are at seed 1 only. Over seeds 1 to 3 the base refill workload
alone (``+test=base_refill``) issues 0.870, 0.899 and 0.843 a cycle. The probe
was not run on the netlists. The refill figures are new main figures of the
bench run. On the RTL of cf804e3 the order group and every run whose traffic
clamps entries (both random runs, ``egress_hold``, ``config``, ``resets``)
failed, since clamped entries were issued from the last bucket. With the
re-placement in the RTL (f9ef1d0) every run passes.
