S2 to S4: clean builds of the closing flow
==========================================

S2: make signoff from a clean checkout at 99e018a
-------------------------------------------------

A fresh clone of 99e018a (shift-mode hold repair, macro and gated leaf
buffers, input buffers at their pins, the load margin at global route), with
an empty build folder and an empty HOME, ran ``make signoff`` as one command.
Every own check passed and each bad case failed as it should; ``signoff``
said::

    SIGNOFF FAIL delta_scheduler (not signed off): 27 passed; failed: electrical, record

    FAIL  electrical   fail slew/func/SS: 3 pins over; worst place8558/A 0.3234 ns (at most 0.32), place8559/A 0.3224 ns (at most 0.32)
    FAIL  record       fail hold_slack_ns: 0.005324, recorded as -0.030483 (within 0.0235)
    figures: setup_slack_ns=0.056993 hold_slack_ns=0.005324 power_mw=82.381 cell_area_um2=9106.6 wire_length_um=5.4339e+05

So slack passed in both modes at every corner (setup +57.0 ps, hold
+5.3 ps), and so did clocks (clock-pin slew and port-register skew), which
had been open since R1. The record check failed because hold moved by more
than its tolerance from the figure recorded in R3, which was a miss; the
record has to be written again.

The three slew misses are the loads of one ``OR3x1`` (``_56448_``), which
drives 21 fF of wire to buffers 50 um away at 317 ps of slew. Global-route
repair had kept 10% of the slew limit on its estimate, which the routed wire
exceeded. The ECO now swaps any driver whose loads reach 90% of the limit on
the routed wires to the faster threshold of the same footprint (commit
bf34995); on S2's routed database that swapped ``_56448_`` and one ``NOR2x1``
to SLVT. The 196 macro input pins over 90% are left alone, as a faster driver
would take from their hold.

S2's chain 4 came out in another order than R6's from an identical clock
tree: leaves with equal mean x were ordered by their handles' strings, which
hold addresses. The stitcher now breaks such ties by net name (b217180).

S3: a clean build of b217180, then the ECO at bf34995
-----------------------------------------------------

A fresh clone of b217180 ran ``make signoff`` to the views; the flow's own
extracted timing after the ECO read +64.8 ps of setup at SS and +5.9 ps of
hold at FF, with 57,778 cells. Its ``signoff`` run was stopped at the start,
and the same checkout moved to bf34995. The content stamps then rebuilt the
ECO, the final database, the GDS and the views, and nothing before them.

A second scan-stitching session on S3's clock tree, in a scratch checkout of
bf34995, wrote the same database and chain list byte for byte as S3's own.

After the ECO at bf34995 (two drivers swapped faster, 12 cells swapped
slower for hold, worst ``func`` hold in the flow +5.9 ps at FF, ``shift``
+8.2 ps), ``signoff run --record`` said::

    SIGNOFF PASS delta_scheduler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    figures: setup_slack_ns=0.066326 hold_slack_ns=0.005922 power_mw=82.382 cell_area_um2=9105.4 wire_length_um=5.4315e+05

Every check passed: slack in both modes at SS, TT and FF (setup +66.3 ps,
hold +5.9 ps), clocks, electrical, routing, DRC and LVS, IR, power and the
netlist checks. The record it wrote is ``runs/signoff.csv`` (commit 4acec1f).

S4: make signoff at 4acec1f
---------------------------

The same checkout, moved to 4acec1f (the record of S3), ran ``make signoff``
as one command. Every stage's stamp matched, so nothing was rebuilt; the
full ``signoff`` run and the own checks took 16 minutes::

    SIGNOFF PASS delta_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make signoff: SIGNOFF PASS and every own check passed

The record check now passed against S3's figures. ``lock`` had nothing to
compare in that checkout, which has no locked copy beside it. The own checks
passed as in S1 and S2, each bad case failing as it should. Figures from its
report: setup +66.3 ps (``func``, SS), hold +5.9 ps at FF and +26.6 ps at SS
in both modes, port-register skew 33.2 ps, clock-pin slew at most 40.6 ps
at TT, worst signal slew 282.7 ps against 320 ps, IR drop 1.27% (8.0 mV) at
82.4 mW, 57,778 cells at 54.6%, 543,151 um of wire, DRC clean outside the 15
rules that stock blocks break (33,530 markers there).

A clone of 4acec1f or of any later commit has not run ``make signoff`` from
an empty build.
