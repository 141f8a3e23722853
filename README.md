# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice after detailed routing and fill](runs/pictures/slice_final_8ff43cb.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, the [design review](doc/design_review.rst) and the [testbench](doc/testbench.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. The testbench passes 14 of its 15 items at both levels, every run delivers every descriptor once and in order, and the random run passes with seeds 1 to 100 at `b57b45b`, whose exact admission leaves 3 of seeds 101 to 400 failing (bench_b57b45b). The one that fails is the review run's rate case (99.3% and 91.6% of cycles take a descriptor against 99.9%), whose grants fall behind the descriptors on the credit that the run's earlier cases leave (see below). The slice has the outline derived from revision aging, 256.18 by 203.58 um for 55% with the final RTL, and the top grows with it to 1,084.7 by 542.7 um. On that outline the slice of `8ff43cb` is now detail-routed with no violation and no antenna violation, filled and streamed to GDS (slice_detail_8ff43cb). It misses the clock by 1,130 ps placed and by 1,480 ps after global routing, with -128 ps of hold at FF that no ECO has yet repaired (slice_route_8ff43cb). The RTL of `7d72406` and `b57b45b` places within 30 ps of it (-1,103 and -1,134 ps). The top was detail-routed with no violation on the placed views of the earlier 206.0 by 153.1 um slice, filled, streamed and run through the sign-off without drc, and misses setup by 581 ps and hold by 54 ps there (top_route_b025c87). On the grown slice the top has reached global routing on the placed slice's views (top_8ff43cb), and has not yet been built on the routed slice's hand-off views.

