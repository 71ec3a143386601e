Delta-stepping update scheduler slice
=====================================

``delta_scheduler`` is one of the 64 shard slices of the accelerator's
delta-stepping update scheduler. It owns 2,048 vertices. Updates
``(vertex, distance)`` arrive from the edge-relaxation engines on four ingress
ports. An update that improves the stored distance of its vertex is kept and
filed in a bucket chosen by distance. The slice drains the lowest non-empty
bucket of a cyclic window of ``BUCKET_COUNT`` buckets and issues each live
vertex with its current distance on four egress ports to the vertex-fetch
engines. The ports and registers are specified in the interface page.

The slice is implemented flat, as one level with twelve SRAM macros, on ASAP7
with a seven-metal stack, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

Data flow
---------

=================== ================================================================ ==================
unit                function                                                         latency
=================== ================================================================ ==================
ingress_crossbar    a skid buffer on each port, routing by ``vertex[2:0]`` to eight  1 cycle to the
                    bank queues of eight entries, each with a round-robin 4:1        bank queue
                    arbiter
vertex_filter (x8)  reads the record at row ``vertex[10:3]``, compares with          read, compare,
                    forwarding from its own write, writes the improved record, sends write
                    survivors on; serves the stale-check reads of the drain and
                    files clamped entries of the base again
enqueue_unit        merges the eight survivor streams onto two lanes and appends     2 cycles
                    each survivor to its bucket's partial chunk
partial_chunk_array per-bucket partial chunks in flops, two write ports
chunk_manager       heads, tails, occupancy and the free list; the four pool macros
drain_unit          bucket select, base advance, chunk walk with one chunk of
                    prefetch, stale-check requests, egress merge, sideband
egress_port (x4)    a FIFO of eight entries per port with cancellation
apb_registers       APB3 slave in the ``pclk`` domain, configuration and snapshot
                    handshakes with the core
=================== ================================================================ ==================

An update taken at an ingress port spends a cycle in the port register and
reaches its bank queue. The filter reads its record in the next cycle the
port is free, compares in the cycle after, and writes the improved record in
the third. With the bank free, the record is written in the fifth cycle after
the ingress handshake.

Each vertex bank is one single-port 256x64 macro, shared by the filter's reads
and writes, the stale-check reads, the re-placement reads and the
initialization. A write takes the port for a cycle, so a filter passes one
update a cycle when none survive and one every two cycles when all survive.
Nothing after a macro read stalls, because the read data is valid only in the
cycle after the read. A filter starts a read only when its survivor buffer
has room for every read in flight, and the drain starts a stale-check read
only when its result has a place. Back-pressure holds the bank queues
instead. The port goes to the filter's write first, then to a re-placement
request, then to an update read, then to a stale check, except that a stale
check goes ahead of the update read when it lost the port in the cycle
before or when its bank's check queue holds two checks or more. A bank
whose queue never empties therefore still serves the drain, and the drain
keeps its share of the port when all four ingress ports offer in every
cycle.

Filter loop
~~~~~~~~~~~

A read in one cycle must see the write of the cycle before to the same vertex.
The macro's read data, a 32-bit compare and the bypass select therefore share
one period. The filter compares the update with the macro data and with its
own write register in parallel and selects by a vertex match registered in the
read cycle. The budget at SS:

============================================== =========
item                                           ps
============================================== =========
macro clock to output, 218 ps with 10% derate  240
32-bit unsigned compare and select             260
record and survivor assembly                   120
wire to and from the macro pins                100
setup and clock uncertainty                    75
margin                                         381
period                                         1,176
============================================== =========

Record and filing rule
~~~~~~~~~~~~~~~~~~~~~~

A record is one 64-bit word: distance (bits 31:0), pending bucket (62:32) and
pending flag (63). An update improves when its distance is below the stored
one. The improved record stores the new distance, the bucket ``b`` in which the
update is placed and the pending flag. The drain never writes a record, so a
pending flag stays set after its vertex is issued.

Each entry carries its relation, two bits that say where its distance lay
against its bucket when it was filed: below it (placed at the floor), in it,
or above it (clamped to the last bucket). The relation of a record is that of
its distance against its pending bucket. A new entry is filed unless the
record is already pending in ``b`` with the relation that the update has
there and ``b`` is not being walked, that is, neither the base nor the
committed next base. An entry is live at its check only if the record is
pending in the bucket being walked and has the entry's relation there.

Distances only fall, the floor only rises and the top of the window only
rises, so a vertex that leaves a bucket returns to it only below it, at the
floor, or in it after having been above it. Either way its older entry
there has another relation and is stale. Before the drain begins to walk a
bucket, a vertex therefore has at most one live entry in it. An improvement
of a vertex pending in the bucket being walked, with the same relation,
files it again there. Its older entry, if not yet walked, is then live too,
and the vertex is issued twice with the distance that each check reads. This
is the only way the slice issues a vertex twice with one distance.

Window and base advance
~~~~~~~~~~~~~~~~~~~~~~~

The drain base ``B`` and the floor ``F`` are absolute bucket numbers. A
survivor is placed in ``min(max(distance >> L, F), B + N - 1)`` and carries its
slot, the bucket number modulo N. The floor equals the base, except between
the commit of the next base and the base's move, when it equals the next
base. It never falls, so no two live buckets share a slot. The top of the
window is computed in 32 bits, so it cannot overflow.

