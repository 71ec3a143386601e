A1: cells and power by unit, kind and cause
===========================================

Release 1.1 (ce5eb10) places 69,095 cells in run W8, where release 1.0
(3692f10) placed 55,184 and the plan asks for 52,000 within 10% (46,800 to
57,200). W8's routed database holds 76,924 cells and draws 83.9 mW. Run A1
splits these figures before any change of the RTL. It gives the synthesized
cells of both releases by unit and kind, the cells that W8 added after
placement by cause, and W8's power by group.

Method
------

``make unit-breakdown`` takes each release from a fresh archive of its commit
and synthesizes it twice, once flat by the flow's own synthesis and once by
unit. The synthesis by unit reads the RTL with one module for each instance
and maps every module with the flow's libraries, dont-use list, delay target
(1,176 ps) and load (3.9 fF), but without flattening. A hierarchical report
sums the whole design under the top's name, so each module's own cells are
read from the JSON statistics, and the run fails unless they add up to the
design total. A statistics file in which the summed design was counted again
as the top's own cells was seen to fail that test. Units are the first level
of the instance path, with the bucket select counted in the drain and the
two reset synchronizers in the top glue. Macros are left out of every count.

The cells that W8 added after placement are read from the stage databases
of its build by ``openroad -no_init -exit scripts/added_cells.tcl``, with
``ADDED_BUILD`` naming that build's folder. A cell
counts as added if its name is in the final database and not in the
placement database, and its cause follows from its name and the first stage
that holds it. A cell that changed its master keeps its name and is not
counted. Each hold buffer is classed by the points that its combinational
cones reach, forward to the endpoints and back to the startpoints. An added
cell that matches no cause stops the reader, and a build in which the clock
tree database was replaced by the placement's was seen to fail so.

Cells by unit and kind
----------------------

The table gives each unit mapped as a whole, 1.0 against 1.1. Clock gates
are the same in both releases.

====================== ========= ========= =========== =========== =========== ========= ========= ========= ========= =======
unit                   flops 1.0 flops 1.1 clock gates buf/inv 1.0 buf/inv 1.1 logic 1.0 logic 1.1 total 1.0 total 1.1  change
====================== ========= ========= =========== =========== =========== ========= ========= ========= ========= =======
each of filters 0 to 6       373       386           2         479         595     1,485     2,436     2,339     3,419  +1,080
filter 7                     373       386           2         463         572     1,487     2,422     2,325     3,382  +1,057
crossbar                   3,060     3,060          72         877         877     3,276     3,276     7,285     7,285       0
enqueue                       47        49           0          93         115       320       382       460       546     +86
partial chunk array        1,888     2,208          32       1,166       1,353     6,237     7,240     9,323    10,833  +1,510
chunk manager              1,470     1,648          72         806       1,141     4,525     5,949     6,873     8,810  +1,937
drain                        676     1,019           0       1,051       1,679     3,332     4,727     5,059     7,425  +2,366
each egress port             411       420           8         303         285     1,375     1,375     2,097     2,088      -9
APB and core registers       462       462           0         275         275     1,652     1,652     2,389     2,389       0
top glue                       4         4           0           7           7        21        30        32        41      +9
total                     12,235    13,218         224       9,303      11,324    36,745    48,230    58,507    72,996 +14,489
====================== ========= ========= =========== =========== =========== ========= ========= ========= ========= =======

The synthesis by unit comes out above the flat one, since the mapper cannot
merge logic or absorb inverters across the units' ports:

=============== ====== =========== ======= ====== ==== ==============
synthesis        flops clock gates buf/inv  logic ties          total
=============== ====== =========== ======= ====== ==== ==============
1.0 flat        12,227         224   7,940 35,738    2         56,131
1.0 by unit     12,235         224   9,303 36,745    0         58,507
1.0 change          +8           0  +1,363 +1,007   -2 +2,376 (+4.2%)
1.1 flat        13,215         224   9,975 46,832    2         70,248
1.1 by unit     13,218         224  11,324 48,230    0         72,996
1.1 change          +3           0  +1,349 +1,398   -2 +2,748 (+3.9%)
=============== ====== =========== ======= ====== ==== ==============

The flat count of 1.1 is the 70,248 of W8's synthesis. The growth from 1.0
to 1.1 reads 14,489 cells by unit and 14,117 flat.

Logic by kind
-------------

