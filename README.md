# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice after placement](runs/pictures/slice_place_2a680ed.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, and the [design review](doc/design_review.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. Both levels are placed on their designed floorplans, and the slice has been taken through scan stitching, clock tree, routing, fill and a GDS on an earlier netlist. The testbench delivers every descriptor in order and exactly once in all ten runs, and four runs pass outright (config, fill, empty, race). The sign-off checks lock, design and bench run in CI with their misses listed in `signoff/pending`. Timing, the throughput figures and the grant latency are not met yet.

Placement figures come from commit `2a680ed`, built with `make slice top` in a clean worktree. The slice's figures after placement come from the netlist of `ddb7368` (the slice RTL of `1d5ac5a`), taken on by `make slice-route`. Bench figures come from `signoff run signoff/norwood_voq.toml --only lock,design,bench` at commit `e13d0e3`, whose RTL equals `2a680ed`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | -973 ps (TNS -4,427 ns) | placement_2a680ed |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | -633 ps (TNS -9.2 ns) | placement_2a680ed |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 8 (`grant_latency_max`) | bench workload |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 99.769% | bench workload |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 98.355% | bench workload |
| bench runs | all pass | 4 of 10 pass (config, fill, empty, race) | bench |
| slice utilization | 55% with revision aging (52% in base) | 65% on 206.0 x 153.1 um | placement_2a680ed |
| top outline | rectangle of about 2:1, channels at most 12 um | 884.3 x 442.0 um, 2.00:1, channels 11.88 to 12.00 um | placement_1d5ac5a |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | placement_1d5ac5a |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | placement_1d5ac5a |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | 733,000 at synthesis (8 x 88,330 + 26,792), placement adds buffers and taps | placement_2a680ed |
| SLVT share | at most 25% of cells | slice 10.2%, top 5.7% placed | placement_2a680ed |
| scan | 8 chains, full scan | slice: eight chains of 1,501 to 1,502 flops stitched by location, shift simulation passes (netlist of `ddb7368`); top: not stitched | slice_route_ddb7368 |
| static IR drop | 3% (0.5% slice, 2.5% top) | not run | |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | slice (netlist of `ddb7368`): global routing with no overflow, detailed routing with 2 violations and no antenna violation, GDS streamed; on extracted parasitics setup -1,269 ps and hold +16.8 ps at SS, -4.2 ps at FF; hand-off views written; sign-off not run | slice_route_ddb7368 |

In place: the specification and plan, the design review in three rounds, the reference model and testbench, the RTL of both levels at full size, the constraints of both modes at both levels, the flow through placement with designed floorplans, macro and pin placement, scan flop swap and power grid at both levels, and the slice's stages for scan stitching, clock tree, routing, fill, GDS and hand-off views. CI (`make test`) passes with the misses below listed.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Grant latency and request rate. The remaining late first requests and idle cycles are bank conflicts: two bursts' reads that need one bank, or the open-word port, in the same cycle with no slack. The planned restructure of the unpacker (review findings R11 to R13) reads the queue state with the head's link from the slice's grant port register, so that a burst's first two words are read together in the cycle after acceptance with a cycle of slack each.
- Enqueue rate. Appends wait behind a close that waits for the open-word read port, and the closes run's rounds take 131 to 138 cycles for 128 descriptors.
- Slice timing. The unpacker's grant-context arbitration is about 40 cell levels deep, and the open-word view and allocator counts that depend on it follow (worst path from a bank's output to `u_packer.view_ends`). The same restructure keeps the contexts in fixed slots with registered ages and urgency, splits the read arbitration by bank, and registers each context's next read address.
- Top timing. Lane 4's handshake between its column registers and the request skid at the east pins misses by 633 ps, and the grant column registers into the slices' `gnt_data` by about 200 ps (placement_2a680ed, top reset gate record).
- Slice utilization and cell count: about 88,000 cells against a plan of 52,000, placed at 65%.
- Bench weaknesses: a reviewer's random slice-level bench, outside the repository, found descriptors lost (review finding R20) that none of the ten runs had shown; the bench has no random run at the slice's own ports, each queue is fed by one stream, and grants behind stalled lanes are not checked for latency.
- Revision aging is a patch in `eco/` (`make aging-src`, `aging-bench`, `aging-synth`) and is not yet built past synthesis. Its three aging runs pass, the base runs on it fail only with base's own latency and enqueue-rate misses, and it synthesizes to 108,262 cells against base's 91,838, where the requirements estimate 2,000 cells for aging (run record aging_d60082c).
- The routed slice: hold at FF (-4.2 ps after extraction), two routing violations at the state macro's pins, the scan enable's slew at the tag clock gates (547 ps against 320 ps) and buffers of the tree and global routing stages joined to the supplies only at fill. Then the slice on the current netlist, everything after placement at the top, revision aging and the whole sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |
| `make slice-gds`, `make slice-handoff`, `make slice-signoff` | the slice's scan chains, clock tree, routing, fill, GDS, hand-off views for each corner, the scan shift simulation and the full sign-off of the slice |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
