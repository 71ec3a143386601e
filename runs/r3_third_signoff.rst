R3: third sign-off
==================

The flow at commit fea5f91 (distinct pclk delay net names, the pclk tree no
earlier than the clk tree's mean, scan input hold and slew margins at global
route, leaves of at most 12 sinks within 20 um) routed with no router
violation in about 35 minutes. After the ECO the flow's own extracted timing
read +46.5 ps of setup at SS and +4.3 ps of hold at FF, with 57,896 cells.
The ``pclk`` root got 13 delay buffers (425.0 ps of mean insertion against
408.9 ps on ``clk`` at SS).

In ``signoff`` the netlist checks (structure, crossings, equivalence, the
RTL comparison, gate simulation), power and IR, placement, macros, grid,
antennas, corners, parasitics and electrical passed, and ``func`` hold passed
at every corner. What failed::

    OPEN  slack    fail hold/shift/SS: -0.030483 ns, response_data[20]$_SDFFCE_PP0P_/QN to apb_prdata[20]$_SDFF_PP0_/D; 21 of 23973 endpoints miss
    OPEN  clocks   fail slew/func/TT: 64.062 ps (at most 60), u_partial.slot[26].base_hit$_DFF_P_/CLK; 2 of 11416 pins over
    OPEN  routing  fail rules/Min_Area/M2: 21737 ...
                   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    OPEN  drc      fail rule/V1.M2.EN.2: 16356 ...
    OPEN  lvs      fail gds/wires: 21 wires, vias or pins of the database are missing from the GDS

Diagnosis
---------

- Routing, DRC and LVS: the ECO extracted parasitics in its session and then
  wrote the database, which dropped the router's patches (100,063 of 100,614
  patch rectangles in the DEF). The ECO now writes a swap list and applies it
  in a second session to the unextracted database (commit 0a3659a). The
  rebuilt database was not signed off again in this session.
- Hold in ``shift``: with the ``pclk`` tree now 16 ps after the ``clk``
  tree's mean, the crossings from ``clk`` to ``pclk`` miss instead of those
  from ``pclk`` to ``clk`` (R2). The leaves of the two trees spread by more
  than the shortest crossing paths, so no single root delay serves both
  directions. Hold repair with the ``shift`` constraints before routing is the
  fix; it was not run.
- Clock slew: two pins at 64.1 ps, down from 116.7 ps (R1) and 77.4 ps (R2).

R4: routing and LVS on the rebuilt database
-------------------------------------------

With the ECO's swaps applied to a fresh copy, the final DEF keeps all 100,614
patch rectangles, and ``signoff run --only routing,lvs`` and ``--only drc`` pass on the rebuilt
database: the router's checker finds no marker, every pin and port is on its
net in the GDS, and the DRC deck finds nothing outside the 15 rules that
stock blocks break too (33,818 markers there, on 84 of the 418 windows that
the command samples). The other checks were not run again on it.
