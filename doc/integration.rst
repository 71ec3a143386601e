Integration notes
=================

The accelerator places the slice 64 times. Each copy owns 2,048 vertices and
takes updates for its own vertices only: the edge-relaxation engines route an
update to the slice that owns its vertex, and the slice sees the local vertex
ID in bits 10:0 of the ingress data. The interface page gives every port,
register and rule of behaviour. This page gives what the top level needs to
place, supply, time, drive and test the slice.

The block
---------

============================= ==================================================
item                          value
============================= ==================================================
outline                       216.432 x 181.980 um (39,386 um2), fixed at RTL
                              freeze
pins, west                    ingress ports (200 pins on M4)
pins, east                    egress ports (200 pins on M4), above the keep-out
pins, north                   ``clk`` at the centre, ``pclk``, both resets, APB
                              and the sideband (117 pins on M5)
pins, south                   ``scan_en``, ``scan_in`` and ``scan_out`` (17 pins on
                              M5), west of the keep-out
layers                        signals and supply end at M7; nothing on M8 or M9
supply                        VDD and VSS, one domain at 0.63 V (SS), fed at M7
                              points on a 20 um pitch, 99 a rail
keep-out                      25 x 25 um at the south-east corner, for the
                              process monitor: the slice has no cells there and
                              no wires on M1 to M5 or V1 to V5, and the top may
                              place the monitor there and route to it on M1 to
                              M5 and V1 to V5; the slice's M6 and M7 supply
                              straps pass over it
============================= ==================================================

Copies may not abut: every edge carries pins, so the top leaves a routing
channel along each. The abstract obstructs M6 and M7 over the whole outline
and M1 to M5 over all of it but the keep-out, so no wire of the top crosses
the slice. The top's grid must land
on the M7 feed points. At the signed-off 82.7 mW (SS, run W3) each rail
carries 131 mA, about 1.3 mA a feed point, and the slice's own static drop of
8.0 mV (1.27%) leaves more than half of the 3% limit to the chip's grid.
Release 1.1 draws 83.9 mW, 133 mA a rail, with 7.96 mV (1.26%) of drop
(run W8), and the RTL of release 1.2 draws 83.6 mW, still 133 mA a rail,
with the same drop (run W10).

Views
-----

``make views`` writes the views from the final database into
``build/delta_scheduler/views/`` and checks them. ``make views-commit`` copies
those that are committed into ``views/``, and sign-off compares the committed
copies with a fresh build (``rebuilt``). Each committed view begins with a
line that names its generator.

============================== =====================================================
view                           contents
============================== =====================================================
``delta_scheduler.lef``        abstract on the seven-metal stack: signal pins on
                               their edges and layers, VDD and VSS as M7 pins at
                               the 99 feed points of each rail, M6 and M7
                               obstructed over the outline, M1 to M5 and the
                               implant layers over the outline less the
                               keep-out, nothing on V1 to V5, and OVERLAP shapes
                               that give the outline less the keep-out, so that
                               the top can place the process monitor in the
                               corner; the technology LEF that reads it needs a
                               layer of type OVERLAP, which the kit's technology
                               LEF holds only as a comment
``delta_scheduler_SS.lib``     timing model at SS, and likewise at TT and FF, with
                               the ports' setup, hold and clock-to-output arcs,
                               the clock pins' capacitance and the leakage
``delta_scheduler.sdc``        ``func`` constraints as the timer read them, each
                               exception with the comment that gives its reason
``delta_scheduler_shift.sdc``  the same for ``shift``
``delta_scheduler_scan.txt``   the scan chains, described under Test below
``manifest.txt``               size, SHA-256 and rebuild command of the views that
                               are not committed: the final netlist with scan, the
                               GDS and the SPEF
============================== =====================================================

The netlist, GDS and SPEF are rebuilt by ``make views`` from the committed
files. They are equal byte for byte when written again from one database, the
GDS once the stream writer's dates are cleared. The SPEF carries the date of
its extraction, so the manifest hashes it without its ``*DATE`` line. The
SRAM cells of the GDS are empty, as the kit ships no layout for them. The
derived seven-metal technology LEF comes from ``make setup``
(``build/kit/asap7_tech_7m.lef``).