Bench figures come from `signoff run ... --only lock,design,bench` at both levels at `b57b45b`, whose RTL is this README's (bench_b57b45b). The slice's layout figures come from the RTL and flow of `8ff43cb` (slice_route_8ff43cb, slice_detail_8ff43cb), which lack the unpacker changes of random_7d72406 and bench_b57b45b, and the top's from its build at `b025c87` on the placed slice views of `7a89cc6` (top_route_b025c87). Older rows name their own commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | -1,130 ps (TNS -3,809 ns) placed, -1,193 ps after the clock tree and -1,480 ps (hold -128 ps at FF) after global routing, on the RTL of `8ff43cb` and the new outline; -1,103 ps at `7d72406` and -1,134 ps at `b57b45b` placed; -909 ps (TNS -2,759 ns) placed at `03de480` on the earlier outline | slice_route_8ff43cb, slice_detail_8ff43cb, timing_03de480 |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | -364 ps placed (TNS -59.5 ns) on the earlier slice outline; -581 ps at SS and hold -54 ps after detailed routing, in the sign-off on extracted parasitics; on the grown slice's placed views at `8ff43cb`, -736 ps placed, -767 ps after the clock tree and -880 ps after global routing before its repair | top_route_79a3e67, top_route_b025c87, top_8ff43cb |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 6 (`grant_latency_max`) | bench workload at `7d72406` |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 99.996% | bench workload at `7d72406` |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 99.997% | bench workload at `7d72406` |
| one descriptor and one request a cycle, every burst reading its open word | 99.9% of cycles | 99.3% (equal headers), 91.6% (differing) | bench review, bench_b57b45b |
| closes every cycle | 99% of cycles | 128 cycles for 128 descriptors in every round | bench closes, bench_0432335 |
| bench runs | all pass | 14 of 15 items at both levels at `b57b45b` (review); the random run (Verilator, outside the sign-off) passes with seeds 1 to 100 at `b57b45b` and fails 3 of seeds 101 to 400 there (123 and 168 by an idle cycle inside a burst, 264 by a first request 7 cycles late); all 400 passed at `fbc38ac`, where 52 first requests in 44 seeds left 7 cycles after the slice took their grant, which the bench cannot see; workload seed 2 fails at `605f9a1` by one late first request | random_7d72406, bench_605f9a1, bench_b57b45b |
| CI (`make test`) | under 180 minutes, aim 20 | 9 parts passed in 144 minutes in a clean clone at `2a3424f`, on a machine that also ran a detailed routing for 30 of them, against 76 minutes at `0c0472f`; the top's mutant check took 64 minutes and up to 36 GB in Yosys before it stopped at the failing review run; coverage and mutants print OPEN with their rows in `signoff/pending` | CI at `2a3424f` |
| slice utilization | 55% with revision aging (52% in base) | base 45% placed and 49% after global routing on 256.18 x 203.58 um; revision aging about 55% after routing (estimate from its synthesis) | slice_route_5c846bc |
| top outline | rectangle of about 2:1, channels at most 12 um | 1,084.7 x 542.7 um, 2.00:1, channels 11.61 to 12.00 um, on the grown slice | top_route_b025c87 |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | top_route_b025c87 |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | top_route_b025c87 |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | slice 115,688 at synthesis at `7a89cc6` (the size check counts 102,850 without buffers and ties, against at most 78,000) and 149,404 after global routing; the whole block 1,253,422 as placed (eight slices after global routing and the top's final database), taps, fill and decaps aside | slice_route_5c846bc, top_route_b025c87 |
| SLVT share | at most 25% of cells | slice 8.33% after global routing (12,441 of 149,404 cells), top 5.41% on its final database (3,150 of 58,190), whole block 8.19% (102,678 of 1,253,422), taps, fill and decaps not counted (`scripts/slvt_share.tcl`) | slice_route_5c846bc, top_route_b025c87 |
| scan | 8 chains, full scan | top chain k through the top's segment k and chain k of slices 0 to 7, 13,000 or 13,001 flops a chain (104,004 in all); the shift simulation passes on the top's stitched netlist and fails with two scan inputs exchanged | top_route_82c6eb1 |
| static IR drop | 3% (0.5% slice, 2.5% top) | not judged: the top's bump sites are now its sign-off's power sources (210 VDD and 220 VSS bumps, five points over each pad, `scripts/bump_sources.tcl`) and the grid check passes on its power grid database, but the drop needs the workload on a final netlist; the slice's sign-off was not run | top_route_b025c87, top_8ff43cb |
| revision aging | about 2,000 cells more, 55% utilization | patch in `eco/`, applied to the RTL of `7a89cc6`: 135,226 cells at synthesis against 115,688 (17.9% more cell area), which sets the outline; its bench passes 13 of 15 at `605f9a1` (closes and review fail) | slice_route_5c846bc, bench_605f9a1 |
| clock trees | designed from the plan | slice: SRAM clock pins on the register tree, M5 wire RC; top: trunk and region trees laid out from the floorplan, a clone with an open input left four grant registers unclocked in the routed top (joined in the flow since `3045792`) | slice_route_5c846bc, top_route_b025c87 |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | slice (RTL of `8ff43cb`, new outline): global routing with no overflow, detailed routing with no violation and no antenna violation in 3 h 19 min at a peak of 47 GB, fill and GDS, without the ECO (-1,523 ps and hold -122 ps at FF on extracted parasitics); its whole sign-off passed design, structure, placement, crossings, grid, equiv and lvs, left size, bench and coverage open as listed, and was stopped before timing, gatesim, mutants, power, ir and drc had ended; top (earlier outline, placed slice views): detailed routing with no violation, filled and streamed, sign-off without drc passes design, size, placement, macros, routing, corners, parasitics, sdc and exceptions and fails the rest, each listed in `signoff/pending` | slice_detail_8ff43cb, top_route_b025c87 |

In place: the specification and plan, the design review in four rounds, the reference model and testbench, the RTL of both levels at full size, revision aging as a patch with its own runs, the constraints of both modes at both levels, the flow of both levels from synthesis to GDS with designed floorplans, scan stitching, clock trees, routing, ECO, fill and hand-off views, and the project's own checks. CI (`make test`) runs the function sign-off of both levels with its misses listed, the slice flow through global placement with the floorplan check, the SLVT share and early sign-off, the top's synthesis with early sign-off, the four-state run and the grant latency check.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Slice timing. The worst placed paths start at a bank's read data and run through the chase of an arriving word's link and class into the allocator, the packer's open-word view and the grant contexts (-1,130 ps on the new outline at `8ff43cb`, 44 cells from bank 2's read data to bank 0's address). The lead counts read past Yosys's share, the arriving words classed at every bank output and the packer's view taken from its tags a cycle later bring the placed slice to -909 ps at `03de480` on the earlier outline, with the 200 worst endpoints still starting at a bank output (timing_03de480). After global routing the worst paths run from the inner banks' write buffers to the grant contexts and the window, up to 300 um with slews of 550 to 930 ps (-2,143 ps). Registered lead and urgency, fixed context slots and each context's next read address registered at its word's arrival (review finding R12) are still to come (slice_route_5c846bc, timing_109734e).
- Slice placement. Registers of one gated group still stand on both sides of an inner bank: 29 of grant context 3's 256 held-word registers sit in the channel of banks 2 and 3, and their clock wire across bank 2 takes 270 ps at FF (hold -148 ps after repair, slice_route_5c846bc).
- Size. 123,477 cells a slice at synthesis at `8ff43cb` (115,688 at `7a89cc6`, and 125,627 with the unpacker changes of `7d72406` in the CI run at `2a3424f`) against a plan of 52,000 and the size check's 78,000 (without buffers and ties, 102,850). Holding head and credit in the state macro (R11) is not started. Revision aging adds 19,538 more, against an estimate of 2,000.
- The review run's rate case (review finding R27). The run's earlier cases leave 2 to 4 cells of credit on 13 queues, and the specification's admission rule counts each of their one-cell grants at its full count, so the grants fall 22 cycles further behind the descriptors in every round of 128 (bench_b57b45b). Once the lag passes a round, closes need reads of the one open-word port while bursts read it too, about 139 reads in 128 cycles with differing headers (bench_605f9a1). Without that credit both rates reach 100%. A close queue deep enough to carry the excess would hold tens of entries, each compared by every classification of a read in the unpacker, and a second read port would add macros beyond the 56 of the requirements, so this needs a decision on the admission rule, on the rate case's starting credit or on the macros.
- Top. The routed top's clock tree left four grant registers unclocked through a clone with an open input, which fails structure, crossings, constrained, equiv, rtl, gatesim, power and ir (fixed in the flow, not rebuilt). Setup misses at the slices' `gnt_data` inputs and the request lanes (-581 ps), hold at slice inputs (-54 ps, no ECO run), port skew 95 ps (top_route_b025c87). On the grown slice's placed views at `8ff43cb` no clock pin is left open after the tree, and global routing ends with no overflow after 10 of its 12 extra iterations. After 8 the overflow lies in the channel below the keep-out, which the band's clock root and 255 nets whose pins all lie below the keep-out cross, and that is not yet fixed in the floorplan. The tree's hold repair ran out of buffers (-153 ps at FF) and the cloned rib buffers still give slews up to 824 ps (top_8ff43cb).
- The flat timing of the whole block has only been run before routing, on the placed netlists of `d60082c` (`signoff/pending`).
- Mutants and coverage run in CI at both levels and stop at the failing review run, so they give no figure; on a copy of the bench whose rate checks print instead, coverage passed at both levels and the slice's mutant draw caught 24 of 30 (80% against 85%), and of its six survivors, made again by hand on the RTL of `8ff43cb`, four are now caught by the bench and three changes are invisible at the ports (`signoff/pending`, testbench document). The bench's twelve runs took 45 to 47 s at a level on a loaded machine, against an aim of 40 s.
- Slice routing. The slice of `8ff43cb` routes with no violation after 9 iterations (73,775 after the first, 18,441 after the second), in 3 h 19 min on eight threads, and needs up to 47 GB, so a machine of 48 GB needs a swap file for it (slice_detail_8ff43cb). The ECO, which repairs hold on extracted parasitics and routes again, has not been run on it. On `8ff43cb` the hold repair after global routing took 70 minutes for 203 buffers, because the resizer reroutes globally after each one, and left -128 ps at FF (slice_route_8ff43cb).
- Not done: the slice's ECO and its routing on the current RTL, the top's routing on the routed slice's hand-off views, the whole sign-off of the top on the grown slice, `make signoff` from a clean checkout, static IR drop, LVS of the top, revision aging past synthesis, and the RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |
| `make slice-gds`, `make slice-handoff`, `make slice-signoff` | the slice's scan chains, clock tree, routing, ECO, fill, GDS, hand-off views for each corner, the scan shift simulation and the full sign-off of the slice |
| `make signoff` | both levels to GDS, the sign-off of each level with the top on the slice's hand-off views, and the project's own checks on the final databases (flat timing, summed IR drop, floorplan and SLVT share), with every part run and the failures counted |
| `make flat-timing` | flat timing of the whole block in OpenSTA from the routed netlists and parasitics of both levels, in both modes at SS and FF |
| `make aging-src`, `make aging-bench`, `make aging-synth` | revision aging: the patch in `eco/` applied to a copy of the sources, its bench and its synthesis |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
