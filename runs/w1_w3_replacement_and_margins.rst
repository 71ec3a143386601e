W1 to W3: the re-placement RTL, hold at FF and setup at SS
============================================================

W1 to W3 are builds in the working checkout of the RTL that files clamped
entries again at the base (f9ef1d0), on the frozen outline, with larger hold
margins than S4. W1 ran the flow from synthesis, and W2 and W3 reran it from
the ECO stage. Each gave its routed database to ``signoff``.

The RTL change adds 812 flops for the re-placement queues and their control:
56,131 cells at synthesis and 55,184 placed (51.2% at the floorplan, 53.5%
placed), against 52,806 and 51,585 before.

Hold at FF
----------

S4 kept +5.9 ps of hold at FF in both modes. The sign-off timing group on
R6's routed database (the last one left in the build folder, with the same
class of worst paths as S4, whose path reports were not kept) gives these
worst endpoints at FF. ``shift`` lists the same ten, because its worst
paths are functional:

================================================== =========
endpoint (R6, ``func`` and ``shift``, FF)          hold (ps)
================================================== =========
``u_crossbar.g_port[0].g_slot[0].word[36]/D``      +0.3
``u_crossbar.g_port[0].g_slot[1].word[36]/D``      +3.2
``u_crossbar.g_port[1].g_slot[1].word[39]/D``      +3.9
``u_crossbar.g_port[1].g_slot[0].word[39]/D``      +4.4
``u_crossbar.g_port[0].g_slot[0].word[21]/D``      +5.1
``u_crossbar.g_port[0].g_slot[0].word[2]/D``       +5.2
``u_chunk_manager.head[227]/SI``                   +5.6
``u_crossbar.g_port[0].g_slot[1].word[2]/D``       +5.7
``u_chunk_manager.handoff_entry[5].word[47]/SI``   +5.7
``u_crossbar.g_port[1].g_slot[1].word[41]/D``      +5.8
================================================== =========

The worst paths run from the ingress data ports, whose minimum input delay
is 0 at the mean clock arrival, into the crossbar slots. The slots sit on
gated leaves, an ICG and two buffers below the tree, and are clocked 33 ps
after the register that the budget refers to::

    0.1962 ^ u_egress[0].u_port.entry[2].distance[4]$_DFF_P_/CLK   (reference)
    0.2294 ^ u_crossbar.g_port[0].g_slot[0].word[36]$_DFF_P_/CLK  (capture)
    0.0003   slack (MET)

Global route had repaired those inputs against an input 10 ps early with a
10 ps margin, and the routed paths read up to 14 ps less. Below them lay a
band of internal paths, scan hops and filter stages, that the repair had
left just above its 10 ps margin and that read 3 to 5 ps less after routing:
116 endpoints were under 10 ps at FF.

Three changes went into W1 and W2:

