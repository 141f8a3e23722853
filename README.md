# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice after detailed routing and fill](runs/pictures/slice_final_8ff43cb.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, the [design review](doc/design_review.rst) and the [testbench](doc/testbench.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. The base RTL is frozen at `aa1a21e` (RTL freeze, below). The testbench passes all 15 of its items at both levels at `ce2efcd`, with every run delivering every descriptor once and in order, and its coverage at `950ce40`, whose RTL is the same, is 99.2% of lines and 98.4% of branches at the slice and 99.3% and 98.7% at the top. The random run outside the sign-off fails 20 of seeds 1 to 400 (random_aa1a21e). The slice's mutant check catches 25 of 30 mutants and 16 of 20 in control logic at `7cc6cfb`, against 85% and 70%; five survivors cannot change any port's behaviour and four have no catching test (testbench document). The slice has the outline derived from revision aging, 256.18 by 203.58 um for 55% with the final RTL, and the top grows with it to 1,084.7 by 542.7 um. The frozen RTL's slice is built from its placement (-1,130 ps) through the clock tree (-1,172 ps) and global routing with no overflow (-1,631 ps, hold -277 ps left to the ECO), and detailed routing with no violation and no antenna violation in 2 h 58 min on eight threads at a peak of 47.6 GB (slice_route_1a35cd5). Its ECO then added 2,555 hold buffers and 366 threshold swaps and routed about 27,000 nets again with no violation in 2 h 6 min, and fill, stream and hand-off views followed, with setup -1,798 ps and hold -61 ps at SS and -106 ps at FF on extracted parasitics against -240 and -218 ps before the ECO (slice_eco_014049c). Its whole sign-off then ran on that database; the shift simulation passes with 12,993 flops in 8 chains, and design, structure, placement, grid, equiv, crossings, bench, lvs, macros, parasitics, corners, exceptions, constrained, sdc, drc and routing pass, while size, coverage, slack, electrical, clocks, gatesim (the random run on the final netlist), mutants (25 of 30), rtl (unpaired array elements), ir (0.93% against 0.5% at 79.7 mW) and record stay open, each listed, so the run ends SIGNOFF OPEN with 18 checks passed (slice_signoff_014049c). The top, with each slice's grant queue beside its column since `76a76f7`, places at -679 ps and routes globally on the routed slice's views with no overflow, at -731 ps with hold left to its ECO (top_route_ffa8c36); on the earlier flow its global route left 5,848 overflow where the middle channels cross. The slice of `8ff43cb` on the same outline is detail-routed with no violation, filled and streamed, and its whole sign-off has run, with setup -1,523 ps, hold -122 ps at FF without the ECO, and a static drop of 0.93% against the slice's 0.5% (slice_signoff_8ff43cb). The top of `aa2090e` on that slice's hand-off views is detail-routed, filled and streamed with the slices merged, and its sign-off has run in full but for coverage and mutants (top_route_aa2090e). It passes size, design, structure, crossings, constrained, placement, grid, macros, routing, corners, parasitics, sdc, exceptions, power (30.5 mW), ir (2.21%) and lvs, and misses setup by 886 ps and hold by 226 ps. The two levels' static drops add to 3.14% on VDD against 3%.

