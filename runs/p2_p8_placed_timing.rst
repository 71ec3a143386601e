P2 to P8: placed timing and cell count
======================================

P1 missed the core clock by 241.6 ps after placement with 59,753 cells. Runs
P2 to P8 changed the RTL at the cause of each failing group and added timing
repair to the placement stage. Each run was judged at placement, at SS with
5% on-chip variation, 10% on the macros and 35 ps of setup uncertainty.

Causes and fixes
----------------

============================================= ============================================== ========
failing group (P1)                            fix                                            run
============================================= ============================================== ========
``write_row`` to ``cancelled_step``, -242 ps  cancel and stale event bits are registered,    P2
                                              then counted; counters lag up to four cycles
``handoff_entry.age`` to ``write_chunk``,     write look-ahead picks between two registered  P3
-106 ps                                       slots instead of an adder on a late signal
``base_slot`` to ``handoff_entry.word``,      the flush uses a decode of the base slot       P3
-92 ps, 607 endpoints                         registered a cycle earlier; the base never
                                              moves while a flush is asked for
RVT cells left on failing paths               ``repair_design`` and ``repair_timing`` after  P2
                                              global placement
============================================= ============================================== ========

Cell savings, none of which changes the function: partial chunk entries shift
on each write, which removes their hold multiplexers (P3, about 4,800 cells);
the drain keeps the window top and the slots of the top and of ``F``, so each
filter drops its own adders (P4); the bank queues read through a one-hot
pointer (P5, about 2,000); clock gates hold the skid entries and the chunk
manager's head and tail tables (P6, about 1,700).

Synthesis in LVT alone, with SLVT and RVT left to repair, beat synthesis in all
three flavours on both slack and count (P7 against P6): +60.7 against +32.4 ps
and 51,546 against 52,056 cells. P8 also removed a popcount from the width
write path and is the design that landed.

Figures
-------

==================== =========== =========== ==========
item                 P1          P8          P8 at 24
==================== =========== =========== ==========
clk setup WNS        -241.6 ps   +86.6 ps    +20.1 ps
clk TNS              -39.6 ns    0           0
clk hold WNS         +22.0 ps    +16.7 ps
cells at synthesis   59,481      52,971
cells placed         59,753      51,786      48,849
LVT / SLVT / RVT     28 / 4 / 68 100 / 0 / 0
placement stage      283 s       223 s
==================== =========== =========== ==========

The worst paths of P8 are ``lane_slot`` to ``chunk_occupied`` (+86.6 ps) and
``egress2_ready`` to the egress data registers (+88.3 ps). The ``scan_en``
paths to the SE pins (+92.9 ps) are timed only because the placement stage
leaves ``scan_en`` free so that its net is buffered; they do not exist in
``func``.

Bucket count
------------

At 32 buckets the placed count is 51,786, 0.4% below 52,000; at 24 it is
48,849. 32 is kept. The count will rise with the hold buffers at the macro
pins and the clock tree, which are not built yet.

Not checked
-----------

Hold at FF, the shift mode, clock skew and every figure after the clock tree
were not run. The macro timing rests on their typical Liberty and is an
estimate.
