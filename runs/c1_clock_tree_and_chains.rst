C1: clock trees and scan chain order
====================================

The first pass past placement stitched the eight chains by location before
the clock tree was built, then built the tree and repaired timing at SS and
FF. Setup closed after the tree, but hold repair met a wall of shift paths::

    [INFO RSZ-0046] Found 6707 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -84.001 | -46137.227 | check_result_distance[35]$_DFF_P_/SI
        final |       0 |   10599 |            0 |    +3.8% |  10.001 |   0.000 | u_egress[0].u_port.entry[5].distance[31]$_DFF_P_/SI
    cells 65217 (logic 37090, sequential 11416, clock gates 208, buffers 16501, ties 2)

Diagnosis
---------

A shift path runs from one flop's QN straight into the next flop's SI, so
its hold slack is the clock-to-output delay less the SI hold time and the
skew between the two flops. Between flops on the same leaf of the tree the
worst slack was +14.1 ps, and none failed. Every failure was a hop between
leaves, and ordering by location alone made about a fifth of the hops cross
leaves.

Fix
---

The tree is now built first and the chains are stitched on it. Each chain
takes a strip of whole leaves, ordered by the leaves' mean x, so only the
leaves on a strip's edge are split; the chain runs up the west half of its
strip and down the east half, leaf by leaf. The macros' clock pins leave the
clock net during tree building and join the leaf of their nearest flop, so
no separate macro tree is built.

================================== =============== =============== ===============
figure                             chains first    leaves grouped  whole leaves
================================== =============== =============== ===============
shift hops between leaves          not counted     2,502           1,383
of them under 0 ps hold at FF      not counted     339             147
endpoints under the 10 ps margin   6,707           2,670           1,950
hold buffers inserted              10,599          not finished    4,120
cells, without taps and fill       65,217          not finished    58,743
================================== =============== =============== ===============

Of the 4,120 hold buffers, 619 drive a macro pin at the end of their string
and 451 an SI pin. The kit's SRAM model asks for about 50 ps of hold at its
inputs, which is most of the rest.

After global route the block has, at SS and FF with estimated parasitics::

    SS  clk   setup WNS      21.9 ps  TNS        0.0 ps  0 failing endpoints
    FF  clk   hold  WNS      10.0 ps  TNS        0.0 ps  0 failing endpoints
    Total          4497014        952628           21.18%             0 /  0 /  0

Not tried
---------

Delay cells (HB*xp67) in place of buffers for the macro-pin hold were freed
in one trial of the repair stage; the repair chose no delay cells and
inserted the same 4,120 buffers, so the trial was not kept.
