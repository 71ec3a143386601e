T1 to T3: trials on the placed cell count
=========================================

Release 1.1 places 69,243 cells in run W4 against the plan's 52,000 within
10% (46,800 to 57,200). Three trials ran the flow from synthesis to
placement on the RTL of 862c2bd, each in a copy of the checkout with its own
build folder, to see what the count would give without a change of
function. Each changed one input of the flow and was judged on the placed
database, whose count is the one that ``check-targets`` reads.

A synthesis by module, without flattening, gave the split of the growth
from release 1.0 in generic gates: the eight filters grew by about 1,030
gates each (8,200 in all), the chunk manager by 1,500, the drain by 1,300
and the partial chunk array by 1,300.

================================= ============ ============ ======= ==============
trial                             synthesis    placed       flops   change placed
================================= ============ ============ ======= ==============
W4 as run (N = 32)                70,339       69,243       13,212
T1: N = 24                        66,739       65,682       12,492  -3,561
T2: mapping without delay target  70,339       69,243       13,212  0
T3: adders and comparators of the 70,152       69,127       13,212  -116
synthesis tool's default map
T1 and T2 together                66,739       65,663       12,492  -3,580
T1 and T3 together                66,735       65,728       12,492  -3,515
================================= ============ ============ ======= ==============

T1 takes ``BUCKET_COUNT`` to the bottom of its accepted range, which is the
plan's own sizing knob. It saves about 445 placed cells a bucket, but the
count stays 15% above the range. On the RTL of c607cc4 the random sweep
passes at N = 24 (run B6), while two directed cases that are written for
N = 32 fail on their expected pulses. At 24 buckets the small-base workload
also fills each base with more entries: on the RTL of 862c2bd it issued
2.167 a cycle at 95.1 issues a base, against the goal's 100. The slice stays
at 32 buckets.

T2 shows that the mapping is not delay-driven bloat. Without a delay target
the same cells come out. T3 shows that the fast adders and comparators
cost little, because the mapper restructures them anyway.

None of the trials reaches 57,200. The count is set by the function of
release 1.1: the relation tests, the in-flight counts against the proposal
and the raise of a commit's decisions are in every filter. A cut of that
size needs a change of the filing rule (for example one relation bit
instead of two) that the models, the bench and the specification would
follow. It is not made for release 1.1, and the count stays open in
``signoff/pending``.
