W7 and W8: clock leaves at the macro columns
============================================

W7 and W8 ran the flow from the clock tree stage on W5's placement (the RTL
of c607cc4), in the clone of run W6 with its build folder, to mend the one
clock pin that W6 left over the limit. Both were judged by ``signoff`` with
``--record`` in the clone, where no locked limits lie beside the checkout, so
``lock`` was not applicable.

W7: a leaf buffer for flops on a branch net
-------------------------------------------

W6's pin, ``egress2_data[26]/CLK`` at 66.5 ps of slew at TT, belonged to no
leaf. The tree builder had hung its flop straight on a branch net whose
BUFx12 drives eleven leaf buffers, 44 um from the flop. Four flops sat on
branch nets so, and the clock tree stage now gives each a leaf buffer of its
own, of the branch's leaf-buffer cell, at the flop. That pin then read
21.4 ps, but six others went over::

    OPEN  clocks  14 of 16 items passed
          fail slew/func/TT: 68.883 ps (at most 60), u_chunk_manager.handoff_entry[4].word[33]$_DFF_P_/CLK; 6 of 13216 pins over

The six pins lie on two gated leaves, of hand-off entry 4 and of partial
slot 9. Each leaf buffer had been moved to the centre of its sinks, which
lay over macro column D (x 169.0 to 185.7 um). The legalizer then put it on
the column's west edge at x 166.9 um, and the three sinks east of the column
were reached across it. The split of W6 had missed these leaves, since it
split only leaves whose buffer stood on one side of a column. W7 also raised
the port-register skew to 57.0 ps against 58.8, on ``egress2_data[43]``,
whose leaf hangs at the far end of a long branch net east of column D.

W8: a split for leaf buffers over a column
------------------------------------------

