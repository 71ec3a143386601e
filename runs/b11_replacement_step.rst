B11: the time a re-placement step takes
=======================================

An update beyond the window joins the last bucket and is filed again, N - 1
buckets further up at most, each time that bucket becomes the base. Run B11
measures how long one such step takes on an idle slice, for the figure that
the integration notes (Ordering and the window) and the release notes give.

What was run
------------

``tb/probes/replacement_step.sh`` on the RTL of 67ee745, built with
Verilator 5.046 at ``BUCKET_COUNT`` 32 and 40. The probe top
(``tb/probes/replacement_step.sv``) is a measurement, not a test: it
releases both resets, waits for the ingress readies and four ``pclk``
cycles more, writes CONFIG to 16 (width 2**16), sends one update of vertex 5
at distance ``32'hFFFF_FFFE`` on ingress port 0, holds every egress port
ready, and counts ``clk`` cycles from the cycle in which the update is taken
to the first cycle in which an egress port offers it. It then reads REPLACED,
CLAMPED and BASE over APB. Inputs change, and outputs are read, a tenth of a
period after the rising edge, as in the bench.

Results
-------

=========== ============= =============== ========== ======= ====== ===============
N           target bucket cycles to issue REPLACED   CLAMPED BASE   cycles a step
=========== ============= =============== ========== ======= ====== ===============
32          65,535        38,072          2,114      1       65,535 18.0
40          65,535        30,260          1,680      1       65,535 18.0
=========== ============= =============== ========== ======= ====== ===============

The entry is clamped once, into bucket N - 1, and filed again
``ceil((65535 - (N - 1)) / (N - 1))`` times, 2,114 at N = 32 and 1,680 at
N = 40, as the interface page's count gives. The issued word carries the
sent distance. Each step takes 18.0 cycles at both counts: the walk of the
base, the read of the entry, its check, its filing in the bucket N - 1
further up, and the move of the base to that bucket.

A first version of the probe changed its inputs at the rising edge. With the
behavioural clock gate of ``tb/probes/clock_gate_cell.sv`` under Verilator,
egress port 0 then offered a word of zeros 16 cycles after the update was
taken. The bench and the random sweep drive their inputs away from the edge
and never do this, and the probe was changed to do the same; the race lies
in the simulation of the gate model, whose clock and data change in one time
step, and was not looked at further.
