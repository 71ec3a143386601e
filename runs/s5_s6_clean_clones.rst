S5 and S6: clean clones of the closing commits
==============================================

Each run cloned the repository afresh beside the locked limits, linked
``build/`` to an empty cache folder, set an empty HOME and ran ``make
signoff`` as one command. The flow's stages ran with their pinned thread
counts (eight for routing and the ECO, four elsewhere).

S5: f6328bd
-----------

``make signoff`` rebuilt every stage from synthesis, in 70 minutes to the
views. The ECO's own timing matched W3 to the tenth of a picosecond (setup
+47.2 ps, hold +12.9 ps after 2,205 swaps), and so did every figure of the
sign-off run::

    FAIL  rebuilt      5 of 8 items passed, 1 s
            fail views/delta_scheduler.sdc: differs from build/delta_scheduler/views/delta_scheduler.sdc
            fail views/delta_scheduler_shift.sdc: differs from build/delta_scheduler/views/delta_scheduler_shift.sdc
            fail views/manifest.txt: differs from build/delta_scheduler/views/manifest.txt
    SIGNOFF FAIL delta_scheduler (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    figures: ... power_mw=82.709 setup_slack_ns=0.047212 hold_slack_ns=0.01287

``lock`` passed against the locked limits, and ``goals`` read the die area
at 39,386 um2 against the locked 39,387. Every own check passed, with each
bad case failing. The netlist and the GDS equalled W3's byte for byte, as
did the abstract, the timing models and the scan file.

Two views differed. The timer writes the SRAMs' instance derates in the
order of its own tables, which changed between the two builds::

    < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    ...
    > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

and the manifest gave the SPEF's size with its ``*DATE`` line, whose length
varies with the date (131,313,039 against 131,313,041 bytes), while its
hash, taken without that line, was equal. The views stage now sorts the
derates and measures the SPEF without the date line (3692f10), and the
committed views were written again from W3's database.

S6: 3692f10, release 1.0
------------------------

``make signoff`` rebuilt every stage again, in 66 minutes to the views, with
the same ECO figures as S5 and W3. Once it started its sign-off run,
``signoff run signoff/delta_scheduler.toml --release`` ran beside it in the
same clone, with its own output folder. Both said::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    SIGNOFF PASS delta_scheduler: 31 passed; not applicable: frozen, antenna, levels
    figures: ... die_area_um2=39386 ... power_mw=82.709 setup_slack_ns=0.047212 hold_slack_ns=0.01287

============================== =========================================
item                           S6
============================== =========================================
``make signoff``               SIGNOFF PASS and every own check passed, 96 minutes, 13.1 GB at most
``signoff --release``          SIGNOFF PASS in 19 minutes, 8.9 GB at most
setup, ``func`` SS             +47.2 ps
hold at FF, both modes         +12.9 ps
port-register skew             30.4 ps
clock-pin slew at TT           51.5 ps
IR drop                        1.27% (8.0 mV) at 82.7 mW
cells routed, utilization      63,004, 56.4%
die area                       39,386 um2 (locked at most 39,387)
============================== =========================================

The record check compared S6's figures with ``runs/signoff.csv``, which W3
wrote, and passed. The netlist, GDS and SPEF hashes in the rebuilt manifest
equal those of W3, and the layout picture of W3 is therefore S6's.

