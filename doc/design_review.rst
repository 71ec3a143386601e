Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second set of cases was
worked later against the same plan. Every fix below is in the specification.
Bench runs are named as in ``design.json`` (``test=NAME``).

First review
------------

== ================================================= ========= ================================================ ====================================
#  failing case                                      severity  fix                                              covered by
== ================================================= ========= ================================================ ====================================
1  Base 5, width 16. A survivor for bucket 6 is      serious   Two-step base advance: the placement base moves  Murphi filter model; bench
   decided as bucket 5 empties. Flag 6 is not set              first, the drain waits for every survivor of     ``test=directed,group=window``
   yet, select jumps to 9, and the entry lands in              the old epoch, then selects again and moves the  (``base_advance``, late survivor
   a slot that is no longer bucket 6 and is lost.              drain base.                                      swept over 25 cycles)
2  Pool at the reserve, a base-bucket survivor held  serious   Pool back-pressure drops ingress ready, never    Murphi pool model (deadlock);
   behind a stalled enqueue unit. The base cannot              the enqueue unit. A reserve of N + 32 chunks     bench ``test=pool_full``
   finish and nothing is freed: deadlock.                      covers every accepted update.
3  A compare stage held by a stall reads the data    serious   Nothing after a macro read stalls. A filter      bench ``test=random`` (two seeds,
   of a later drain read and writes 500 over 300.              reads only with room for every read in flight,   random egress and pool
                                                               the drain only with room for its result.         back-pressure)
4  The kit's macro models OR a write into the old    serious   The project's overwrite models stand for the     bench ``test=directed,group=filter``
   word and give X after chip enable low: 50 over              macros in simulation and sign-off; the read      (``infinity``, ``chunk_reuse``);
   infinity stays infinity.                                    timing is in the specification.                  gate simulation of the netlist
5  An egress port held for 1,000 cycles: the base    serious   A base bucket is finished only when none of its  bench ``test=egress_hold``
   and sideband run ahead and port 0 issues an old             entries waits between the stale check and the
   bucket's vertex with an old distance.                       handshake; unoffered entries are cancelled by a
                                                               write of their vertex.
6  A width change in mid-traffic, or one reset       serious   The width lives in the core alone and is read    bench ``test=config``,
   alone, leaves two width values.                             back through the snapshot; a write is accepted   ``test=resets``
                                                               only while writable.
7  Without per-port buffering a chunk takes 2.82     serious   A FIFO of eight entries per egress port and one  bench ``test=workload``
   cycles on average: 2.13 issued a cycle.                     chunk of prefetch.                               (``issued_per_cycle``); the
                                                                                                                sustained-rate monitor fails
                                                                                                                ``test=workload`` and
                                                                                                                ``test=throughput`` below 2.0 a
                                                                                                                cycle; ``make sustained-rate-bad``
8  Filter peak and the throughput budget were        moderate  Peaks restated; the sustained workload defined.  bench ``test=workload``
   overstated.
9  Two entries of one vertex in one bucket are both  moderate  An improvement already pending in the same       bench ``test=directed``; reference
   issued.                                                     non-base bucket files no entry.                  model counts issues a bucket
10 Entries clamped into the last bucket issue        moderate  First kept, with order exact while the window    bench ``test=directed,group=order``
   before lower true buckets.                                  spans the edge weights. Now fixed: a clamped     (``clamp_order``); reference model
                                                               entry is filed again when its bucket becomes     judges every issue by its true bucket
                                                               the base (second review, case 5).
11 Buses over the macro columns have M6 alone.       moderate  Crossings budgeted on M6; sparse M6 straps over  congestion map after placement
                                                               the columns, M7 carries the supply there.        (run record)
12 A 31-bit pending bucket overflows at width 1.     moderate  The width's log2 is at least 1.                  bench ``test=directed`` (largest
                                                                                                                distance at L = 1)
13 52,000 cells cannot be reached at synthesis.      moderate  52,000 counted as placed; ``BUCKET_COUNT``       cell counts in the run table
                                                               chosen from the placed count.
== ================================================= ========= ================================================ ====================================

Second review
-------------

