S1: make signoff from a clean checkout at 119a61f
=================================================

A fresh clone of commit 119a61f, with an empty build folder and an empty
HOME, ran ``make signoff`` as one command: synthesis to GDS, the views, the
full ``signoff`` run and every own check. It took 92 minutes on this machine
(detailed routing 40 minutes at 8 threads, beside another run), with a peak
of 12.8 GB in detailed routing.

Every own check passed, and each bad case failed as it should: the derived
stack and its three bad cases, the GDS layers and their four bad cases, the
targets on the placement and final databases and their three bad cases, the
chains on the final database, the floorplan bad case, the scan shift through
all eight chains of the final netlist (1,555 cycles, no mismatch) and its bad
case, and the four-state reset simulation and its bad case. ``make signoff``
then printed ``not signed off: signoff``, because the ``signoff`` verdict was::

    SIGNOFF FAIL delta_scheduler (not signed off): 26 passed; failed: electrical; open: slack, clocks

    FAIL  electrical   fail capacitance/func/FF: 1 pins over; worst _56009_/Y 23.2 fF (at most 23.04)
    OPEN  slack        fail hold/shift/SS: -0.03105 ns, response_data[13]$_SDFFCE_PP0P_/QN to apb_prdata[13]$_SDFF_PP0_/D; 22 of 23973 endpoints miss
    OPEN  clocks       fail slew/func/TT: 64.127 ps (at most 60), u_partial.slot[26].base_hit$_DFF_P_/CLK; 2 of 11416 pins over

Setup slack was +36.1 ps in ``func`` at SS, with 57,898 cells routed.

Differences from the working build
----------------------------------

The working build's R3 and R4 databases came from the same committed flow
but read +50.5 ps of setup, 57,896 cells and no capacitance miss. Synthesis
and placement were identical byte for byte; the stages from the clock tree on
were not compared, because the working build had moved on to the next flow
by then. The working build had been carried over from earlier sessions, so a
stage could have kept a result made with an input that its stamp does not
hash, such as the sign-off's port-budget script that the constraints source, or
``report.tcl`` in the ECO stage. Both are hashed from the next flow on. Only
a clean build's figures stand for a commit.

Changes that follow
-------------------

- Global-route repair keeps 10% of the load limit as well as of the slew
  limit (``repair_design -cap_margin 10``).
- The stage stamps hash the sign-off's port-budget script, and the ECO stage's stamp
  hashes ``report.tcl``.
