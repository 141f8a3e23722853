# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice after placement](runs/pictures/slice_place_7ce87d9.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, the [design review](doc/design_review.rst) and the [testbench](doc/testbench.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. The testbench passes 11 of its 12 runs at both levels, and every run delivers every descriptor once and in order. The one that fails is the review run's rate case (97.3% and 89.5% of cycles take a descriptor against 99.9%). The slice is placed on its designed floorplan but misses the clock by 879 ps after the first step of the read arbitration's restructure, and it is twice as large as planned. Neither level is routed: the slice of `9367b3b` reached global routing with no overflow and its detailed routing was killed for want of memory, and the top's global routing still overflows.

Bench figures come from `signoff run ... --only lock,design,bench` at both levels at commit `3e73cf9` (run record random_3e73cf9), whose RTL equals that of this README's commit. The slice's placement figure comes from `make slice-place` at `109734e` (timing_109734e), before the closes, random and reset changes. The slice's stages through global routing come from `9367b3b` (slice_route_9367b3b), the top's from `6923ae9` on the slice views of `9367b3b` (top_route_6923ae9), and older rows name their own commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | -879 ps (TNS -3,405 ns) at `109734e`, -1,009 ps at `9367b3b` | timing_109734e, slice_route_9367b3b |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | -429 ps (TNS -11.4 ns) on the RTL of `d60082c`, at the slices' `gnt_data` budgets; the top's own worst -154 ps; lane 4 +13.4 ps | top_route_82c6eb1 |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 6 (`grant_latency_max`) | bench workload, random_3e73cf9 |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 99.797% | bench workload, random_3e73cf9 |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 99.995% | bench workload, random_3e73cf9 |
| one descriptor and one request a cycle, every burst reading its open word | 99.9% of cycles | 97.3% (equal headers), 89.5% (differing) | bench review, bench_0432335 |
| closes every cycle | 99% of cycles | 128 cycles for 128 descriptors in every round | bench closes, bench_0432335 |
| bench runs | all pass | 11 of 12 at both levels; the random run also fails with seed 7 of seeds 1 to 60 (one idle cycle in a burst) | bench, random_3e73cf9 |
| CI (`make test`) | under 180 minutes, aim 20 | 9 parts passed in 64 minutes in a clean clone at `3a9bd52` (later commits change only README and run records), beside other flow and bench runs; coverage and mutants print OPEN with their rows in `signoff/pending`; the slice's synthesis and timing-driven global placement take most of it | CI at `3a9bd52` |
| slice utilization | 55% with revision aging (52% in base) | 69% on 206.0 x 153.1 um | placement_7ce87d9 |
| top outline | rectangle of about 2:1, channels at most 12 um | 884.3 x 442.0 um, 2.00:1, channels 11.88 to 12.00 um | placement_1d5ac5a |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | placement_1d5ac5a |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | placement_1d5ac5a |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | slice 105,498 at synthesis at `9367b3b` and 103,517 at `109734e`, so about 8 x 104,000 plus the top (26,792 at `2a680ed`) | slice_route_9367b3b, timing_109734e |
| SLVT share | at most 25% of cells | slice 8.74% after global placement (10,421 of 119,289 cells); top and whole block not judged | CI at `40518d7` |
| scan | 8 chains, full scan | top chain k through the top's segment k and chain k of slices 0 to 7, 13,000 or 13,001 flops a chain (104,004 in all); the shift simulation passes on the top's stitched netlist and fails with two scan inputs exchanged | top_route_82c6eb1 |
| static IR drop | 3% (0.5% slice, 2.5% top) | not run | |
| revision aging | about 2,000 cells more, 55% utilization | patch in `eco/`, 13 of 15 bench runs pass on the current base (closes and review fail as in base); 108,262 cells against 91,838 at `d60082c` | aging_d60082c |
| clock trees | designed from the plan | slice: SRAM clock pins on the register tree, M5 wire RC; top: trunk and region trees laid out from the floorplan, the slices' registers within -8 to +3 ps of the top's at SS (52 to 76 ps early at FF), hold repair stopped at its buffer limit with -152 ps at FF | slice_route_d60082c, top_route_82c6eb1 |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | slice (RTL of `d60082c`): global routing with no overflow, detailed routing with no violation, setup -1,798 ps at SS and hold -50.4 ps at FF on extracted parasitics before the ECO; after the ECO, routed with no violation and no antenna violation, filled and streamed to GDS, the hand-off views give setup -1,797 ps at SS and hold +27.9 ps at SS and +5.2 ps at FF; a partial sign-off run passes drc, lvs, routing, equiv and grid and fails size, structure, electrical, slack, constrained, clocks and gatesim; top: global routing left 131,917 overflow, mostly over the slices, and with the slices open to M7 its first pass leaves 39,744, nearly all of it at the request pins and on the keep-out; sign-off not run at either level | slice_route_d60082c, top_route_82c6eb1, top_route_6923ae9 |

