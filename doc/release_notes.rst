Release notes
=============

Release 1.1
-----------

Release 1.1 is commit ce5eb10. It mends the two faults of the base advance
that release 1.0 listed as open:

* The base advance is overlapped with the drain of the old base. The drain
  commits the next base once the old base is read out and its entries that
  joined it from beyond the window have been filed again, turns the walk to
  it in the next cycle, and moves the base once the old base's last entry
  has its check result. A flush that finds the walked list empty goes to the
  drain without a pool write and read, and a check queue holding two checks
  goes ahead of update reads at its bank. At small bases the slice issues
  2.056 a cycle from the small-base workload (run B6), against 1.311 on
  release 1.0 (run B4), and meets the four new locked goals.
* Entries carry their relation to their bucket (below, in or above it), and
  an entry whose record has another relation is stale. An entry superseded
  by a filing in another bucket is therefore never issued, where release 1.0
  issued such a vertex twice with one distance (bench ``base_return`` and
  ``advance_return``, which fail on release 1.0).

Random traffic over 400 seeds found a hang and an order fault in the first
RTL of this release (run B6). Both are fixed, three directed cases and the
Murphi filter model now cover them, and a sweep of 300 random seeds is part
of the landing checks. Hand mutants of the new logic are caught 77 of 88,
after four more directed cases (runs B7 and B8).

Seen at the ports, the pulse for a finished base comes two to five cycles
after its last issue instead of eight, BASE moves before the old base's last
entries are taken, STATUS bit 4 means that a next base is committed, and a
flushed chunk may enable no pool macro. The integration notes give the
controller's view and the port margins of run W8.

The layout is run W8 on the frozen outline: 69,095 cells placed and 76,924
routed, setup +40.7 ps at SS, hold +11.6 ps at FF in both modes,
port-register skew 36.6 ps, clock-pin slew at most 27.8 ps at TT and 1.26%
of static IR drop at 83.9 mW. Against release 1.0 the clock tree stage now
splits clock leaves at the macro columns and gives a flop left on a branch
net a leaf buffer of its own, and global route keeps 30% of the slew limit
and repairs hold twice (runs W6 to W8).

A fresh clone of the release commit rebuilt it from synthesis (run S7).
``signoff`` said SIGNOFF PASS in that clone, both in ``make signoff`` and
with ``--release``, with ``lock``, ``rebuilt``, ``record`` and the goals
judged, and the flow's timing equalled run W8's.

What stays open:

* The placed cell count is 69,095 against the plan's 52,000 within 10%
  (``check-targets``, listed in ``signoff/pending``). The new functions add
  about 14,000 cells, most of them in the eight filters, and ``make
  signoff`` therefore ends with ``not signed off: check-targets``.
* Three hand mutants survive, each changing only timing that the interface
  page leaves free (run B8).
* The README's open items list the remaining weaknesses of the bench and
  the models.

Release 1.0
-----------

Release 1.0 is the ``delta_scheduler`` slice as the README's first section
names it, with its commit and the clean run that signed it off. It holds:

* the specification (the plan, the interface page and the integration
  notes), the design review and the run records;
* the RTL, the reference model and the self-checking testbench, with the
  Murphi models of the filter pipeline and the pool protocol;
* the constraints of ``func`` and ``shift``, the flow from synthesis to GDS
  with its closing ECO, and the sign-off configuration with the locked
  limits;
* the committed views in ``views/``: the seven-metal abstract, timing models
  at SS, TT and FF, both modes' constraints, the scan interface file and the
  manifest of the netlist, GDS and SPEF, which ``make views`` rebuilds.

The outline is the one frozen at RTL freeze. The RTL changed once after the
freeze, to file clamped entries again at the base, so that issue order is
exact whatever the distances (second review, case 5).

Known limitations
-----------------

These hold for release 1.1 and for the head of main.

* Timing and power through the SRAMs rest on their typical-only Liberty and
  the specification's flat power figures, so those figures are estimates.
  The timing models carry no on-chip variation; the integration notes say
  how the top applies it.
* A vertex improved while its bucket is walked, with the same relation, is
  filed again there and can be issued twice from that bucket, with one
  distance if its older entry is checked after the improvement (interface
  page, Egress).
* An update far beyond the window is filed again each time the last bucket
  becomes the base, N - 1 buckets further up every 18.0 cycles on an idle
  slice (run B11), until its bucket is reached. Order is kept, and
  throughput and latency are the controller's to protect by keeping the
  slices' bases together.
* The issue rate depends on how much work each base holds. The sustained
  workload (plan, Sustained workload) issues 2.655 a cycle and the
  small-base workload 2.056, with 69.4 issues a base, in release 1.1 (run
  B6) and at the head of main (run B10).
* The slice places more cells than the requirement's about 52,000: 69,095
  in release 1.1 (run W8) and 65,604 at the head of main (run W10).
* The read count that the testbench checks at each macro has a slack of up
  to the number of stale entries, since a re-placement read that ends as
  stale cannot be told apart at the ports. Pool macros are checked at
  initialization and at idle only.
* The README's open items list the remaining weaknesses of the bench and
  the models.

Checks that are not applicable
------------------------------

``signoff`` reports these checks as not applicable on this block, each for
the reason given:

=========== =====================================================================
check       reason
=========== =====================================================================
frozen      no ECO configuration with a ``[frozen]`` table exists; the closing
            ECO is a stage of the flow, which ``make`` reruns from the
            committed files
antenna     the ASAP7 kit has no antenna rules
levels      the slice is one flat level, with no hardened block inside it
=========== =====================================================================
