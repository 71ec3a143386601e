Integration notes
=================

The accelerator places the slice 64 times. Each copy owns 2,048 vertices and
takes updates for its own vertices only: the edge-relaxation engines route an
update to the slice that owns its vertex, and the slice sees the local vertex
ID in bits 10:0 of the ingress data.

Views
-----

``make views`` writes the hand-off views into ``build/delta_scheduler/views/``
from the final database.

============================== =====================================================
view                           contents
============================== =====================================================
``delta_scheduler.gds``        the final GDS; the SRAM cells are empty, as the kit
                               ships no layout for them
``delta_scheduler.lef``        seven-metal abstract, pins on M4 (west and east) and
                               M5 (north and south), supply on M7, M1 to M7
                               obstructed over the whole outline
``delta_scheduler.v``          the final netlist without taps, fill and decap
``delta_scheduler.spef``       parasitics of the final layout
``delta_scheduler.sdc``        ``func`` constraints as the timer read them
``delta_scheduler_shift.sdc``  ``shift`` constraints as the timer read them
``delta_scheduler_SS.lib``     timing model at SS, and likewise at TT and FF
============================== =====================================================

Each timing model is written in a session with its corner alone, so that no
corner's model carries another's clock to output. The models are written
without drivers on the ports, because the tool counts the clock port's driver
into every arc. The models carry no on-chip variation: the top applies its
own 5% derates, and 10% on paths through the slice's SRAMs, whose Liberty is
typical only. Setup and hold values assume a sharp input edge. ``scan_in[3]`` enters
chain 3 at a ``pclk`` flop, and the models give it a hold arc against
``pclk`` that the block's constraints leave false, as every crossing between
the two clocks is in ``func``.

The abstract also covers the south-east keep-out, so the process monitor
must be placed outside the slice's outline. The derived seven-metal
technology LEF comes from ``make setup`` (``build/kit/asap7_tech_7m.lef``).

Placement of the slice
----------------------

============================= ==================================================
item                          value
============================= ==================================================
outline                       fixed at RTL freeze; see the plan
pins                          ingress west, egress east above the keep-out, APB,
                              clocks, resets and sideband north, scan south
layers                        signals and supply end at M7; nothing on M8 or M9
supply                        M7 straps; the chip grid feeds them from above
keep-out                      25 x 25 um at the south-east corner: no cells, no
                              routing below M6, for the process monitor
============================= ==================================================

Copies may abut on any edge. The south-east corner of every copy is free of
cells and of routing below M6.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
Both resets are asynchronous at the pins and must stay low for at least 40 ns
with both clocks running (eight cycles of their own clock and four ``pclk``
cycles). After ``rst_n`` rises the slice initializes for 256 cycles and then
raises its ingress readies; the interface page gives the bound.

Ordering and the window
-----------------------

A slice issues its vertices bucket by bucket, each from the lowest bucket
that holds a live vertex, counted by distance. That holds for any distance:
an update beyond the window of ``BUCKET_COUNT`` buckets is placed in the last
bucket and filed again, by its own distance, each time that bucket becomes
the base, N - 1 buckets further up at most. No order duty falls on the
controller.

The window condition is a matter of throughput and latency. Each filing
again costs a read and a write of the vertex's bank and a place in a partial
chunk, and a lone entry far above the base moves by N - 1 buckets about every
26 cycles (a distance of ``32'hFFFF_FFFE`` at width 2 sent to a slice at base
0 is filed again 69,273,666 times before it is issued). An update from a
vertex issued at distance ``d`` with edge weight ``w`` lies in bucket
``(d + w) >> L``, at most ``w >> L`` plus one above the base, so no update is
filed again while ``w < 2**L * (N - 1)`` for every edge weight. A slice that
has had no work keeps an old base, so a controller that keeps the slices'
bases together, for example by holding updates for a distance beyond a
slice's window until that slice has reported the buckets below, avoids the
delay. CLAMPED counts the placements beyond the window and REPLACED the
entries filed again.

Bucket-empty sideband
---------------------

Each finished base bucket is reported once by a one-cycle pulse with its
number. A pulse with index ``i`` means that the slice holds no entry of bucket
``i`` or below. Buckets that were never occupied are not reported, so a
controller that needs bucket ``k`` finished in every slice waits for a pulse
with an index of ``k`` or more from each, or reads BASE and STATUS. A base
that is filled again after its report is reported again.