The occupied flags change only when an entry lands in the partial chunk array
or a chunk is handed to the chunk manager. A survivor is in flight from the
write stage of its filter, through the survivor buffer and the enqueue lanes,
until it lands. The advance has four steps:

#. Proposal. In every cycle the drain registers the lowest occupied bucket
   above the base, ``S``, and its offset from the base. Every filter and the
   enqueue unit report whether a survivor in flight has a slot whose offset
   from the base lies between 0 and that of ``S``, and whether one is for
   the base.
#. Commit. The drain commits ``S`` as the next base in a cycle in which the
   base is read out (its chunk list and partial chunk are empty and no
   flush or chunk read of it is under way), no entry of the base with the
   relation above is in the chunk buffers, a check queue, a check or a
   re-placement, ``S`` equals the proposal of the cycle before, no survivor
   in flight lies between the base and ``S`` in this cycle or in the one
   before, the entries of the previous base have all left the ports, no
   move happened in the two cycles before, and every egress port with work
   of the base (an entry in the walk, a check or a result) was ready at the
   edge that began the cycle. The floor moves to ``S`` at the next edge.
#. Turn. The walk turns to ``S`` once the base is read out and no survivor
   for the base was in flight in the cycle before.
   After the commit no survivor is decided for the base, so those still in
   flight land in the base and are walked first. The chunk manager loads its
   copies of ``S``'s list at the edge of the turn, and the checks of ``S``'s
   entries compare with ``S``.
#. Move. Once the walk has turned, the last entry of the base has its check
   result, at least three cycles after the check's read, and no
   re-placement is queued or in a filter's stages, the base moves to ``S``
   and the base parity toggles.

An entry of the base with the relation above is filed again at its own
bucket, which can lie between the base and ``S``. Were ``S`` committed first,
the floor would file that entry in ``S`` with the relation below, and ``S``'s
entries would be issued while the vertex is live in a lower bucket (run B6).
The commit therefore waits until every such entry has been filed again. A
re-placement below ``S`` is then a survivor in flight below the proposal, and
once it lands it changes the proposal.

A survivor that lands in the cycle of the commit decision was in flight, and
below the same proposal, in the cycle before, so the two-cycle rule sees it.
A survivor that lands below ``S`` earlier changes the proposal. An update in
a filter's compare stage in the cycle of the commit decision is placed with
the old floor. The filter raises it to the new floor as it is written, with
the relation below, so that after the commit no survivor is decided for the
base or any bucket below ``S``, and ``S`` is final. A base that is refilled before the
commit keeps its walk going, and a refill that lands after the commit is
walked before the turn. The rule on ready keeps a held port from letting
the floor pass the bucket that it holds, so a port held not ready keeps the
base as in release 1.0.

With no occupied bucket above the base, the sideband reports the finished
base once no survivor is in flight anywhere, and the base stays. A survivor
that lands after the report fills the base again, and it is reported again
when it is finished.

Entries checked for the next base pass their check before the old base's
last entries have been offered. Every check and its result therefore carry
the base parity of their bucket, and a port offers only entries of the offer
parity. The offer parity follows the base parity in the cycle after no port
holds an entry of the old parity, and the sideband reports the old base in
that cycle. A commit waits for that, so no more than two parities are ever
held. Two rules keep the old base's last entries from waiting behind the
next base's. A chunk of the next base is read only after every entry of the
base has left the chunk buffers for the check queues, and a check of the
next base is not offered while its port's banks still queue a check of the
base. Otherwise, with a port held, checks of the next base could take every
place of the port's FIFO while the base's last check waits for a place, and
the move, which needs that check, would never come.

The top of the window is ``B + N - 1`` until the move. A re-placement takes
the top of the bucket that it leaves, ``X + N - 1`` for an entry walked in
``X``. An entry of the next base that was clamped into its last bucket is
then filed above it, instead of into the walked bucket again. The first
distance of the base and of the next base, ``X << L``, and the first
distance above each, ``(X + 1) << L``, are registered in 33 bits beside each
bucket and follow every change of the width, so the last bucket of the
distance range has an upper limit above every distance.

The walk reads one chunk every two cycles, since the address of the next
chunk is the link read with the last one. Between the arrival of a base's
last list chunk at cycle ``t`` and the first entries of the next base the
drain spends the following cycles:

============================================== =====
step                                           cycle
============================================== =====
last list chunk arrives                        t
flush request registered                       t + 1
flush handed from the partial chunk array      t + 2
flushed chunk given to the drain directly      t + 4
its entries loaded, base read out, commit      t + 5
walk turns                                     t + 6
next base's head chunk read                    t + 7
that chunk arrives                             t + 8
its entries loaded into the check queues       t + 9
============================================== =====

The checks of the base's last entries fill those cycles, so a base costs
its chunk reads at two cycles each and about four cycles more. In the
small-base workload run alone at seed 1 (run B6) a base takes 35.5 cycles
for 14.4 chunk reads, 1.0 direct flushes and 90.0 checks, of which 72.4
issue.

At 2.0 accepted and 2.0 issued a cycle, with half of the accepted updates
improving and a fifth of the checks stale as in that workload, a bank port
serves per cycle:

============================== ===========
use                            per bank
============================== ===========
update reads, 2.0 / 8          0.250
writes, 1.0 / 8                0.125
stale checks, 2.5 / 8          0.313
re-placements                  0 to 0.01
total                          0.69
============================== ===========

The ports then have about 30% to spare. The workload offers 4.0 a cycle, so
the banks take 3.06 a cycle and are 90% busy (run B5), and the stale checks
keep their share through the rule that a full check queue goes ahead of
update reads.

Pool
~~~~

The chunk pool holds 1,024 chunks of six entries (an 11-bit vertex ID and
the 2-bit relation each), a 3-bit count and a 10-bit link, in four 256x128
macros. Chunk ``c`` lies in macro ``c[1:0]`` at row
``c[9:2]``, so consecutive chunks spread over the macros. Free chunks come
first from a pointer over the chunks never used since the reset, so the pool
needs no initialization, and then from a list of returned chunks linked
through the link field, with eight free chunks held ahead in flops. Each bucket keeps a pre-allocated tail chunk, so
appending a full partial chunk is a single write with its link already known,
and a new tail is popped from the free list. A partial chunk holds up to five
IDs in flops; the survivor that would be the sixth goes straight to the chunk
manager with the other five, which saves a sixth of the array. The drain walks the base bucket's
list from the head, one chunk of prefetch ahead, and frees each chunk after it
has read it. The flush of the walked bucket's partial chunk is requested in
the cycle in which the last chunk of its list arrives. A flush that reaches
the chunk manager while the walked list is empty, and the drain has room
for a chunk, goes to the drain directly as the next chunk, without a pool
write or read. Otherwise the partial chunk is written into the bucket's
tail chunk, which never waits for a free chunk, and walked. A partial chunk
holds five entries of 13 bits in flops.

The base is finished only when no append or flush of it is still on its way
from the enqueue unit to the chunk manager, since the partial chunk is cleared
as the append leaves. A flush is always answered, with an empty chunk if an
append has emptied the partial chunk in the meantime, and the drain waits for
the answer before it reads or finishes.

When the free chunks, less the chunks that appends and flushes already handed
to the chunk manager will take, fall to the reserve of ``N + 32``, every
ingress ready falls. Counting the free chunks alone lets a burst of appends in
the hand-off empty the free list. The enqueue unit itself never stalls for chunks. The reserve must be at least
``ceil((U + N * 5) / 6)`` chunks, where ``U`` is the number of updates that can
be taken and not yet landed: each bucket's partial chunk can absorb five, and
every further six complete a chunk. The buffers from the ports to the lanes
hold about 100 updates, so the bound is about ``0.83 N + 17``, below ``N + 32``
over the whole range of N. With re-placement ``U`` also counts two requests
and one check result a bank, and the entries of the two chunks that the
drain holds. The drain frees a chunk when it reads it, so the free count
recovers and ingress may open again while those entries are still to be
filed (pool model). That is about 36 entries, and the bound of about
``0.83 N + 23`` stays below ``N + 32``. Every survivor
in flight therefore lands, the base bucket can finish, and the drain's reads
and frees never wait on the filters. A full pool always drains.

Drain and egress
~~~~~~~~~~~~~~~~

The drain reads one chunk every two cycles at most and sends its entries to
the stale-check ports of their banks. Each check carries the base parity of
the bucket being walked, so the filter compares the record with the base, or
with the committed next base when the parity differs. An entry is live when
its record is pending in that bucket with the entry's relation, and then
takes the record's distance. Port P takes the live entries of banks 2P and
2P+1 into a FIFO of eight entries.

A record pending in the walked bucket ``X`` whose distance lies above it,
``distance >> L > X``, was clamped to the top of an earlier window. Issued,
it would leave the slice ahead of entries of lower buckets that joined the
same bucket. The stale check compares the distance read with ``X << L`` and
``(X + 1) << L``, which the drain registers beside the base and the next
base, so no shift follows the macro output. Such a result, for an entry
whose relation is above, frees its egress place, and the bank's filter takes
the row, the parity and the distance read into a re-placement queue of two
entries. A request takes the bank port after the filter's own write and
ahead of the next update read, and runs through the read, compare and write
stages like an update with the same distance, so its bucket and clamps are
formed at its read. It acts only if the record is still pending in the
bucket of its parity with that distance. It then writes the record with the
bucket that the placement rule gives in the current window and files the
survivor there. Otherwise a write after the stale check has filed the vertex
already, and the request ends as stale. The bucket is above ``X``, because
the distance is and the floor is at least ``X``, so a re-placed entry never
returns to the bucket being walked and the drain cannot loop on it.

A request compares with the macro word alone. A write of its row in the write
stage was decided after the stale check that made the request, and every
write changes the record (an improvement lowers the distance, a re-placement
moves the bucket off the walked bucket), so forwarding could only end the
request, and a row match with the write stage ends it. The survivor carries a
flag through the survivor buffer, so REPLACED counts it and FILED does not
when the enqueue unit takes it.

A filter accepts a stale check only while its re-placement queue has room
for it, for the check between read and result, and for a result of the same
cycle that needs re-placement, so a result never waits. A result that is
issued or stale gives its place back in its own cycle. While no result needs
re-placement, a bank therefore serves a check every cycle. A bank all of
whose entries need re-placement spends a check read, a request read and a
request write on each, and loses one cycle in seven to the queue rule, so it
re-places two entries every seven cycles. Over the eight banks the enqueue
unit's two lanes bound re-placement at two survivors a cycle, against the
drain's three entries a cycle. The base does not move while any request is
in a queue or in the filter's stages. Once written, the survivor is in flight
like any other, so the commit rule applies to it unchanged, and it keeps the
slice from being idle until it lands. A base whose entries were all
re-placed is reported like any finished base, because it was occupied.