== ================================================= ========= ================================================ ====================================
#  failing case                                      severity  fix or reason                                    covered by
== ================================================= ========= ================================================ ====================================
1  N = 32. After a base advance the placement base   serious   After the second selection the placement base    Murphi filter model; bench
   stays at 5 while the drain base falls back to 3             follows the drain base, and placement is always  ``test=directed,group=window``
   for a late survivor. An update for bucket 35 is             capped at the drain base plus N - 1.             (``base_advance``, top of the window)
   stored in slot 3 and dropped as stale.
2  The width is changed while idle. Records keep     serious   The width is writable only between the end of    bench ``test=config``
   bucket numbers of the old width, so a later                 initialization and the first accepted update,
   improvement files nothing and is never issued.              until the next core reset.
3  Cancelling an offered egress entry withdraws      serious   An offer is held until its handshake; its        bench ``test=directed`` (improved
   valid before the handshake.                                 distance is the one stored when it was first     while offered); reference model
                                                               offered. Only unoffered entries are cancelled.   checks every offer is held
4  A write lands after the stale-check read but      serious   Every bank write is seen by every stage from     Murphi filter model; bench
   before the result reaches the egress FIFO, so               the check result to the FIFO in the cycle it is  ``test=directed`` (write swept over
   the old distance is issued.                                 made.                                            the cycles after a check)
5  A slice with no work keeps base 0 while other     serious   Fixed in the RTL after freeze. At the stale      Murphi filter and pool models; bench
   slices send it updates beyond its window; two               check an entry whose distance lies above the     ``test=directed,group=order``
   clamped entries issue out of order. Within one              base is filed again by its bank's filter in the  (``beyond_last_bucket``,
   slice too: width 16, base 0, vertex A at 526                window as it then stands, not issued. The        ``far_then_near``,
   (bucket 32) is clamped into 31 beside B at 500              window condition ``w < 2**L * (N - 1)`` is now   ``replacement_chain``); reference
   and may be issued first.                                    a note on throughput.                            model without the last-bucket
                                                                                                                exemption
6  The last occupied bucket never gives a pulse.     serious   A finished base bucket is reported also when no  bench ``test=directed`` (last
                                                               other bucket is occupied; skipped buckets are    bucket, refill, move from 7 to 12)
                                                               not reported; a refilled base reports again.
== ================================================= ========= ================================================ ====================================

Model checking
--------------

The Murphi models found three defects in the first rules of the plan. Each is
fixed in the specification and covered by a bench case.

== ================================================= ========= ================================================ ====================================
#  failing case                                      severity  fix                                              covered by
== ================================================= ========= ================================================ ====================================
1  The base is reported with no next bucket while a  serious   The report waits for both epochs to be empty.    ``test=directed,group=window``
   survivor of the base is still in flight.                                                                     (``survivor_at_finish``)
2  The base is finished while a full chunk of it is  serious   The finish waits for the hand-off of its         ``test=directed,group=window``
   on its way to the chunk manager.                            bucket.                                          (``partial_completion``)
3  The free list runs empty: ready looked at the     serious   Ready subtracts the chunks that the hand-off     ``test=pool_full`` (hand-off burst
   free count alone while appends were in the                  will take.                                       at the reserve)
   hand-off.
== ================================================= ========= ================================================ ====================================

Implementation
--------------

The first pass to GDS and its sign-off runs showed these faults in the plan
and in the first scripts. Runs are named as in ``runs/``.

== ================================================= ========= ================================================ ====================================
#  failing case                                      severity  fix                                              covered by
== ================================================= ========= ================================================ ====================================
1  The sustained workload draws every improvement as serious   Improvements land above the drain base; the      bench ``test=workload`` (fails when
   the best distance less one, so the base refills             window is 3/8 of the backlog and fails if the    the backlog runs out); run B2
   without end and 0.700 is issued a cycle. A                  backlog runs out. A window of 1,000 cycles would
   1,000-cycle window at 2.0 a cycle needs 2,000               measure the supply.
   issues from at most 2,048 vertices.
