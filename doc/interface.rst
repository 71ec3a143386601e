Interface
=========

``delta_scheduler`` has four update ingress ports, four vertex egress ports, a
bucket-empty sideband, an APB3 slave, two clocks with their resets and the scan
ports. This page gives what is seen at each of them. It is the reference for
the testbench and the reference model; the reasons behind the rules are in the
plan.

Parameters
----------

============== ======= ===========================================================
name           value   meaning
============== ======= ===========================================================
BUCKET_COUNT   32      buckets in the cyclic window (N below); accepted range 24 to 40
============== ======= ===========================================================

Fixed sizes: 2,048 vertices (IDs 0 to 2047), 1,024 chunks of six entries, a
chunk reserve of N + 32, eight vertex banks selected by ``vertex[2:0]``.

Ports
-----

======================== ===== ======= ====== =================================================
port                     dir   width   clock  function
======================== ===== ======= ====== =================================================
``clk``                  in    1              core clock, 850 MHz
``rst_n``                in    1              core reset, active low, asynchronous at the port
``pclk``                 in    1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``              in    1              APB reset, active low, asynchronous at the port
``ingressP_valid``       in    1       clk    update offered, P = 0 to 3
``ingressP_ready``       out   1       clk    update accepted in this cycle if valid
``ingressP_data``        in    48      clk    ``{distance[31:0], vertex[15:0]}``
``egressP_valid``        out   1       clk    vertex offered, P = 0 to 3
``egressP_ready``        in    1       clk    vertex taken in this cycle if valid
``egressP_data``         out   48      clk    ``{distance[31:0], 5'b0, vertex[10:0]}``
``bucket_empty_valid``   out   1       clk    one-cycle pulse: a bucket has been finished
``bucket_empty_index``   out   31      clk    absolute number of the finished bucket
``apb_psel``             in    1       pclk   APB3 select
``apb_penable``          in    1       pclk   APB3 enable
``apb_pwrite``           in    1       pclk   APB3 write
``apb_paddr``            in    12      pclk   byte address
``apb_pwdata``           in    32      pclk   write data
``apb_prdata``           out   32      pclk   read data
``apb_pready``           out   1       pclk   transfer ends in this cycle
``apb_pslverr``          out   1       pclk   error, valid with ``apb_pready``
``scan_en``              in    1              scan shift enable, 0 in functional mode
``scan_in``              in    8              scan chain inputs
``scan_out``             out   8              scan chain outputs, 0 until scan insertion
======================== ===== ======= ====== =================================================

Every port is registered inside the block. Input and output timing is given
in the plan's port budget table.

Distances and buckets
---------------------

A distance is a 32-bit unsigned number. ``32'hFFFF_FFFF`` is infinity, the
value of every vertex after initialization. The bucket width is ``2**L``, with
``L`` (the CONFIG register) from 1 to 31. The bucket number of a distance is
``distance >> L`` (31 bits).

The slice keeps a window of N consecutive buckets, from the base ``B`` (the
BASE register) to ``B + N - 1``. An update that improves its vertex is placed
in bucket ``b = min(max(distance >> L, F), B + N - 1)``, where ``F`` is the
floor. ``F`` equals ``B`` except between the commit of the next base and the
base's move, when it equals the next base. It never falls. An update below
the floor joins the floor's bucket and one beyond the window joins the last
bucket (counted in CLAMPED). An entry that joined the last bucket from beyond
the window is filed again when that bucket is walked (REPLACED), so issue
order is exact whatever the distances. The integration notes give the
condition on edge weights under which no entry needs to be filed again.

The drain walks the base, and from the commit on the next base as well.
Both are walked buckets.

Ingress
-------

An update is taken on a rising ``clk`` edge at which ``ingressP_valid`` and
``ingressP_ready`` are both high. A source holds valid and data until the
transfer. Bits 15:11 of the vertex field are ignored.

``ingressP_ready`` is low while the core is in reset, during the
initialization that follows it, while the free chunks, less those that
chunks already completed will take, number N + 32 or fewer, and while the
port's own buffer is full. At rest that count is FREE's: ingress is held
while FREE reads N + 32 or less. Ready is low for at most 320 cycles
after the synchronized core reset ends when nothing else holds it.

An accepted update ``(v, d)`` is compared with the stored record of ``v``:

* If ``d`` is not below the stored distance, the update is dropped (DROPPED).
* Otherwise the record becomes ``(d, b, pending)``. A new entry for ``v`` is
  filed in bucket ``b`` (FILED), unless the record was already pending in
  bucket ``b``, ``b`` is not walked and the stored distance lies in the same
  relation to ``b`` as ``d`` (both in the bucket's range, or both beyond the
  window). Then the entry that waits in ``b`` will carry the new distance and
  nothing is filed (MERGED).

Each entry keeps its relation to its bucket as filed: below the bucket's
range (placed at the floor), in it, or above it (clamped to the last
bucket).

No improvement is lost, and the stored distance of a vertex is always the
least distance accepted for it since the core reset.

Egress
------

Port P issues vertices whose ``vertex[2:1]`` equals P (banks 2P and 2P+1). A
vertex is taken on a rising ``clk`` edge at which ``egressP_valid`` and
``egressP_ready`` are both high. Once valid has risen, valid and data hold
until that edge: an offer is never withdrawn or changed.

Each issued vertex carries the distance stored for it in the cycle in which
its offer began, and belongs to the base bucket: when it is offered, no entry
of a lower bucket is held anywhere in the slice, and every issued distance lies
in the base bucket or below it. Buckets are counted by distance, and a
distance below the base counts as the base, where the placement rule puts it.
Within a bucket, the order of issue is free.

A port holds at most nine entries that have passed the stale check: the one
it offers and eight in its FIFO. A single result takes the lowest free place
of the FIFO, and results of banks 2P and 2P+1 that arrive in one cycle take
the two lowest, bank 2P's the lower one. The port picks the next offer round
robin over the eight places, from the place after the one it picked last,
which it keeps while the FIFO is empty. An entry in the FIFO is therefore
passed over by at most seven offers. When ready rises after the port has held
nine entries, those nine are issued before any later entry of the port,
whatever ready does next, unless a write cancels one of them. Entries of the
next base among them are the exception: they wait for the move, as below,
and entries of the base that reach the port meanwhile go ahead of them.
After a single entry has been issued from an empty port, a base that holds
one entry of each bank of the port, both in its partial chunk, issues the
entry of bank 2P+1 first. When a single place of the FIFO is free, the drain gives it to
the next stale check of bank 2P before one of bank 2P+1, so under
back-pressure bank 2P+1 can wait for every entry of bank 2P that is ready for
its check. The exception is a check of the next base in bank 2P while a check
of the base waits in either bank of the port: it waits, and the place goes to
bank 2P+1. The order between the two banks is otherwise free.

Entries of the next base pass their checks while the last entries of the
base are still held in the ports. Such an entry waits in its FIFO, and the
port's round robin passes over it, until no port holds an entry of the old
base. Its offer therefore begins after the base has moved to its bucket.

The drain walks the base and, once it is committed, the next base, and
checks each entry against the bucket it was walked in. An entry is dropped at
drain as stale (STALE) when its record is no longer pending in that bucket
with the entry's relation, because a later improvement filed the vertex
anew, in another bucket or with another relation. An entry superseded that
way is never issued, also when its vertex later returns to its bucket. A
vertex improved while its bucket is walked, with the same relation, is filed
again there, so it can be issued twice from that bucket, each time with the
distance that its check reads. If its older entry is checked after the
improvement, both issues carry the new distance. This is the only case in
which a vertex is issued twice with one distance. An entry that has passed
the stale check but has not yet been offered is cancelled (CANCELLED) when
its vertex is written again, since that write files it anew.

An entry whose record is pending in its walked bucket ``X`` with the
relation above, ``distance >> L > X``, was placed in the last bucket of an
earlier window. It is not issued. Its bank files it again, as if its own
distance had just improved it, in ``min(max(distance >> L, F), X + N - 1)``
(REPLACED). That bucket is always above ``X``. If the record has been written
since its stale check, the entry is dropped as STALE instead, because that
write filed the vertex anew. An entry may be
filed again several times before its bucket becomes the base (bucket 68 at
width 16 and N = 32 from base 0 goes to 31, then to 62, then to 68). Each time
it moves up N - 1 buckets at most, so an entry of bucket ``b`` that joined
last bucket ``t`` is filed again ``ceil((b - t) / (N - 1))`` times, unless its
vertex improves in the meantime. A base whose entries were all filed again
is finished and reported like any other.

Bucket-empty sideband
---------------------

``bucket_empty_valid`` is high for one cycle when the base bucket has been
finished: its chunks and partial chunk are empty, and none of its entries is
between the stale check and the egress handshake or on its way to be filed
again. ``bucket_empty_index`` gives
the bucket number with the pulse and holds it until the next pulse. It is 0
after the core reset.

The report follows the last issue of a base by a fixed number of cycles.
Let the last entry of the base be taken at rising edge ``h`` of ``clk``, its
offer having begun at edge ``s`` (the first edge at which its valid was
high), with no other entry of the base left, every other egress port empty
and each bank free to take an update at once.

* If another bucket holds an entry, the drain commits the lowest such bucket
  as the next base in cycle ``c``, the cycle that begins at edge ``c``. That
  is the first cycle no earlier than ``u + 8``, where ``u`` is the edge at
  which the update that first filled that bucket was taken, in which every
  chunk of the base, its partial chunk included, has been read, no entry of
  the base that joined it from beyond the window is still to be filed
  again, no port holds an entry of the base before it, no base moved in the
  two cycles before and no survivor in flight lies between the base and that
  bucket, and that begins at an edge at which every port still to issue an
  entry of the base is ready.
  The pulse for the old base is high at edge ``max(c + 5, h + 2)``, also when
  updates for buckets above the new base are taken at any edge. BASE gives
  the new base from edge ``c + 3`` on. The first offer from the new base
  begins at edge ``c + 10`` if that bucket holds a full chunk, or at edge
  ``c + 13`` if all its entries are in its partial chunk. A port that held
  the last entry not ready until edge ``h`` therefore gives ``c = h`` and a
  pulse at ``h + 5``.
* If no other bucket holds an entry and no improvement is taken, the pulse
  is high at edge ``R = max(h + 3, s + 4)``. A single improvement for a
  higher bucket taken at edge ``u`` leaves the pulse at ``R`` if
  ``u >= R - 5``, because it is decided after the report. Otherwise the
  first case applies to its bucket.

A pulse with index ``i`` means that the slice holds no entry of bucket ``i``
or of any lower bucket. Buckets that the base skips because they were never
occupied get no pulse of their own. A finished base bucket is reported once,
also when no other bucket is occupied. The base then stays, and the report
waits until no improvement is in flight inside the slice. If that base
bucket is filled again, it is reported again when it is finished. The index
therefore never decreases. No pulse is given for the initial base 0 unless
bucket 0 was occupied.

APB registers
-------------

APB3 in the ``pclk`` domain. ``apb_paddr[1:0]`` is ignored. A transfer takes
at least one wait state; those that reach into the core take about ten
``pclk`` cycles. Unmapped addresses, and writes to read-only registers, end
with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect. Each read of a core
register returns its value in one core cycle between the start and the end of
the transfer.

======= ============ ==== ==============================================================
offset  name         type contents
======= ============ ==== ==============================================================
0x000   ID           RO   ``32'h4453_0100 | N``; served in the APB domain alone
0x004   CONFIG       RW   ``[4:0]`` L, the log2 of the bucket width; reset value 4
0x008   STATUS       RO   ``[0]`` initialized, ``[1]`` width writable, ``[2]`` idle,
                          ``[3]`` pool hold (ingress held for the reserve), ``[4]`` next base committed
0x00C   BASE         RO   ``[30:0]`` base bucket B
0x010   FREE         RO   ``[10:0]`` free chunks, not counting the N tail chunks; 1024 - N after reset
0x020   ACCEPTED     RO   updates taken at the ingress ports
0x024   DROPPED      RO   updates no better than the stored distance
0x028   FILED        RO   entries filed into buckets
0x02C   MERGED       RO   improvements that filed no entry
0x030   ISSUED       RO   vertices taken at the egress ports
0x034   STALE        RO   entries dropped at the stale check
0x038   CANCELLED    RO   checked entries cancelled by a later write
0x03C   CLAMPED      RO   improvements placed in the last bucket from beyond the window
0x040   BUCKETS      RO   pulses on the bucket-empty sideband
0x044   REPLACED     RO   entries filed again from the base into a higher bucket
======= ============ ==== ==============================================================

Counters are 32 bits, wrap, and are cleared by the core reset only. When the
slice is idle, ``ACCEPTED = DROPPED + FILED + MERGED`` and
``FILED = ISSUED + STALE + CANCELLED``. An entry filed again counts in
REPLACED alone, since it neither ends nor starts an entry in the others, and
is not counted in CLAMPED when it is filed into the last bucket again.

Idle means that every bucket is empty, no update or entry is in flight and
every egress port is empty. Bits of a register not listed read 0 and are
ignored on write.

A write of CONFIG is accepted only while the width is writable: after the
initialization that follows the core reset and before the first update is
taken at any ingress port. Then the written word must lie from 1 to 31, all
of bits 31:5 zero. Any other
write of CONFIG ends with ``apb_pslverr`` and leaves the width unchanged, until
the next core reset. A refused write leaves the width writable. An update taken in the same core cycle as the write wins,
and the write ends with an error.

Resets
------

Both resets are asynchronous at the port and synchronized inside by two
stages; every flop has a synchronous reset.

================ ================================== =====================================
reset            minimum low time                   clears
================ ================================== =====================================
``rst_n``        8 ``clk`` and 4 ``pclk`` cycles    core: vertex store, pool, buckets,
                 (40 ns at the nominal clocks)      window, counters, CONFIG, egress
``presetn``      4 ``pclk`` and 8 ``clk`` cycles    APB slave and its handshakes
                 (40 ns at the nominal clocks)
================ ================================== =====================================

``rst_n`` alone. Every ingress ready, every egress valid and
``bucket_empty_valid`` fall within three ``clk`` cycles of the falling edge of
``rst_n``, and no bucket-empty pulse comes before the readies rise. Updates in flight and
entries not yet issued are lost, as is every stored distance. After the
reset the core initializes (every vertex to infinity, not pending, all chunks
free, base 0, CONFIG 4) and then raises the ingress readies. An APB transfer
that starts while the core is in reset or initializing, or that is in progress
when the core reset falls, ends with ``apb_pslverr`` high and ``apb_prdata`` 0
and changes nothing, except that a transfer already answered by the core may
still end without error, and that a transfer held by the APB slave's own
reset is judged when the slave is ready (``presetn`` alone, below); ID is
always served. A transfer that starts within three ``pclk`` cycles after the
ingress readies rise may end either way, as the slave sees the core's state
through a two-stage synchronizer.

``presetn`` alone. The APB slave returns to idle, and ``apb_pready`` falls
within three ``pclk`` cycles of the falling edge of ``presetn`` and stays low
while the slave is in reset. The core keeps its configuration, counters and
traffic. A CONFIG write in progress when ``presetn`` falls may or may not take effect;
a later read of CONFIG shows which. A transfer that starts in the first cycle
after ``presetn`` rises is held by wait states until the slave is ready, then
served normally, or ended with ``apb_pslverr`` as under ``rst_n`` alone if the
core is then in reset or initializing.

Both together clear everything, as after power-up.

Meeting requests
----------------

======================================================= ==========================================================
case                                                    outcome
======================================================= ==========================================================
two updates of one vertex in one cycle, on two ports    both are compared in turn, in a free order; the stored
                                                        distance becomes their minimum; the vertex is filed for
                                                        the improving ones by the rules above
two updates of one vertex on two ports, in any cycles   compared in a free order, since a port's buffer can hold
                                                        its update behind one for a busy bank; the stored
                                                        distance becomes their minimum in every order, and
                                                        DROPPED, FILED and MERGED follow the order of comparison
two updates of one vertex on one port, in consecutive   compared in the order taken; the second is compared with
cycles                                                  the first one's result, as if they were far apart
two survivors for one bucket in one cycle               both are appended to that bucket, in a free order
a filter write and a stale-check read of one record     a read after the write sees the new record; an entry read
                                                        before it and not yet offered is cancelled and the write
                                                        files it again; an offered entry keeps its distance
an update for the base bucket while it is being         the entry joins the base bucket and is issued before the
drained, before the next base is committed              base advances
an update for the base bucket or below the              it joins the next base at the floor, with the relation
next base, decided after the commit                     below, and is issued from it
an update for a bucket between the base and the         the commit waits for it, and the next base is the lowest
next occupied one, decided before the commit            occupied bucket once every such update has landed
an improvement of a vertex pending in a walked bucket   a new entry is filed; both entries are issued with the
with the same relation                                  distance each check reads
a full pool                                             every ingress ready falls; entries already accepted land
                                                        and drain; nothing is lost
a CONFIG write while the core uses the width            ends with ``apb_pslverr``; the width is unchanged
a CONFIG write and the first update in one core cycle   the update is taken; the write ends with ``apb_pslverr``
an APB read and a counter change in one core cycle      the read returns either value
======================================================= ==========================================================

Macro enables
-------------

A macro's chip enable (``ce_in``) is high only at the clock edges at which
the macro is read or written. Every vertex macro writes the initial record
``{1'b0, 31'd0, 32'hFFFF_FFFF}`` at every rising ``clk`` edge from the fourth
after ``rst_n`` falls to the 258th after it rises: into row 0 up to the third
edge after the rise, then into rows 1 to 255 in order. After that a vertex
macro is enabled only to write an improved or re-placed record and to read a
record for an update, a re-placement or a stale check. No pool macro is
enabled from the fourth edge after ``rst_n`` falls until the initialization
ends. A pool macro is enabled only to read a chunk for the drain or a link of
the free list, and to write an appended or flushed chunk or a free-list link.
A flushed partial chunk that finds the walked bucket's list empty while the
drain has a chunk buffer free goes to the drain directly and enables no pool
macro; otherwise it is written to the pool and read back. No macro is enabled while the
slice is idle.

Scan
----

In shift mode ``scan_en`` is 1, both clocks are driven by the tester at
100 MHz, every clock gate is open and the SRAM chip enables are held off. The
eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In functional mode
``scan_en`` must be 0 and ``scan_in`` is ignored.