Every bank write is sent to the drain stages and the egress FIFOs in the cycle
it is made. An entry of the written vertex that has passed its stale check
and is not yet offered is cancelled in whichever stage it is, because the
write files the vertex again in the bucket being walked: its distance now
lies in that bucket or below it, and the floor is that bucket or the
committed next base. A re-placement write never meets such an entry: an
entry checked live carries a distance in the walked bucket or below, the
record keeps that distance, and a request for a distance above that bucket
therefore cannot act. The entry at the head of a FIFO is offered from a
register whose next state already includes the cancellation of that cycle.
An offer is held unchanged until its handshake, so an issued vertex carries
the distance stored in the first cycle of its offer.

Configuration
~~~~~~~~~~~~~

Configuration lives in the core domain only. The APB slave hands a CONFIG write
to the core by a four-phase request and acknowledge, and the core answers with
the error flag. A read of any core register asks for a snapshot by the same
handshake, and the core answers with the value, which is held stable until the
request falls. Both directions pass two-stage synchronizers. The width is
accepted only after initialization and before the first update, because
records keep absolute bucket numbers of the old width and a change would break
the filing rule.

Clocks, resets and modes
------------------------

============= ======= ================ ====================================
clock         port    period           relation
============= ======= ================ ====================================
core          clk     1.176 ns         
APB           pclk    10 ns            asynchronous to ``clk``
scan shift    both    10 ns each       one tester clock drives both
============= ======= ================ ====================================

``rst_n`` and ``presetn`` are asynchronous at the port and pass a two-stage
reset synchronizer in their own domain. The flops use the synchronized reset
synchronously, because ASAP7's scan flop has no asynchronous reset. The
minimum low time of each is 40 ns at the nominal clocks: eight cycles of its
own clock cover the synchronizer and the pipeline, and four ``pclk`` cycles
cover the crossing handshakes, whose far side must see the reset before the
near side leaves it. The interface page gives what each reset alone does.

The sign-off modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1,
both clocks run at 10 ns, every clock gate is forced open by its test enable
and the macro chip enables are held off.

Clock gating
~~~~~~~~~~~~

Clock gates are instances of the ``clock_gate`` wrapper around the kit's ICG
cell, with the test enable on ``scan_en``. They gate the partial chunk array
by bucket, the bank queues by entry, the ingress skid entries, the chunk
manager's head and tail tables and hand-off queue, and the egress FIFOs,
whose flops hold their value in most cycles.

Port budgets
------------

================================================= ======== ======== =====
ports                                             input    output   clock
================================================= ======== ======== =====
ingress valid and data, egress ready              470 ps            clk
egress valid and data, ingress ready                       530 ps   clk
bucket-empty sideband                                      590 ps   clk
APB                                               5 ns     5 ns     pclk
scan ports in ``func``                            470 ps   530 ps   clk
every port in ``shift``                           4 ns     4 ns     own
================================================= ======== ======== =====

Budgets count from the mean clock arrival at the registers. Ports are driven
by ``BUFx2_ASAP7_75t_R`` and load 4 fF. Setup uncertainty is 35 ps and hold
uncertainty 8 ps; on-chip variation is 5% early and late on cells and nets,
and 10% on the macros, whose Liberty is typical only.

Every port has a buffer of its own. The placer pulls some input buffers
towards their loads; after the tree is built, an input buffer more than
20 um from its pin moves beside it and its longer output net is repaired, so
that the port's outside driver sees a short wire (``egress2_ready``'s buffer
stood 144 um away, and its pin saw 333 ps of slew against 320 ps at SS, run
R6). At global route the core inputs' hold is repaired against an input
10 ps early, because the port paths' hold read up to 5 ps worse at sign-off
than in the flow's own extracted timing (R6).

Memories
--------

============ ================ ===== ============ ===========================================
memory       macro            count size (um)    word
============ ================ ===== ============ ===========================================
vertex store fakeram_256x64   8     16.72 x 42.0 record; bank ``vertex[2:0]``, row ``vertex[10:3]``
chunk pool   fakeram_256x128  4     16.72 x 84.0 six 11-bit IDs, count, link; 256 chunks each
============ ================ ===== ============ ===========================================

Each macro has one read-write port, with every pin on one long edge on M4. In
a cycle with ``ce_in`` high, ``we_in`` high writes ``wd_in`` over the word at
``addr_in``, and ``we_in`` low reads it: ``rd_out`` gives the word after the
next rising edge and holds it until the next read. After a write ``rd_out``
gives the old word. The design uses ``rd_out`` only in the cycle after a read.
The kit's behavioural models OR a write into the old word and drive X after a
cycle with ``ce_in`` low, so the project's own overwrite models stand for the
macros in simulation and sign-off. Timing through the macros rests on their
typical Liberty (218 ps clock to output, 50 ps setup) and is an estimate.

Size
----

