R2: second sign-off, after the R1 fixes
=======================================

The flow at commit 52efd3a (pclk tree balanced, chains on the tree, leaves of
16 sinks within 25 um, threshold-swap ECO, supply pins tied) gave a routed
block with no router violation and, in the flow's own report after
extraction, +38.7 ps of setup at SS and +0.7 ps of hold at FF, with 57,674
cells. The ECO swapped cells on 31 func and 12 shift hold endpoints.
``signoff`` then showed::

    OPEN  rtl / structure / crossings / equiv / gatesim / power / ir
            error run: yosys exited with 1: final.v:220687: ERROR: Cannot add cell `\pclk_delay_0'
            because a signal with the same name was already created at final.v:54020
    OPEN  parasitics  fail SS: 12 of 58153 loaded nets have no or partial parasitics: pclk_delay_0, pclk_delay_1, ...
    OPEN  lvs         fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
    OPEN  slack       fail hold/func/FF: -0.005853 ns, scan_in[7] to u_partial.entries[1104]$_DFF_P_/SI; 2 of 23983 endpoints miss
                      fail hold/shift/FF: -0.009339 ns, request$_SDFFE_PP0P_/QN to u_core_registers.u_request_sync.first_stage$_SDFF_PP0_/D; 3 endpoints miss
    OPEN  electrical  fail slew/func/SS: 3 pins over; worst place9529/A 0.3279 ns (at most 0.32)
    OPEN  clocks      fail slew/func/TT: 77.35 ps (at most 60), u_partial.slot[31].base_hit$_DFF_P_/CLK; 17 of 11416 pins over

The shift crossings' hold, 250 ps short in R1, is now 9 ps short on one path,
and the clock slew fell from 116.7 to 77.4 ps. The run was stopped after the
timing group, since the netlist checks could not read the netlist.

Diagnosis and fixes
-------------------

- The delay buffers at the ``pclk`` root and their nets had the same names,
  which a Verilog netlist cannot hold. The nets are now named
  ``pclk_delayed_N``.
- The remaining shift hold miss is a ``pclk`` to ``clk`` crossing: the
  ``pclk`` tree stopped 7.5 ps short of the ``clk`` tree's mean. The root now
  gets delay until it is no earlier than that mean.
- The two scan input paths read about 7 ps faster in sign-off's extraction
  than at global route, and a threshold swap cannot slow them further. Their
  hold is now repaired at global route against an input 15 ps early.
- Three placement buffers ended 8 ps over the slew limit after routing;
  global-route repair now keeps a 10 ps slew margin.
- The slowest clock pins sit on leaves of 17 sinks behind ``BUFx8`` and on
  gated branches with long wires. Leaves are now at most 12 sinks within
  20 um.