Each timing model is written in a session with its corner alone, so that no
model carries another corner's clock to output, and from constraints without
a driving cell on the clock ports, because the timer counts the clock port's
driver into every arc. ``write_timing_model`` writes no leakage, so each model
carries the timer's leakage at its corner, of which 1.55 mW is the SRAMs'
typical-only figure at every corner. Setup and hold values assume a sharp
input edge. ``scan_in[4]`` enters chain 4 at a ``pclk`` flop, and the models
give it a hold arc against ``pclk`` that the block's constraints leave false,
as every crossing between the two clocks is in ``func``.

Clocks and resets
-----------------

================= ============== ===================================================
port              nominal        requirement
================= ============== ===================================================
``clk``           850 MHz        1.176 ns at SS, 35 ps setup and 8 ps hold uncertainty
``pclk``          100 MHz        asynchronous to ``clk``
``rst_n``         active low     asynchronous at the pin, low for at least 8 ``clk``
                                 and 4 ``pclk`` cycles (40 ns) with both clocks running
``presetn``       active low     the same
``scan_en``       0 in ``func``  1 only in scan shift
================= ============== ===================================================

After ``rst_n`` rises the slice initializes for 256 cycles and then raises
its ingress readies, at most 320 cycles after the synchronized reset ends.
Either clock may run slower than nominal, at any ratio to the other, and
``pclk`` may stop while no APB transfer is in progress and both resets are
high. In
scan shift one tester clock at 10 ns drives both clock ports.

Interfaces and the controller
-----------------------------

Ingress and egress are valid and ready handshakes on ``clk``, one transfer a
cycle on each port. A source holds valid and data until the transfer, and the
slice never withdraws or changes an offer. Port P of egress carries banks 2P
and 2P+1 (``vertex[2:1]`` equal to P). The APB3 slave on ``pclk`` gives the
configuration, status and counters. CONFIG (the bucket width) can be written
only after the initialization and before the first update.

The controller's duties are few. It must write CONFIG before it sends work,
hold every egress port ready often enough that the slice's FIFOs drain, and
use the bucket-empty sideband to decide when a bucket is finished in every
slice. It need not keep the slices' bases together for order, which each
slice keeps alone.

Ordering and the window
~~~~~~~~~~~~~~~~~~~~~~~

A slice issues its vertices bucket by bucket, each from the lowest bucket
that holds a live vertex, counted by distance. That holds for any distance:
an update beyond the window of ``BUCKET_COUNT`` buckets is placed in the last
bucket and filed again, by its own distance, each time that bucket becomes
the base, N - 1 buckets further up at most.

The window condition is a matter of throughput and latency. Each filing
again costs a read and a write of the vertex's bank and a place in a partial
chunk, and a lone entry far above the base moves by N - 1 buckets every 18.0
cycles (run B11: a distance of ``32'hFFFF_FFFE`` at width 2**16, sent to an
idle slice at base 0, is filed again 2,114 times in 38,072 cycles before it
is issued at N = 32, and 1,680 times in 30,260 cycles at N = 40). An update from a
vertex issued at distance ``d`` with edge weight ``w`` lies in bucket
``(d + w) >> L``, at most ``w >> L`` plus one above the base, so no update is
filed again while ``w < 2**L * (N - 1)`` for every edge weight. A slice that
has had no work keeps an old base, so a controller that keeps the slices'
bases together, for example by holding updates for a distance beyond a
slice's window until that slice has reported the buckets below, avoids the
delay. CLAMPED counts the placements beyond the window and REPLACED the
entries filed again.

Bucket-empty sideband
~~~~~~~~~~~~~~~~~~~~~

Each finished base bucket is reported once by a one-cycle pulse with its
number. A pulse with index ``i`` means that the slice holds no entry of bucket
``i`` or below. Buckets that were never occupied are not reported, so a
controller that needs bucket ``k`` finished in every slice waits for a pulse
with an index of ``k`` or more from each, or reads BASE and STATUS. A base
that is filled again after its report is reported again. The interface page
gives the pulse's timing after the last issue of a base.