``BUCKET_COUNT`` sizes the block. The requirement's 52,000 cells are counted
as placed, without taps and fill. The plan's first estimate of 39,000 cells at
synthesis was low: the crossbar and the filters came out larger, and the
first full RTL gave 59,481 cells at synthesis and 59,753 placed. After the
timing and area work of runs P2 to P8 the slice has about 52,900 cells at
synthesis and 51,700 placed at 32 buckets, and 48,849 placed at 24, about 370
placed cells a bucket. ``BUCKET_COUNT`` is therefore 32, the value in range
nearest 52,000. The clock tree and hold repair add about 7,000 cells after
placement, most of them hold buffers at the macro pins, whose model asks for
about 50 ps of hold (run C1).

That count did not last. Release 1.1's base advance and relation bits took
the slice to 69,095 placed cells (run W8), and the recovery of release 1.2
(trials T4 and T5, see RTL freeze) brought it back to 65,604 (run W9). A
third trial, T6, bounded what the filters' largest remaining part could
give. With the bucket shift of their read stage removed outright, which no
correct filter can do without, the slice still places 63,418 cells. The
rest is function: by unit the eight filters keep about 3,200 cells each,
most of them the shift, the selects of the pipeline and queues, and 386
flops, and the partial chunk array keeps 10,700, most of them its 2,182 flops and
the moves and reads that two lanes into one slot need (runs A1 and T5).
``BUCKET_COUNT`` cannot close the gap either. 24 buckets, the value in range
nearest 52,000, would save about 445 placed cells a bucket (run T1), still
about 62,000 in all, and the bench's twelve runs pass at 32 alone, because
six cases of the order group and one check of ``config`` hold values worked
out for 32 (run B9). The slice therefore stays at 32 buckets, and the
planned size is corrected to the count that the function needs: 65,600
placed cells at 32 buckets, within 10% (59,040 to 72,160), which
``check-targets`` judges. The requirement's 52,000 stands beside it in the
README, and the placed count is 26% above it.

Floorplan
---------

The data flows west to east in bands. The two macro columns of each pair face
one channel, so every macro pin is within a few microns of the logic that uses
it.

=============== ========== ================================================
band            width (um) contents
=============== ========== ================================================
ingress         28         port skid buffers, crossbar
vertex column A 17         banks 0 to 3, pins facing east
bank channel    38         the eight filters, bank queues, stale-check ports
vertex column B 17         banks 4 to 7, pins facing west
enqueue         34         lane merge, partial chunk array
pool column C   17         pool macros 0 and 1, pins facing east
pool channel    18         chunk manager, bucket select, drain walker
pool column D   17         pool macros 2 and 3, pins facing west
egress          29         egress FIFOs, east pins; the keep-out in its south end
=============== ========== ================================================

The outline is sized for 50% utilization (standard cells and macros over the
core) at the synthesized netlist, with a width to height ratio from 1.0 to
1.25. The macro columns need 168 um of height for four 42 um or two 84 um
macros, so the core is at least about 180 um high, and the bands give about
215 um of width. Ingress pins lie on the west edge, egress pins on the east
edge above the keep-out, APB, clocks, resets and the sideband on the north
edge with ``clk`` at its centre, and the scan ports on the south edge west of
the keep-out.

The chip's process monitor takes a 25 x 25 um keep-out at the south-east
corner of the die: a placement blockage and routing obstructions on M1 to M5
and V1 to V5. Buses that cross a macro column run over it on M6, because the
macros block M1 to M4 and M5 and M7 run along the columns. About 700 wires
cross vertex column B.

Seven-metal stack
~~~~~~~~~~~~~~~~~

The product has no M8 or M9. A setup script derives the technology LEF from
the installed kit by removal only: the layers M8, M9, V7, V8 and those above
them, and every via and via rule that uses one. It records each removed item,
so the kit's DRC and LVS decks still apply. Signals and the power grid both
end at M7.

Power grid
----------

VDD and VSS are one domain. M1 and M2 follow the rows, and vertical M5,
horizontal M6 and vertical M7 straps form the grid. The macros join it from
their M4 pins through M5. Supply enters at M7 feed points in an array over the
block, at a pitch of 20 um, 99 points a rail. The first IR figure at that
pitch, 1.27% (8.0 mV) at 82.3 mW in run R3, leaves more than half of the
limit to the chip's grid above M7, so the pitch stays. Over the macro columns the M6 straps are
sparse, leaving at least 85% of the M6 tracks to the crossing buses, and M7
carries the supply there. Vias from M6 to M7 use a cut pitch that meets the V6
spacing rule.

The static drop limit is 3% of 0.63 V, 18.9 mV, per rail at the slow corner,
counting 3 mW for each 256x64 macro and 5 mW for each 256x128 macro (44 mW in
all) on top of the cells' power. Because the slice is placed 64 times and the
chip's grid above M7 drops too, the slice keeps its own share within the 3%.

Clock tree
----------

``clk`` enters at the north centre. The tree is built of LVT ``BUFx4``,
``BUFx8`` and ``BUFx12`` cells with clock wire parasitics for M5. Leaves hold
at most 12 sinks within 20 um, so that the slew at every clock pin stays
within 60 ps at TT. Clock gates are tree nodes, and each gate's flops get a
subtree of their own below it.