2  One tester clock drives ``clk`` and ``pclk`` in   serious   The ``pclk`` tree is delayed at its root to the  ``signoff`` slack, ``shift`` mode at
   shift. The small ``pclk`` tree arrives 316 ps               ``clk`` tree's mean insertion. The leaves still  SS, TT and FF; runs R1 to R3, R5, S2
   early and 39 crossings miss hold by up to 250 ps.           spread by more than the shortest crossings (R3:
                                                               -30.5 ps), so a second repair under the
                                                               ``shift`` constraints mends them, with 40 ps
                                                               more hold uncertainty on the crossings alone.
3  Chains stitched by location before the tree cross moderate  Chains are stitched on the built tree, by whole  run C1 (hold buffers 10,599 to
   a leaf at a fifth of their hops: 10,599 hold                leaves.                                          4,120)
   buffers.
4  The egress port registers its two bank bits,      moderate  Only the varying bits are registered; the port   ``signoff`` rtl and structure; run
   which are the port number. Synthesis drops the              number and padding are constants in the RTL.     R2
   flops, and the netlist differs from the RTL from
   power-up until the first load.
5  Gated clock leaves of up to 11 sinks over long    moderate  Leaves of at most 12 sinks within 20 um.         ``signoff`` clocks, slew at TT; runs
   wires give 117 ps of clock slew at TT against 60                                                             R2, R3
   ps.
6  A macro clock pin loads 25 fF. Hung on its        moderate  Each macro gets a leaf buffer of its own, driven ``signoff`` clocks, slew at TT; runs
   nearest flop's leaf, it raises that leaf's clock-           from the same net as its nearest flop's leaf     R3, R5
   pin slew to 64.1 ps at TT.                                  buffer.
7  The tree builder leaves some gated-subtree leaf   moderate  Leaf buffers more than 5 um from the centre of   ``signoff`` clocks, slew at TT; runs
   buffers at their clock gate, across a macro                 their sinks move there before legalization.      R5, R6, S2
   column from their sinks: 71.1 ps of slew at TT.
8  The placer pulls input buffers towards their      moderate  Input buffers more than 20 um from their pins    ``signoff`` electrical; runs R6, S2
   loads; ``egress2_ready``'s pin drives 144 um of             move beside them after the tree, and their
   wire with 333 ps of slew against 320 ps.                    output nets are repaired.
9  A working build carried over from earlier         moderate  The stamps hash that script, and the             runs S1, S2
   sessions read other figures than a clean build of           ECO stage's stamp its report procedures; only a
   the same commit (S1: +36.1 against +50.5 ps of              clean build's figures stand for a commit.
   setup, one load over its limit). The stage stamps
   did not hash the sign-off script that the SDC
   sources.
10 One weak driver (``OR3x1``) reaches buffers 50 um moderate  The ECO swaps drivers whose loads reach 90% of   ``signoff`` electrical; runs S2, S3
   away over 21 fF of routed wire: 323.4 ps of slew            the limit on the routed wires to the faster
   against 320 ps, after global-route repair kept              threshold of the same footprint.
   10% of the limit on its estimate.
11 Chain stitching orders leaves with the same mean  moderate  Ties are broken by net name.                     a second stitching session on S3's
   x by their handles' strings, which hold                                                                      tree gave the same database byte for
   addresses, so two builds from one clock tree                                                                 byte
   stitch chain 4 in different orders (S2 against
   R6).
12 Ingress data paths into the crossbar slots, on    moderate  Repair keeps 14 ps of hold, global route         ``signoff`` slack, both modes at FF;
   gated leaves 33 ps after the mean arrival, kept             repairs the ingress data against an input 20 ps  runs W1 to W3
   +5.9 ps of hold at FF (S4), below the 10 ps that            early, and the ECO aims at 16 ps and may swap a
   a top timed flat needs; scan hops with no cell              launching scan flop with 30 ps of setup to the
   between flops kept +3.8 ps (W1).                            slower threshold.
13 A hold buffer at a flop's output, ahead of its    moderate  The ECO swaps the cells of every path under      ``signoff`` slack at SS; runs W2, W3
   fan-out, left a clock-gate enable path with                 40 ps at SS to the faster threshold where their
   +14.6 ps of setup at SS (W2).                               own hold keeps 22 ps.
== ================================================= ========= ================================================ ====================================

Release 1.1
-----------

