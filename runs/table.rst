Run table
=========

Figures at SS (0.63 V, 100 C) with 5% on-chip variation, 35 ps setup and
8 ps hold uncertainty; hold is the worst of SS and FF where both were timed.
Placement figures use ideal clocks and estimated parasitics, clock tree and
global route figures estimated parasitics, and routed figures are
``signoff``'s own. Cells are counted without taps and fill. The DRC column
counts markers outside the rules that stock ASAP7 blocks break too, which
``signoff`` does not judge.

====== ============ ========== ========= =========== ========= ========== ========= ============= ========= ====================================
run    stage        clk WNS    clk TNS   hold WNS    overflow  DRC        cells     synth cells   util      note
====== ============ ========== ========= =========== ========= ========== ========= ============= ========= ====================================
P1     placement    -241.6 ps  -39.6 ns  +22.0 ps    n/a       n/a        59,753    59,481        52.3%     first full RTL, no timing repair
P2     placement    +13.9 ps   0         n/a         n/a       n/a        59,946    n/a           n/a       placement repair, event bits registered
P3     placement    +28.2 ps   0         n/a         n/a       n/a        56,156    n/a           n/a       shifting partial chunks, hand-off retimed
P4     placement    +27.0 ps   0         n/a         n/a       n/a        55,027    n/a           n/a       window top kept by the drain
P5     placement    +22.5 ps   0         n/a         n/a       n/a        53,358    n/a           n/a       one-hot bank queue read
P6     placement    +32.4 ps   0         n/a         n/a       n/a        52,056    n/a           n/a       clock gates on skid entries and tables
P7     placement    +60.7 ps   0         n/a         n/a       n/a        51,546    n/a           n/a       P6 RTL, synthesis in LVT alone
P8     placement    +86.6 ps   0         +16.7 ps    n/a       n/a        51,786    52,971        52%       width path without popcount; kept
P8/24  placement    +20.1 ps   0         n/a         n/a       n/a        48,849    n/a           n/a       P8 at BUCKET_COUNT 24, for the count
P9     placement    +30.2 ps   0         +16.3 ps    n/a       n/a        51,732    52,959        52.1%     scan pins side by side per chain
C1     clock tree   +27.8 ps   0         +7.3 ps     n/a       n/a        65,217    52,959        56.1%     chains stitched before the tree
G1     global route +21.9 ps   0         +10.0 ps    0         n/a        59,033    52,959        54.9%     chains stitched on the tree
R1     routed       +55.6 ps   0         -249.5 ps   0         0          59,033    52,959        54.9%     first full sign-off; hold in shift
P10    placement    +71.5 ps   0         +16.8 ps    n/a       n/a        51,585    52,818        52.1%     egress bank bits as constants
R2     routed       +38.7 ps   0         -9.3 ps     0         n/a        57,674    52,818        54.5%     pclk balanced; netlist unreadable
R3     routed       +50.5 ps   0         -30.5 ps    0         16,398     57,896    52,818        54.6%     shift hold open; ECO lost patches
R4     routed       n/a        n/a       n/a         0         0          57,896    52,818        54.6%     R3 rebuilt with the ECO fix; routing, DRC, LVS
S1     routed       +36.1 ps   0         -31.1 ps    0         0          57,898    52,806        54.6%     clean checkout of 119a61f; make signoff
R5     routed       +52.6 ps   0         +1.8 ps     0         n/a        57,612    n/a           54.6%     shift repair, macro leaves; slack only
R6     routed       +30.0 ps   0         +0.3 ps     0         n/a        57,578    n/a           54.5%     leaves at sink centres; three checks
S2     routed       +57.0 ps   0         +5.3 ps     0         0          57,795    52,806        54.6%     clean checkout of 99e018a; slew 323.4 ps
S3     routed       +66.3 ps   0         +5.9 ps     0         0          57,778    52,806        54.6%     clean b217180, ECO at bf34995; PASS, record
S4     routed       +66.3 ps   0         +5.9 ps     0         0          57,778    52,806        54.6%     make signoff in S3's checkout at 4acec1f
B3     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       throughput accounting, base refill
W1     routed       n/a        n/a       +3.8 ps     0         n/a        63,004    56,131        56.4%     re-placement RTL, hold margins; ECO's own timing
W2     routed       +14.6 ps   0         +12.9 ps    0         0          63,004    56,131        56.4%     ECO swaps launching flops; FAIL structure, faults
W3     routed       +47.2 ps   0         +12.9 ps    0         0          63,004    56,131        56.4%     ECO setup swaps; SIGNOFF PASS, record
S5     routed       +47.2 ps   0         +12.9 ps    0         0          63,004    56,131        56.4%     clean clone of f6328bd; FAIL rebuilt (two views)
S6     routed       +47.2 ps   0         +12.9 ps    0         0          63,004    56,131        56.4%     clean clone of 3692f10; PASS, --release PASS
B4     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       small-base workload on release 1.0
B5     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       small-base workload on release 1.1
W4     routed       +47.5 ps   0         +13.1 ps    0         0          76,850    70,327        61.0%     release 1.1 RTL; FAIL gatesim (power-up)
T1     placement    n/a        n/a       n/a         n/a       n/a        65,682    66,739        n/a       862c2bd at N = 24
T2     placement    n/a        n/a       n/a         n/a       n/a        69,243    70,339        n/a       862c2bd, mapping without delay target
T3     placement    n/a        n/a       n/a         n/a       n/a        69,127    70,152        n/a       862c2bd, default adder map
B6     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       random sweep; hang and order faults fixed
W5     routed       +48.5 ps   0         +6.6 ps     0         0          77,033    70,248        61.1%     c607cc4; FAIL clocks, electrical (slew)
W6     routed       +42.4 ps   0         +14.9 ps    0         0          77,162    70,248        61.2%     split leaves, hold twice; OPEN clocks (1 pin)
B7     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       hand mutants: 71 of 88 caught
W7     routed       +48.6 ps   0         +15.5 ps    0         0          76,876    70,248        61.1%     own leaf buffers; OPEN clocks (6 pins)
B8     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       four cases; 77 of 88 caught
W8     routed       +40.7 ps   0         +11.6 ps    0         0          76,924    70,248        61.1%     split over a column; clocks met
S7     routed       +40.7 ps   0         +11.6 ps    0         0          76,924    70,248        61.1%     clean clone of ce5eb10; PASS, --release PASS
A1     synthesis    n/a        n/a       n/a         n/a       n/a        69,095    70,248        n/a       cells by unit and cause, W8 power by group
B9     bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       N = 24, 28, 40: cases assume 32
T4     placement    +45.6 ps   0         +16.6 ps    n/a       n/a        68,268    69,310        57.7%     filters' record select, floor tests once
T5     placement    +23.0 ps   0         +18.6 ps    n/a       n/a        65,604    66,753        57.0%     and drain limits, pool table reads
T6     placement    n/a        n/a       n/a         n/a       n/a        63,418    64,396        n/a       count bound: filters without the shift
B10    bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       1.2 RTL; hand mutants 82 of 94 caught
W9     routed       +34.1 ps   0         +13.8 ps    0         0          73,676    66,741        60.0%     T5 RTL, 1.1 flow; setup under +35 ps
W10    routed       +41.9 ps   0         +15.2 ps    0         0          70,521    66,741        59.6%     stores early, tree-order scan, delay cells
B11    bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       re-placement step: 18.0 cycles at N 32, 40
W11    routed       +41.9 ps   0         +15.2 ps    0         0          70,521    66,741        59.6%     W10 rebuilt byte for byte; abstract's corner open
B12    bench        n/a        n/a       n/a         n/a       n/a        n/a       n/a           n/a       sustained-rate monitor; hand mutants 83 of 95
====== ============ ========== ========= =========== ========= ========== ========= ============= ========= ====================================