The macros' clock pins are taken off the clock net while the tree is built,
so that no separate macro tree exists. Each macro then gets a leaf buffer of
its own, of the same cell as the leaf buffer of its nearest flop and driven
from the same net, so the macro is clocked with that leaf. A macro clock pin
loads 25 fF: hung directly on a flop's leaf it raised that leaf's clock-pin
slew to 64.1 ps at TT (run R3).

The vertex stores ask about 50 ps of hold at their inputs, which took 1,396
hold buffers at their write data and address pins in run W8, while their
inputs had 237 to 363 ps of setup at SS and their outputs 243 ps or more.
Each store's leaf buffer is therefore driven from a tree net higher up,
found by climbing through tree buffers (never past a clock gate) until the
net's arrival at FF is 45 ps earlier than that of the leaf's own net. In run
W10 the eight stores are clocked 35 to 66 ps ahead of their nearest flops
at FF. The chunk pools keep their place beside their flops, since their
address paths had only 72 to 90 ps of setup before repair and one signed
off at +55.9 ps in W8.

The tree builder leaves some leaf buffers of the gated subtrees beside their
clock gate, across a macro column from their sinks; one stood 30 um from its
13 flops, which then saw 71.1 ps of slew at TT (run R5). After the tree is
built, every leaf buffer more than 5 um from the centre of its sinks moves
there with its dummy loads, and the legalizer puts it on the nearest free
site (313 leaves, the furthest by 68.9 um, in run R6).

A gated leaf whose sinks lie on both sides of a macro column crosses the
column on the clock layers, and one such leaf read 186 ps of clock-pin slew
at TT (run W5). The sinks beyond the column move to a copy of the leaf
buffer, driven from the same net and placed at their centre (42 leaves in
run W6). The builder also hangs a few flops straight on a branch net that
drives leaf buffers. One of them stood 44 um from the branch's buffer and
read 66.5 ps at TT (run W6), so each such flop gets a leaf buffer of its
own, of the branch's leaf-buffer cell, placed at the flop (four flops in
run W7). A leaf buffer moved to the centre of its sinks can land over a
macro column, and the legalizer then puts it on one side of the column with
the other side's sinks 20 to 30 um away (68.9 ps at TT in run W7). Such a
leaf is split too, and its buffer keeps the side with more sinks and moves
to their centre.

``pclk`` has a small tree in the APB region. In ``shift`` one tester clock
drives both ports, so every crossing between the two domains is timed as a
synchronous path. The ``pclk`` tree is therefore delayed at its root by a
chain of ``BUFx4`` cells until its mean insertion at SS is no earlier than
the ``clk`` tree's (13 cells, 425.0 against 409.0 ps in run R6). Without that
chain the crossings missed hold in ``shift`` by up to 250 ps (run R1). The
leaves of either tree still spread by more than the shortest crossing paths
(R3: -30.5 ps at SS from ``clk`` to ``pclk``), so after the functional
repair a second repair session under the ``shift`` constraints mends hold on
the crossings. On placement estimates those paths read 35 ps better than at
sign-off (+4.6 against -30.5 ps at SS, R3), so that session gives the
crossings alone 40 ps more hold uncertainty than the ``shift`` SDC; the SDC
itself is unchanged. In runs R5 and R6 it inserted 208 buffers on 50
endpoints, and ``shift`` hold passed at every corner.

Scan
----

The eight chains are stitched by a project script after the clock tree is
built. The flops are taken in the order of the ``clk`` tree, depth first from
its root with the nearest subtree first and, within a leaf, the nearest flop
first, and that order is cut into the eight chains. Neighbours on one leaf
see no skew, and leaves under one branch buffer see little, so only the hops
between branches need hold buffers. Up to run W8 each chain took a strip of
whole leaves, west to east, and 714 of its 1,455 hops between leaves missed
hold, 700 of them between leaves of different branch buffers (run W10).
The ``scan_in`` and ``scan_out`` pins sit side by side on the south edge. The chains hold 1,529
flops on chains 0 to 2 and 1,528 on the others (run W1).

Flops are swapped to SDFH after the floorplan, because the tool's own scan
replacement fails on ASAP7. SDFH has only a QN output, so every stage
inverts. The 57 ``pclk`` flops lead the chain whose strip holds them (chain 3
in run S4, chain 4 from run W1 on), followed by a lockup latch
(``DLLx1`` when stitched and ``DLLx2`` after repair, transparent while its
clock is low) on the leaf of the last
``pclk`` flop. No chain ends on a synchronizer's first stage, and the macros
are not scanned.

Closing on the routed block
---------------------------

After detailed routing an ECO stage extracts the routed wires and mends what
is left without moving a cell or a wire, by swapping cells to another
threshold of the same footprint. In ``func`` mode it first swaps any driver
whose load pins reach 90% of Liberty's slew limit to the faster threshold
(an ``OR3x1`` whose loads read 323.4 ps against 320 ps in run S2); then, in
each mode, it swaps cells on paths with less than 8 ps of hold to the slower
threshold, leaving alone those drivers and any cell with less than 10 ps
of setup slack. Macro input pins are left to their drivers, since a
faster driver would take from their hold. The swaps go onto a fresh copy of
the routed database, which keeps the router's patches (run R3).

Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which the dont-use list bars everywhere else. One ``HB4xp67`` gives about
as much hold as three ``BUFx2`` at FF, but is more than twice as slow at SS
as at FF. Each functional hold repair, at the placement repair and twice at
global route, therefore runs first with the delay cells and a setup margin
kept, then with buffers alone for the paths that are tight at both ends,
such as the egress data registers. The shift-mode repair uses the delay
cells in one pass. Run W10 added 2,176 hold cells against W8's 4,987.