Release 1.1 changed what the controller sees around a base advance. The
slice commits the next base while the old one still has entries to check,
so BASE moves to the new base before the old base's last entries have been
taken; those entries are still offered and their distances lie below the
base. The pulse for the old base comes as soon as two cycles after its last
entry is taken when the next base was committed early, and five cycles
after it when the port that held that entry was not ready (release 1.0:
eight). STATUS bit 4 now means
that a next base is committed. A vertex is issued twice with one distance
only when it is improved again, within the same relation to its bucket,
while that bucket is walked. An entry superseded by a filing in another
bucket is never issued, where release 1.0 could issue such a vertex twice.
Port timing, the counters and the register map are otherwise unchanged.

Timing at the ports
-------------------

Every port is registered inside the slice, behind a buffer of its own, and
every budget counts from the mean clock arrival at the slice's registers.

================================================= ======== ======== =====
ports                                             input    output   clock
================================================= ======== ======== =====
ingress valid and data, egress ready              470 ps            clk
egress valid and data, ingress ready                       530 ps   clk
bucket-empty sideband                                      590 ps   clk
APB                                               5 ns     5 ns     pclk
every port in ``shift``                           4 ns     4 ns     own
================================================= ======== ======== =====

The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at each
port. The slice's inputs are also timed for hold against a minimum input
delay of 0. The margins left inside the slice, in ``func``, are these on
release 1.1's database (run W8) and on the database of release 1.2's RTL
(run W10):

==================================== ============== ============= =============== ==============
ports                                setup at SS W8 hold at FF W8 setup at SS W10 hold at FF W10
==================================== ============== ============= =============== ==============
ingress valid and data, egress ready +62.7 ps       +32.8 ps      +41.9 ps        +29.1 ps
egress valid and data, ingress ready +174.4 ps      +55.5 ps      +247.2 ps       +63.3 ps
bucket-empty sideband                +349.8 ps      +52.1 ps      +371.0 ps       +44.1 ps
APB inputs                           +4,452.5 ps    +19.1 ps      +4,354.0 ps     +21.5 ps
APB outputs                          +4,782.1 ps    +41.6 ps      +4,799.7 ps     +41.4 ps
==================================== ============== ============= =============== ==============

In W10 the inputs' setup margin fell by 20.8 ps, to the slice's own worst
path (``egress0_ready`` to the egress data registers), with every budget
unchanged. Release 1.0's signed-off database (run W3) left +60.1 ps of setup
and +22.7 ps of hold at the inputs.

A top that times the slice flat reads hold inside the block 4 to 6 ps worse
than the block alone, so the block keeps at least 10 ps of hold at FF in both
modes (+12.9 ps in run W3, +11.6 ps in run W8, +15.2 ps in run W10).

What the views do not model
---------------------------

The timing models carry no on-chip variation. The top applies its own 5%
early and late derates on cells and nets, and 10% on paths through the
slice's SRAMs, whose Liberty is typical only (218 ps clock to output and
50 ps setup at every corner), as the block's own sign-off does. Timing and
power through the SRAMs are therefore estimates. The macros' power is the
specification's flat figure, 3 mW for each 256x64 and 5 mW for each 256x128
macro.

Test
----

``views/delta_scheduler_scan.txt`` describes the eight scan chains of the
final netlist, one record a line. Lines that begin with ``#`` are comments.

============ ====================================================================
record       fields
============ ====================================================================
``setup``    signal, value during shift
``chain``    index, scan input, scan output, scan flops, lockup latches, output
             ``inverted`` or ``true``
``lockup``   chain, position, instance, master, clock before, clock after
``element``  chain, position counted from ``scan_in`` (0 first), instance,
             master, clock
============ ====================================================================

During shift ``scan_en`` is 1 and one tester clock at 10 ns drives ``clk``
and ``pclk``. ``rst_n`` and ``presetn`` are held high, and ``scan_en`` holds
every clock gate open and every SRAM chip enable off. SDFH has only an
inverting output, so a chain with an odd number of flops delivers
``scan_in`` inverted at ``scan_out``. Chains 0 to 2 hold 1,529 flops and
chains 3 to 7 hold 1,528. Chain 4 starts with the 57 ``pclk`` flops, and the
lockup latch at position 57 hands over to the ``clk`` flops. Instance names
are the database's, with brackets escaped by a backslash. The SRAMs are not
scanned. ``make scan-shift`` shifts a pattern through every chain of the
final netlist in the order and lengths that this file gives, so a wrong
order in the file fails it.
