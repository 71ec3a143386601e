B4: small-base workload on release 1.0
======================================

The sustained workload keeps its backlog in four buckets, so each base holds
about 500 entries and the slice advances its base three times in the window.
The release notes list the rate at small bases as a miss of the sustained
rate (Known limitations). The small-base workload spreads the backlog and
the improvements over the whole window of 32 buckets, so that each base
holds tens of entries and the cost of the base advance shows in the issue
rate. Run B4 measures it on the RTL of release 1.0. The workload runs
in ``+test=throughput`` after the load sweep and the base refill workload, at
seed 1 and width 16 (L = 4). The throughput probe counts as in run B3.

Workload
--------

With egress held, every one of the 2,048 vertices is offered once, in bucket
``1 + (v / 8) mod 31``, which puts about 66 vertices in each of buckets 1 to
31 and every bank in each bucket. Egress is then released, and 50 cycles
later the window opens with 1,952 live entries. In the window every ingress
port offers an update in every cycle with a uniformly drawn ID, and every
egress ready is high. Half of the updates improve their vertex, by less than
two bucket widths and never below one bucket above the drain base, so an
improvement lands in the vertex's own bucket or in the one below it. The
others do not improve their vertex. As in the sustained workload the window
is 3/8 of the starting backlog, here 732 cycles, and the run fails if the
live count reaches zero inside it.

The workload adds 5 us of simulated time to ``+test=throughput``, which
took 0.98 to 1.27 s under Verilator in three sign-off bench runs, against
1.00 s before. The twelve runs took 23.1 to 25.6 s together, within the
bench's 40 s. The window and order runs stop there at their failing cases,
and the rest of the window run's new sweep would add about 1.2 s.

Base advances are counted as bucket-empty pulses in the window. In this
workload another bucket is always occupied when a base finishes, so every
pulse is one advance. The probe's count of changes of the base bucket gives
the same 13.

Figures
-------

The run prints::

    small base: 1952 live entries at the start of the 732-cycle window, 13 base advances in it, ending at bucket 15 or above
    FIGURE small_base_accepted_per_cycle 3.243
    FIGURE small_base_issued_per_cycle 1.311
    FIGURE small_base_issued_per_base 73.8
    FIGURE small_base_backlog_end 1009

======================================= ======= ============ ======
figure                                  B4      goal         met
======================================= ======= ============ ======
bench_small_base_accepted_per_cycle     3.243   at least 2.0 yes
bench_small_base_issued_per_cycle       1.311   at least 2.0 no
bench_small_base_issued_per_base        73.8    at most 100  yes
bench_small_base_backlog_end            1,009   at least 1   yes
======================================= ======= ============ ======

The load sweep, the sustained workload and the base refill workload print
the same lines as with the bench of release 1.0, so their figures (2.990 and
2.472 a cycle for the sustained workload, 3.161 and 0.936 for the base
refill) are unchanged by the new workload and by the checks added with it.

Accounting
----------

Both windows come from the same measurement build, with the probe bound
into the slice. Rates are per cycle of ``clk`` over the window, and bank-port
figures are the mean of the eight banks.

============================= ========= ==========
item                          sustained small base
============================= ========= ==========
window (cycles)               702       732
offered                       4.000     4.000
accepted                      2.990     3.243
improving                     1.137     1.658
filed                         0.276     0.768
stale checks                  2.675     1.624
stale                         0.208     0.317
issued                        2.472     1.311
bank port update read         0.376     0.406
bank port write               0.144     0.206
bank port stale check         0.334     0.203
bank port busy                0.854     0.815
check waiting for its port    0.275     0.189
update waiting for its port   0.315     0.280
some ingress ready low        0.719     0.608
checking                      0.910     0.624
base advance                  0.047     0.203
walk starved                  0.043     0.173
issued while checking         2.72      2.10
============================= ========= ==========

Checking is the part of the window in the drain phase with entries to check.
The base advance counts the cycle that decides it, the wait for the old
epoch and the settle step, and walk starved the cycles of the drain phase
with nothing to check. Per base they come to:

