# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice after placement](runs/pictures/slice_place_7a89cc6.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, the [design review](doc/design_review.rst) and the [testbench](doc/testbench.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. The testbench passes 14 of its 15 items at both levels, and every run delivers every descriptor once and in order. The one that fails is the review run's rate case (98.8% and 88.8% of cycles take a descriptor against 99.9%). The slice of `7a89cc6` is placed on its designed floorplan and misses the clock by 1,088 ps, and it is twice as large as planned. Its clock tree is built, but its global routing was stopped: bank 2's write buffer registers lie on both sides of the bank, and their clock wires run 150 um round it (slice_route_7a89cc6). The top reaches global routing with no overflow on the placed slice's views and misses the clock by 620 ps there (top_route_79a3e67). Neither level has a routed database of the current RTL, and no whole sign-off run has been made at either level.

Bench figures come from `signoff run ... --only lock,design,bench` at both levels at commit `7a89cc6`, whose RTL equals that of this README's commit. The slice's figures come from `make slice-gds slice-handoff` on the same RTL, stopped in global routing (slice_route_7a89cc6), the top's from its build of `79a3e67` on the placed slice views of that RTL (top_route_79a3e67), and older rows name their own commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | -1,088 ps (TNS -3,691 ns) placed, -1,231 ps after the clock tree, at `7a89cc6` | slice_route_7a89cc6 |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | -364 ps placed (TNS -59.5 ns), of which the 56 worst endpoints are the slices' `gnt_data` inputs with 661 ps of the placed slice view's setup; the top's own worst -293 ps; -591 ps after the clock tree and -620 ps after global routing | top_route_79a3e67 |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 6 (`grant_latency_max`) | bench workload at `7a89cc6` |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 99.797% | bench workload at `7a89cc6` |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 99.995% | bench workload at `7a89cc6` |
| one descriptor and one request a cycle, every burst reading its open word | 99.9% of cycles | 98.8% (equal headers), 88.8% (differing) | bench review, bench_38d6a39 |
| closes every cycle | 99% of cycles | 128 cycles for 128 descriptors in every round | bench closes, bench_0432335 |
| bench runs | all pass | 14 of 15 items at both levels at `7a89cc6`; the random run also passes with seeds 1 to 60 (run with Verilator outside the sign-off) | bench at `7a89cc6` |
| CI (`make test`) | under 180 minutes, aim 20 | 9 parts passed in 76 minutes in a clean clone at `7a89cc6`, beside the slice flow; the top's mutant check alone took 46 minutes and 36 GB in Yosys before it stopped at the failing review run; coverage and mutants print OPEN with their rows in `signoff/pending` | CI at `7a89cc6` |
| slice utilization | 55% with revision aging (52% in base) | 74% placed and 79% after the clock tree on 206.0 x 153.1 um | slice_route_7a89cc6 |
| top outline | rectangle of about 2:1, channels at most 12 um | 884.3 x 442.0 um, 2.00:1, channels 11.88 to 12.00 um | placement_1d5ac5a |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | placement_1d5ac5a |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | placement_1d5ac5a |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | slice 115,688 at synthesis at `7a89cc6` (the size check counts 102,850 without buffers and ties, against at most 78,000), so about 8 x 116,000 plus the top (26,792 at `2a680ed`) | slice_route_7a89cc6 |
| SLVT share | at most 25% of cells | slice 8.74% after global placement (10,421 of 119,289 cells); top and whole block not judged | CI at `40518d7` |
| scan | 8 chains, full scan | top chain k through the top's segment k and chain k of slices 0 to 7, 13,000 or 13,001 flops a chain (104,004 in all); the shift simulation passes on the top's stitched netlist and fails with two scan inputs exchanged | top_route_82c6eb1 |
| static IR drop | 3% (0.5% slice, 2.5% top) | not run | |
| revision aging | about 2,000 cells more, 55% utilization | patch in `eco/`, 13 of 15 bench runs pass on the current base (closes and review fail as in base); 108,262 cells against 91,838 at `d60082c` | aging_d60082c |
| clock trees | designed from the plan | slice: SRAM clock pins on the register tree, M5 wire RC; top: trunk and region trees laid out from the floorplan, the slices' registers within -8 to +3 ps of the top's at SS (52 to 76 ps early at FF), hold repair stopped at its buffer limit with -152 ps at FF | slice_route_d60082c, top_route_82c6eb1 |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | slice (RTL of `d60082c`): global routing with no overflow, detailed routing with no violation, setup -1,798 ps at SS and hold -50.4 ps at FF on extracted parasitics before the ECO; after the ECO, routed with no violation and no antenna violation, filled and streamed to GDS, the hand-off views give setup -1,797 ps at SS and hold +27.9 ps at SS and +5.2 ps at FF; a partial sign-off run passes drc, lvs, routing, equiv and grid and fails size, structure, electrical, slack, constrained, clocks and gatesim; top: global routing left 131,917 overflow, mostly over the slices, and with the slices open to M7 its first pass leaves 39,744, nearly all of it at the request pins and on the keep-out; sign-off not run at either level | slice_route_d60082c, top_route_82c6eb1, top_route_6923ae9 |