* Repair keeps 14 ps of hold after the tree and at global route, instead of
  10 (1,712 endpoints and 3,242 buffers became 2,114 and 4,070 at the
  repair stage, on R6's tree).
* At global route the ingress data inputs are repaired against an input
  20 ps early. The valid and ready inputs keep 10 ps: with 20 ps a trial on
  R6's database put three hold buffers on ``ingress1_valid``, whose path to
  the width register then read -0.6 ps of setup at global route.
* The ECO aims at 16 ps: the 10 ps that sign-off must show, plus the 6.2 ps
  by which its extraction reads hold better than sign-off's.

In W1 the ECO left hold at +3.8 ps in its own timing: two scan hops from a
crossbar flop straight to a filter flop's scan input, with no cell between
them, on leaves 25 ps apart. The ECO could only swap combinational cells.
From W2 on it may also swap the launching scan flop to the slower threshold,
when every path from that flop keeps 30 ps of setup, and hold rose to
+12.9 ps at FF.

Setup at SS
-----------

W2 read only +14.6 ps of setup at SS. The worst path runs from ``flush_now``
to the enable of a hand-off clock gate, and the hold repair had put a 51 ps
buffer at the flop's output, ahead of its fan-out::

    0.4585 v flush_now$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    0.5098 v hold15714/Y (BUFx2_ASAP7_75t_R)
    ...
    1.3473 ^ u_chunk_manager.handoff_entry[0].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
    0.0146   slack (MET)

Fifteen endpoints were under 40 ps. After its hold swaps the ECO now swaps
the cells of every path under 40 ps at SS to the faster threshold, where the
cell's own hold slack keeps 22 ps, the ECO's margin and 6 ps for the faster
cell. In W3 it swapped 75 cells in one round, and setup rose to +47.2 ps in
its own timing with hold unchanged.

============================ ========== ========== ========== ==========
figure                       S4         W2         W3         S6
============================ ========== ========== ========== ==========
setup, ``func`` SS           +66.3 ps   +14.6 ps   +47.2 ps   +47.2 ps
hold, ``func`` FF            +5.9 ps    +12.9 ps   +12.9 ps   +12.9 ps
hold, ``shift`` FF           +5.9 ps    +12.9 ps   +12.9 ps   +12.9 ps
cells routed                 57,778     63,004     63,004     63,004
============================ ========== ========== ========== ==========

Worst ten endpoints after
-------------------------

The same listing on W3's routed database. Hold at FF is the same in both
modes, and the worst hold paths are now scan hops:

================================================== =========
endpoint (W3, ``func`` and ``shift``, FF)          hold (ps)
================================================== =========
``u_filter[3].u_bank.write_record[12]/SI``         +12.9
``u_filter[2].u_bank.write_record[18]/SI``         +13.1
``request_data[3]/D``                              +15.2
``u_crossbar.g_bank[6].g_entry[3].word[37]/SI``    +15.6
``u_crossbar.g_bank[6].g_entry[2].word[19]/SI``    +15.7
``u_crossbar.g_bank[2].g_entry[1].word[27]/SI``    +15.9
``u_crossbar.g_bank[2].g_entry[4].word[12]/SI``    +16.0
``u_crossbar.g_bank[5].g_entry[7].word[5]/SI``     +16.0
``u_crossbar.g_bank[7].g_entry[5].word[0]/SI``     +16.0
``u_egress[3].u_port.entry[7].distance[20]/SI``    +16.0
================================================== =========

Setup at SS, ``func``, before (R6) and after (W3):

========================================================= ========= ================================================ =========
endpoint (R6)                                              setup     endpoint (W3)                                    setup
========================================================= ========= ================================================ =========
``egress2_data[47]/D``                                     +30.0     ``u_filter[1].u_bank.merged/D``                  +47.2
``u_chunk_manager.handoff_entry[7].word[32]/D``            +37.4     ``u_filter[6].u_bank.merged/D``                  +49.2
``u_chunk_manager.handoff_entry[5].word[32]/D``            +37.9     ``egress2_data[7]/D``                            +60.1
``u_chunk_manager.handoff_entry[7].word[22]/D``            +39.4     ``u_filter[2].u_bank.merged/D``                  +62.4
``egress2_data[45]/D``                                     +40.1     ``u_filter[4].u_bank.merged/D``                  +68.8
``egress2_data[37]/D``                                     +40.1     ``u_drain.decide_offset[4]/D``                   +71.8
``u_chunk_manager.handoff_entry[6].word[32]/D``            +40.2     ``u_chunk_manager.write_chunk[7]/D``             +79.2
``u_chunk_manager.handoff_entry[5].word[22]/D``            +40.2     ``log2_width[2]/D``                              +79.3
``u_chunk_manager.handoff_entry[5].u_gate.u_cell/ENA``     +40.5     ``u_chunk_manager.write_chunk[6]/D``             +79.6
``u_chunk_manager.handoff_entry[5].word[44]/D``            +40.9     ``egress2_data[32]/D``                           +82.2
========================================================= ========= ================================================ =========

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line. ``signoff``'s own
verdict on W3 was SIGNOFF PASS (31 checks passed; frozen, antenna and levels
not applicable), with setup +47.2 ps at SS and hold +12.9 ps at FF in both
modes.

W2's sign-off
-------------

Besides setup, W2's ``signoff`` run failed two checks, both fixed before W3:

* ``structure``: the ``pclk`` flops now lead chain 4, as the placement of
  the new netlist put them in that chain's strip, and the lockup latch is
  ``scan_lockup_4``. The allowed latch is now named by pattern.
* ``faults``: the reset check's fault command failed without the fault,
  because Icarus cannot elaborate the activity package that the macro
  models gained for the bench. The Icarus checks now compile the models
  with ``NO_MACRO_ACTIVITY``.

Every other check passed in W2, among them ``rebuilt``, ``goals`` (the
die area read 39,386 um2 against the locked 39,387) and ``lock``.
