B5: small-base workload on release 1.1
======================================

Release 1.1 overlaps the base advance with the drain of the old base. The
drain commits the next base once the old base's chunk list has been read,
turns the walk to it once nothing more can join the old base, and moves the
base once the old base's last entry has its check result. A flush that finds
the walked list empty goes to the drain without a pool write and read, and a
check queue holding two checks takes the bank port ahead of update reads.
Run B5 measures the small-base workload of run B4 on this RTL, with the load
sweep, the sustained workload and the base refill workload of run B3 beside
it. The RTL is that of 862c2bd. The workloads run at seed 1, width 16 (L = 4),
and the sweep at width 8, in ``+test=throughput`` and ``+test=workload`` as
before.

Probe
-----

The throughput probe had drain phases to count, and the new drain has none.
It now counts the commits, turns and moves of the base, and times each base
from its move to the next commit, from the commit to the turn and from the
turn to the move. Chunk reads are the reads issued to the pool macros (run B4
counted the drain's requests), and direct and written flushes are counted
apart. The walk is starved in a cycle in which no entry waits in the chunk
buffers or the check queues. The bank-port split gains the re-placement
reads and the checks that a full queue put ahead of a waiting update read.
``tb/probes/run.sh`` fails when a window closes without a probe report, which
was seen on a probe that skipped the small-base report::

    probe: 9 windows but 8 probe reports in throughput.log

Figures
-------

The run prints::

    small base: 1893 live entries at the start of the 709-cycle window, 21 base advances in it, ending at bucket 24 or above
    FIGURE small_base_accepted_per_cycle 3.047
    FIGURE small_base_issued_per_cycle 2.102
    FIGURE small_base_issued_per_base 71.0
    FIGURE small_base_backlog_end 441

======================================= ======= ======= ============ ======
figure                                  B4      B5      goal         met
======================================= ======= ======= ============ ======
bench_small_base_accepted_per_cycle     3.243   3.047   at least 2.0 yes
bench_small_base_issued_per_cycle       1.311   2.102   at least 2.0 yes
bench_small_base_issued_per_base        73.8    71.0    at most 100  yes
bench_small_base_backlog_end            1,009   441     at least 1   yes
bench_accepted_per_cycle                2.990   2.932   at least 2.0 yes
bench_issued_per_cycle                  2.472   2.650   at least 2.0 yes
bench_refill_accepted_per_cycle         3.161   2.790
bench_refill_issued_per_cycle           0.936   2.581
======================================= ======= ======= ============ ======

The small-base issue rate now meets the goal. Run alone
(``+test=small_base``), the workload issues 2.089, 2.048 and 2.072 a cycle and
70.6, 69.1 and 73.2 a base at seeds 1 to 3. The per-base figures of the plan
(Window and base advance) are those of the run alone at seed 1: 33.8 cycles,
14.4 chunk reads, 0.8 direct flushes and 88.6 checks a base, of which 70.6
issue, with 3.056 updates taken a cycle and the bank ports 89.6% busy. In
``+test=throughput`` the generator's random state follows the sweep and the
refill workload, so the same workload gives the slightly different figures
below.

Accounting
----------

Rates are per cycle of ``clk`` over each window, and bank-port figures are the
mean of the eight banks.

================================== ========= ==========
item                               sustained small base
================================== ========= ==========
window (cycles)                    702       709
offered                            4.000     4.000
accepted                           2.932     3.047
improving                          0.990     1.523
filed                              0.249     0.731
stale checks                       2.913     2.633
stale                              0.258     0.536
issued                             2.650     2.102
bank port update read              0.369     0.379
bank port re-placement read        0.000     0.000
bank port write                    0.126     0.191
bank port stale check              0.364     0.329
bank port busy                     0.859     0.899
check waiting for its port         0.276     0.304
update waiting for its port        0.299     0.386
check ahead of a waiting update    0.049     0.066
some ingress ready low             0.728     0.704
checking                           1.000     0.997
walk starved                       0.000     0.003
next base committed                0.048     0.303
old base still at egress           0.004     0.035
issued while checking              2.65      2.10
================================== ========= ==========

The old base is still at egress while the offer parity waits for its last
entries to leave the ports. Per base:

=============================== ========= ========= ========== ==========
per base                        sustained sustained small base small base
                                B4        B5        B4         B5
=============================== ========= ========= ========== ==========
base advances in the window     3         3         13         21
cycles                          234.0     234.0     56.3       33.8
issues                          578.3     620.0     73.8       71.0
checks                                    681.7                88.9
chunk reads                               112.7                14.5
direct flushes                            1.0                  0.8
written flushes                           0.0                  0.0
move to commit (cycles)                   207.0                23.1
commit to turn (cycles)                   4.0                  3.4
turn to move (cycles)                     7.3                  6.9
walk starved (cycles)           10.0      0.0       9.8        0.1
=============================== ========= ========= ========== ==========

The busiest bank of the small-base window is bank 0, with update reads
0.386, writes 0.196 and stale checks 0.348 a cycle, 93% busy. The walk reads
0.429 chunks a cycle and takes 0.023 direct flushes, at 5.84 entries a
chunk. No flush was written to the pool, a check waited for egress room in
0.1% of a bank's cycles, and the pool never held ingress.

The load sweep, at width 8:

========= ======= ======== ========= ====== ====== ===== ========= ======= ====== ====== =======
offered   offered accepted improving issued issued live  bank port walk    cycles issues commit
(nominal) (seen)                     (B3)   (B5)         busy      starved a base a base to turn
========= ======= ======== ========= ====== ====== ===== ========= ======= ====== ====== =======
1.00      1.010   1.008    1.008     1.010  1.005  27    0.379     0.275   14.8   14.9   5.6
1.24      1.230   1.222    1.218     1.117  1.185  35    0.452     0.212   16.0   19.0   6.6
1.48      1.415   1.393    1.367     1.265  1.400  45    0.524     0.115   17.4   24.3   7.1
1.72      1.738   1.722    1.698     1.420  1.690  71    0.644     0.092   22.2   37.6   8.8
2.00      2.123   1.893    1.827     1.657  1.762  115   0.685     0.122   36.4   64.1   13.3
2.24      2.502   1.837    1.795     1.512  1.765  112   0.669     0.138   36.4   64.2   15.9
2.48      2.785   1.905    1.837     1.520  1.775  115   0.691     0.115   33.3   59.2   13.3
========= ======= ======== ========= ====== ====== ===== ========= ======= ====== ====== =======

The base refill workload issued 2.794, 2.851, 2.383 and 2.297 a cycle by
quarters of its window and advanced its base three times, where run B3 saw
the base never advance. A refill decided after the commit joins the next
base at the floor, so a stream of light edges into the base no longer holds
it.

What limits the rate
--------------------

The advance no longer costs the drain any time. Of the 33.8 cycles of a
small base, 23.1 pass before the commit, while the old base is drained alone,
and the 10.3 from the commit to the move pass while its last entries are
checked and the next base's first chunk is read. The walk is starved for 0.1
cycles a base, against 9.8 in run B4, and the drain has entries to check in
99.7% of the window.

The rate is now set by the bank ports. The slice checks 2.633 entries a
cycle, a fifth of them stale, and issues 2.10. Each bank port is 90% busy,
with the accepted updates taking 0.379 of it in reads and 0.191 in writes,
and a check waits for its port in 30% of the cycles. The walk reads 0.45
chunks a cycle against its bound of one every two cycles, so it is close to
its own limit as well. The workload offers 4.0 updates a cycle and the slice
takes 3.05, so the drain keeps only what the ingress leaves of each port.
The rule that a check queue holding two checks goes ahead of update reads
gives the drain 0.066 checks a bank a cycle that it would otherwise lose. At
the plan's budget of 2.0 accepted a cycle the ports would have about 30% to
spare.

In the sweep the drain keeps up with the supply. From 1.72 a cycle offered on,
the slice issues within 4% of the improving updates it takes, and some
ingress ready is low in up to 63% of the cycles as the banks hold ingress
back. The sweep therefore measures the banks' acceptance, as in run B3, and
not the drain.

What failed and what was not checked
------------------------------------

Nothing failed. The twelve sign-off bench runs pass with the cases of this
release, together 23.5 s under Verilator.

The figures are at seed 1, apart from the small-base runs alone at seeds 1
to 3. The probe was not run on the netlists. The cycles from the commit to
the move were not split between the wait for the old base's last checks and
the wait for re-placements, and no window of these workloads re-placed an
entry. The sustained, refill and small-base windows wrote no flush to the
pool, and the sweep wrote up to 0.010 a cycle. Whether those found the walked
list empty with both chunk buffers full, in which case the RTL writes the
flush into the bucket's tail chunk, was not told apart.
