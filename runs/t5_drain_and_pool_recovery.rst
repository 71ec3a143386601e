T5: the drain, chunk manager and partial chunk array, restructured
==================================================================

After the filters, run A1 put the next growth of release 1.1 in the drain
(+2,366 cells by unit), the chunk manager (+1,937) and the partial chunk
array (+1,510). Trial T5 read the coarse cells of these units against their
mapped counts, changed one cause at a time and measured each change with
a synthesis by unit, the method of ``make unit-breakdown``. That count moves by 60 to
100 cells when unrelated code changes, so the table gives each step as
measured.

Changes
-------

===== ==================== ================================================ ================ ============
step  unit                 change                                           cells by unit    cycle-exact
===== ==================== ================================================ ================ ============
1     drain                one shift of the next base's bucket gives both   7,466 to 6,945   yes
                           of its limits; the upper limit is the shifted
                           bucket with the bits below the width set, plus
                           one, in place of a second shift of the bucket
                           plus one
2     drain                the base's limits copy the next base's while     6,945 to 6,640   no, see below
                           nothing is committed and hold from the commit
                           to the move, which drops the base's shift
3     chunk manager        one read of the head and tail tables at the      8,617 to 7,951   yes
                           turn's slot or the walked slot, in place of a
                           read at each and a select after them
4     chunk manager        two hand-offs of one cycle always go to entries  7,951 to 6,749   yes, with
                           of opposite parity, so lane 0's word is steered                   ``scan_en``
                           once to the even or the odd entries and lane                      low
                           1's to the others, in place of a select in
                           each of the eight entries
5     partial chunk array  the walked slot is registered once and decoded   10,803 to 10,711 yes
                           after the register, in place of 32 registered
                           decodes
===== ==================== ================================================ ================ ============

The four limits were four 33-bit shifts and two adders, about 1,270 cells.
Step 2 rests on the rule of the interface page (Registers) that CONFIG is
accepted only before the first update after a core reset. No base is
committed before an update, so the width never changes while the base's
limits hold. A k-induction proof in sby at depth 12, under that assumption
and a reset of at least two cycles, showed the held limits equal to release
1.1's shift in every cycle, and a copy that loads them while no commit is
under way (``!committing`` in place of ``!committed``) failed it at step 7. In RTL with ``scan_en`` high each
gated flop of the chunk manager loads in every cycle, and there the entries
of step 4 take other words. The ``func`` constraints hold ``scan_en`` low,
and in shift mode the flops take their scan input.

Two more variants were measured and dropped: the partial chunk array's
slot counts made once from the read ports' counts (+217 cells) and a
priority chain for the drain's pick of a bank (within the noise). The
candidates in the enqueue unit came to 18 to 38 cells each, also within the
noise, and it was left as it was.

Result
------

==================== ============== ============== ========
unit                 release 1.1    T5             change
==================== ============== ============== ========
drain                7,403          6,695          -708
chunk manager        8,806          6,920          -1,886
partial chunk array  10,771         10,720         -51
enqueue              542            542            0
==================== ============== ============== ========

The chunk manager is now below release 1.0's 6,922 cells, and the drain is
still about 1,600 above its 5,089. With the filters of T4, the flow's own
synthesis and placement of the RTL of 7b5a088 gave:

========================== ========== ========== ============ ===========
netlist                    synthesis  placed     placement    change
                                                 setup WNS    placed
========================== ========== ========== ============ ===========
release 1.1 (W5, W8)       70,260     69,095     +25.7 ps     n/a
T4                         69,310     68,268     +45.6 ps     -827
T4 and T5                  66,753     65,604     +23.0 ps     -3,491
========================== ========== ========== ============ ===========

The worst placement path of T4 and T5 is again a scan-enable pin, as in W8::

    1         23.0  clk   scan_en                                      u_drain.check_queue[6].valid[3]$_SDFF_PP0_/SE top u_drain

What is left in these units is the function. Taken out of the mapping one
part at a time, the partial chunk array's move of two entries into one slot
costs about 2,300 cells and its second read port about 1,400, both needed
because both lanes may file into one slot in a cycle. The drain's check
queues and its pick of a bank come to about 2,700. A larger cut needs a
change of the filing rule or of a port, which this release does not make.

Verification
------------

eqy proved the chunk manager and the partial chunk array cycle-exact
against release 1.1, and the drain in every partition but its two held
limits, which the sby proof covers. For the proofs each clock gate of both
sides becomes an enable of its flops with the test enable low, and the
gates themselves, scan mode and the macros are left out. Each unit's proof
failed on a deliberately wrong copy: the drain with one bit of its
below-the-width mask cleared, the chunk manager with its steering bit taken
from the wrong bit of the write pointer, and the partial chunk array with
the flush decoding the walked slot unregistered. ``make equiv`` runs all of
them with the filters' in 31.5 minutes at four threads and said::

    EQUIV PASS

eqy's ``sat`` strategy passed a wrong copy of the partial chunk array, where a register
exists on one side only, so those proofs use the ``sby`` strategy. The
twelve bench runs passed with release 1.1's figures, and the random sweep
passed 1,000 seeds on the RTL of T4 and T5 together (run B10).
