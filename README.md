# Norwood-VOQ

Norwood-VOQ is the virtual output queue descriptor buffer of a scheduled-fabric ingress core, in ASAP7 at 1.0625 GHz. It holds 1,024 queues in eight identical slices of 128 queues (`voq_slice`, hardened once and placed eight times) under a top of shared logic (`norwood_voq`). Descriptors arrive on eight 56-bit enqueue streams, are packed two to four to a 128-bit queue word in each slice's four 256x128 banks, and leave as 144-bit cell requests on eight lanes when the fabric grants a queue.

![slice of the RTL of 22c4d6e, routed (M3 and M4 of the stream)](runs/pictures/slice_route_22c4d6e.png)

The documents are the [interface specification](doc/interface.rst), the [implementation plan](doc/plan.rst) with its floorplan, clocking and budgets, the [design review](doc/design_review.rst) and the [testbench](doc/testbench.rst). Run records and the table of runs are under [Runs](runs/index.rst).

## Status

The design is not signed off. The base RTL, frozen at `aa1a21e`, was changed at `22c4d6e` by four mends, at `709ae4d` by the packer's holder of four slots, at `68642aa` by a slice that discards at its reserve while its grants are disabled, at `738b57a` by a close whose first slot was dropped when it issued while the stream was idle, at `61e764c` by closes that wait for the open-word read port one a queue, in place of the close queue, at `3a8ef09` by a descriptor of a waiting queue taken in the cycle in which its close issues, at `b446909` by appends parked behind a waiting close, and at `483f250` by a descriptor that closes its queue's word again taken in the cycle in which the queue's waiting close issues, each with a bench case that fails before it, and at `0478acb` and `d8206b5` for the timing of the waiting closes (RTL freeze, below). The present RTL is that of `483f250`, with the bench of `7f37137`, whose closes run fails its two cases of appends of a second waiting queue (listed). The present RTL's base slice is placed in the frozen outline, and its revision aging was synthesized and its placement stopped, while the RTL of `284b8dd` is placed in both revisions (run record layout_483f250). The RTL of `d8206b5` is placed in both revisions (run record layout_d8206b5), and that of `3a8ef09` is placed and given its clock tree in both revisions, with the base top placed on the placed slice's views (run record layout_3a8ef09). Revision aging, the revision that ships, has not been routed on any RTL. The last routed layout is of the RTL of `22c4d6e`: both levels of revision base routed, filled and streamed from `380b60f` without their ECOs (run record layout_380b60f). On it the slice's whole sign-off fails, with 18 checks passed (drc, lvs, routing, equiv and coverage among them), rtl failed, and slack (setup -1,890 ps, hold -188 ps), clocks, electrical, ir, size, gatesim, bench and mutants open, and the top, routed with one short at a slice's edge, leaves slack (setup -617 ps, hold -121 ps), clocks, electrical, ir (the command's 4.18% and 5.54%, whose solver feeds each slice's current in along its centre line, a 'tool:' row, where `make top-ir` gives 1.87% and 0.95%) and routing open in a partial sign-off. Every figure names the run that made it and the RTL it was measured on. The figures of this page are those of commit `c49a2e3` and later, as each row's run names, and its newest are from the benches and layouts of `284b8dd` and `483f250`, the sign-off's bench check at `dd6fc1f` and the clean-clone CI run of `dd6fc1f`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, slice | 0.941 ns, placed WNS no worse than -47 ps | present RTL (`483f250`): base -1,374 ps and TNS -5,229 ns placed (hold +39.9 ps), from bank 0's read data through the unpacker's port arbitration into the park's owner register and the grant contexts' close records, which follow the take; revision aging not placed (stopped); RTL of `284b8dd`: base -1,428 ps placed, revision aging -1,341 ps; RTL of `0360335`: base -1,547 ps placed (hold +15.1 ps), TNS -4,626 ns, from the unpacker's registered grant queue into the open-word read address; RTL of `d8206b5`: base -1,398 ps placed (hold +40.2 ps), revision aging -1,504 ps placed (hold +32.3 ps), from the banks' read data through the unpacker's port arbitration into the open-word read address, the close's old word address and the waiting flags; RTL of `3a8ef09`: base -1,657 ps placed (hold +13.3 ps) and -1,640 ps after the clock tree (hold +7.8 ps at FF), revision aging -1,561 ps placed (hold +41.0 ps) and -1,658 ps after the clock tree (hold +8.0 ps at FF), the worst paths into the packer's released flags and their select over 128 queues; RTL of `3c18e63`: -1,145 ps placed and -1,221 ps after the clock tree (hold +9.8 ps at FF), with global routing stopped on overflow; RTL of `22c4d6e`: -1,774 ps after global routing with hold repaired there (hold -215 ps), and in the whole sign-off of the routed slice without its ECO setup -1,890 ps at SS and hold -179 ps (SS), -188 ps (TT) and -182 ps (FF), the hold misses behind clock leaves detoured among the banks; frozen RTL: -1,798 ps with hold -106 ps at FF after its ECO | layout_483f250, layout_d8206b5, layout_3a8ef09, layout_3c18e63, layout_380b60f, slice_eco_014049c |
| core clock at SS, top | 0.941 ns, placed WNS no worse than -47 ps | RTL of `3a8ef09`: -524 ps placed on the placed base slice's views (the grant decoder's push into slice 4's grant queue, hold +42.4 ps); RTL of `3c18e63`: -834 ps placed (grant decoder's push registers to slice 4's grant queue); RTL of `22c4d6e`: routed and filled without its ECO on the routed slice's hand-off views, setup -617 ps at SS (grant pins to the grant decoder) and hold -106 ps at SS and -121 ps at FF (a slice's configuration read data into a column's register) in sign-off; flat timing of the whole block: setup -1,877 ps and hold -192.6 ps at SS, -181.6 ps at FF | layout_3a8ef09, layout_3c18e63, layout_380b60f |
| grant to first request in a slice | at most 6 cycles (5 when idle) | 6 in the workload run; 7 in the random run (below) | bench check |
| descriptors accepted per slice | 99.9% of cycles (`enqueue_pct`) | 100.000% on the present RTL (`483f250`) and on that of `0360335` | workload run, base bench built with Verilator at `483f250` and `8004911` |
| requests per slice while cells are due | 99.9% of cycles (`request_pct`) | 99.997% on the present RTL (`483f250`) and on that of `0360335` | workload run, base bench built with Verilator at `483f250` and at `3074665` |
| closes every cycle | 99% of cycles | present RTL (`483f250`): every stream of the closes run takes a descriptor in each offered cycle but two, among them 200 descriptors in 200 offered cycles on slices 3 and 0 where queue 2 closes its word again while its close waits (200 in 201 on the RTL of `0360335`, before it), 80 in 80 behind closes that lost the read port, 1,536 in 1,536 and 1,000 in 1,000 beside open-word reads, and 100% in `make bench-open-reads-rate`; where an append of queue 4 meets the park held by queue 2 while both closes wait, 200 in 201 on slices 3 and 0, a miss (listed); with the grants of the closes behind burst reads started in every cycle from 10 to 40 over six mixes of closing queues on slice 3 (186 cases, in a bench build that is not committed), 11 cases refuse 1 or 2 descriptors, against 24 cases refusing 1 to 3 on the RTL of `0360335` | base bench built with Verilator at `483f250`, layout_483f250 |
| CI (`make test`) | under 180 minutes, aim 20 | 11 of 11 parts passed in 103 minutes (6,198 s) on a clean clone of `dd6fc1f` (the present RTL) with an empty HOME, beside slice placements in another worktree for about 35 minutes of it, the closes and random runs open as listed; the slice's synthesis (25 minutes) and placement (78 minutes) the longest path, the top's mutant check 67 minutes beside them, the aging part 12 minutes; alone on this machine, a clean clone of `876c2fd` passed in 77 minutes | `.ci/run` of clean clones of `dd6fc1f` and `876c2fd` |
| bench runs | all pass, under 40 s together | present RTL (`483f250`) with the bench of `7f37137`: 10 of 12 runs pass, the closes run failing in its two cases of appends of a second waiting queue (listed) and the random run from cycle 5191 by the late first request of review finding R13 with the same 11 errors as on the RTL of `3a8ef09` (listed), and `open_reads_rate` passes; the runs took 55 s at the slice and 54 s at the top in the sign-off's bench check at `dd6fc1f`, with closes and random open as listed | base bench built with Verilator at `483f250`, bench check at `dd6fc1f` (layout_483f250) |
| coverage | 90% of lines and branches | no figure on the RTL of `3a8ef09`, since the check stops where the random run fails under its coverage build at cycle 5464 by R13's late first request (listed); RTL of `61e764c`: slice 99.76% of lines and 99.72% of branches, top 99.80% and 99.76%, with no exclusion | coverage check in the CI runs of `543bbae` and `b74f9fe` |
| mutants | 85% of all, 70% of control | no figure at either level: with no mutant on, the random run fails by R13 on the RTL as Yosys reads it (listed), so the CI run of `b74f9fe` drew none; the last figure, 25 of 30 mutants at the slice (`7cc6cfb`), is of the frozen RTL's earlier bench | mutants check in the CI run of `b74f9fe`, `signoff/pending` |
| slice utilization | 55% with revision aging | present RTL (`483f250`): base 57.2% at global placement, over the 52% that leaves revision aging room (listed), revision aging not placed (its placement was stopped); RTL of `284b8dd`: revision aging 62.6% and base 56.8% placed in the frozen outline; RTL of `0360335`: base 56.9%; RTL of `d8206b5`: revision aging 61.8%, base 56.3%; RTL of `3a8ef09`: revision aging 62.0% placed and 66.8% after the clock tree; revision aging on the RTL of `22c4d6e`, before the waiting closes, 54% placed and 58% after the clock tree; every revision aging figure a miss (listed) | floorplan check on 3_1_global (layout_483f250, layout_d8206b5), layout_3a8ef09, aging_22c4d6e |
| top outline | rectangle of about 2:1, channels at most 12 um | 1,084.7 x 542.7 um, 2.00:1, channels 11.61 to 12.00 um | top_route_b025c87 |
| keep-out | 40 x 40 um, a third along the north edge, 60 um in, placement and M1 to M7 blocked | as specified, no instance inside | top_route_b025c87 |
| pin sides | enqueue and configuration west, requests east, grants south | as specified | top_route_b025c87 |
| SRAMs | 56 | 56 (7 a slice) | bank_count |
| cells | about 223,000 instances | slice 161,218 cells at synthesis on the present RTL (`483f250`, revision aging 178,402), 158,839 on `0360335` and 130,460 on `3c18e63`, and top 35,669 (the size check counted 114,460 without buffers and ties on the routed slice of `380b60f`, against at most 78,000, listed) | layout_483f250, layout_3c18e63, layout_380b60f |
| SLVT share | at most 25% of cells | frozen RTL: slice 8.33%, top 5.41%, whole block 8.19% | slice_route_5c846bc, top_route_b025c87 |
| scan | 8 chains, full scan | slice of the RTL of `22c4d6e`: the shift simulation of its routed hand-off netlist passes with 13,302 flops in 8 chains of 1,662 or 1,663; frozen RTL: top chain k through the top's segment k and chain k of slices 0 to 7, 13,000 or 13,001 flops a chain | layout_380b60f, top_route_82c6eb1 |
| static IR drop | 3% (0.5% slice, 2.5% top) | RTL of `380b60f`: slice 0.93% on VDD and 0.89% on VSS at 81.45 mW; top 1.87% on VDD and 0.95% on VSS with each slice drawing its 81.45 mW in `make top-ir`, which stands in for the command's check (that check reads 4.18% and 5.54% because its solver feeds each slice's whole current in along the slice's centre line, a 'tool:' row); summed 2.80% and 1.84% | layout_380b60f |
| revision aging | about 2,000 cells more, same outline and pins | the patch in `eco/` applies to the present RTL (`483f250`) and CI builds and runs its bench, which passes 15 of 17 in a clean-clone CI run of `dd6fc1f`, the closes run failing in its two cases of appends of a second waiting queue as in base (listed under `aging_bench_closes`) and the random run by R13's late first request (listed under `aging_bench_random`); synthesized on the present RTL, 178,402 cells against base's 161,218 and 9.2% more cell area (27,469 against 25,153 um2); synthesized on the RTL of `3a8ef09`, 176,707 cells against base's 156,044 and 10.8% more cell area (27,279 against 24,628 um2); synthesized on the RTL of `22c4d6e`, 149,357 cells against base's 128,194 and 16.3% more cell area; `make compare-def` passes at both levels on the RTL of `3a8ef09` (slice 256.176 x 203.580 um and 301 pins, top 1,084.704 x 542.700 um and 1,679 pins, equal in both revisions' floorplan DEF) | testbench document, layout_3a8ef09, aging_22c4d6e |
| clock trees | designed from the plan | slice: SRAM clock pins on the register tree, M5 wire RC; top: trunk and region trees from the floorplan, balanced to the plan's 12 ps between regions and 8 ps late to 12 ps early for the slices' clock pins (met at SS on the present top with the routed slice's views, regions within 1.7 ps and slices 4.7 ps early to 5.6 ps late, and on the globally routed slice's views from `380b60f`, regions within 2.3 ps and slices 6.2 ps early to 2.3 ps late, where at FF, which the plan does not balance, the slices' registers are 40 to 66 ps later than the top's; on the frozen RTL's top the slices were 29 to 53 ps early at FF) | slice_route_5c846bc, layout_22c4d6e, layout_380b60f, top_clock_7d7ead5 |
| routing, DRC, LVS, sign-off in every mode | SIGNOFF PASS at both levels | not routed on the RTL of `3a8ef09`, and revision aging on none; RTL of `22c4d6e` in revision base, routed without ECOs: the slice's whole sign-off SIGNOFF FAIL, with routing, drc, lvs, equiv, coverage, power and 12 more passed, rtl failed (16 constant request outputs, 5,009 registers and 169 macro inputs reported different, listed) and slack, clocks, electrical, ir, size, gatesim, bench and mutants open; the top routed with one short at slice 5's east edge, and in a partial sign-off without drc passing lvs, equiv's and rtl's other items, power, placement, grid and ten more, with slack, clocks, electrical and ir open | layout_380b60f |

Bench figures come from `signoff run signoff/NAME.toml --only lock,design,bench -j 2` at both levels. The bench's run time exceeds 40 s when the machine is loaded (50 s beside four other jobs).

What is open, with the causes in the run records and each miss in `signoff/pending`:

- Slice timing. Routed without its ECO, the slice misses setup by 1,890 ps and hold by 179 ps at SS and 182 ps at FF in its whole sign-off. The routes detour among the bank pairs, where the write buffers and held words crowd the channels, and detoured clock leaves of bank 3's write buffer cause the hold misses, the clock pin slew (638 ps) and the pulse width misses. Hold is repaired at global routing from `380b60f`, and the ECO must mend the rest. Its first run was rejected for its detoured guides, and the version that routes every net again (`205f8ef`) has not been run (layout_380b60f).
- Top timing. Routed without its ECO, the top misses setup by 617 ps at SS, from the grant pins to the grant decoder's registers in the band, and hold by 121 ps at FF, from the slices' configuration read data into the columns' registers. Flat timing reads that hold miss at -192.6 ps at SS, 86 ps worse than the top on the slice's timing views. One short on M6 remains at slice 5's east edge. The top's ECO, which routes such nets again and repairs hold (1,764 hold buffers), was still in detailed routing when these figures were committed.
- Size. The slice has 161,218 cells and 25,153 um2 of cells at synthesis on the present RTL (`483f250`), 160,188 on `284b8dd` and 158,839 on `0360335`, against the plan's 52,000, most of the growth since `3c18e63` (130,460) in the waiting closes' per-queue flags, first slots and old words and their selects over 128 queues (open_reads_61e764c), and the size check counted 114,460 without buffers and ties on the routed slice of `380b60f` against at most 78,000. Holding head and credit in the state macro (R11) is not started. Revision aging has 178,402 cells and 27,469 um2 on the present RTL, 17,184 cells and 9.2% of cell area more than base, where the requirements estimate 2,000 cells.
- Comparison with the RTL. The slice's rtl check failed on the routed slice of `380b60f` (16 outputs, 5,009 registers and 169 macro inputs reported different), because that synthesis merged arrays into wider words and named the flops after them. Synthesis now keeps every flop's element name, and on the placed and chained slice of `3c18e63` the check passes registers, macros and outputs (layout_3c18e63). No final slice of the present RTL has been checked. At the top, the slices' scan inputs rewired by the chains cannot be named to the command (a 'tool:' row).
- Late first requests (R13). The random run fails from cycle 5191 at both levels with 11 errors on the RTL of `3a8ef09` and on the present RTL (`483f250`), and from cycle 5184 in revision aging, each a first request 7 cycles after its grant was due. These were not traced on either RTL. On the RTL of `61e764c` it failed at cycle 5269 (open_reads_61e764c), and seeds 1 to 160 failed 4 on the RTL of `9814faa` (random_9814faa). A probe outside the repository, with every stream feeding its own slice over 8 queues with 30% header changes and 1-cell to 4-cell grants on both grant streams in every cycle, three in four of them for queue 0, met 224 late first requests of this kind in 32 rounds of 3,000 cycles, on the RTL of `3074665` and of `284b8dd` alike, and no refused descriptor (layout_483f250).
- Timing of the waiting closes. The per-queue waiting closes of `61e764c` add selects over the 128 queues' flags, first slots and old words. On the RTL of `d8206b5` the close's take no longer waits for the read port's decision and the released flags are read from registers, and the base slice places at -1,398 ps against -1,657 ps on `3a8ef09` and -1,204 ps on `738b57a`, the last RTL before the waiting closes. Its worst paths run from the banks' read data through the unpacker's link, class and port arbitration into the open-word read address, the close's old word address selected over 128 queues, and the waiting flags (layout_d8206b5). The RTL of `0360335`, with the park of `b446909`, placed base at -1,547 ps, worst on the open-word read address that the park does not change, so the 149 ps against `d8206b5` was not traced to the park and may be the variation of synthesis and placement (4 threads against 6). The present RTL (`483f250`) places base at -1,374 ps with TNS -5,229 ns, 603 ns worse than `0360335`, because the take of a descriptor that closes its queue's word again depends on whether the waiting close issues on a free port in that cycle, and so on the unpacker's late port request; its worst paths end at the park's owner register and the grant contexts' close records (layout_483f250).
- Coverage and mutants have no figure on the present RTL, since the coverage check stops and the mutants check draws none while the random and closes runs fail.
- Utilization. Base on the present RTL (`483f250`) is at 57.2% after global placement, 0.3 to 0.4 points over `0360335` and `284b8dd`, and revision aging placed at 62.6% on `284b8dd` in the frozen outline (61.8% on `d8206b5`, and 62.0% placed and 66.8% after the clock tree on `3a8ef09`), against the specification's 55%, because the waiting closes add about 26,000 cells. Both are listed (`aging_utilization`, `base_utilization`), and the floorplan check reads the item as open while its row stands in `signoff/pending`. Meeting 55% needs a smaller slice, such as the state macro holding head and credit (R11), since the outline is frozen, and it is not started.
- Revision aging's bench passes 15 of 17 on the present RTL. Its closes run fails in the same two cases as base's, and its random run meets R13's late start (from cycle 5184).
- Descriptors behind a waiting close. An append to the new word behind a waiting close is parked in one register of four slots that the slice's queues share, so it is taken while bursts hold the read port (`b446909`). A descriptor that closes its queue's word again while the queue's close waits is taken in the cycle in which that close issues on a free port, and a descriptor that appends to a second waiting queue while the park's owner still waits in the cycle in which its own close issues on a free port or the cycle after the owner's close issues, as the interface specification's Latency and throughput section states (`483f250`). Both are held while the bursts' reads keep the port. The closes run fails its two cases of appends of a second waiting queue (queues 2 and 4, grants from cycle 32, 200 descriptors in 201 offered cycles on slices 3 and 0, listed), and over grant starts 10 to 40 the closes behind burst reads still refuse 1 or 2 descriptors in 11 of 186 cases. Taking the port from the bursts' reads for such a close (`284b8dd`) gave 200 in 200 in every one of these cases, but with appends of five waiting queues behind a held park it took the port in four cycles running, and first requests left up to 9 cycles after their grants (layout_483f250), so it was withdrawn. A mend needs room for the appends of every waiting queue, or a read for the closes that the bursts cannot take, and the slice already exceeds the 55% utilization in the frozen outline without either (Utilization, above).
- Static IR drop. The slice's drop is 0.93% against its 0.5% share at 81.45 mW. The command's ir check at the top cannot spread a slice's current over its supply pins, so `make top-ir` stands in for it (1.87% and 0.95% on the top of `380b60f`, summed with the slice's 2.80% and 1.84%).
- Not run on the present RTL or on that of `3a8ef09`: global and detailed routing of either revision, the ECOs, fill, GDS and hand-off, the top's clock tree and routing, revision aging's top, both sign-offs, and `make signoff` from a clean checkout. Revision aging has never been routed. The slice's ECO that routes every net again (`205f8ef`) has not been run on any RTL.

## RTL freeze

The base RTL was frozen at `aa1a21e`. Each later change to `rtl/` states in its commit the failing test that called for it:

| Commit | Change | Test that fails before it |
|---|---|---|
| `709ae4d` | the holder of issued closes' first slots keeps four slots, so a waiting close issues in any cycle in which the open-word read port is free | closes run (open-word reads), which still fails after it (listed) |
| `a9ae2a3` | a burst's read of an empty or drained open word of the latest grant's queue leaves the read port to a close | closes run, reads of empty queues |
| `9819604` | a slice with its enqueue disabled takes and discards descriptors, so a packet behind them on stream 0 is answered | config run, packet behind a disabled slice |
| `d2dd1ea` | a fully sent word is freed when it closes, not at its queue's next burst | fill run, sent words freed |
| `8eecd60` | a word freed while its close waits in the close queue stays out of the free maps until that close issues | race run, held close reuse |
| `68642aa` | a slice with grants disabled keeps `enq_ready` high at its reserve and discards the descriptors that it accepts, so a packet behind them on stream 0 is answered | config run, packet behind a slice with grants disabled at its reserve (`packet_behind_full_slice`) |
| `738b57a` | a close that issues while the stream is idle loads its new word's first slot into the holder, since no append carries it | race run, close issued after the stream goes idle beside a held slot (`idle_close_slot`) |
| `61e764c` | a close that finds the open-word read port taken waits one a queue, with its old word's header, ends and link in the macros' spare bits and each queue's first slot in flops, in place of the close queue, the eight first-slot flops and the holder, so that only a descriptor of a waiting queue is held | closes run (open-word reads), `make bench-open-reads-rate` (88.3%), and on the first step `685ebbf` revision aging's `aging_refill`, `aging_wait`, `aging_renew`, `aging_reach` and `config` (a word closed at its first slot) |
| `3a8ef09` | a descriptor of a queue whose close waits is taken in the cycle in which that close issues, since its own write reaches the row a cycle later, unless it closes the queue's word again | closes run, descriptors behind a waiting close on slices 3 and 0 (80 descriptors in 87 offered cycles before it, in both revisions) |
| `0478acb`, `d8206b5` | the close's take is formed without the read port's decision, which cannot change it, the issuing queue's released flag is read and cleared from registers in the cycle after the issue, a waiting flag is cleared by each kind of issue decoded on its own, and the close's output stage loads the decision's header, ends and link in every cycle | none fails, since the change is for timing (layout_d8206b5); every base bench log but its wall-clock lines equals that of the RTL of `3a8ef09` in all 13 runs, and revision aging's 17 runs give the same results |
| `b446909` | an append to the new word behind a waiting close is parked in one shared register of four slots until that close has read its word, so it is not held while bursts hold the read port | closes run, closes behind burst reads on slices 3 and 0 (200 descriptors in 210 and in 203 offered cycles before it) |
| `284b8dd` | a descriptor that closes its queue's word again while the close waits, or that appends to a second waiting queue while the park holds another queue's slots, forces the waiting close onto the open-word port, which the unpacker yields for that cycle | closes run, closes behind burst reads with grants from cycle 25 and with two waiting queues from cycle 32 on slices 3 and 0 (200 descriptors in 201 offered cycles in each before it); withdrawn at `483f250` |
| `483f250` | closes are no longer forced; a descriptor that closes its queue's word again while the close waits is taken in the cycle in which that close issues on a free port, and its own close waits in turn | closes run, closes behind burst reads with grants from cycle 25 on slices 3 and 0 (200 in 201 before it); a review case of appends of five waiting queues with 1-cell grants from cycles 10 to 40, whose first requests left up to 9 cycles after their grants on `284b8dd` |

Revision aging is built from this RTL with the patch in `eco/`, inside the outlines and pins below, which both revisions share.

| Level | Outline | Pins |
|---|---|---|
| slice | 256.18 by 203.58 um (core 254.02 by 201.42 um) | 301 signal pins on the north edge on M5, placed by `flow/slice/floorplan.tcl` |
| top | 1,084.7 by 542.7 um, 2.00:1, channels 11.61 to 12.00 um | 482 on the west edge, 1,168 on the east edge and 29 on the south edge, placed by `flow/top/floorplan.tcl` |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command, which `.ci/run` calls: lock, design and bench sign-off at both levels, the bench of revision aging, the slice flow through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `make slice` | synthesis, floorplan, scan flop swap, power grid and placement of the slice, and its views for the top |
| `make top` | the same for the top, on the slice's views |
| `make slice-gds`, `make slice-handoff`, `make slice-signoff` | the slice's scan chains, clock tree, routing, ECO, fill, GDS, hand-off views for each corner, the scan shift simulation and the full sign-off of the slice |
| `SLICE_FINAL_FROM=5_2_route`, `TOP_FINAL_FROM=5_2_route` | given to every target that reads a level's final database or hand-off views, fills the routed level without its ECO; the fill is redone whenever the setting differs from the last make run's, and the later targets rebuild the ECO unless it is given again |
| `make slice-handoff-route` | early hand-off views of the routed slice before its ECO, on which the top's stages can run up to detailed routing with `TOP_SLICE_VIEWS=build/voq_slice/base/handoff_route` |
| `make slice-handoff-grt`, `TOP_ROUTE_SLICE_VIEWS=build/voq_slice/base/handoff_grt` | views of the globally routed slice on its routes' estimated parasitics, and the setting that gives them to the top's stages from the chains to detailed routing, so that the top is routed while the slice is; the top's ECO and later stages take `TOP_SLICE_VIEWS` |
| `make top-handoff` | the routed top's hand-off views: LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | both levels to GDS, the sign-off of each level with the top on the slice's hand-off views, the comparison of both revisions' outlines and pins, the top's hand-off views, and the project's own checks on the final databases (flat timing, summed IR drop, floorplan and SLVT share), with every part run and the failures counted |
| `make compare-def` | the floorplan DEF of both revisions at both levels, with revision aging built from the patched sources and its top on the base slice's placed views, and `scripts/compare_def.tcl` on each level's pair |
| `make flat-timing` | flat timing of the whole block in OpenSTA from the routed netlists and parasitics of both levels, in both modes at SS and FF |
| `make top-ir`, `make ir-sum` | the top's static drop with each slice's current entering at every M7 strap over its supply pins, from the final top and both levels' sign-off reports, and the drops of both levels added for each rail |
| `make aging-src`, `make aging-bench`, `make aging-synth` | revision aging: the patch in `eco/` applied to a copy of the sources, its bench, which fails unless every run passes, and its synthesis |
| `make bench-open-reads-rate` | the bench's test of the enqueue rate beside open-word reads, which is not one of the sign-off's runs; it prints `open_reads_enqueue_pct` and fails only on the bench's own checks |
| `make check-cases` | the own checks that read text files (grant latency, summed IR drop, DEF comparison and the pending rows of an own check and of revision aging's bench) on the good and bad inputs written by hand in `tests/cases/`, failing unless every good case passes and every bad case fails with its message |

The build folder `build/` is local and may be a link to a cache folder. A stage is redone when the content of its inputs changes, not their dates. Every result is rebuilt from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.
