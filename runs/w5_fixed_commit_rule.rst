W5: release 1.1 with the fixed commit rule
==========================================

W5 ran the flow from synthesis in the working checkout on the RTL of c607cc4
(the commit at read-out, its wait for the base's entries of the relation
above and the hand-off fix of run B6), on the frozen outline and with the
flow's settings of W4. ``signoff`` then judged the routed database with
``--record``, with the bench of 333233f (the three new directed cases), and
said::

    SIGNOFF FAIL delta_scheduler (not signed off): 28 passed; failed: clocks, electrical;
    not applicable: frozen, antenna, levels, record

The judgement took 961 s and 10.3 GB at most. The views, ``runs/signoff.csv``
and the layout picture were renewed from this run, so that ``rebuilt`` holds
for the RTL and flow as committed.

Figures
-------

========================================== ============================ ============================
figure                                     W4                           W5
========================================== ============================ ============================
cells at synthesis                         70,327                       70,248
flops                                      13,212                       13,215
cells placed                               69,243                       69,095
cells routed                               76,850                       77,033
utilization at floorplan, placed, routed   55.5%, 58.1%, 61.0%          55.6%, 60.5%, 61.1%
setup at SS, ``func``, at global route     +20.4 ps                     +4.8 ps
setup at SS, ``func``, signed off          +47.5 ps                     +48.5 ps
hold at FF, both modes                     +13.1 ps                     +6.6 ps
hold at SS                                 +29.8 ps                     +17.6 ps
port-register skew                         29.9 ps                      36.3 ps
clock-pin slew at TT                       52.3 ps                      186.0 ps (8 pins over 60)
signal slew                                within limits                377.8 ps at SS (2 pins over 320)
static IR drop                             1.26% (7.95 mV) at 83.9 mW   1.26% (7.96 mV) at 83.9 mW
wire length                                803,000 um                   802,727 um
========================================== ============================ ============================

Synthesis and placement counts are the flow's, the rest ``signoff``'s. The
ECO swapped 2,599 cells in ``func``. The worst path at global route was an
egress ready input to its data register (+4.8 ps), which the ECO's setup
swaps took to more than 40 ps.

The margins at the ports, in ``func``:

==================================== ============== =============
ports                                setup at SS    hold at FF
==================================== ============== =============
ingress valid and data, egress ready +52.6 ps       +35.0 ps
egress valid and data, ingress ready +128.3 ps      +52.0 ps
bucket-empty sideband                +352.8 ps      +50.3 ps
APB inputs                           +4,453.1 ps    +18.4 ps
APB outputs                          +4,781.3 ps    +41.6 ps
==================================== ============== =============

Worst ten endpoints before and after
------------------------------------

Setup at SS in ``func``, W4 and W5:

====================================================== ======= ====================================================== =======
endpoint (W4)                                          setup   endpoint (W5)                                          setup
====================================================== ======= ====================================================== =======
``u_filter[6].u_bank.compare_bucket[0]/D``             +47.5   ``u_egress[2].u_port.data_bank/D``                     +48.5
``u_filter[6].u_bank.compare_bucket[16]/D``            +51.6   ``u_chunk_manager.handoff_entry[1].word[57]/D``        +51.0
``u_chunk_manager.handoff_entry[3].u_gate.u_cell/ENA`` +52.2   ``u_chunk_manager.handoff_entry[4].word[57]/D``        +51.2
``u_chunk_manager.walk_tail[0]/D``                     +53.8   ``u_chunk_manager.handoff_entry[6].word[57]/D``        +51.3
``u_chunk_manager.walk_tail[1]/D``                     +53.8   ``u_chunk_manager.handoff_entry[3].word[57]/D``        +51.8
``u_chunk_manager.walk_tail[3]/D``                     +54.0   ``u_filter[1].u_bank.merged/D``                        +51.9
``u_chunk_manager.walk_tail[6]/D``                     +54.4   ``egress2_data[28]/D``                                 +52.6
``u_chunk_manager.walk_tail[2]/D``                     +54.9   ``u_filter[4].u_bank.merged/D``                        +52.9
``log2_width[2]/D``                                    +55.2   ``u_chunk_manager.handoff_entry[2].word[57]/D``        +54.2
``place_top[28]/D``                                    +55.4   ``u_chunk_manager.handoff_entry[1].word[62]/D``        +56.1
====================================================== ======= ====================================================== =======

Hold at FF, the same ten in ``func`` and ``shift``:

====================================================== ======= ====================================================== =======
endpoint (W4)                                          hold    endpoint (W5)                                          hold
====================================================== ======= ====================================================== =======
``u_filter[5].u_bank.write_record[38]/SI``             +13.1   ``egress2_data[40]/SI``                                +6.6
``u_egress[1].u_port.entry[5].distance[25]/SI``        +15.3   ``u_partial.entries[1179]/SI``                         +8.0
``u_crossbar.g_bank[7].g_entry[1].word[36]/SI``        +15.5   ``chunk_valid/SI``                                     +12.8
``u_egress[0].u_port.entry[2].distance[12]/SI``        +15.6   ``u_crossbar.g_bank[5].g_entry[4].word[16]/SI``        +15.7
``u_filter[0].u_bank.g_replace[0].distance[14]/SI``    +16.0   ``u_partial.entries[1502]/SI``                         +15.8
``u_egress[2].u_port.entry[6].row[2]/SI``              +16.0   ``u_crossbar.g_bank[1].g_entry[7].word[14]/SI``        +16.0
``acknowledge/SI``                                     +16.0   ``u_filter[4].u_bank.g_replace[1].distance[26]/D``     +16.0
``u_egress[3].u_port.entry[3].distance[25]/SI``        +16.0   ``u_crossbar.g_bank[5].g_entry[0].word[4]/SI``         +16.0
``u_filter[4].u_bank.g_replace[0].row[4]/SI``          +16.0   ``u_egress[2].u_port.write_row[8]/SI``                 +16.0
``u_crossbar.g_bank[3].g_entry[6].word[25]/SI``        +16.0   ``u_filter[2].u_bank.write_record[42]/SI``             +16.0
====================================================== ======= ====================================================== =======

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line.

What failed
-----------

Three results miss, and ``signoff/pending`` lists the first two.

* Signal slew. ``place10551``, a BUFx3 left by placement repair at (201.1,
  140.7) um, drives ``place10549`` about 123 um away and ``place10550``
  about 35 um away. After routing its far load reads 377.8 ps at SS against
  the 320 ps limit. Global-route repair kept 10% of the limit on its
  estimate, and the ECO could only swap the driver to SLVT, since a larger
  buffer has another footprint and the ECO moves no cell. On the
  global-route estimate the same load read 264.6 ps with 29.3 fF on the
  net, against 37.9 fF after extraction, so the estimate was 30% low on
  capacitance and 43% low on slew for this net.
* Clock-pin slew. The gated leaf ``clknet_3_1__leaf_u_partial.slot[0].gated_clk``
  (a BUFx12 and eight flops of partial slot 0) reaches its pins at up to
  186.0 ps at TT against 60 ps. Its sinks lie in two groups about 30 um
  apart, and the leaf buffer sat 4.4 um from their centre, under the 5 um at
  which the clock tree stage moves it. Many gated leaves span more than
  50 um and stay within the limit, so the span alone does not explain this
  leaf. The two far pins already read 208 ps on the global-route estimate,
  so the leaf comes from the clock tree stage, not from routing.
* Hold at FF is +6.6 ps in both modes, on the scan hop from
  ``u_chunk_manager.head[211]`` to ``egress2_data[40]/SI``, against the
  +10 ps kept for flat timing at the top. The ECO's hold rounds stopped at
  +6.6 ps: the hop has no cell between the flops, and the launching flop
  has less setup slack than the 30 ps at which the ECO swaps a flop. The
  global-route repair did not mend it either: on its estimate, after the
  repair, this hop kept +1.9 ps at FF and the one to
  ``u_partial.entries[1179]/SI`` -0.04 ps, against the 14 ps margin.

The global-route stage had already ended with a failing hold endpoint::

    FF  clk   hold  WNS      -0.0 ps  TNS       -0.0 ps  1 failing endpoints

Its hold repair inserted 781 buffers on the estimate before the incremental
route of those buffers, and the stage reports the result after that route
without repairing again. The gated leaves do not keep the 20 um sink diameter
set for the clock tree: the widest span 55 to 88 um (width plus height of
their sinks). A next run therefore needs a hold
repair after the incremental route, a larger slew margin for long nets at
global route, and a split of gated leaves wider than the sink diameter.
None of these was tried here.

``make signoff``'s own checks on W5: ``check-stack``, ``check-gds-layers``,
``check-floorplan``, ``scan-shift`` and ``check-views`` passed, and
``check-targets`` failed on the placed cell count alone. ``check-chains``
first failed with "chains 5 do not reach their scan_out": hold repair had
put nine buffers in a row on the scan hop from
``u_chunk_manager.direct_entries[39]`` to ``u_partial.entries[136]/SI``, and
the check searched eight deep. It now searches 16 deep and passes (eight
chains of 1,651 to 1,652 flops); it was not shown again to fail on a broken
chain after that change. ``reset-check`` and the random sweep ran in CI's
steps, not on this database. No clean clone has judged W5, and release 1.1
is not made: the three misses need a change of the flow and a new run.