A leaf whose buffer stands over a column and whose sinks lie on both sides
of it is now split as well. The buffer keeps the side with more sinks and
moves to their centre, with its dummy loads, and the other side gets a copy
of the buffer at its own centre. The stage split 101 leaves, 59 of them with
the buffer over a column, against 42 in W6 and W7, and it now logs the five
longest reaches of a leaf buffer to its flops (39.1 um in W8). ``signoff``
said::

    FAIL  clocks  16 of 17 items passed
          fail pending/slew/*: nothing fails under the pending row delta_scheduler:clocks:slew/*: remove the row
    SIGNOFF FAIL delta_scheduler (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, record

so the row was removed from ``signoff/pending``. The views,
``runs/signoff.csv`` and the layout picture were taken from W8 (ce5eb10).

Figures
-------

========================================== ============================ ============================ ============================
figure                                     W6                           W7                           W8
========================================== ============================ ============================ ============================
cells placed                               69,095                       69,095                       69,095
cells routed                               77,162                       76,876                       76,924
setup at SS, ``func``, at global route     +8.4 ps                      +22.6 ps                     +23.2 ps
setup at SS, ``func``, signed off          +42.4 ps                     +48.6 ps                     +40.7 ps
hold at FF, both modes                     +14.9 ps                     +15.5 ps                     +11.6 ps
hold at SS                                 +18.6 ps                     +24.1 ps                     +27.0 ps
port-register skew                         36.2 ps                      57.0 ps                      36.6 ps
clock-pin slew at TT                       66.5 ps (1 pin over 60)      68.9 ps (6 pins over 60)     27.8 ps (none over)
static IR drop                             1.26% (7.96 mV) at 83.9 mW   1.26% (7.96 mV) at 83.9 mW   1.26% (7.96 mV) at 83.9 mW
wire length                                796,212 um                   795,026 um                   786,720 um
========================================== ============================ ============================ ============================

The setup at global route is the flow's own figure, the rest ``signoff``'s.

Setup at SS in ``func``, W6 and W8:

====================================================== ======= ====================================================== =======
endpoint (W6)                                          setup   endpoint (W8)                                          setup
====================================================== ======= ====================================================== =======
``u_filter[1].u_bank.merged/D``                        +42.5   ``u_egress[0].u_port.entry[3].u_gate.u_cell/ENA``      +40.7
``u_filter[6].u_bank.write_record[52]/D``              +47.3   ``u_egress[0].u_port.entry[5].u_gate.u_cell/ENA``      +43.4
``u_crossbar.g_bank[0].g_entry[7].u_gate.u_cell/ENA``  +49.0   ``u_crossbar.g_bank[0].g_entry[7].u_gate.u_cell/ENA``  +51.7
``u_filter[4].u_bank.merged/D``                        +49.2   ``u_filter[6].u_bank.write_record[52]/D``              +54.2
``u_filter[6].u_bank.write_record[53]/D``              +52.4   ``u_chunk_manager.u_pool_0.u_ram/addr_in[7]``          +55.9
``u_filter[0].u_bank.merged/D``                        +53.3   ``u_filter[4].u_bank.merged/D``                        +56.4
``u_filter[6].u_bank.write_record[51]/D``              +53.5   ``u_chunk_manager.u_pool_0.u_ram/addr_in[3]``          +57.7
``u_filter[4].u_bank.write_file/D``                    +54.4   ``u_filter[6].u_bank.write_record[51]/D``              +59.0
``u_filter[6].u_bank.write_record[57]/D``              +58.2   ``u_chunk_manager.u_pool_0.u_ram/addr_in[5]``          +59.8
``u_chunk_manager.handoff_entry[2].u_gate.u_cell/ENA`` +58.7   ``u_chunk_manager.u_pool_0.u_ram/addr_in[2]``          +60.5
====================================================== ======= ====================================================== =======

Hold at FF, where ``func`` and ``shift`` give the same list:

====================================================== ======= ====================================================== =======
endpoint (W6)                                          hold    endpoint (W8)                                          hold
====================================================== ======= ====================================================== =======
``u_egress[2].u_port.entry[5].distance[24]/SI``        +14.9   ``u_partial.counts[72]/SI``                            +11.6
``u_crossbar.g_bank[6].g_entry[3].word[27]/SI``        +15.3   ``u_egress[1].u_port.entry[3].distance[3]/SI``         +15.2
``u_egress[1].u_port.entry[3].distance[3]/SI``         +15.3   ``u_filter[3].u_bank.g_replace[1].distance[2]/SI``     +15.4
``u_egress[3].u_port.entry[0].distance[4]/SI``         +15.3   ``u_filter[3].u_bank.g_replace[1].distance[16]/SI``    +15.5
``u_crossbar.g_bank[4].g_entry[0].word[0]/SI``         +15.5   ``u_egress[3].u_port.entry[0].distance[4]/SI``         +15.6
``u_filter[7].u_bank.g_replace[1].distance[12]/SI``    +15.6   ``u_chunk_manager.handoff_entry[3].word[58]/SI``       +15.7
``u_filter[0].u_bank.g_replace[1].row[1]/SI``          +15.7   ``u_crossbar.g_bank[5].g_entry[4].word[16]/SI``        +15.8
``u_crossbar.g_bank[7].g_entry[2].word[35]/SI``        +16.0   ``u_crossbar.g_bank[3].g_entry[7].word[20]/SI``        +15.9
``u_filter[6].u_bank.g_replace[1].distance[13]/SI``    +16.0   ``u_crossbar.g_bank[3].g_entry[4].word[29]/SI``        +16.0
``u_crossbar.g_bank[0].g_entry[0].word[3]/SI``         +16.0   ``u_chunk_manager.direct_entries[67]/SI``              +16.0
====================================================== ======= ====================================================== =======

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line. The worst setup path of
W8 runs from an egress port's write row to the enable of a FIFO entry's
clock gate, and the worst hold path is a scan hop from
``u_drain.proposal_step[2]``, one of the four flops that now have a leaf
buffer of their own.

What failed or went unchecked
-----------------------------

W7 failed ``clocks`` on six pins, as above. In W8 ``check-targets`` fails on
the placed cell count alone, which stays in ``signoff/pending``;
``check-stack``, ``check-gds-layers``, ``check-chains``, ``check-floorplan``,
``scan-shift`` and ``check-views`` passed. Neither run was judged from a
clean clone; run S7 judged W8's commit.
