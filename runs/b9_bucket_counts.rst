B9: the bench at other bucket counts
====================================

``BUCKET_COUNT`` may be set from 24 to 40, and the bench reads the count N
from the ID register. Run B6 saw two of the bench's twelve runs fail at
N = 24 and left them unanalysed. Run B9 built the bench of release 1.1
with Verilator on the RTL of release 1.1 (ce5eb10, whose RTL is that of
c607cc4) at N = 24, 28, 32 and 40, with the parameter's default changed in
a copy of the RTL, and ran all twelve runs
at ``+period_ns=1.176``. A directed group stops at its first failed
check, so each of the 19 cases of the order group was also run alone.

Results
-------

=================================== ======= ======= ======= =======
run                                 24      28      32      40
=================================== ======= ======= ======= =======
``directed``, group ``filter``      pass    pass    pass    pass
``directed``, group ``window``      pass    pass    pass    pass
``directed``, group ``order``       fail    fail    pass    fail
``random``, seeds 1 and 2           pass    pass    pass    pass
``pool_full``                       pass    pass    pass    pass
``egress_hold``                     pass    pass    pass    pass
``config``                          fail    pass    pass    pass
``resets``, ``reset_sweep``         pass    pass    pass    pass
``workload``, ``throughput``        pass    pass    pass    pass
random sweep, seeds 1 to 200        pass    pass    pass    pass
=================================== ======= ======= ======= =======

Run alone, 13 of the order cases pass at every count. The other six fail
at each count but 32, apart from ``advance_wrap``, which fails at 24 alone:

============================ ===================================== ===================
case                         first failed check                    counts that fail
============================ ===================================== ===================
``advance_wrap``             pulses ``23 26``, expected ``26``     24
``replacement_at_move``      pulses, bucket N - 1 in place of 31   24, 28, 40
``replacement_below_next``   CLAMPED 2, 2 and 0, expected 1        24, 28, 40
``replacement_queue_full``   CLAMPED 30, 30 and 0, expected 1      24, 28, 40
``next_base_walked``         CLAMPED 3, 3, then pulses at 40       24, 28, 40
``replacement_second_chunk`` CLAMPED 12, 12 and 0, expected 1      24, 28, 40
============================ ===================================== ===================

Causes
------

Every failure is a case that assumes 32 buckets. The reference model,
which takes N from the bench, raised no failure in any run, and each
failed check compares with a bucket number or count worked out for 32.

In ``config`` the CONFIG write of L = 2 ends before the first update, so
the update of distance 100 lies in bucket 25. At N = 24 that is beyond the
window of base 0, and the update is clamped into bucket 23 with the
relation above. The check at line 440 of ``delta_scheduler_tb_runs.svh``
expects a single pulse for bucket N - 1, as if the entry were issued from
the last bucket. The interface page (Egress) files such an entry again
when its bucket is walked and reports a base whose entries were all filed
again, which is what the slice did::

    BENCH FAIL width write and first update, offset 6: pulses 23 25, expected 23
      cycle 20106 accept port 2 vertex 0x10b distance 100
      cycle 20137 pulse index 23
      cycle 20145 offer port 1 vertex 0x10b distance 100
      cycle 20197 issue port 1 vertex 0x10b distance 100
      cycle 20200 pulse index 25

The pulse for bucket 25 comes at ``h + 3``, as the report rule gives with
nothing else occupied. At 28, 32 and 40 the clamped branch of that check
is never taken, so it had not been run before.

``advance_wrap`` starts each case with vertex 0x0b6 at bucket 26 from base
0 (distance 421 at L = 4). At N = 24 it is clamped into bucket 23, filed
again in 26 and issued from there, so the check at line 601 of
``delta_scheduler_tb_cases.svh`` sees pulses ``23 26`` where it expects
``26``::

    BENCH FAIL survivor for bucket 32 as the base advances across the slot wrap, bank 1 beside it, delta -10: base 26 reported: pulses 23 26, expected 26
      cycle 112465 accept port 0 vertex 0x0b6 distance 421
      cycle 112496 pulse index 23
      cycle 112504 offer port 3 vertex 0x0b6 distance 421
      cycle 112508 pulse index 26

The case is named for the slot wrap at 32 alone. At 24 no bucket of the
case crosses the wrap, at 28 it lies between buckets 26 and 31, and at 40
only the companion's bucket 40 crosses it.

The five other cases take bucket 31 as the top of base 0's window. In
``replacement_at_move`` an entry of bucket 40 is clamped into bucket N - 1,
giving pulses ``0 20 27 33 40 45`` at 28 and ``0 20 33 39 40 45`` at 40
against the expected ``0 20 31 33 40 45`` (line 682). The other four read
CLAMPED on the assumption that, from base 0, bucket 31 lies in the window
and buckets 33 and 45 beyond it. At 24 and 28 all three lie beyond it, and
in ``replacement_below_next`` bucket 35 lies beyond the window of base 5
as well. At 40 buckets 31 and 33 lie inside it. In
``next_base_walked`` at 40 the count holds, but its two entries of bucket
45 are clamped into 39 in place of 31, so its pulses read
``0 31 39 40 45`` against ``0 31 40 45``.

In a copy of the bench that was not kept, the three pulse lists were
derived from N by the placement rule. ``config``, ``advance_wrap`` and
``replacement_at_move`` then pass at all four counts, and ``advance_wrap``
reaches 16 cases in the survivor's own bucket and 28 at the floor at each
count, as at 32. With the values of 32 in place, the same checks fail as
listed above.

Conclusion
----------

The RTL behaves as specified at N = 24, 28 and 40, and no RTL change is
needed. The locked bench checks other counts only in part: six order cases
and one check of ``config`` hold expected values for 32, so the order group
fails at every other count run and ``config`` at 24. By the same rule
``config`` would fail at 25 too, which was not run. The random sweep passed
200 seeds at each count. Not checked: the later checks of
``replacement_below_next``, ``replacement_queue_full``,
``next_base_walked`` and ``replacement_second_chunk`` at counts other than
32, whose expectations were not rederived, the slot wrap at counts other
than 32, and the flow and timing at any count but 32.
