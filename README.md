# delta_scheduler

`delta_scheduler` is one of the 64 shard slices of a graph accelerator's
delta-stepping update scheduler. It owns 2,048 vertices, takes updates
(vertex, distance) on four ingress ports, keeps each improvement in a bucket
chosen by distance, and issues the vertices of the lowest non-empty bucket,
each with its current distance, on four egress ports. APB3 carries
configuration and counters. It is built flat on ASAP7 with a seven-metal
stack (M8 and M9 removed) at 850 MHz, with about 52,000 placed cells and
twelve SRAM macros.

![routed layout](doc/layout.png)

The picture shows the routed block of run W4: vertex columns A and B
with the bank channel between them, the enqueue band, pool columns C and D
with the pool channel, and the egress band with the keep-out at the
south-east corner.

## Release 1.1, in progress

The main branch holds the release 1.1 design: the base advance by proposal,
commit, turn and move, entries that carry their relation to their bucket, and
a direct flush of the walked bucket's partial chunk (`doc/plan.rst`, Window
and base advance). At small bases the slice now issues 2.102 a cycle from the
small-base workload, against 1.311 on release 1.0 (runs B5 and B4), and a
vertex superseded in a bucket is never issued from it again. The working
build W4 (`runs/w4_release_1_1_outline.rst`) routed the RTL of 862c2bd on the
frozen outline, and `signoff` passed 29 checks on it and failed one,
`gatesim`, on a bench check that judged the first three edges of the reset.
With that check corrected, `gatesim` passed on the same database (24 of 24
items). Release 1.1 is not made yet: the placed
cell count, 69,243 against the plan's 52,000 within 10%, is open in
`signoff/pending`, and no clean clone has judged the design.

## Release 1.0

Release 1.0 is commit 3692f10. A fresh clone of that commit, with an empty
build folder, an empty HOME and the locked limits beside it, ran `make
signoff` as one command in 96 minutes (run S6): `signoff` said SIGNOFF PASS
(31 checks passed; frozen, antenna and levels not applicable), with `lock`,
`rebuilt` and the die-area goal judged, and every own check passed with each
bad case failing. In the same clone `signoff run
signoff/delta_scheduler.toml --release` said SIGNOFF PASS as well, with
nothing open (19 minutes). The run before it (S5, at f6328bd) differed only
in two committed views, which the views stage now writes in a fixed order
(`runs/s5_s6_clean_clones.rst`).

Every view is rebuilt from the committed files: `make gds` runs the flow and
`make views` writes and checks the views in `build/delta_scheduler/views/`.
`make views-commit` copies the committed ones into `views/`, and `signoff`'s
`rebuilt` check compares them with a fresh build. The netlist, GDS and SPEF
are not committed; `views/manifest.txt` gives their size, SHA-256 and the
command that rebuilds them. `doc/release_notes.rst` lists what the release
contains, its known limitations and the checks that are not applicable.

Figures name the run that made them; `runs/` holds the table and the
records. Timing through the macros rests on their typical-only Liberty, and
their power on the specification's flat figures, so those figures are
estimates.

## Status

The RTL changed twice after the freeze at 28c2620: at 1716a43 (merged as
f9ef1d0), so that clamped entries are filed again at the base, and from
ac9905a on for release 1.1 (`doc/plan.rst`, RTL freeze). The outline stays at
the frozen 216.432 x 181.980 um, which the floorplan takes from the plan's
figures. Implementation figures are W4's, bench figures those of the bench
in `signoff`'s run on W4.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock | 850 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +47.5 ps in `func` at SS, TNS 0 | W4 | met |
| setup margin | at least +35 ps at SS | +47.5 ps | W4 | met |
| hold | 8 ps uncertainty at SS and FF; at least +10 ps at FF in both modes for flat timing at the top | `func` +13.1 ps at FF, +29.8 ps at SS; `shift` +13.1 ps at FF | W4 | met |
| APB clock | 100 MHz | `pclk` setup met with more than 4 ns | W4 | met |
| scan shift | 100 MHz, `shift` mode | chains shift end to end in simulation of the final netlist, in the order of the committed scan file (`make scan-shift`); `shift` setup and hold pass at every corner | W4 | met |
| port budgets | 470, 530, 590 ps; 5 ns on APB | `signoff` sdc, constrained and exceptions pass; port-register skew 29.9 ps against 58.8 ps | W4 | met |
| clock-pin slew | `signoff`'s 60 ps at TT on ASAP7 | 52.3 ps at most | W4 | met |
| issue order | every issued vertex from the lowest non-empty bucket, by distance | bench order group and reference model, no exemption for clamped entries; Murphi filter model | W4 | met |
| superseded entries | an entry superseded by a lower-bucket update is dropped at drain | bench `base_return` and `advance_return`, which release 1.0 fails | B5, W4 | met |
| sustained accepted | 2.0 a cycle | 2.932 (sustained workload); 3.047 at small bases | B5, W4 | met |
| sustained issued | 2.0 a cycle | 2.650 (sustained workload); 2.102 at small bases, 71.0 issues a base | B5, W4 | met |
| cells | about 52,000 placed, without taps and fill | 69,243 placed; 76,850 routed with the clock trees and hold buffers; 70,327 at synthesis | W4 | missed (33% over; `signoff/pending`) |
| SLVT share | at most 32% of cells | 0.4% (LVT 89.5%, RVT 10.1%) | W4 | met |
| utilization | 50% at the start | the frozen core was sized at 50% of the freeze netlist; this netlist fills 55.5% at floorplan, 58.1% placed, 61.0% routed | W4 | met at the freeze |
| outline | aspect 1.0 to 1.25, fixed at RTL freeze | die 216.432 x 181.980 um (39,386 um2 against the locked 39,387), core aspect 1.194 | W4 | met |
| keep-out, pin sides, macro orientation, layers, chains | as the plan | `make check-floorplan` and `make check-chains` pass | W4 | met |
| scan | eight chains within 5%, lockup latch, clock gating | 8 chains of 1,651 to 1,653, one lockup latch; 224 clock gates | W4 | met |
| static IR drop | 3% per rail | 1.26% (7.95 mV) with M7 feed points at a 20 um pitch, 83.9 mW | W4 | met |
| top layer | M7, signals and supply | routed on M2 to M7; `check-stack` passes | W4 | met |
| GDS | no shape on M8, M9, V7 or V8 | `check-gds-layers` finds none | W4 | met |
| DRC, LVS, antennas | no class of error beyond a stock block's | routing, DRC (as the command samples) and LVS pass; the kit has no antenna rules | W4 | met |
| electrical | Liberty's slew and load limits | no pin over | W4 | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30 and 20 of 20 mutants caught, none survives | W4 | met |
| views | abstract, timing models at three corners, constraints, scan file | renewed from W4 in `views/`, `rebuilt` passes | W4 | met |