RTL freeze
----------

The RTL is frozen at the commit that the README names. On the frozen netlist
(52,818 cells at synthesis, 7,584 um2 of standard cells and 11,236 um2 of
macros) 50% starting utilization gives a core of 212.112 x 177.660 um, and with
the 2.16 um margin a die of 216.432 x 181.980 um (39,386 um2, aspect 1.19).
That outline is kept from here on, and the floorplan takes it from these
figures rather than from the netlist. A later RTL change needs a reason from
a report, a review or a failing test.

The RTL changed once after the freeze, at commit 1716a43 (merged as f9ef1d0),
to file clamped entries again at the base instead of issuing them out of
order (second review, case 5). The re-placement queues and their control add
812 flops and bring the netlist to 56,143 cells at synthesis and 55,184
placed (run W1). On the frozen outline that is 51.2% utilization at the
floorplan and 53.5% placed.

It changed a second time for release 1.1, at commit ac9905a and the commits
after it up to the release, for two reasons. The small-base workload issued
1.311 a cycle against the specification's 2.0 because every base advance
cost about 21 cycles (run B4, after run B3's accounting of the load sweep),
and a vertex superseded in a bucket and filed there again was issued twice
with one distance (the 1.0 interface page, Egress). The base advance became
proposal, commit, turn and move, entries gained their relation to their
bucket, and a flush that finds the walked list empty goes to the drain
directly. The netlist grows to 69,142 cells at synthesis (13,212 flops,
from 56,131 and 12,228), most of it in the eight filters: the relation
tests of the merge and of the stale check, the in-flight counts against
the proposal and the raise of a decision made in the cycle of a commit.

Before release 1.1 was made, random traffic at seeds 1 to 400 (run B6) hung
at nine seeds and issued out of order at one, where the bench's two random
runs had passed. At commits 18f90d9 and c607cc4 the commit was moved from the
reading of the base's list to the read-out of the base and made to wait for
the base's entries with the relation above, and a flush that finds the
partial chunk empty no longer keeps the walked slot occupied while it waits
in the hand-off queue. The netlist then has 70,260 cells at synthesis
(13,215 flops) and 69,095 placed (run W5).

It changed a third time for release 1.2, at commits 2415e17 and 7b5a088,
to take back area with the function kept, after run A1 had split release
1.1's cells by unit and cause. In the filters the stored and the forwarded
record pass one select ahead of one merge test and one improvement test,
and the two tests of the tops against the floor are made once at the top
level (827 placed cells fewer, trial T4). In the drain one shift of the next
base's bucket gives both of its limits and the base's limits are held from
the commit to the move, the chunk manager reads its head and tail tables
once for the walked slot and the turn and steers the hand-off words once by
parity, and the partial chunk array registers the walked slot once in place
of 32 decodes (2,664 fewer, trial T5). Every change but the held base limits
leaves its unit cycle-exact at its ports, which eqy proves against release
1.1, and sby proves the held limits equal to the old ones under the
interface page's rule that the width is fixed from the first update on
(``make equiv``). The netlist has 66,753 cells at synthesis (13,188 flops)
and 65,604 placed (run W9).

Verification
------------

The reference model and the testbench check, on the same stimuli, that no
improvement is lost, that the stored distance is the least accepted one, that
every issued vertex carries the distance stored in the cycle its offer began
and comes from the lowest non-empty bucket, that stale entries are dropped,
and that a full pool loses nothing.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run fills the 2,048 vertices evenly into buckets 1 to 4 at the
reset width of 16 with egress held, then releases egress and offers all four ingress ports in
every cycle with uniformly spread IDs. Half of the updates improve their
vertex, to a distance between one bucket above the drain base and the
vertex's best distance; a vertex at or below that floor gets an update that
does not improve it. Accepted and issued updates are counted over one window
that starts with a backlog of at least 1,500 live entries.

A vertex issued again must first be improved below the distance it was
issued at, which files it in the base, so the fill is almost the whole
supply. The window is therefore 3/8 of the starting backlog (about 700
cycles), short enough that a drain of 8/3 a cycle cannot empty it, and the
run fails if the live count reaches zero inside it. A window of 1,000 cycles
at 2.0 a cycle would need 2,000 issues from a backlog of at most 2,048 and
would measure the supply rather than the slice.

Small-base workload
~~~~~~~~~~~~~~~~~~~

The small-base workload runs after the load sweep and the base refill
workload. With egress held it files the 2,048 vertices evenly over buckets
1 to 31, about 66 a bucket. Then all four ingress ports offer in every cycle
with uniformly spread IDs and egress is ready. Half of the updates improve
their vertex, by less than two bucket widths and never below one bucket
above the drain base, so each base holds tens of entries and the base
advances often. The window is 3/8 of the starting backlog, as in the
sustained workload, and the run fails if the live count reaches zero inside
it. Base advances are counted as bucket-empty pulses in the window. The run
reports accepted and issued updates a cycle, issues per base advance and the
live count when the window closes.

Sustained-rate monitor
~~~~~~~~~~~~~~~~~~~~~~

The testbench prints the rates of both workload windows and fails a run only
when its supply runs out. The extra bench ``delta_scheduler_rate_tb``
(``tests/rate_monitor/``) runs the testbench under a monitor that reads the
testbench's own window counts as each window closes and ends the run with a
failure when the sustained workload's window or the small-base workload's
window falls below 2.0 updates accepted or 2.0 vertices issued a cycle, the
specification's sustained rate. It also fails ``test=workload`` or
``test=throughput`` when the run ends without that window. ``signoff`` runs
it beside the testbench with ``+test=workload`` and ``+test=throughput`` in
its coverage and mutant checks, where every run must pass with no mutant
on, and the hand-mutant campaign builds its bench under it. ``make sustained-rate-bad`` (CI) plants a drain whose second chunk
buffer never loads, so that the walk has no chunk of prefetch, and requires
the monitor to fail both runs on the rate.

Model checking
~~~~~~~~~~~~~~

The pool protocol and the filter pipeline were model-checked in Murphi
(``make model``) before their RTL was written, again with the re-placement
of clamped entries, and again for release 1.1 with the relation of entries
and the proposal, commit and move of the base advance. The results of each
model, with its rules, traces and variants, are kept beside it.

============== ============================================ =========== ===========
model          size                                         states      time (4 threads)
============== ============================================ =========== ===========
filter         one bank, 2 vertices, N = 3, width 2,        1,469,419   351 to 360 s
               buckets 0 to 5, one distance in each
               bucket from 0 to 10, 4 updates, FIFO of
               2, re-placement queue of 2, one entry of
               the base held back from its check
pool           2 buckets, 7 chunks of 2, reserve 4,         623,400     179 s
               1 survivor and 1 request on the way to the
               lanes, channels 2 deep, unbounded traffic
pool, tracked  as above, one entry tracked by identity,     4,224,664   329 s
               without the liveness proof
pool, vertex   one watched vertex with its record and       91,615      19 s
               three updates, no other traffic
============== ============================================ =========== ===========

Both check ownership, data, order and that a quiet state can be reached from
every state, and both check the rule on double issue: no vertex has two live
entries in a bucket that the drain has not begun to walk, an entry being
live when its record is pending in that bucket with the entry's relation.
On release 1.0's rules both fail it (the filter model at 10,758 states with
seven distances, the pool model at 20): a vertex filed at the floor of the
next bucket, beside an entry that a filing lower down had superseded, has
two live entries there. Each new check was seen to fail on a variant with
one bad rule: the relation ignored at the check, a commit with a survivor in
flight below the next base, offers not gated by parity, a merge across a
change of relation, a move before the base's last check, the floor left at
the base until the move, the offer parity following with old entries in the
ports, and the reported bit not cleared by a refill.