Bench figures come from `signoff run ... --only lock,design,bench` at both levels at `ce2efcd`, coverage from `signoff run ... --only coverage` at `950ce40`, whose RTL is the same and whose bench lacks the cases added since, and the slice's mutant figures from `--only mutants` at `7cc6cfb`. The frozen RTL's layout figures come from the build of `1a35cd5` and `058b382` (slice_route_1a35cd5), the slice's ECO and hand-off views from `014049c` (slice_eco_014049c) and the top's from `ffa8c36` (top_route_ffa8c36). The routed slice's figures come from the RTL and flow of `8ff43cb` (slice_route_8ff43cb, slice_detail_8ff43cb, slice_signoff_8ff43cb), and the routed top's from its build on the routed views of that slice at `aa2090e` (top_8ff43cb, top_route_aa2090e, top_clock_005bd2a). Older rows name their own commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | frozen RTL: -1,130 ps (TNS -3,947 ns) placed at `950ce40`, -1,172 ps after the clock tree and -1,631 ps (hold -277 ps at SS, left to the ECO) after global routing at `1a35cd5`, -1,722 ps and hold -240 ps at SS on the routed database's extracted parasitics, and -1,798 ps with hold -61 ps at SS and -106 ps at FF after the ECO at `014049c`; -1,092 ps (TNS -3,813 ns) placed at `7df8a1a`; -1,130 ps placed, -1,480 ps after global routing and -1,523 ps (hold -122 ps at FF, no ECO) on extracted parasitics in the sign-off of the routed slice of `8ff43cb` on the new outline; -909 ps (TNS -2,759 ns) placed at `03de480` on the earlier outline | slice_eco_014049c, slice_route_1a35cd5, random_aa1a21e, slice_signoff_8ff43cb, slice_route_8ff43cb, timing_03de480, runs table |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | frozen RTL: -679 ps placed, -588 ps after the clock tree and -731 ps after global routing with no overflow (hold -147 ps at FF, left to the ECO) at `ffa8c36`, with the grant queues beside their columns, on the routed slice's views; -636 ps placed at `058b382` on the slice's placed views, -519 ps at `3e363c0` on those of `8ff43cb` with the grant decoder's pin side beside the south pins; routed top on the routed slice's hand-off views at `aa2090e`, without the ECO: -886 ps setup and -226 ps hold at SS on extracted parasitics (3,173 and 1,538 endpoints); -752 ps after the clock tree and -953 ps after global routing there; with the cloned rib buffers removed (`005bd2a`), -765 ps after the tree and -826 ps and hold -156 ps after global routing; -736 ps placed on the placed views | top_route_ffa8c36, slice_route_1a35cd5, top_grant_3e363c0, top_route_aa2090e, top_clock_005bd2a, top_8ff43cb |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 6 (`grant_latency_max`) in the workload run; 7 in 8 of random seeds 1 to 400 (12 more fail by an idle cycle inside a burst), outside the sign-off | random_aa1a21e, bench check at `950ce40` |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 99.989% (slices 99.942% to 100%) | bench_e20a22a |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 100.000% | bench_e20a22a |
| one descriptor and one request a cycle, every burst reading its open word | 99.9% of cycles | 100.000% with equal and with differing headers (99.3% and 91.6% under the former credit rule) | bench review, bench_54adf7c, bench_e20a22a |
| closes every cycle | 99% of cycles | 128 cycles for 128 descriptors in every round | bench closes, bench_0432335 |
| bench runs | all pass, under 40 s together | 15 of 15 items at both levels at `ce2efcd`, enqueue_pct 99.990, request_pct 100.000, grant_latency_max 6, the runs taking 37.2 s at the slice and 35.6 s at the top with one job on a machine that was swapping beside the slice's routing (29.5 s and 29.6 s at `c233254` beside less work) (31.0 s and 28.9 s on an idle machine at `22106d5`); coverage 99.2% of lines and 98.4% of branches at the slice, 99.3% and 98.7% at the top at `950ce40`, no figure at `55dc82d`, where the random run fails in the coverage build (below); slice mutants 25 of 30 (85% required) and 16 of 20 in control logic (70% required) at `7cc6cfb`, the top's without a figure; the random run (Verilator, outside the sign-off) fails 20 of seeds 1 to 400 | random_aa1a21e, bench_e20a22a, testbench document |
| CI (`make test`) | under 180 minutes, aim 20 | failed at `55dc82d` after 92 minutes on coverage alone, whose random run fails in the coverage build (Status, Coverage), which since `1aeabd6` stands as an open row at each level; passed in 97 minutes at `bb392eb`; 9 parts passed in 133 minutes at `961b25e`, where the slice's synthesis ran twice side by side and its placement waited for the top's mutant check (64 minutes in a clean clone at `2a3424f`); since `c2e00d6` synthesis runs once and the mutant checks run beside the placement under a 90-minute time-out, the slice's with 3 jobs and the top's with one, since with three its proofs held two Yosys sessions of 23 GB at once. A clean-clone run at `c54d3e3` passed its other 8 parts in 91 minutes (synthesis 29 minutes, layout 61), with the top's mutant part stopped by hand for that reason; the top's check with one job then ran beside the layout at up to 39.5 GB | CI at `961b25e`, `2a3424f` |
| slice utilization | 55% with revision aging (52% in base) | base 45% placed and 49% after global routing on 256.18 x 203.58 um; revision aging about 55% after routing (estimate from its synthesis) | slice_route_5c846bc |
| top outline | rectangle of about 2:1, channels at most 12 um | 1,084.7 x 542.7 um, 2.00:1, channels 11.61 to 12.00 um, on the grown slice | top_route_b025c87 |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | top_route_b025c87 |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | top_route_b025c87 |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | slice 115,688 at synthesis at `7a89cc6` (the size check counts 102,850 without buffers and ties, against at most 78,000) and 149,404 after global routing; the whole block 1,253,422 as placed (eight slices after global routing and the top's final database), taps, fill and decaps aside | slice_route_5c846bc, top_route_b025c87 |
| SLVT share | at most 25% of cells | slice 8.33% after global routing (12,441 of 149,404 cells), top 5.41% on its final database (3,150 of 58,190), whole block 8.19% (102,678 of 1,253,422), taps, fill and decaps not counted (`scripts/slvt_share.tcl`) | slice_route_5c846bc, top_route_b025c87 |
| scan | 8 chains, full scan | top chain k through the top's segment k and chain k of slices 0 to 7, 13,000 or 13,001 flops a chain (104,004 in all); the shift simulation passes on the top's stitched netlist and fails with two scan inputs exchanged | top_route_82c6eb1 |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.93% on VDD and 0.89% on VSS at 79.7 mW on the final slice of `014049c` (slice_signoff_014049c); slice 0.93% on VDD and 0.89% on VSS at the workload's 80.1 mW (estimate, typical-only macro views), worst at the state macro, on the routed slice of `8ff43cb`; top 2.21% on VDD and 1.01% on VSS at the top's own 30.5 mW on the bump sites, worst at the band's north-east corner, with the slices drawing nothing, since that run did not find the slice's own run; summed 3.14% on VDD and 1.90% on VSS (`make ir-sum`'s script on the two reports), which understates the top's share. The top's configuration now names the slice's own run, whose power each of the eight slices then draws in the top's power and ir checks, and `make ir-sum` refuses a top's report without that load. The top has not been judged so yet | slice_signoff_8ff43cb, top_route_aa2090e |
| revision aging | about 2,000 cells more, 55% utilization | patch in `eco/`, applied to the RTL of `7a89cc6`: 135,226 cells at synthesis against 115,688 (17.9% more cell area), which sets the outline; its bench passes 13 of 15 at `605f9a1` (closes and review fail) | slice_route_5c846bc, bench_605f9a1 |
| clock trees | designed from the plan | slice: SRAM clock pins on the register tree, M5 wire RC; top: trunk and region trees laid out from the floorplan, clones with open inputs joined (`3045792`), and since `005bd2a` the tree builder's cloned rib buffers removed, whose loads move to a leaf of their own region's tree; port skew 265 ps and clock pin slew 188 ps on the routed top without that change | slice_route_5c846bc, top_route_aa2090e, top_clock_005bd2a |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | frozen RTL's slice at `014049c` after its ECO: whole sign-off SIGNOFF OPEN, 18 checks passed (drc, lvs, routing, equiv, bench, power among them), coverage, mutants, gatesim, size, rtl, ir, slack, clocks, electrical and record open and listed (slice_signoff_014049c); the top of `ffa8c36` on that slice's early views routes globally with no overflow and in detail in 3 h 37 min at 13.8 GB with one short left on M6 at slice 1's edge, without its ECO. Earlier, slice (RTL of `8ff43cb`, new outline): detailed routing with no violation in 3 h 19 min at a peak of 47 GB, fill and GDS, without the ECO; its whole sign-off passes design, structure, placement, crossings, grid, equiv, lvs, routing, drc, macros, corners, parasitics, sdc, constrained, exceptions and power and fails slack, clocks, electrical, rtl, gatesim, ir and record. Top on that slice's hand-off views (`aa2090e`): detailed routing with no violation in 3 h 12 min on eight threads at 14.5 GB, fill and a GDS with the slices merged; its sign-off passes size, design, structure, crossings, constrained, placement, grid, macros, routing, corners, parasitics, sdc, exceptions, power, ir and lvs, and leaves bench, gatesim, equiv and rtl (the slices' rewired scan inputs), slack, clocks, electrical, levels and record open; its drc was stopped at 222 of 1,199 windows after two hours, about nine hours' work in all | slice_signoff_014049c, top_route_ffa8c36, slice_signoff_8ff43cb, top_route_aa2090e |

In place: the specification and plan, the design review in four rounds, the reference model and testbench, the RTL of both levels at full size, revision aging as a patch with its own runs, the constraints of both modes at both levels, the flow of both levels from synthesis to GDS with designed floorplans, scan stitching, clock trees, routing, ECO, fill and hand-off views, and the project's own checks. CI (`make test`) runs the function sign-off of both levels with its misses listed, the slice flow through global placement with the floorplan check, the SLVT share and early sign-off, the top's synthesis with early sign-off, the four-state run and the grant latency check.

What is open, with causes in the run records and the list of misses in `signoff/pending`:

- Slice timing. The worst placed paths start at a bank's read data and run through the chase of an arriving word's link and class into the allocator, the packer's open-word view and the grant contexts (-1,130 ps on the new outline at `8ff43cb`, 44 cells from bank 2's read data to bank 0's address). The lead counts read past Yosys's share, the arriving words classed at every bank output and the packer's view taken from its tags a cycle later bring the placed slice to -909 ps at `03de480` on the earlier outline, with the 200 worst endpoints still starting at a bank output (timing_03de480). After global routing the worst paths run from the inner banks' write buffers to the grant contexts and the window, up to 300 um with slews of 550 to 930 ps (-2,143 ps). Registered lead and urgency, fixed context slots and each context's next read address registered at its word's arrival (review finding R12) are still to come (slice_route_5c846bc, timing_109734e).
- Slice placement. Registers of one gated group still stand on both sides of an inner bank: 29 of grant context 3's 256 held-word registers sit in the channel of banks 2 and 3, and their clock wire across bank 2 takes 270 ps at FF (hold -148 ps after repair, slice_route_5c846bc).
- Size. 127,382 cells a slice at synthesis at `7df8a1a` (123,477 at `8ff43cb`) against a plan of 52,000 and the size check's 78,000 (109,910 without buffers and ties in the sign-off of `8ff43cb`). Holding head and credit in the state macro (R11) is not started. Revision aging adds 19,538 more, against an estimate of 2,000.
- Late first requests in the random run. With the credit rule of `54adf7c` more bursts end at their granted count, and reads that the unpacker makes for a burst about to start lose their bank or the open-word port to the running burst more often (review finding R13). Since `aa1a21e` an open second word read beside a head at a later offset no longer yields to a close, a head read made again reads the recorded word after it, and the burst about to start refreshes in the cycle of the mark. 20 of seeds 1 to 400 still fail, 10 of them seeds that passed before, each traced case a read of the running burst for a later burst of its own queue against the burst before it (random_aa1a21e). The changes were not synthesized or timed.
- Top. On the frozen RTL's routed slice views the top's global route left 5,848 overflow where the middle channels cross, since the placer had drawn the eight grant queues there between the pin side and the columns. Since `76a76f7` each queue stands beside its column's grant registers, and since `ffa8c36` a tenth of the capacity above M2 is held back with up to 30 extra iterations; global routing then ends with no overflow after 3 of them, at -731 ps (top_route_ffa8c36). The worst placed path now runs from column 0's pop to its queue through the pop and arrival gates, which stand far to the south beside the pin side (-679 ps). The grant decoder's pin side now stands beside the south grant pins (`3e363c0`). Every path from the grant pins then meets timing at placement, and the top places at -519 ps against -736 ps on the same views, but the pin side's `push` reaches the columns through an empty queue's bypass across the die in one cycle (-636 ps on the frozen RTL's views at `058b382`), which a register between queue and column would cut, an RTL change (top_grant_3e363c0, slice_route_1a35cd5). The routed top of `aa2090e` misses setup by 886 ps, from `gnt_data` on the south edge to the grant decoder's `ready` register in the band, whose selection gates belong beside the pins, and hold by 226 ps at SS on 1,538 endpoints, mostly scan inputs of the columns' read data registers, whose gates the tree builder cloned together with the rib buffers that drive them, feeding the clones from the other region's rib. Since `005bd2a` the clock tree repair stage removes such clones, and after global routing hold reads -121 ps at SS and -156 ps at FF (TNS -34.3 ns, 2,093 endpoints) against -329 ps (4,077); the worst remaining misses end behind a moved gate's own tree, 100 ps after the band's ungated registers. The stage's hold repair still did not end in 41 minutes, so hold is left to the ECO, which has not been run on the top. Port skew is 265 ps against 47 ps, since the balance sets regions' means and not the port registers' (top_route_aa2090e, top_clock_005bd2a).
- Flat timing of the whole block on the routed netlists and parasitics of the top of `aa2090e` and the slice of `8ff43cb`, func at SS, misses setup by 1,537 ps inside a slice and by 799 ps through the slices' ports, and hold by 336 ps, 134 ps through the ports (top_route_aa2090e). At FF hold misses by 285 ps (171 ps through the ports). The shift sessions had not ended.
- Mutants. The slice's check catches 25 of 30 over all modules and 16 of 20 in control logic at `7cc6cfb`, so the control bar is met and the all-modules bar is not. Cases in the random run catch 14, 98, 102 and 109, each resting on fixed draws replayed in a fixed order. A directed case in the race run catches 16 since `c233254` (the pair close from bank 3). Of the other survivors, five cannot change any port's behaviour and four have no catching test (lead weights, open-word class, pair due and follower read), and the all-modules bar needs the lead weights, which the testbench document argues no run reaches (`signoff/pending`, testbench document). The top's check still has no figure: at `7cc6cfb` its Yosys session that prepares the proof netlist peaked at 41.7 GB in 31 minutes, and its bench runs of the mutants had not ended 90 minutes after its start.
- Coverage. At `55dc82d` the coverage check gives no figure at either level, since the random run fails in its build at cycle 5143 with a first request 7 cycles after the grant was due (R13), while the same run passes in the bench check's build. The bench draws from one generator in several processes, and the coverage build runs them in another order within a time step, so the two builds' draws part from the random run's second phase on (`signoff run ... --only coverage` at both levels, `signoff/pending`). A bench that gives each stimulus stream a generator of its own, so that every run agrees in every build, makes the fill run fail in every build with the same late start (R13's bank conflict), after which neither coverage nor mutants has a figure; it is not taken into the bench while the RTL is frozen.
- Slice routing and ECO. The frozen RTL's first global route stopped with 79 overflow over bank 2 and at the banks' north corners; with M5 and M6 held back 15% rather than 25% it ends with none, and detailed routing then ends with no violation (`1a35cd5`, slice_route_1a35cd5). The ECO's detailed routing stopped twice on a flop's pin without an access point, where one net of a flop that stayed in place was routed again beside the kept wires of its other pins. Since `2972197` and `014049c` the flow takes up the wires around such a pin and routes again, and routes every net of a register on a rerouted net again, after which the ECO routes with no violation in 2 h 6 min at a peak of 47.7 GB. Hold is -61 ps at SS and -106 ps at FF after the ECO, since its hold buffers were sized on wire load models before their nets were routed; a second round on the final parasitics was not run (slice_eco_014049c). The rtl check pairs only part of the registers, since the elements of unpacked arrays are named differently in the RTL and in the netlists.
- Not done: the slice's second ECO round, the top's ECO on the slice's final views (its detailed routing left one short on M6), fill, stream and sign-off, the flat timing and summed drop of the new pair, `make signoff` from a clean checkout, LVS of the slices' interiors at the top (traced to their pins only, as the kit has no LVS deck) and revision aging past synthesis.

## RTL freeze

The base RTL is frozen at `aa1a21e`, and `rtl/` is unchanged since. From here on a change to `rtl/` needs a reason from a report, a review or a failing test, stated in its commit. Revision aging is built from this RTL with the patch in `eco/`, inside the outlines and pins below, which both revisions share.

| Level | Outline | Pins |
|---|---|---|
| slice | 256.18 by 203.58 um (core 254.02 by 201.42 um) | 301 signal pins on the north edge on M5, placed by `flow/slice/floorplan.tcl` |
| top | 1,084.7 by 542.7 um, 2.00:1, channels 11.61 to 12.00 um | 482 on the west edge, 1,168 on the east edge and 29 on the south edge, placed by `flow/top/floorplan.tcl` |

The RTL carries three known misses into the freeze, each listed under Status: the slice's link chase (review finding R12, placed WNS -1,130 ps, nine timing run records), late first requests in 20 of 400 random seeds (R13, four random run records) and the slice's size (R11, not attempted). The build from this RTL goes on to GDS and sign-off with them, and the design is not signed off.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the bench of revision aging, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |
| `make slice-gds`, `make slice-handoff`, `make slice-signoff` | the slice's scan chains, clock tree, routing, ECO, fill, GDS, hand-off views for each corner, the scan shift simulation and the full sign-off of the slice |
| `make slice-handoff-route` | early hand-off views of the routed slice before its ECO, on which the top's stages can run up to detailed routing with `TOP_SLICE_VIEWS=build/voq_slice/base/handoff_route` |
| `make top-handoff` | the routed top's hand-off views: LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | both levels to GDS, the sign-off of each level with the top on the slice's hand-off views, the comparison of both revisions' outlines and pins, the top's hand-off views, and the project's own checks on the final databases (flat timing, summed IR drop, floorplan and SLVT share), with every part run and the failures counted |
| `make compare-def` | the floorplan DEF of both revisions at both levels, with revision aging built from the patched sources and its top on the base slice's placed views, and `scripts/compare_def.tcl` on each level's pair |
| `make flat-timing` | flat timing of the whole block in OpenSTA from the routed netlists and parasitics of both levels, in both modes at SS and FF |
| `make aging-src`, `make aging-bench`, `make aging-synth` | revision aging: the patch in `eco/` applied to a copy of the sources, its bench, which fails unless every run passes, and its synthesis |
| `make bench-open-reads-rate` | the bench's test of the enqueue rate beside open-word reads, which is not one of the sign-off's runs; it prints `open_reads_enqueue_pct` and fails only on the bench's own checks |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