In place: the specification and plan, the design review in four rounds, the reference model and testbench, the RTL of both levels at full size, revision aging as a patch with its own runs, the constraints of both modes at both levels, the flow through placement with designed floorplans at both levels, the slice's stages for scan stitching, clock tree, routing, ECO, fill, GDS and hand-off views, and the project's own checks. CI (`make test`) runs the function sign-off of both levels with its misses listed, the slice flow through global placement with the floorplan check, the SLVT share and early sign-off, the top's synthesis with early sign-off, the four-state run and the grant latency check.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Slice timing. The worst placed paths at `7a89cc6` start at a bank's read data and run about 40 levels through the chase of an arriving word's link and class into the allocator, the packer's open-word view and the grant contexts (-1,088 ps). Registered lead and urgency, fixed context slots and each context's next read address registered at its word's arrival (review finding R12) are still to come (slice_route_7a89cc6, timing_109734e).
- Size. 115,688 cells a slice at synthesis against a plan of 52,000 and the size check's 78,000 (without buffers and ties, 102,850), placed at 74% and 79% after the clock tree. Holding head and credit in the state macro (R11) is not started. Revision aging adds 16,424 more, against an estimate of 2,000.
- The review run's rate case (review finding R27). A read of a closing word now returns its pending successor beside it and a waiting close issues in the cycle of that read, which raised the rate with equal headers from 97.3% to 98.8% and left it at 88.8% with differing headers. Once the grants lag by more than a round, most closes need a read and each burst needs the word behind the closed one as well, which the one open-word read port and a two-entry close queue cannot carry (bench_38d6a39).
- Slice clock tree and routing. The registers of bank 2's write buffer are placed on both sides of the bank, so leaves of its gated tree have wires across it. Only M6 crosses a bank from west to east, and after global routing those clock wires run about 150 um round the bank (hold -173 ps before repair). Moving the leaf buffers, splitting the leaves and opening M2 and M3 to the clock did not help, and moving every write buffer register to its bank's pin side overfilled the strip between banks 0 and 1. Holding bank 2's write buffer beside its pins, and bank 1's turned or kept on the core side, are the next trials (slice_route_7a89cc6).
- Top timing. The 56 worst placed endpoints are the slices' `gnt_data` inputs, where the placed slice view asks for 661 ps of setup. After the clock tree, 3,049 endpoints fail at SS, 2,295 of them the request lanes' output registers and entries and the enqueue skids, and one clock net of the columns' read data registers still has up to 915 ps of slew (top_route_79a3e67).
- The flat timing of the whole block has only been run before routing, on the placed netlists of `d60082c` (`signoff/pending`).
- Mutants and coverage run in CI at both levels and stop at the failing review run, so they give no figure; on a copy of the bench whose rate checks print instead, coverage passed at both levels and the slice's mutant draw caught 24 of 30 (80% against 85%), with six survivors that have no test yet (`signoff/pending`, testbench document).
- Routing of the slice on the current RTL, its ECO, GDS and hand-off views, the top's detailed routing on them, and the whole sign-off run of both levels with the list of its failures in `signoff/pending`. The size check fails at the slice (`signoff/pending`).
- Not done: static IR drop, LVS and the whole sign-off at both levels, revision aging past synthesis (its bench passed 12 of 15 on the RTL before the random run's fix: closes, review and random failed; not run on `7a89cc6`), and the RTL freeze.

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