In place: the specification and plan, the design review in four rounds, the reference model and testbench, the RTL of both levels at full size, revision aging as a patch with its own runs, the constraints of both modes at both levels, the flow through placement with designed floorplans at both levels, the slice's stages for scan stitching, clock tree, routing, ECO, fill, GDS and hand-off views, and the project's own checks. CI (`make test`) runs the function sign-off of both levels with its misses listed, the slice flow through global placement with the floorplan check, the SLVT share and early sign-off, the top's synthesis with early sign-off, the four-state run and the grant latency check.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Slice timing. The read arbitration is now split by port and the write buffers drain a cycle ahead of their shift, which took placed WNS from -1,494 to -879 ps. The worst paths are the admission check from `gnt_data` to `gnt_ready` (-879 ps), the packer's open-word view (-843 ps), the contexts' held words (-819 ps) and the chase into the bank address (-696 ps). Registered lead and urgency, fixed context slots and each context's next read address registered at its word's arrival (review finding R12) are still to come (timing_109734e).
- Size. About 104,000 cells a slice against a plan of 52,000 and the size check's 78,000, placed at 69%. Holding head and credit in the state macro (R11) is not started. Revision aging adds 16,424 more, against an estimate of 2,000.
- The review run's rate case (review finding R27): the grants fall behind the descriptors by more than a round, so closes of words that a burst read just before the queue's next descriptor still need the open-word read port while bursts use it in nearly every cycle. Changes that let those closes through sooner put bursts' heads in the close queue, where a head and its pending successor take two cycles of the open-word arbitration and first requests leave late, so they wait for the arbitration's restructure (bench_0432335).
- Top timing and routing. With the request lanes on credits, lane 4 holds (+13.4 ps) and the top's own worst path is the grant pins into the grant decoder's ready (-154 ps); the rest of the -429 ps is the placed slice's budget at its `gnt_data` inputs. Global routing of the top left 131,917 overflow over the slices because the global router took the slices' M1 to M6 obstructions onto M7 as well. With the slices taken as plain cells while it routes and the channels beside the slices blocked for placement, its first pass leaves 39,744, 43 congested edges of them over the slices, and the rest at the east end of the band beside the request pins' registers and on the keep-out. The top's own worst path there is the grant decoder at -281 ps, since the blocked middle channel no longer holds it, and cloned clock gates without a tree spoil the clock tree (top_route_6923ae9). The top's clock tree still has a band leaf at 653 ps of slew and unbalanced gated branches (top_route_82c6eb1).
- The flat timing of the whole block has only been run before routing, on the placed netlists of `d60082c` (`signoff/pending`).
- The random run passes with its own seed, and with 59 of seeds 1 to 60. Seed 7 still leaves one idle cycle inside a burst, when the next burst to start holds a stale copy of an open word that has closed (random_3e73cf9).
- Mutants and coverage run in CI at both levels and stop at the failing review run, so they give no figure; on a copy of the bench whose rate checks print instead, coverage passed at both levels and the slice's mutant draw caught 24 of 30 (80% against 85%), with six survivors that have no test yet (`signoff/pending`, testbench document).
- Routing of the slice on the current RTL, with its ECO, GDS, hand-off views and the whole sign-off run of both levels, and with it the list of sign-off failures in `signoff/pending`. The slice of `9367b3b` was killed in detailed routing (slice_route_9367b3b). The RTL changes for sign-off's clock check (the reset registered at the slice port, port registers without clock gates) and the constant request fields listed under `[[allow]]` wait for that run. The top's port registers behind clock gates enabled from its pins are not changed yet.
- Not done: static IR drop, LVS and the whole sign-off at both levels, revision aging past synthesis (its bench passed 12 of 15 on the RTL before the random run's fix: closes, review and random failed), and the RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |
| `make slice-gds`, `make slice-handoff`, `make slice-signoff` | the slice's scan chains, clock tree, routing, ECO, fill, GDS, hand-off views for each corner, the scan shift simulation and the full sign-off of the slice |
| `make flat-timing` | flat timing of the whole block in OpenSTA from the routed netlists and parasitics of both levels, in both modes at SS and FF |
| `make aging-src`, `make aging-bench`, `make aging-synth` | revision aging: the patch in `eco/` applied to a copy of the sources, its bench and its synthesis |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
