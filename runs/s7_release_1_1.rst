S7: clean clone of release 1.1
==============================

S7 cloned the repository afresh at ce5eb10 beside the locked limits,
linked ``build/`` to an empty cache folder, set an empty HOME and ran ``make
signoff`` as one command. Once its sign-off run had started, ``signoff run
signoff/delta_scheduler.toml --release`` ran beside it in the same clone,
with its own output folder. The flow's stages ran with their pinned thread
counts (eight for routing and the ECO, four elsewhere).

``make signoff`` rebuilt every stage from synthesis, in 85 minutes to the
views. The clock tree stage split the same 101 leaves as W8, and the flow's
final timing equalled W8's to the tenth of a picosecond (setup +40.7 ps at
SS, hold +11.6 ps at FF). Both sign-off runs said::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS delta_scheduler: 31 passed; not applicable: frozen, antenna, levels
    figures: ... bench_small_base_issued_per_cycle=2.056 bench_small_base_issued_per_base=69.4 ... power_mw=83.945 setup_slack_ns=0.040714 hold_slack_ns=0.011625

``record`` compared every figure with ``runs/signoff.csv`` of W8, and
``goals`` judged the four small-base goals and the die area (39,386 um2
against the locked 39,387).

=============================== ==================================================================================
item                            S7
=============================== ==================================================================================
``signoff`` in ``make signoff`` SIGNOFF PASS, 31 passed, in 21.6 minutes
``signoff --release``           SIGNOFF PASS in 21.6 minutes, 10.7 GB at most
``make signoff``                not signed off: ``check-targets`` (cell count alone); 125 minutes, 14.6 GB at most
setup, ``func`` SS              +40.7 ps
hold, FF, both modes            +11.6 ps
clock-pin slew at TT            27.8 ps at most
port-register skew              36.6 ps
static IR drop                  1.26% (7.96 mV) at 83.9 mW
cells                           69,095 placed, 76,924 routed, 70,248 at synthesis
bench, small base               2.917 accepted and 2.056 issued a cycle, 69.4 issues a base
=============================== ==================================================================================

Every other own check passed, and each bad case failed as it should:
``check-stack``, ``check-gds-layers``, ``check-chains``, ``scan-shift``,
``reset-check``, ``check-views``, the random sweep of 300 seeds and the
bad cases of each, with ``random-sweep-bad`` failing at one seed of 100.

What was not signed off
-----------------------

The placed cell count misses the plan's 52,000 within 10%, so
``check-targets`` fails on ``cell_count`` alone and stays in
``signoff/pending``. ``make signoff`` therefore does not sign the block off,
although ``signoff`` says SIGNOFF PASS.
