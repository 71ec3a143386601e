# delta_scheduler

`delta_scheduler` is one of the 64 shard slices of a graph accelerator's
delta-stepping update scheduler. It owns 2,048 vertices, takes updates
(vertex, distance) on four ingress ports, keeps each improvement in a bucket
chosen by distance, and issues the vertices of the lowest non-empty bucket of
a cyclic window, each with its current distance, on four egress ports. APB3
carries configuration and counters. It is built flat on ASAP7 with a
seven-metal stack (M8 and M9 removed) at 850 MHz, with about 52,000 placed
cells and twelve SRAM macros.

![routed layout](doc/layout.png)

The picture shows the routed block of run S3: vertex columns A and B with the
bank channel between them, the enqueue band, pool columns C and D with the
pool channel, and the egress band with the keep-out at the south-east corner.

## Status

`make signoff` passes: `signoff` says SIGNOFF PASS (29 checks passed, 5
not applicable) in both modes at SS, TT and FF, and every own check passes
with each bad case failing (run S4). S4 ran in the checkout of S3: a clean
clone of b217180 built from synthesis to the views, then moved to bf34995 and
4acec1f, where the content stamps rebuilt the ECO, the final database, the
GDS and the views and nothing before them. A clone of the landed commit has
not run `make signoff` from empty; clean clones ran it end to end at 119a61f
(S1, 92 minutes) and 99e018a (S2, 81 minutes), and failed only on the
sign-off items that the later commits mend (`runs/s1_clean_checkout.rst`,
`runs/s2_s3_clean_builds.rst`). The landing checks were rehearsed from a
clean clone of a85c626: 11 passed, 0 failed, in 9 minutes.

RTL freeze is declared at commit 28c2620 ("Egress port registers only the
data bits that vary"). The outline on the frozen netlist is 216.432 x
181.980 um (`doc/plan.rst`, RTL freeze).

Figures name the run that made them; `runs/` holds the table and the
records. Timing through the macros rests on their typical-only Liberty, and
their power on the specification's flat figures, so those figures are
estimates.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock | 850 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +66.3 ps in `func` at SS, TNS 0 | S4 | met |
| hold | 8 ps uncertainty at SS and FF | `func` +5.9 ps at FF, +26.6 ps at SS; `shift` the same, as the worst paths are functional | S4 | met |
| APB clock | 100 MHz | `pclk` setup +4,494.6 ps at SS (flow report) | S4 | met |
| scan shift | 100 MHz, `shift` mode | chains shift end to end in simulation of the final netlist; `shift` setup and hold pass at every corner | S4 | met |
| port budgets | 470, 530, 590 ps; 5 ns on APB | `signoff` sdc, constrained and exceptions pass; port-register skew 33.2 ps against 58.8 ps | S4 | met |
| clock-pin slew | `signoff`'s 60 ps at TT on ASAP7 | 40.6 ps at most | S4 | met |
| sustained accepted | 2.0 a cycle | 2.990 (2.85 to 2.99 over ten seeds) | B2 | met |
| sustained issued | 2.0 a cycle | 2.472 (2.41 to 2.47 over ten seeds) | B2 | met |
| cells | about 52,000 placed, without taps and fill | 51,585 placed; 57,778 routed with the clock trees and hold buffers; 52,818 at synthesis | P10, S4 | met as placed |
| SLVT share | at most 32% of cells | 0.4% (LVT 92.5%, RVT 7.1%) | S4 | met |
| utilization | 50% at the start | 49.9% at floorplan, 52.1% placed, 54.6% routed | P10, S4 | met |
| outline | aspect 1.0 to 1.25, fixed at RTL freeze | die 216.432 x 181.980 um (39,386 um2), core aspect 1.194 | P10 | met |
| keep-out, pin sides, macro orientation, layers, chains | as the plan | `make check-floorplan` and `make check-chains` pass | P10, S4 | met |
| scan | eight chains within 5%, lockup latch, clock gating | 8 chains of 1,427 (1,426), one lockup latch; 208 clock gates over 7,320 flops | S4 | met |
| static IR drop | 3% per rail | 1.27% (8.0 mV) with M7 feed points at a 20 um pitch, 82.4 mW | S4 | met |
| top layer | M7, signals and supply | routed on M2 to M7; `check-stack` passes | S4 | met |
| GDS | no shape on M8, M9, V7 or V8 | `check-gds-layers` finds none | S4 | met |
| DRC, LVS, antennas | no class of error beyond a stock block's | routing, DRC (84 of 418 windows, as the command samples) and LVS pass; the kit has no antenna rules | S4 | met |
| electrical | Liberty's slew and load limits | no pin over; worst slew 282.7 ps against 320 at SS, worst load 17.8 fF against 23.0 | S4 | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | both pass (lines 100%, branches 99.3%); three survivors, listed below | S4 | met |

## Open items

- The landed commit has not been built from an empty checkout; S4 reused
  S3's stages up to routing, which the stamps found unchanged by content.
- Issue order across slices relies on the controller keeping the slices'
  bases together; the slice alone cannot keep it when another slice runs
  ahead (`doc/integration.rst`, `doc/design_review.rst`).
- Three mutants survive the bench without a test that the specification
  supports: the epoch bit of the filter's in-flight flag (it delays a base
  advance by a cycle or two, whose exact cycle is free), the egress
  round-robin mask update (the order within a bucket is free), and a vertex
  macro chip enable stuck on (it changes only power; the specification does
  not say when the macro is idle). The stuck bit of a bank queue word is now
  caught by the `distance_bits` case.
- The load sweep levels off near 1.5 issued a cycle from an offered 2.0 at
  width 3; that plateau was not analysed (runs/b2_workload_generator.rst).
- The views carry no on-chip variation, and the abstract also covers the
  keep-out (`doc/integration.rst`).
- `func` hold at FF has little margin (+5.9 ps): the worst paths run from
  the ingress data ports into the crossbar slots, and the ECO has no
  threshold swap left on them.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the landing checks, as `.ci/run` calls them: bench, mutants and coverage in `signoff`, the four-state reset check, the stack and GDS layer checks' bad cases, the flow through placement, the floorplan check and its bad case, the target check's bad cases, `signoff --early` on the placed database |
| `make place`, `make gds` | the flow into `build/delta_scheduler/`, to placement or to the final GDS |
| `make views` | the hand-off views (`doc/integration.rst`) |
| `make signoff` | from a clean checkout: the flow to GDS, the views, the full `signoff` run and every own check with its bad case; it passes only on SIGNOFF PASS with every check passing (about 80 minutes on this machine, 13 GB at most; outside CI) |
| `make power-sources` | copies the grid stage's M7 feed points into `signoff/delta_scheduler.power.toml` |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | `signoff run signoff/delta_scheduler.toml --only lock,design,bench,mutants,coverage` |

The own checks are `check-stack` (the seven-metal LEF is the kit's less whole
blocks), `check-gds-layers` (no shape on M8, M9, V7 or V8),
`check-targets` (SLVT share, placed cell count, clock gates and gated flops),
`check-floorplan` and `check-chains` (floorplan, pins, layers and the eight
chains), `scan-shift` (a pattern shifted through every chain of the final
netlist in Icarus) and `reset-check` (no control output unknown after reset).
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
| `doc/integration.rst` | views and notes for the top-level team |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model and the macro models |
| `murphi/` | the Murphi models of the filter pipeline and the pool protocol |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl stages, `flow.mk` and `views.mk` |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `signoff/` | the sign-off configuration, the power sources and the locked limits |
| `runs/` | the run table and the records of the runs that decided something |