For the split of the logic, each unit's coarse cells were marked by kind and
each kind was mapped as a submodule of its own. Adders and comparators are
``$alu``, ``$macc``, ``$eq`` and ``$ne``. Multiplexers are ``$mux``,
``$pmux``, ``$bmux``, ``$demux`` and the shifters. Flop-side logic is what
stays in the unit itself, that is the flops' enables and synchronous resets.
The cut keeps the mapper from merging logic across kinds, so this mapping
gives 98,441 cells for 1.1 (34.9% above the mapping by unit) and 81,395 for
1.0 (39.1% above). Its columns are shares, not counts. The generator said::

    3692f10: 81,395 standard cells mapped by kind against 58,507 mapped by unit (+22,888, +39.1%)
    ce5eb10: 98,441 standard cells mapped by kind against 72,996 mapped by unit (+25,445, +34.9%)

====================== ========= ========= ======= ======= ========= ========= ============= ============= =========== ===========
unit                   arith 1.0 arith 1.1 mux 1.0 mux 1.1 other 1.0 other 1.1 flop-side 1.0 flop-side 1.1 buf/inv 1.0 buf/inv 1.1
====================== ========= ========= ======= ======= ========= ========= ============= ============= =========== ===========
each of filters 0 to 6     1,141     1,517     734   1,189       104       289           175           184         821       1,022
filter 7                   1,141     1,517     734   1,189       104       289           175           184         821       1,022
crossbar                     260       260   1,920   1,920     2,526     2,526           300           300       4,109       4,109
enqueue                       24        89      78      82       247       270            27            27         126         160
partial chunk array          321       320   3,835   4,483     2,727     3,292            96            96       3,236       3,737
chunk manager                535       541   4,588   5,987       265       285           356           357       2,484       2,884
drain                        748       833   1,823   2,870     1,316     1,545           785           957       1,724       2,636
each egress port             284       283     712     728       290       301           142           144         632         638
APB and core registers       964       964     251     251        47        47           521           521         626         626
top glue                       0         0       0       0        21        30             0             0           7           7
total                     13,116    16,275  21,215  28,017     9,141    11,511         4,053         4,306      21,408      24,887
====================== ========= ========= ======= ======= ========= ========= ============= ============= =========== ===========

Multiplexers carry 54% of the growth of the logic in this mapping, adders
and comparators 25% and other logic 19%.

The coarse cells of one filter, before mapping, give the same picture. The
adders and comparators are listed before the synthesis tool merges them
into ``$alu`` cells, and each entry is a count times a width:

====== ================================================ ===========================================================
cell                                            1.0                                                         1.1
====== ================================================ ===========================================================
$add                                         2: 1x7 1x8                                                  2: 1x7 1x8
$sub                                             2: 2x6                                                      2: 2x6
$lt                                        3: 1x31 2x32                                           11: 6x6 2x31 3x32
$gt                                             1: 1x32                                                 6: 5x6 1x32
$ge                                     3: 1x2 1x7 1x33                                             3: 1x2 1x7 1x33
$alu                 11: 1x2 2x6 2x7 1x8 1x31 3x32 1x33                         24: 1x2 13x6 2x7 1x8 2x31 4x32 1x33
$eq                                        12: 3x8 9x31                                        14: 2x1 1x2 3x8 8x31
$shl                                                  0                                                     1: 1x32
$shr                                            1: 1x32                                                     1: 1x32
$mux   35: 9x1 3x2 1x4 3x6 7x8 4x16 2x31 4x32 1x48 1x64 51: 15x1 5x2 1x4 5x6 7x8 4x17 4x31 6x32 1x33 1x51 1x63 1x64
$demux                                         2: 2x1/1                                                    2: 2x1/1
====== ================================================ ===========================================================

Release 1.1 adds eleven 6-bit comparators, a 32-bit shifter and 16
multiplexers to each filter, and its multiplexers grow from 463 to 714
two-input equivalents. In the partial chunk array and the chunk manager
the comparators stay as they were, and the growth is in wider multiplexers
and their flops. In the partial chunk array 11 and 33 bits become 13 and
39, and the widest multiplexers of the chunk manager grow from 75 and 79
bits to 87 and 91. The drain gains 343 flops, 96 bits of memory and 76
equality tests, nearly all of one or two bits.

Largest contributors
--------------------

In 1.1 the eight filters hold 27,315 of the 72,996 cells by unit (37%),
followed by the partial chunk array (10,833), the chunk manager (8,810), the
drain (7,425) and the crossbar (7,285). Of the growth of 14,489 the filters
give 8,617 (about 1,080 each), the drain 2,366, the chunk manager 1,937 and
the partial chunk array 1,510. The crossbar, the APB and core registers and
the egress ports did not grow.

Cells added after placement in W8
---------------------------------

W8 ran from the clock tree stage on W5's placement, whose database counts
69,095 placed cells as ``check-targets`` counts them, with taps, fill, decap
and macros left out. The reader said::

    placed cells in place.odb as check_targets counts them (taps, fill, decap and macros left out): 69095
    cells in final.odb: 76924, added 7830, removed 1, resized in place 2671 (not counted as added)

