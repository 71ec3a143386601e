B12: a monitor of the sustained rate
====================================

A drain whose second chunk buffer is tested empty at one pending entry
(``rtl/drain_unit.v``, ``b_empty``, ``pending_b == 6'd1`` for
``pending_b == 6'd0``) passed every test of CI on 655f298. Run B12 finds what
that fault changes at the ports, adds the test that fails on it, and runs the
hand-mutant campaign again with that test in place.

What the fault does
-------------------

A chunk loads into buffer A when A is empty and into buffer B otherwise,
and the drain asks for a chunk only while one of the two is empty. With the
fault, B counts as empty only at exactly one pending entry. B starts empty
and only a load can fill it, but a chunk is now asked for only while A is
empty, so it always loads into A: B never loads, and the walk holds one chunk
at a time with no chunk of prefetch (design review, first review, case 7).
No entry is lost and nothing is issued out of order. What changes is the
issue rate.

What was run
------------

The testbench of 655f298 and a copy with the fault, built with Verilator
5.046, ran ``+test=workload`` and ``+test=throughput``:

========================================= ============== ==============
window                                    655f298        with the fault
========================================= ============== ==============
sustained workload, accepted a cycle      2.954          3.077
sustained workload, issued a cycle        2.655          1.848
load sweep at 2.00 offered, issued        1.765          1.423
base refill workload, issued a cycle      2.553          1.721
small-base workload, accepted a cycle     2.917          3.201
small-base workload, issued a cycle       2.056          1.471
========================================= ============== ==============

Both runs still ended with BENCH PASS. The testbench prints the rates and
fails a workload run only when the window's supply runs out, and it is
locked, so it cannot take the check. The locked goals on
``bench_issued_per_cycle`` and ``bench_small_base_issued_per_cycle`` would
fail a full ``signoff`` run of such a design. But CI runs only ``signoff``'s
bench, mutant and coverage checks, and a mutant counts as caught only when a
run fails.

The test added
--------------

The extra bench ``delta_scheduler_rate_tb`` (``tests/rate_monitor/``, plan,
Sustained-rate monitor) runs the testbench under a monitor. The monitor reads
the testbench's window counts as the sustained workload's window and the
small-base workload's window close, and ends the run with BENCH FAIL below
2.0 accepted or 2.0 issued a cycle. It also fails either test if it ends
without its window. ``signoff`` runs it with ``+test=workload`` and
``+test=throughput`` in its coverage and mutant checks.

* On 655f298's RTL the monitor reads 2.954 accepted and 2.655 issued over
  702 cycles in the sustained workload, and 2.917 and 2.056 over 709 cycles
  in the small-base workload. Both runs pass. These are the testbench's own
  figures, since the monitor reads the same counts.
* With the fault, both runs end with the monitor's BENCH FAIL: 1.848 issued
  over 718 cycles, and 1.471 over 717 cycles.
* With a watchdog of 2,000 cycles, ``+test=workload`` ends before its
  window, and the monitor prints its BENCH FAIL for the missing window.
* ``make sustained-rate-bad`` (CI) plants the fault
  (``tests/faults/drain_no_prefetch.patch``) in a copy of the committed
  project and requires both runs to fail on the rate. It passed. A copy of
  the script that left out the patch failed, with both runs passing.
* ``signoff``'s design, bench, coverage and mutant checks, run in that
  faulty copy, failed: coverage and mutants each stopped on the extra
  bench's ``test=workload``, which must pass with no mutant on, citing the
  monitor's BENCH FAIL at 1.848 issued a cycle. The bench check, which runs
  the testbench alone, passed. CI's ``make bench`` therefore fails on the
  fault.
* ``make bench`` (``signoff`` with lock, design, bench, mutants and coverage)
  passed with the extra bench in place. Lock 3 of 3, bench 16 of 16.
  Coverage: lines 100% and branches 99.5% by the testbench alone. Mutants:
  29 of 30 and 19 of 20, the same draw as before, with survivors 10 and
  102.

Hand mutants
------------

``make hand-mutants`` builds its one bench under the monitor, so the units
``workload`` and ``throughput`` carry the rate check and the other 49 units
run as before. Mutant 100 is the fault above. The campaign took 1,024 s at
four processes (``tests/hand_mutants/summary.txt``):

================================= ========== ==========
item                              B10        B12
================================= ========== ==========
mutants run                       94         95
caught                            82         83
survived                          12         12
mutant 100                        n/a        caught by ``workload`` and ``throughput``
================================= ========== ==========

The survivors are the same 12 as in B10. Of these, hand mutants 15, 19 and
36 change only timing that the interface page leaves free. The rate check
does not catch them: none of them slows either window below 2.0 a cycle.

Full sign-off with the monitor
------------------------------

On 6ba14b0, with an empty build folder, ``make gds`` rebuilt the layout from
the committed files in 74 minutes (14.0 GB at most), and ``make views`` wrote
views equal byte for byte to the committed ones, the manifest's hashes of the
netlist, GDS and SPEF included. ``make signoff`` then passed in 33 minutes
(9.1 GB at most):

* ``signoff`` said SIGNOFF PASS, 31 checks passed, with frozen, antenna and
  levels not applicable. ``record`` passed 31 of 31 against
  ``runs/signoff.csv``, so the file stays as it is. ``goals`` passed 7 of 7.
  ``gatesim`` passed 24 of 24: the testbench's twelve runs on each netlist,
  since the extra bench does not run there.
* Every own check passed, each bad case failing as it must, with
  ``sustained-rate-bad`` among them. The results: ``check-targets`` 65,604
  placed; eight chains of 1,648 to 1,649 flops; ``scan-shift``;
  ``reset-check``; the random sweep of 300 seeds.

What stays open
---------------

``signoff`` runs an extra bench in its coverage and mutant checks, but not
in its bench check and not at a release, where only the locked testbench counts, and the
testbench still passes this fault. At a release the locked goals on the
issue rates judge the figures of the testbench's runs.
