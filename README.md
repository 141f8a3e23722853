# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![top level after placement](runs/pictures/top_place_1d5ac5a.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, and the [design review](doc/design_review.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. Both levels are placed on their designed floorplans, the testbench delivers every descriptor in order, and the sign-off checks lock, design and bench run in CI with their misses listed in `signoff/pending`. Timing, the throughput figures and the grant latency are not met yet.

All figures come from commit `1d5ac5a`: placement from a clean `make slice top`, bench figures from `signoff run signoff/norwood_voq.toml --only lock,design,bench` on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | -961 ps (TNS -3,766 ns) | placement_1d5ac5a |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | -260 ps (TNS -9.5 ns) | placement_1d5ac5a |
| grant to first request in a slice | at most 6 cycles | 7 (`grant_latency_max`) | bench workload |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 80.0% | bench workload |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 84.4% | bench workload |
| bench runs | all pass | 3 of 10 pass (race, empty, fill) | bench |
| slice utilization | 55% with revision aging (52% in base) | 61% on 206.0 x 153.1 um | placement_1d5ac5a |
| top outline | rectangle of about 2:1, channels at most 12 um | 884.3 x 442.0 um, 2.00:1, channels 11.88 to 12.00 um | placement_1d5ac5a |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | placement_1d5ac5a |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | placement_1d5ac5a |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | 681,000 at synthesis (8 x 82,024 + 25,271), placement adds buffers and taps | placement_1d5ac5a |
| SLVT share | at most 25% of cells | slice 15.6%, top 11.9% at synthesis; 8.3% and 5.5% placed | placement_1d5ac5a |
| scan | 8 chains, full scan | scan flops swapped in, chains not stitched | floorplan check |
| static IR drop | 3% (0.5% slice, 2.5% top) | not run | |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | not run | |

In place: the specification and plan, the reference model and testbench, the RTL of both levels at full size, the constraints of both modes at both levels, and the flow through placement with designed floorplans, macro and pin placement, scan flop swap and power grid at both levels. CI (`make test`) passes with the misses below listed.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Slice timing. The unpacker's grant-context arbitration is about 40 cell levels deep, and the open-word view and allocator counts that depend on it follow. The planned RTL change keeps the contexts in fixed slots with registered ages and urgency, splits the read arbitration by bank, and registers each context's next read address.
- Top timing. The handshake outputs are gated by one reset synchroniser at the west edge, and the grant pins pass 14 logic levels of the decoder before their first register.
- Bench misses: first requests 7 cycles after acceptance and idle cycles inside bursts (bank read conflicts between grant contexts), the enqueue rate of the workload (head-of-line blocking at the crossbar's stream heads under the bench's rotating targets), and the closes run (one open-word read port for closes and bursts).
- Slice utilization and cell count: the slice has about 82,000 cells against a plan of 52,000, and is placed at 61%.
- The design review of the later changes (R11 to R18 in the design review) plans to return head and credit to the state macro and to remove the reset gate on the top's outputs.
- Scan stitching, clock trees, routing, GDS, hand-off views, revision aging and the whole sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
