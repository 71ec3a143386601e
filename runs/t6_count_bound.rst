T6: what the filters' bucket shift could still give
===================================================

After trials T4 and T5 the slice places 65,604 cells, 8,404 above the top
of the plan's range (57,200). Taken out of the mapping one part at a time,
the largest part of a filter left after T4 was the shift of the read stage
that turns a distance into its bucket, about 300 cells of each filter's
3,192. Trial T6 measured how far the slice could come down if that shift
cost nothing at all.

A filter needs the bucket of each update for its tests, for the record it
writes and for the slot it files in. The forms that do without the shift
keep buckets as their first distance, which changes the record that the
plan fixes (distance, absolute bucket and pending flag), and they still
need the slot offset from a shift of its own. Rather than build one of
them, T6 took the shift out outright, so that each filter compared and
stored the distance itself as its bucket. The netlist is wrong, and it was
only synthesized and placed to count it, in a copy of the checkout that
was not kept.

========================== ========== ========== =======
netlist                    synthesis  placed     flops
========================== ========== ========== =======
T4 and T5 (run W9)         66,753     65,604     13,188
T6, without the shift      64,396     63,418     12,940
========================== ========== ========== =======

The synthesis counts include the 12 macros. Without the shift the bucket
register of each filter's compare stage equals its distance register, and
the synthesis merged the two, which accounts for the 248 flops. Even then
the slice places 6,218 cells above the range, so no form of the filters'
bucket computation can bring the count into it. The bound is used in the
plan's correction of the planned size (Size).
