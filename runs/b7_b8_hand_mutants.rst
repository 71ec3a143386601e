B7 and B8: hand mutants of the release 1.1 RTL
==============================================

``signoff``'s own mutants are caught 30 of 30 and 20 of 20, but they are
drawn across the whole design. Runs B7 and B8 aimed hand-written mutants at
the logic that release 1.1 added or changed: the drain's commit, turn and
move, the relation bits and re-placement in the filters, the enqueue unit's
holds, the egress parity and the chunk manager's direct flush and hand-off.
Each mutant replaces one expression. ``tests/hand_mutants/mutants.py`` holds
the list and writes one copy of the RTL in which ``+mutant=K`` selects
mutant K at run time, and ``tests/hand_mutants/run.sh`` (``make
hand-mutants``) builds one Verilator bench from it and runs every directed
case, both random seeds and the other tests of the bench as separate units
for every mutant. The generator stops when a context or an expression no
longer occurs exactly once in the RTL, and the run stops unless mutant 0
passes every unit and mutant 34 (the next base keeps the base's parity) is
caught.

Mutants 1 to 82 had been written against the first RTL of release 1.1 and
were anchored again on the RTL of c607cc4 with the same intent. Two of them
no longer have logic to change: the commit's ``list_empty`` term became
``read_out`` (now mutant 83), and ``port_work`` lost its ``read_out`` term.
Mutants 83 to 90 remove one term each of the commit's wait for read-out and
for base entries of the relation above, and the empty-flush term of the
hand-off slot match.

Results
-------

==================================== =========== ===========
item                                 B7          B8
==================================== =========== ===========
bench units a mutant                 47          51
mutants run                          88          88
caught                               71          77
survived                             17          11
time-outs                            0           0
wall time at four processes          979 s       997 s
==================================== =========== ===========

B8 ran with four new directed cases, written for the survivors of B7 that
are not equivalent:

============================ ======== ==================================================
case                         group    mutants caught that B7 left
============================ ======== ==================================================
``report_parked``            window   72 (the FIFO term of the egress parity hold)
``next_base_walked``         order    48, 52, 54 (the own-top and walked-bucket terms)
``next_base_full_port``      order    33 (the parity of chunk buffer A inverted)
``replacement_second_chunk`` order    86 (the commit's wait without chunk buffer B)
============================ ======== ==================================================

Each case passes on the RTL of c607cc4 and fails on its mutants, for
example::

    mutant 33, next_base_full_port: the slice does not become idle within 40000 cycles, 18 vertices not yet issued with their distance
    mutant 86, replacement_second_chunk: model: egress3 offers vertex 0x0e6 from bucket 35 while vertex 0x1ec, improved to 534 at cycle 1528, is live in bucket 33

A directed run given a case name that its group does not hold used to run
nothing and pass. It now fails, and was seen to.

Survivors
---------

Eight survivors are equivalent on the argument given for each, which a
monitor of the invariants concerned, bound to the unmutated RTL for all 47
units of B7, did not contradict:

======= ======================================================================
mutant  why no input tells it apart
======= ======================================================================
8       ``committing`` is the commit a cycle late, when ``committed`` already
        blocks another commit
14      after the turn a pending entry in buffer A always has base entries
        queued at its bank, so ``queue_old`` is set whenever ``old_a`` is
22      ``reported`` is cleared only for a base reported empty, whose move
        follows at the first turned cycle, and no lane of that cycle targets
        the base's slot
28      no move cycle has a finished base with nothing selected and nothing
        reported while committed
31      the proposal's valid differs only while committed, when neither the
        commit nor the hold after a move reads it
53      uncommitted, the next base's bucket is the base's, and committed, a
        match on the base's bucket already sets ``below``
69      a lane into the base's slot makes the slot occupied a cycle later,
        so ``read_out`` holds the turn already
78      a zero-entry direct flush rewrites the walked head with its own value
        and frees nothing
======= ======================================================================

Three survivors change only timing that the interface page leaves free.
Mutant 15 moves the base early while a re-placement of the next base is in
flight, mutant 19 lets a port's FIFO take next-base results from one bank
while base checks wait at the other, and mutant 36 reports a new base that
issued nothing a cycle earlier. Order, counters and pulses stay within the
interface page's rules in each, so no case of the bench can catch them, and
they stay listed as survivors.

In mutant 19's case a port can hold nine entries, some of them of the next
base, while base checks still wait. The interface page said that nine held
entries are issued before any later entry of the port, which the unmutated
RTL does not do for entries of the next base, since they wait for the move.
The page now says so (Egress). The bench cannot see which nine entries a
port holds.

What was not run
----------------

The equivalence arguments were not proven formally, and the monitor ran on
the bench's own traffic only. The scenarios behind mutants 15, 19 and 36
were argued from the RTL, and only that of 36 was simulated.