## Open items

- The placed cell count misses the plan's 52,000 within 10%: 69,243 (W4).
  Release 1.1's functions add about 14,000 cells, most of them in the eight
  filters. It stands in `signoff/pending` and release 1.1 waits for it.
- Release 1.1 has not been judged from a clean clone, and `signoff
  --release` has not run on it.
- The pool macros' access bound at idle lost its lower bound: a direct flush
  enables no pool macro, so the ports give no count of the reads that must
  have happened. The per-row alternation is checked at every access.
- A commit's requirement that the base's chunk list has been read is
  caught by one case alone, in some random orders (the bench's mutants of
  that term); 14 of the bench's own mutants of the new logic are caught by
  no case, most of them equivalent.
- The Murphi models check release 1.1's rules as they were reviewed. The
  RTL's refinements since (the commit once the base's list is read, with a
  separate turn of the walk, the raise of a decision made in a commit's
  cycle, the direct flush, the hold of a commit for a port that is not
  ready) rest on the bench (`doc/plan.rst`, Model checking).
- The views carry no on-chip variation (`doc/integration.rst`).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the landing checks, as `.ci/run` calls them: bench, mutants and coverage in `signoff`, random traffic over 300 seeds and its bad case, the four-state reset check, the stack and GDS layer checks' bad cases, the view check and its bad case, the flow through placement, the floorplan check and its bad case, the target check's bad cases, `signoff --early` on the placed database |
| `make place`, `make gds` | the flow into `build/delta_scheduler/`, to placement or to the final GDS |
| `make views` | the hand-off views in `build/delta_scheduler/views/`, written and checked (`doc/integration.rst`) |
| `make views-commit` | copies the committed views into `views/`, to be committed after a change that moves them |
| `make signoff` | from a clean checkout: the flow to GDS, the views, the full `signoff` run and every own check with its bad case; it passes only on SIGNOFF PASS with every check passing (96 minutes on this machine in run S6, 13.1 GB at most; outside CI) |
| `make power-sources` | copies the grid stage's M7 feed points into `signoff/delta_scheduler.power.toml` |
| `make model` | the two Murphi models, up to 15 minutes each (outside CI; needs Debian's `rumur`) |
| `make bench` | `signoff run signoff/delta_scheduler.toml --only lock,design,bench,mutants,coverage` |

The own checks are `check-stack` (the seven-metal LEF is the kit's less whole
blocks), `check-gds-layers` (no shape on M8, M9, V7 or V8),
`check-targets` (SLVT share, placed cell count, clock gates and gated flops),
`check-floorplan` and `check-chains` (floorplan, pins, layers and the eight
chains), `scan-shift` (a pattern shifted through every chain of the final
netlist in Icarus, in the order of the committed scan file), `reset-check`
(no control output unknown after reset) and `check-views` (the committed
abstract and timing models against the RTL top's ports, with the models'
arcs, clock-pin capacitance and leakage).
Each has a `-bad` target that must see it fail. Skew and insertion at the
port registers are judged by `signoff`'s clocks check, which the project does
not copy; the SDC sets no clock-path slew limit, so no own slew check exists.

The test command is `bash .ci/run`. It needs these tools on `PATH`:
`signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), Yosys with `read_slang`, OpenROAD, KLayout's Python module, Verilator,
Icarus Verilog, `jq` and GNU `time`, and the OpenROAD flow scripts' ASAP7
platform in `$FLOW_HOME`. `build/` may be a link to a cache folder; every
result is rebuilt from the committed files.

## Layout of the repository

| path | contents |
| --- | --- |
| `doc/plan.rst` | the specification, with floorplan, clocking, scan and model-checking results |
| `doc/interface.rst` | ports, registers, resets and the outcome where requests meet |
| `doc/integration.rst` | views, integration and test notes for the top-level team |
| `doc/release_notes.rst` | what release 1.0 contains, its limitations and the checks not applicable |
| `views/` | the committed hand-off views and the manifest of the others |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model and the macro models |
| `murphi/` | the Murphi models of the filter pipeline and the pool protocol |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl stages, `flow.mk` and `views.mk` |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `signoff/` | the sign-off configuration, the power sources and the locked limits |
| `runs/` | the run table and the records of the runs that decided something |