The redesigned base advance, filing rule and drain were reviewed against the
requirements and the plan before the RTL changed, by working cases through
them cycle by cycle. Cases 1 to 11 come from that review, 12 and 15 from the
bench on the new RTL, 17 and 18 from random traffic over many seeds (run
B6), and 13 and 14 are faults of release 1.0 that the new
rules remove.

== ================================================= ========= ================================================ ====================================
#  failing case                                      severity  fix                                              covered by
== ================================================= ========= ================================================ ====================================
1  Port 0 is held with entries of base 10 (parity    serious   A commit waits until the offer parity equals the Murphi filter model (variant without
   0). Bucket 11 is committed, its entries pass                base parity, so no more than two parities are    the rule); bench
   their checks with parity 1, the base moves.                 held.                                            ``test=egress_hold``
   Bucket 11 reads out and 12 is committed with
   parity 0, so 12's entries are offered on port 2
   while 11's wait in port 1.
2  Port 1 held with nine entries of base 10; its     serious   A chunk of the next base loads only after every  bench ``test=egress_hold``,
   last entry waits in bank 3 for a FIFO place while           entry of the base has left the chunk buffers,    ``test=random``
   eight checks of the committed next base in bank 2           and a check of the next base waits while its
   take every place as ready rises. The move never             port's banks queue a check of the base.
   comes and the pool fills: deadlock.
3  An update read in the cycle of the commit is      serious   Placement takes the floor of the compare cycle,  Murphi filter model; bench
   placed in the base after the walk has turned, and           and a decision made in the cycle of the commit   ``test=random`` (five seeds run)
   is dropped as stale after the move. A stream of             is raised to the new floor as it is written,
   non-improving updates below S also blocks the               with the relation below. No compare-stage guard.
   commit for good.
4  A survivor for Y between the base and S is in     serious   The commit needs the in-flight count clear in    Murphi filter model; bench
   flight in cycle c - 1 and lands at edge c. In               its own cycle and in the one before, against the ``test=directed,group=window``
   cycle c it is neither in flight nor in the                  same proposal.
   registered proposal; S is committed and Y's entry
   is lost after the move.
5  (X + 1) << L overflows 32 bits in the last bucket serious   First and upper limits of the base and the next  bench ``largest_distance``,
   of the distance range: an entry there reads as              base in 33 bits.                                 ``largest_distance_far``
   above its bucket.
6  The registered limits keep the width of the reset serious   The limits are registered in every cycle from    bench ``test=config``
   after a CONFIG write: an entry of bucket 0 reads            the bucket and the width.
   as above it and is lost.
7  Bucket 11 is read out while base 10 waits for its moderate  A commit only while no next base is committed.   Murphi filter model
   last check; 12 is committed and 11's entries are
   compared with 12 and lost.
8  A base reported with nothing above it is reported moderate  The move reports the old base only if it was not bench ``test=directed,group=window``
   again at the later move, and a report of the new            reported; a report with nothing above waits      (report cases)
   base can come before the old base's last entry              until no port holds an entry of the old parity.
   has left a port, so the index falls.
9  S is the window's last bucket; a clamped entry of moderate  A re-placement takes the top of its own walked   bench ``test=directed,group=order``
   the base is re-placed into S, the walked bucket,            bucket, X + N - 1, so it always leaves that      (``replacement_chain``)
   and then again until the move.                              bucket.
10 With a flush round trip and a fresh chunk read    moderate  Per-base cost and bank-port budget written; the  bench ``test=throughput`` (small-
   per base, a base of 20 entries gives at most                flush is requested as the last list chunk        base workload), run B5
   about 1.7 issued a cycle; nothing supports the              arrives and a flush that finds the list empty
   rate.                                                       goes to the drain directly.
11 The pool word and the partial chunk array do not  minor     Both stated; the move counts a check of the base bench ``test=random`` (seed 2,
   list the relation bits, and a move after a                  for three cycles after its read.                 below)
   check's read but before its result would compare
   it with the wrong bucket.
12 Implementation: a check read just before the      serious   Checks of the base are counted by the base       bench ``test=random`` (seed 2)
   commit was not counted as the base's, the base              parity at their read.
   moved, and its re-placement request compared with
   the new base and ended as stale: vertex 0x750 was
   never issued with 14142 (``test=random``, seed
   2).
