W9 and W10: the release 1.2 RTL routed on the frozen outline
============================================================

Runs W9 and W10 took the RTL of trials T4 and T5 (commit 7b5a088) from
synthesis to sign-off on the frozen outline of 216.432 x 181.980 um, each in a
clone of its own with eight routing threads, side by side. W9 used the flow
of release 1.1. W10 added three changes after placement, each aimed at a
cause of the cells that run A1 found W8 adding after placement:

- The eight vertex stores are clocked ahead of their flops. Each store's
  leaf buffer hangs on a tree net about 45 ps earlier at FF, which A1's
  1,396 hold buffers at their write data and address pins asked for. Their
  inputs had 237 ps or more of setup at SS and their outputs 243 ps or more
  in W8, so the lead costs no margin. The chunk pools stay beside their
  flops.
- The scan chains follow the ``clk`` tree, depth first, in place of strips
  of leaves from west to east. In W8 714 of 1,455 hops between leaves missed
  hold, 700 of them between leaves of different branch buffers.
- Hold repair may use the kit's delay cells, in a first pass that keeps a
  setup margin, and buffers after it for what is left.

Both runs placed the same 65,604 cells, since the changes act after
placement. Both said SIGNOFF PASS with the record written (29 checks passed;
lock, frozen, antenna, levels and record not applicable in a clone without
the locked limits). Every own check passed in both, except ``check-targets``
run from the clones, which still held the plan's former count. The
corrected check, run on the same placement database, said::

    PASS cell_count         65604 placed cells, 0 unplaced, plan 65600, range 59040 to 72160

Figures
-------

========================================== ============== ============== ==============
figure                                     W8             W9             W10
========================================== ============== ============== ==============
cells placed                               69,095         65,604         65,604
cells routed                               76,924         73,676         70,521
cells added after placement                7,830          8,073          4,918
hold cells among them                      4,987          5,352          2,176
standard cell area                         11,578.5 um2   11,157.5 um2   10,991.6 um2
setup at SS, ``func``, at global route     +23.2 ps       +17.7 ps       +11.4 ps
setup at SS, ``func``, signed off          +40.7 ps       +34.1 ps       +41.9 ps
hold at FF, both modes                     +11.6 ps       +13.8 ps       +15.2 ps
hold at SS                                 +27.0 ps       +31.6 ps       +33.0 ps
port-register skew                         36.6 ps        43.6 ps        41.7 ps
clock-pin slew at TT                       27.8 ps        30.1 ps        28.3 ps
static IR drop                             1.26%          1.26%          1.26%
                                           (7.96 mV)      (7.96 mV)      (7.96 mV)
wire length                                786,720 um     736,974 um     732,024 um
utilization, routed                        61.1%          60.0%          59.6%
detailed routing                           2,798 s        3,467 s        3,083 s
========================================== ============== ============== ==============

The setup at global route is the flow's own figure, the rest ``signoff``'s.
The added cells come from ``scripts/added_cells.tcl``. W9 missed the plan's
setup margin of +35 ps: its worst path runs from the ``egress0_ready`` port,
at its 470 ps budget, to the egress data register, through two hold buffers
that its repair had put on the same path::

    1.4093 v hold15641/Y (BUFx2_ASAP7_75t_R)
    1.4592 v hold15642/Y (BUFx2_ASAP7_75t_R)
    0.0341   slack (MET)

W10's first hold pass keeps a setup margin and its second uses buffers
alone, so the same kind of path signs off at +41.9 ps there.

Cells added after placement, by cause:

========================================== ======= ======= =======
cause                                      W8      W9      W10
========================================== ======= ======= =======
clock tree                                 2,606   2,577   2,577
hold buffers and delay cells               4,987   5,352   2,176
scan stitching                             21      21      38
repair at global route and setup repair    216     123     127
total                                      7,830   8,073   4,918
========================================== ======= ======= =======

Of W10's hold cells, 8 sit at the vertex stores' write data (1,079 in W8),
371 on scan hops (1,113) and 344 at the ingress data registers (861). The
filters' flops take 534 (784) and the egress data registers 304 (106),
whose paths now get delay cells in place of buffer chains.

Power by group, from ``signoff``'s run ``test=workload`` in ``func`` at SS:

