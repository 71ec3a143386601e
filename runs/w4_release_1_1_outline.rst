W4: release 1.1 on the frozen outline
=====================================

W4 ran the flow from synthesis in the working checkout on the RTL of 862c2bd
(the proposal, commit, turn and move of the base advance, the relation bits
and the direct flush), on the frozen outline of 216.432 x 181.980 um, with
the flow's settings of release 1.0. ``signoff`` then judged the routed
database twice with ``--record``. The first judgement ran with the bench of
release 1.0's tests as merged before the report cases and the pool bounds
followed the new interface page, and failed bench, coverage, mutants,
gatesim, power, IR and goals for that reason alone. The second ran with the
bench of 7d2835f and said::

    SIGNOFF FAIL delta_scheduler (not signed off): 29 passed; failed: gatesim;
    not applicable: frozen, antenna, levels, record

Two runs of the flow before W4 were stopped at global route, and their paths
went into the RTL before W4 started. The proposal's bucket number was added
from the select's offset in the select's own cycle (+40.1 ps at placement),
the turn of the walk fed the chunk manager's table select (+20.7 ps at global
route) and the direct flush captured the hand-off head behind its decision
(+17.9 ps). Each now starts from registers.

Figures
-------

========================================== ============================ ============================
figure                                     W3 (release 1.0)             W4
========================================== ============================ ============================
cells at synthesis                         56,131                       70,327
flops                                      12,228                       13,212
cells placed                               55,184                       69,243
cells routed                               63,004                       76,850
utilization at floorplan, placed, routed   51.2%, 53.5%, 56.4%          55.5%, 58.1%, 61.0%
setup at SS, ``func``, at global route     +14.6 ps (W2)                +20.4 ps
setup at SS, ``func``, signed off          +47.2 ps                     +47.5 ps
hold at FF, both modes                     +12.9 ps                     +13.1 ps
hold at SS                                 +35.8 ps                     +29.8 ps
port-register skew                         30.4 ps                      29.9 ps
clock-pin slew at TT                       51.5 ps                      52.3 ps
static IR drop                             1.27% (8.0 mV) at 82.7 mW    1.26% (7.95 mV) at 83.9 mW
threshold mix (LVT, RVT, SLVT)             87.5%, 12.2%, 0.4%           89.5%, 10.1%, 0.4%
wire length                                608,648 um                   803,000 um
ECO swaps in ``func``                      n/a                          2,563
========================================== ============================ ============================

The setup figures, ``signoff``'s own, come from the sign-off layout and
parasitics at each corner. The placed cell count misses the plan's 52,000
within 10% (``check-targets``, listed in ``signoff/pending``): the eight
filters grew by about 1,440 cells each, for the relation tests of the merge
and the stale check, the in-flight counts against the proposal and the raise
of a decision made in a commit's cycle, and the partial chunk array and the
drain by about 1,900 and 1,400.

The margins at the ports, in ``func``:

==================================== ============== =============
ports                                setup at SS    hold at FF
==================================== ============== =============
ingress valid and data, egress ready +55.2 ps       +29.6 ps
egress valid and data, ingress ready +193.6 ps      +56.2 ps
bucket-empty sideband                +364.4 ps      +50.2 ps
APB inputs                           +4,376.2 ps    +19.9 ps
APB outputs                          +4,786.0 ps    +43.3 ps
==================================== ============== =============

Worst ten endpoints before and after
------------------------------------

Setup at SS in ``func``, release 1.0 (W3) and W4:

====================================================== ======= ====================================================== =======
endpoint (W3)                                          setup   endpoint (W4)                                          setup
====================================================== ======= ====================================================== =======
``u_filter[1].u_bank.merged/D``                        +47.2   ``u_filter[6].u_bank.compare_bucket[0]/D``             +47.5
``u_filter[6].u_bank.merged/D``                        +49.2   ``u_filter[6].u_bank.compare_bucket[16]/D``            +51.6
``egress2_data[7]/D``                                  +60.1   ``u_chunk_manager.handoff_entry[3].u_gate.u_cell/ENA`` +52.2
``u_filter[2].u_bank.merged/D``                        +62.4   ``u_chunk_manager.walk_tail[0]/D``                     +53.8
``u_filter[4].u_bank.merged/D``                        +68.8   ``u_chunk_manager.walk_tail[1]/D``                     +53.8
``u_drain.decide_offset[4]/D``                         +71.8   ``u_chunk_manager.walk_tail[3]/D``                     +54.0
``u_chunk_manager.write_chunk[7]/D``                   +79.2   ``u_chunk_manager.walk_tail[6]/D``                     +54.4
``log2_width[2]/D``                                    +79.3   ``u_chunk_manager.walk_tail[2]/D``                     +54.9
``u_chunk_manager.write_chunk[6]/D``                   +79.6   ``log2_width[2]/D``                                    +55.2
``egress2_data[32]/D``                                 +82.2   ``place_top[28]/D``                                    +55.4
====================================================== ======= ====================================================== =======

Hold at FF, the same ten in ``func`` and ``shift``, scan hops in both runs:

====================================================== ======= ====================================================== =======
endpoint (W3)                                          hold    endpoint (W4)                                          hold
====================================================== ======= ====================================================== =======
``u_filter[3].u_bank.write_record[12]/SI``             +12.9   ``u_filter[5].u_bank.write_record[38]/SI``             +13.1
``u_filter[2].u_bank.write_record[18]/SI``             +13.1   ``u_egress[1].u_port.entry[5].distance[25]/SI``        +15.3
``request_data[3]/D``                                  +15.2   ``u_crossbar.g_bank[7].g_entry[1].word[36]/SI``        +15.5
``u_crossbar.g_bank[6].g_entry[3].word[37]/SI``        +15.6   ``u_egress[0].u_port.entry[2].distance[12]/SI``        +15.6
``u_crossbar.g_bank[6].g_entry[2].word[19]/SI``        +15.7   ``u_filter[0].u_bank.g_replace[0].distance[14]/SI``    +16.0
``u_crossbar.g_bank[2].g_entry[1].word[27]/SI``        +15.9   ``u_egress[2].u_port.entry[6].row[2]/SI``              +16.0
``u_crossbar.g_bank[2].g_entry[4].word[12]/SI``        +16.0   ``acknowledge/SI``                                     +16.0
``u_crossbar.g_bank[5].g_entry[7].word[5]/SI``         +16.0   ``u_egress[3].u_port.entry[3].distance[25]/SI``        +16.0
``u_crossbar.g_bank[7].g_entry[5].word[0]/SI``         +16.0   ``u_filter[4].u_bank.g_replace[0].row[4]/SI``          +16.0
``u_egress[3].u_port.entry[7].distance[20]/SI``        +16.0   ``u_crossbar.g_bank[3].g_entry[6].word[25]/SI``        +16.0
====================================================== ======= ====================================================== =======

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line. The worst setup path
now runs through a filter's read stage, from its port schedule
(``init_done``, 12 loads) through the read select and the distance mux into
the shift that forms ``compare_bucket``, with a hold buffer on the way. The
filters' ``merged`` flags, release 1.0's worst endpoints, are no longer
among the ten.

What failed or was not checked
------------------------------

``gatesim`` failed on the synthesized netlist with random initial state
(``+verilator+rand+reset+2``, seed 3) in every run::

    BENCH FAIL power-up: pool macro ...u_pool_0.u_ram reads row 0, which holds
    no chunk written since its last read or the core reset

The pool access check of the bench judged the first three edges of the
reset, in which the interface page leaves a macro's enables free and the
random state enabled the macro. The check now tracks pool rows from the
fourth edge into the first core reset; ``signoff run --only
lock,design,bench,gatesim`` on W4's database then passed ``gatesim`` (24 of
24 items), and the check still fails on a copy of the RTL with one extra
pool read at the third edge into every reset. The other netlist runs passed. Of
``make signoff``'s own checks on W4, ``check-stack``, ``check-gds-layers``,
``check-floorplan``, ``check-chains``, ``scan-shift``, ``reset-check`` and
``check-views`` passed, and ``check-targets`` failed on the placed cell
count alone. ``check-floorplan`` first failed on the utilization of the new
netlist on the frozen core (55.5% against 50% within 2%) and passed once it
judged the frozen core instead (design review, release 1.1, case 16). W4's
database was not judged from a clean clone.