The filter model found four faults of the reviewed text, each fixed in the
plan and the RTL: a re-placement of an entry of the next base, when that
base is the window's last bucket, went back into it (the RTL takes the top
of the entry's own bucket); checks of the next base could take every place
of a port while the base's last check waited, a deadlock (a check of the
next base waits while its port's banks queue a check of the base); a second
commit while the old base's entries were still in the ports reused their
parity (a commit waits for the offer parity); and a base reported with
nothing above it was reported again at the move. A fifth, the egress credit
counting the offer register as a place, does not apply to the RTL, whose
credit counts the eight places of the FIFO alone.

The models follow the rules as reviewed, with the commit when the base is
read out, the walk turning at the commit and a guard on the compare stage.
The filter model also holds the commit while an entry of the base with the
relation above is in the walk, its check or its re-placement, as the RTL
does since run B6, and checks at each commit that no live vertex has its
own bucket between the base and the next base. Its earlier distances left
bucket 3 empty, so no such vertex could arise, and its order check floors a
vertex's bucket at the base, so it did not see the fault that run B6 found.
With distance 6 in place of 5 and the hold switched off, the new check
fails in 15 cycles (69,798 states). With the hold, the model no longer
reaches the interleavings that showed the first of its four faults of the
reviewed text and variants 3 (offers not gated by parity) and 9, which now
pass, and at a FIFO of one entry it misses two covers. Those rules are
still checked by the runs with the hold switched off, where each fails as
before, and by the bench. The filter model takes 351 to 360 s on a loaded
machine. The RTL refines the models: it turns the walk in the cycle after
the commit, raises a decision made in a commit's cycle to the new floor,
flushes directly to the drain and holds a commit for a port that is not
ready. Those refinements rest on the bench and the random sweep and were
not model-checked, nor was the RTL's first commit rule, once the base's
list was read. With the own-top re-placement switched on and the next
base's re-placement requests not held, the filter model places an entry of
bucket ``B + N`` in the base's slot before the move (401,118 states), which
its rule that no two live buckets share a slot rejects. With the committed
rules and the own-top re-placement its exploration of about 1,460,000
states ends without an error, but its liveness proof was stopped, so that
run is undecided. In the RTL an entry of ``B + N`` can reach the base's slot
only after the turn, when the base is read out, nothing for it is in flight
and nothing reads its slot as the base's until the move; this argument is
not model-checked. The models leave out, as before, more than one bank and the
two-lane merge, the chunk walk and prefetch in the filter model, the window
beyond two buckets in the pool model, reset, initialization, the width and
the pool macros' timing. Distances are a set of six values in the filter
model (with a seventh it passes at 2,107,175 states in 544 s).