============================= ========= ==========
per base                      sustained small base
============================= ========= ==========
base advances in the window   3         13
cycles                        234.0     56.3
issues                        578.3     73.8
deciding (cycles)             2.0       2.0
waiting for the old epoch     5.0       5.4
settling                      4.0       4.0
walk starved                  10.0      9.8
============================= ========= ==========

The busiest bank is bank 3, with update reads 0.437, writes 0.224 and stale
checks 0.209 a cycle, 87% busy. No egress FIFO refused a check for want of
room, the pool never held ingress, and the drain read 5.83 entries a chunk.

What limits the rate
--------------------

Each base costs about 21 cycles in which nothing is checked. The advance
takes 11.4 of them, and its wait for the old epoch grows only from 5.0 to
5.4 cycles under the heavier ingress. The other 9.8 pass with the walk
starved, while the walk restarts on the new base and while the old base's
last checked entries pass through the egress FIFOs before it counts as
finished. These costs are the same as in the sustained workload. What
changed is the work they are spread over. With 74 entries a base they take
38% of the window, against 9% with 578, and the issue rate falls from 2.472
to 1.311 a cycle.

In the cycles with entries to check the slice issues 2.10 a cycle, below the
sustained workload's 2.72. The short improvements leave a stale entry each
time they move a vertex to the bucket below, so 20% of the checks find a
stale record, against 8%. The drain reads one chunk every two cycles at
most, so at 5.83 entries a chunk and 80% live it cannot issue much more than
2.3 a cycle while checking. The bank ports are 82% busy, and a check waits
for its port in 19% of the cycles.

Issuing 2.0 a cycle at 73.8 entries a base leaves 36.9 cycles a base. At
2.10 a cycle the checking alone takes 35.1 of them, which leaves under two
cycles for the advance and the restart of the walk, against 21 now. The
per-base cost is therefore the limit. A slice that meets the goal at small
bases must overlap most of the advance and the restart with the drain of the
old base, for example by selecting the next base and reading its first chunk
while the old base's last entries are still at egress. That changes the
report timing of the interface page (Bucket-empty sideband), so it is an RTL
change after release and was not tried.

What failed and what was not checked
------------------------------------

The bench that adds this workload also holds two directed cases of a
superseded entry that is issued again after its vertex returns to its
bucket. Both fail on release 1.0, so the sign-off bench run is a FAIL with
two runs failing and the other ten passing::

    fail run/test=directed,group=window: BENCH FAIL superseded entry as its vertex returns during the advance, delta 0: ... vertex 0x0a4 issued 53 41 41, expected 2 issues
    fail run/test=directed,group=order: BENCH FAIL superseded entry in the base as its vertex returns: model: vertex 0x0a4 issued again with distance 41 at egress2 (first at cycle 109444); it took that distance at cycle 109380 with the base at bucket 6 or above, after its issue from bucket 3, so only one entry of it can be live

The small-base workload does not meet that defect, since it never improves a
vertex that has been issued.

The figures are at seed 1 and width 16 only. Run alone
(``+test=small_base``), the workload issues 1.349, 1.327 and 1.341 a cycle
and 75.5, 69.2 and 75.6 a base at seeds 1 to 3. Those figures differ from
the run in ``+test=throughput`` because the generator's random state there
follows the sweep and the refill workload. The probe was not run on the
netlists, and its chunk read figure counts the drain's requests rather than
the reads. How the starved cycles split between the restart and the end of
a base was not measured. The limit above is an estimate from the counts and
was not confirmed by a modified RTL.

No RTL without the double issue exists, so neither new case has been seen to
pass. With its issue check replaced by a print, the advance sweep ran to its
end on release 1.0: in every step the vertex was taken at the release edge
and the improvement before the first offer from bucket 6, deltas -6 to -1
issued the new distance once from bucket 3, deltas 0 to 17 issued it twice
from bucket 6, and deltas 18 to 22 issued it once, after the old entry had
been checked.