=============== ========= =========
group           W8        W10
=============== ========= =========
clock network   4.163 mW  4.116 mW
flops           4.706 mW  4.683 mW
logic           2.026 mW  1.784 mW
macros          73.050 mW 73.048 mW
total           83.945 mW 83.632 mW
=============== ========= =========

The standard cells draw 10.6 mW against 10.9 mW. The macros' figures are
the Liberty's and the specification's flat ones, so cutting cells cannot
move most of the block's power.

Worst endpoints
---------------

Setup at SS in ``func``, W8 and W10:

===================================================== ======= ===================================================== =======
endpoint (W8)                                         setup   endpoint (W10)                                        setup
===================================================== ======= ===================================================== =======
``u_egress[0].u_port.entry[3].u_gate.u_cell/ENA``     +40.7   ``egress0_data[18]/D``                                +41.9
``u_egress[0].u_port.entry[5].u_gate.u_cell/ENA``     +43.4   ``egress0_data[22]/D``                                +42.9
``u_crossbar.g_bank[0].g_entry[7].u_gate.u_cell/ENA`` +51.7   ``egress0_data[26]/D``                                +44.6
``u_filter[6].u_bank.write_record[52]/D``             +54.2   ``u_chunk_manager.u_pool_0.u_ram/wd_in[40]``          +44.8
``u_chunk_manager.u_pool_0.u_ram/addr_in[7]``         +55.9   ``egress2_data[21]/D``                                +45.1
``u_filter[4].u_bank.merged/D``                       +56.4   ``egress1_data[16]/D``                                +45.8
``u_chunk_manager.u_pool_0.u_ram/addr_in[3]``         +57.7   ``u_filter[3].u_bank.write_file/D``                   +46.5
``u_filter[6].u_bank.write_record[51]/D``             +59.0   ``egress0_data[30]/D``                                +47.0
``u_chunk_manager.u_pool_0.u_ram/addr_in[5]``         +59.8   ``u_chunk_manager.write_chunk[8]/D``                  +47.1
``u_chunk_manager.u_pool_0.u_ram/addr_in[2]``         +60.5   ``egress0_data[19]/D``                                +47.3
===================================================== ======= ===================================================== =======

Hold at FF in ``func``, W8 and W10 (``shift`` gives the same worst figure):

=================================================== ======= =================================================== =======
endpoint (W8)                                       hold    endpoint (W10)                                      hold
=================================================== ======= =================================================== =======
``u_partial.counts[72]/SI``                         +11.6   ``u_chunk_manager.handoff_entry[5].word[36]/SI``    +15.2
``u_egress[1].u_port.entry[3].distance[3]/SI``      +15.2   ``u_filter[6].u_bank.g_replace[1].distance[11]/SI`` +15.4
``u_filter[3].u_bank.g_replace[1].distance[2]/SI``  +15.4   ``u_filter[0].u_bank.g_replace[1].row[4]/SI``       +15.5
``u_filter[3].u_bank.g_replace[1].distance[16]/SI`` +15.5   ``u_filter[5].u_bank.g_replace[1].distance[15]/SI`` +15.6
``u_egress[3].u_port.entry[0].distance[4]/SI``      +15.6   ``u_filter[5].u_bank.g_replace[1].distance[17]/SI`` +15.7
``u_chunk_manager.handoff_entry[3].word[58]/SI``    +15.7   ``u_egress[2].u_port.entry[4].distance[3]/SI``      +15.8
``u_crossbar.g_bank[5].g_entry[4].word[16]/SI``     +15.8   ``u_filter[5].u_bank.u_store.u_ram/wd_in[21]``      +15.9
``u_crossbar.g_bank[3].g_entry[7].word[20]/SI``     +15.9   ``u_chunk_manager.head[312]/SI``                    +15.9
``u_crossbar.g_bank[3].g_entry[4].word[29]/SI``     +16.0   ``u_crossbar.g_bank[2].g_entry[1].word[1]/SI``      +16.0
``u_chunk_manager.direct_entries[67]/SI``           +16.0   ``u_crossbar.g_bank[7].g_entry[1].word[5]/SI``      +16.0
=================================================== ======= =================================================== =======

The listings come from OpenSTA on each run's sign-off layout and parasitics
with the committed constraints, one endpoint a line. W10's worst setup paths
run from the ``egress_ready`` ports, at their budget, to the egress data
registers, and its worst hold paths are scan hops.