13 Release 1.0: the floor moved to S1 and fell back  serious   The floor never falls and moves only at the      Murphi filter model (order check)
   to S2 below it, so an improvement floored into S1           commit, when S is final.
   was issued after a late survivor of a bucket
   between its own and S1.
14 Release 1.0: a vertex superseded in bucket x by a serious   Entries carry their relation to their bucket; an bench ``base_return``,
   filing in y below it and then floored into x, as            entry whose relation differs from its record's   ``advance_return``; both Murphi
   x becomes the base or during the advance, is                is stale.                                        models
   issued twice with one distance.
15 Implementation: with a port held, the floor       moderate  A commit waits for every port with work of the   bench ``test=directed,group=filter``
   passed a bucket whose entry waited at the port,             base to be ready, and for every port while the   and ``group=order``
   so improvements were filed where release 1.0                base has entries not yet read.
   merged them (``hold_base_at_zero`` cases).
16 Implementation: on the frozen outline the release moderate  After the freeze the check judges that the core  ``make check-floorplan`` and
   1.1 netlist fills 55.5% of the core at the                  is the frozen one, sized at 50% of the freeze    ``check-floorplan-bad``; run W4
   floorplan, and check-floorplan judged that                  netlist, and reports the current netlist's
   against the starting 50% within 2%, which after             utilization.
   the freeze could only be met by resizing the
   frozen outline.
17 Implementation: the base's last list chunk asked  serious   A flush that brings no entry does not count as a bench ``emptied_flush`` (window
   for a flush while its partial chunk filled and              hand-off for the walked slot.                    group); ``make random-sweep-bad``;
   was handed off whole; the empty flush, held in                                                               run B6
   the hand-off queue behind the full chunk, kept
   the slot occupied after that chunk was read, and
   the slice hung (``test=random``, seeds 20, 149,
   160, 194 and five more of 400).
18 Implementation: the next base was committed while serious   The commit waits until the base is read out,     bench ``replacement_below_next``
   an entry of the base with the relation above was            partial chunk included, and until no entry of    (three variants) and
   in its check, so it was filed again in the next             the base with the relation above is in the walk, ``replacement_queue_full`` (order
   base with the relation below and issued after               a check or a re-placement.                       group); ``make random-sweep``;
   that base's entries (``test=random``, seed 371).                                                             Murphi filter model; run B6
19 Implementation: the tree builder hung four flops  moderate  A flop on a branch net gets a leaf buffer of its ``signoff`` clocks on run W8 (27.8
   straight on branch nets, one 44 um from its                 own; a leaf whose buffer stands over a column is ps at most); the stage's log of leaf
   buffer (66.5 ps of clock-pin slew at TT, run W6),           split, the buffer keeping the larger side.       reaches
   and leaf buffers centred over a macro column were
   legalized to one side of it (68.9 ps, run W7).
20 Specification: the interface page said that nine  minor     The page exempts entries of the next base, which run B8 (argued; the ports do not
   held entries of a port are issued before any                wait for the move while base entries go ahead.   show which nine entries a port
   later entry, which entries of the next base,                                                                 holds)
   waiting for the move, do not obey (hand mutant
   19, run B8).
21 Implementation: release 1.2 holds the base's      moderate  The held limits are proved equal to the old      ``make equiv`` (sby, with a copy
   limits from the commit to the move in place of              ones under the width rule, and a copy that       that loads the limits while no
   shifting the base every cycle, which is right               loads them at the wrong time must fail; the      commit is under way); bench
   only while the width cannot change with a base              bench's width writes and resets in traffic       ``test=config`` and ``test=resets``;
   committed.                                                  pass.                                            run T5
22 Verification: eqy's ``sat`` strategy proved a     moderate  Units with a register on one side only are       ``make equiv``; run T5
   wrong copy of the partial chunk array equal,                proved with the ``sby`` strategy, and every
   because a register that only one side has left              unit's proof must fail on a wrong copy.
   the problem unsatisfiable.
== ================================================= ========= ================================================ ====================================
