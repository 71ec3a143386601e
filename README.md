# delta_scheduler

`delta_scheduler` is one of the 64 shard slices of a graph accelerator's
delta-stepping update scheduler. It owns 2,048 vertices, takes updates
(vertex, distance) on four ingress ports, keeps each improvement in a bucket
chosen by distance, and issues the vertices of the lowest non-empty bucket of
a cyclic window, each with its current distance, on four egress ports. APB3
carries configuration and counters. It is built flat on ASAP7 with a
seven-metal stack (M8 and M9 removed) at 850 MHz, with about 52,000 placed
cells and twelve SRAM macros.

![placed layout](doc/layout.png)

The picture shows run P8 after placement: vertex columns A and B with the
bank channel between them, the enqueue band, pool columns C and D with the
pool channel, and the egress band with the keep-out at the south-east corner.

## Status

The design is not signed off. The RTL, bench, models and the flow through
placement are in place; clock trees, scan stitching, routing, GDS, the full
`signoff` run and the hand-off views are not done yet.

Figures come from run P8 (commit 83c5eb5, repeated exactly from a clean
clone) and bench run B2; `runs/` holds the records. Placement figures use
ideal clocks and estimated parasitics, and timing through the macros rests
on their typical-only Liberty, so every timing figure is an estimate.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock | 850 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | WNS +86.6 ps, TNS 0 after placement | P8 | met at placement; not signed off |
| hold | 8 ps uncertainty at SS and FF | +16.7 ps at SS after placement; FF not run | P8 | open |
| APB clock | 100 MHz | `pclk` WNS +4,467.8 ps after placement | P8 | met at placement |
| scan shift | 100 MHz, `shift` mode | not timed | | open |
| port budgets | 470, 530, 590 ps; 5 ns on APB | in the SDC; `signoff --early` passes sdc, constrained and exceptions | P8 | slack not judged yet |
| sustained accepted | 2.0 a cycle | 2.990 (2.85 to 2.99 over ten seeds) | B2 | met |
| sustained issued | 2.0 a cycle | 2.472 (2.41 to 2.47 over ten seeds) | B2 | met |
| cells | about 52,000 placed, without taps and fill | 51,786 placed at `BUCKET_COUNT` 32 (52,971 at synthesis) | P8 | met at placement |
| SLVT share | at most 32% of cells | 0.0% (LVT 99.7%, RVT 0.3%) | P8 | met at placement |
| utilization | 50% at the start | 50.0% at floorplan, 52.1% placed | P8 | met |
| outline | aspect 1.0 to 1.25 | die 216.432 x 181.980 um, core aspect 1.194 | P8 | met |
| keep-out, pin sides, macro orientation, layers | as the plan | 14 items pass in `make check-floorplan` | P8 | met |
| scan | eight chains within 5% | flops swapped to SDFH; chains not stitched | P8 | open |
| static IR drop | 3% per rail | not run | | open |
| top layer | M7, signals and supply | derived stack ends at M7; no routing yet | P8 | open |
| GDS | no shape on M8, M9, V7 or V8 | no GDS yet | | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | both pass in `signoff` | P8 | met |

## Open items

- Clock trees, scan stitching with lockup latches, routing, GDS, the power
  sources and IR drop, the full `signoff` run in both modes and the hand-off
  views are not built. `signoff/pending` lists every check that cannot run
  yet for that reason.
- Issue order across slices relies on the controller keeping the slices'
  bases together; the slice alone cannot keep it when another slice runs
  ahead (`doc/integration.rst`, `doc/design_review.rst`).
- Four mutants survive the bench and have no better test yet: a stuck bit of
  a bank queue word's high distance bits, the epoch bit of the filter's
  in-flight flag, the egress round-robin mask update, and a vertex macro chip
  enable stuck on.
- RTL freeze is not declared.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the landing checks, as `.ci/run` calls them: bench, mutants and coverage in `signoff`, the four-state reset check and its bad case, the flow through placement, the floorplan check and its bad case, `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/delta_scheduler/` |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | `signoff run signoff/delta_scheduler.toml --only lock,design,bench,mutants,coverage` |

The test command is `bash .ci/run`. It needs these tools on `PATH`:
`signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, `jq` and
GNU `time`, and the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| path | contents |
| --- | --- |
| `doc/plan.rst` | the specification, with floorplan, clocking and model-checking results |
| `doc/interface.rst` | ports, registers, resets and the outcome where requests meet |
| `doc/integration.rst` | notes for the top-level team |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model and the macro models |
| `murphi/` | the Murphi models of the filter pipeline and the pool protocol |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl stages and `flow.mk` |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table and the records of the runs that decided something |
