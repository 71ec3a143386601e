P1: first placement of the full RTL
===================================

The full RTL at ``BUCKET_COUNT`` 32 was taken through synthesis, floorplan,
power grid, the swap to scan flops and timing-driven global and detailed
placement, with no timing repair in the placement stage.

Outline
-------

Synthesis gave 8,082 um2 of standard cells and 11,236 um2 of macros, so 50%
utilization needs a core of 38,636 um2. Starting from the plan's aspect of
215 / 180 and keeping the height above the 176.6 um macro stack, the core came
out at 214.272 x 180.360 um (aspect 1.188) and the die at 218.592 x 184.680 um.

Figures
-------

============================ ==============
item                         value
============================ ==============
cells at synthesis           59,481
cells placed                 59,753
flops (scan)                 10,970
clk setup WNS / TNS          -241.6 ps / -39.6 ns, 674 endpoints
clk hold WNS                 +22.0 ps
pclk setup / hold WNS        +4,545.9 ps / +57.5 ps
placed utilization           52.3%
Vt mix                       LVT 28.5%, SLVT 3.9%, RVT 67.5%
============================ ==============

Worst paths
-----------

::

    rank  slack   startpoint                                 endpoint
    1     -241.6  u_egress[0].u_port.write_row[8]            u_core_registers.cancelled_step[4]
    7     -106.4  u_chunk_manager.handoff_entry[0].age[0]    u_chunk_manager.write_chunk[1]
    8      -91.8  base_slot[1]                               u_chunk_manager.handoff_entry[3].word[28]

The worst path forms the CANCELLED counter's step from the cancellation
compares of all four egress ports in one cycle (31 levels, 1,351 ps). The
next group retimes poorly in the chunk manager's hand-off queue.

Diagnosis and next step
-----------------------

The misses are RTL structure, not placement: the counter steps must be
formed from registered event bits, and the hand-off entry select must not
follow the window state in the same cycle. The placement stage also needs
its own repair (``repair_design`` and ``repair_timing``), since the RVT cells
that synthesis chose are left in place on the failing paths.

The cell count is 15% over the plan's 52,000 at 32 buckets. The plan's
estimate of 39,000 at synthesis was low in the crossbar (about 9,200 against
3,000) and the filters (about 2,200 each against 1,500).
