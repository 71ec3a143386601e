W6: split clock leaves and a second hold repair
===============================================

W6 ran the flow from the clock tree stage on W5's placement (the RTL of
c607cc4), in a clone of the checkout with its own build folder. It made the
three changes that run W5's misses called for:

* The clock tree stage splits a leaf whose sinks lie on both sides of a
  macro column. The sinks beyond the column move to a copy of the leaf
  buffer, which is driven from the same net and placed at their centre. It
  split 42 leaves.
* Global-route repair keeps 30% of the slew limit instead of 10%. It found
  159 slew violations and inserted 268 buffers in 147 nets.
* Hold is repaired a second time on the routes of the first repair's
  buffers. That second pass found 6 endpoints and inserted 8 buffers, and
  the stage ended with +14.0 ps of hold at FF, against -0.0 ps in W5.

``signoff`` judged the routed database with ``--record`` in the clone, where
no locked limits lie beside the checkout, so ``lock`` was not applicable::

    SIGNOFF FAIL delta_scheduler (not signed off): 27 passed; failed: electrical; open: clocks;
    not applicable: lock, frozen, antenna, levels, record

``electrical`` failed only because its pending row no longer matched a
failure, and the row was removed. The views, ``runs/signoff.csv`` and the
layout picture were taken from this run.

Figures
-------

========================================== ============================ ============================
figure                                     W5                           W6
========================================== ============================ ============================
cells placed                               69,095                       69,095
cells routed                               77,033                       77,162
setup at SS, ``func``, at global route     +4.8 ps                      +8.4 ps
setup at SS, ``func``, signed off          +48.5 ps                     +42.4 ps
hold at FF, both modes                     +6.6 ps                      +14.9 ps
hold at SS                                 +17.6 ps                     +18.6 ps
port-register skew                         36.3 ps                      36.2 ps
clock-pin slew at TT                       186.0 ps (8 pins over 60)    66.5 ps (1 pin over 60)
signal slew                                377.8 ps (2 pins over 320)   within the limit
static IR drop                             1.26% (7.96 mV) at 83.9 mW   1.26% (7.96 mV) at 83.9 mW
wire length                                802,727 um                   796,212 um
ECO swaps in ``func``                      2,599                        2,684
========================================== ============================ ============================

The worst setup path now runs from the width register to a filter's
``merged`` flag (+42.4 ps), and the worst hold path is a scan hop to an
egress FIFO entry (+14.9 ps at FF).

Setup at SS in ``func``, W5 and W6:

====================================================== ======= ====================================================== =======
endpoint (W5)                                          setup   endpoint (W6)                                          setup
====================================================== ======= ====================================================== =======
``u_egress[2].u_port.data_bank/D``                     +48.5   ``u_filter[1].u_bank.merged/D``                        +42.5
``u_chunk_manager.handoff_entry[1].word[57]/D``        +51.0   ``u_filter[6].u_bank.write_record[52]/D``              +47.3
``u_chunk_manager.handoff_entry[4].word[57]/D``        +51.2   ``u_crossbar.g_bank[0].g_entry[7].u_gate.u_cell/ENA``  +49.0
``u_chunk_manager.handoff_entry[6].word[57]/D``        +51.3   ``u_filter[4].u_bank.merged/D``                        +49.2
``u_chunk_manager.handoff_entry[3].word[57]/D``        +51.8   ``u_filter[6].u_bank.write_record[53]/D``              +52.4
``u_filter[1].u_bank.merged/D``                        +51.9   ``u_filter[0].u_bank.merged/D``                        +53.3
``egress2_data[28]/D``                                 +52.6   ``u_filter[6].u_bank.write_record[51]/D``              +53.5
``u_filter[4].u_bank.merged/D``                        +52.9   ``u_filter[4].u_bank.write_file/D``                    +54.4
``u_chunk_manager.handoff_entry[2].word[57]/D``        +54.2   ``u_filter[6].u_bank.write_record[57]/D``              +58.2
``u_chunk_manager.handoff_entry[1].word[62]/D``        +56.1   ``u_chunk_manager.handoff_entry[2].u_gate.u_cell/ENA`` +58.7
====================================================== ======= ====================================================== =======

Hold at FF in ``func``:

====================================================== ======= ====================================================== =======
endpoint (W5)                                          hold    endpoint (W6)                                          hold
====================================================== ======= ====================================================== =======
``egress2_data[40]/SI``                                +6.6    ``u_egress[2].u_port.entry[5].distance[24]/SI``        +14.9
``u_partial.entries[1179]/SI``                         +8.0    ``u_crossbar.g_bank[6].g_entry[3].word[27]/SI``        +15.3
``chunk_valid/SI``                                     +12.8   ``u_egress[1].u_port.entry[3].distance[3]/SI``         +15.3
``u_crossbar.g_bank[5].g_entry[4].word[16]/SI``        +15.7   ``u_egress[3].u_port.entry[0].distance[4]/SI``         +15.3
``u_partial.entries[1502]/SI``                         +15.8   ``u_crossbar.g_bank[4].g_entry[0].word[0]/SI``         +15.5
``u_crossbar.g_bank[1].g_entry[7].word[14]/SI``        +16.0   ``u_filter[7].u_bank.g_replace[1].distance[12]/SI``    +15.6
``u_filter[4].u_bank.g_replace[1].distance[26]/D``     +16.0   ``u_filter[0].u_bank.g_replace[1].row[1]/SI``          +15.7
``u_crossbar.g_bank[5].g_entry[0].word[4]/SI``         +16.0   ``u_crossbar.g_bank[7].g_entry[2].word[35]/SI``        +16.0
``u_egress[2].u_port.write_row[8]/SI``                 +16.0   ``u_filter[6].u_bank.g_replace[1].distance[13]/SI``    +16.0
``u_filter[2].u_bank.write_record[42]/SI``             +16.0   ``u_crossbar.g_bank[0].g_entry[0].word[3]/SI``         +16.0
====================================================== ======= ====================================================== =======

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line.

What failed
-----------

One clock pin, ``egress2_data[26]/CLK``, reads 66.5 ps of slew at TT
against 60 ps. It is a port register on the ungated tree, and its leaf was
not analysed. The item stays in ``signoff/pending``. ``check-targets``
fails on the placed cell count alone. ``check-stack``, ``check-gds-layers``,
``check-chains``, ``check-floorplan``, ``scan-shift`` and ``check-views``
passed. W6 was not judged from a clean clone.