The removed cell is the tie cell ``scan_tie_low``, which scan stitching
left without loads.

==================================================== =====
cause                                                cells
==================================================== =====
clock tree: buffers of the tree builder              1,804
clock tree: dummy loads of the tree builder            652
clock tree: copies of leaf buffers across a column     101
clock tree: delay buffers of the tree builder           21
clock tree: leaf buffers of the macros                  12
clock tree: pclk root delay                             12
clock tree: leaf buffers of flops on branch nets         4
scan stitching: port buffers, lockup latch              17
scan stitching: long-wire repair                         4
hold repair at placement, ``func`` constraints       4,373
hold repair at placement, ``shift`` constraints        209
hold repair at global route                            405
repair at global route: long wires                     154
repair at global route: slew at a branch                59
setup repair at global route: rebuffering                3
total                                                7,830
==================================================== =====

The hold buffers, 4,987 in all, by the points that their cones reach:

=================================================== ===== ========= ========== ============
end of the hold path                                cells placement placement  global route
                                                          ``func``  ``shift``
=================================================== ===== ========= ========== ============
macro write data, 256x64 stores of the filters      1,079     1,055         14           10
macro write data, 256x128 chunk pools                 279       270          0            9
macro address, 256x64                                 317       305          5            7
macro address, 256x128                                 40        36          0            4
scan hop between flops                              1,113     1,001          2          110
scan input port to its first flop                      27        26          0            1
ingress data port to its register                     861       664          0          197
ingress valid and egress ready ports to registers      76        67          8            1
APB input ports to their registers                     33        18         15            0
egress data port registers, from the core             106        97          0            9
APB read data and error registers, from the core      140         0        140            0
filter flops, from flops                              784       774          0           10
egress port flops, from flops                          61        40          0           21
top flops, from flops                                  41        15         22            4
clock gate enables                                     19         5          0           14
other flops, from flops                                11         0          3            8
total                                               4,987     4,373        209          405
=================================================== ===== ========= ========== ============

Macro pins take 1,715 hold buffers, scan paths 1,140, the port registers
1,216 and all other ends 916. The functional repair leaves ``scan_en``
free, so most scan hops were mended there and not under the shift
constraints. The shift constraints add mainly the APB read data, whose
registers are clocked by ``pclk`` and loaded from ``clk`` flops.

Power by group in W8
--------------------

The 83.9 mW is sign-off's figure for W8, on the run ``test=workload`` in
mode ``func`` at the SS corner with SS parasitics, from the activity of a
run without cell delays. Its groups and the split of its per-instance table
are:

============================= ====== ===============================================================
group                         mW     of which
============================= ====== ===============================================================
clock network                  4.163 tree buffers and dummy loads 4.076, 224 clock gates 0.087
flops                          4.706 13,215 flops and one lockup latch
logic                          2.026 logic cells 1.270, other buffers and inverters 0.545, hold buffers 0.211
macros                        73.050 Liberty 29.050, the specification's flat figures 44.000
total                         83.945
============================= ====== ===============================================================

Sign-off said::

    PASS  power        4 of 4 items passed, 560 s
            note: activity comes from a run without cell delays, so glitch power is left out
    83.94 mW on the run test=workload, mode func, corner SS

Of the macros' Liberty power, the eight vertex stores of the filters draw
19.4 mW and the four chunk pools 9.7 mW. The standard cells draw 10.9 mW
(13%), so the cell count weighs little on the power. The 4,987 hold buffers
draw 0.21 mW.

What the method leaves out
--------------------------

The counts by unit are those of a hierarchical mapping and not of the flat
netlist that is placed. They run 3.9% above the flat count of 1.1, and
placement itself changes the count again (70,248 synthesized, 69,095
placed). The mapping also depends on the order of the netlist. A variant of the
generator that only left out the listing of the memories gave 72,679 cells
for 1.1 and 58,843 for 1.0, so changes of a unit under about 0.5% are
within the method's noise.
The split of the logic by kind cuts the optimization across kinds and runs
35% to 39% above the whole, so it gives shares only. Shifters are counted
with the multiplexers, and the memories of the drain and the chunk manager
are mapped to flops and multiplexers inside their units.

The hold classes follow the netlist's combinational cones, not the timing
paths that the repair saw. A buffer on paths to several ends takes the
first class in the order of the table, and two of the 4,987 cones were cut
at 2,000 pins. The stage tells under which constraints a buffer was added,
but not at which corner.

The power figures are sign-off's own, which A1 read from its W8 report and
per-instance table and did not compute again with ``report_power``. They
leave out glitches, and the macros' power is the Liberty's and the
specification's flat figures, an estimate. The final netlist gives its logic
cells no hierarchical names, so neither the placed cells nor the power of
the logic could be split by unit. Only flops and macros carry their unit.
