R1: first sign-off of the routed block
======================================

The first routed database (commit 59f5270: tree, chains by leaf, repair at SS
and FF, global and detailed route, no router violation) went through a full
``signoff run`` in both modes at SS, TT and FF. It took 28 minutes on eight
threads and ended ``SIGNOFF FAIL``. Every check that failed outright failed
only on its stale pending row; the real misses were these::

    OPEN  structure    5 of 7 items passed
            fail constant_output: 28 constant outputs not listed ...
            fail unread_input: 22 unread inputs not listed ...
    OPEN  grid         6 of 7 items passed
            fail pins: 215326 supply pins are on no net of their kind ...
    OPEN  crossings    1 of 2 items passed
            fail unlisted/func: 273 crossings with no [[crossing]] entry ...
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.002138 ns ... scan_in[0] to u_crossbar.g_port[3].g_slot[1].word[16]$_DFF_P_/SI; 5 of 23983 endpoints miss
            fail hold/shift/SS: -0.24948 ns ... request$_SDFFE_PP0P_/QN to u_core_registers.u_request_sync.first_stage$_SDFF_PP0_/D; 39 of 23973 endpoints miss
    OPEN  ir           error run: the current of wire9877, ... cannot be counted, since their supply pins are on no supply net
    OPEN  clocks       fail slew/func/TT: 116.69 ps (at most 60), u_partial.entries[511]$_DFF_P_/CLK; 24 of 11416 pins over
    OPEN  rtl          fail outputs: 4 of 266 outputs differ from the RTL: egress1_data[1], egress2_data[2], egress3_data[1], egress3_data[2]
                       fail registers: 128 of 11465 registers' next states differ from the RTL ...

Figures: setup slack +55.6 ps (func, SS), worst hold -249.5 ps (shift, SS),
power 83.8 mW, wire length 549,950 um, cell area 9,241.3 um2, die 39,386 um2.
Router violations 0; DRC found nothing outside the 15 rules that stock ASAP7
blocks break too; LVS, equivalence, antennas (the kit has no antenna rules),
gate simulation, power, macros, routing and placement passed.

Diagnosis and fixes
-------------------

- Supply pins: cells added after the power grid (tree, repair and fill cells)
  were never tied to VDD and VSS. The final stage now runs ``global_connect``
  before it writes the database. IR could not run because of it.
- Hold in ``shift``: one tester clock drives both clocks, and the ``pclk``
  tree (108 ps of insertion) arrived 316 ps before the ``clk`` tree, so every
  crossing missed hold. The ``pclk`` tree is now delayed at its root to the
  ``clk`` tree's mean insertion.
- Hold in ``func`` at FF: five scan input paths miss by up to 2.1 ps, which
  the flow's own extraction read as +4.1 ps. A scripted ECO on the routed
  database now swaps cells on paths under 8 ps of hold to a slower threshold
  of the same footprint, which moves no wire. On this database it swapped 39
  cells and left 8 endpoints between 5.5 and 8 ps.
- Clock slew at TT: gated leaves of up to 11 sinks spread over long wires.
  Leaves are now limited to 16 sinks within 25 um.
- Outputs against the RTL: the egress port registered its bank bits, which
  are the port number; synthesis dropped those flops. The RTL now registers
  only the varying bits. The drain check queues, which synthesis keeps as one
  wide register each, are listed under ``[[retimed]]``; structure and
  crossings got their entries. A run of the checks on this database with the
  new configuration passed structure, crossings and rtl.
