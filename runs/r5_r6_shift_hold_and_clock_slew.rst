R5 and R6: shift hold and clock-pin slew
========================================

Both runs rebuilt the working build from the clock tree on, through the ECO,
the final database, GDS and views, at the pinned thread counts (placement 4,
tree, repair and routing 8), and judged the result with
``signoff run --only slack,clocks`` (R5) and ``--only slack,clocks,electrical``
(R6). The other checks were not run on these databases.

R5: repair in shift mode, macro leaf buffers
--------------------------------------------

Two changes on the R3 flow:

- A second repair session reads the ``shift`` constraints after the
  functional repair and repairs hold. On placement estimates the worst
  crossing read +4.6 ps at SS and -10.4 ps at FF, against -30.5 and -27.4 ps
  at sign-off (R3), so that session gives the ``clk``/``pclk`` crossings
  alone 40 ps more hold uncertainty. It found 50 endpoints (-50.1 ps with
  that uncertainty) and inserted 208 hold buffers. The ECO's extracted
  ``shift`` check then read +8.3 ps and swapped nothing.
- Each macro clock pin (25 fF) gets a leaf buffer of its own, of its nearest
  flop's leaf cell and driven from the same net, in place of hanging on that
  leaf.

``signoff``: slack passed at every mode and corner (setup +52.6 ps, hold
+1.8 ps, both ``func``); only the pending row for slack was left with
nothing under it. Clock-pin slew at TT got worse: 71.14 ps on
``u_chunk_manager.handoff_entry[4].word[71]$_DFF_P_/CLK``, 22 of 11,416
pins over 60 ps. The leaf that drives it is a gated subtree's, whose buffer
the tree builder left at x = 186 um beside the clock gate, while its 13 flops
sit at x = 154 to 165 um across a macro column: 15 fF of wire. Of the 1,225
leaves, 170 had a sink more than 25 um from their buffer, all in gated
subtrees. The macro pins themselves had been the worst pins (65.7 ps) with
the flops on their leaves at 64.1 ps.

R6: leaf buffers at their sinks' centre
---------------------------------------

Every leaf buffer more than 5 um from the centre of its sinks moves there,
with its dummy loads, before legalization: 313 leaves, the furthest by
68.9 um. The flow's own extracted timing read +15.9 ps of setup at SS (on
``egress2_ready`` to ``egress2_data[47]``) and +5.6 ps of hold at FF after
23 swaps.

``signoff``::

    FAIL  electrical   fail slew/func/SS: 1 pins over; worst input48/A 0.3329 ns (at most 0.32)
    FAIL  slack        fail pending/*: nothing fails under the pending row delta_scheduler:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row delta_scheduler:clocks: remove the row
    figures: setup_slack_ns=0.030034 hold_slack_ns=0.00033

So slack and clock slew pass, and both pending rows were removed. Two new
findings:

- ``input48`` buffers ``egress2_ready``. Placement put it 144 um from its pin
  (at 131.9, 125.8 um; the pin is on the east edge at y = 66.3 um), so the
  port's outside driver sees 38 fF of wire and 308 ps of slew at the pin,
  and 333 ps at the buffer. The same wire makes the worst setup path.
  Sixty-two input buffers stood more than 20 um from their pins.
- ``func`` hold at FF was +0.33 ps at sign-off against +5.6 ps in the flow.
  The five worst endpoints are all ingress data ports into the crossbar
  slots; the ECO had no swap left for them.

The fixes went into the next flow, which was judged only on a clean build
(S2): input buffers more than 20 um from their pins move beside them after
the tree, followed by ``repair_design``; global-route repair treats the core
inputs' hold as 10 ps early; and it keeps 10% of the load limit as well as of
the slew limit, after the capacitance miss of S1.
