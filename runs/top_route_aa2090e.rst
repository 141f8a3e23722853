Top routing, stream and sign-off on the routed slice's views, commit aa2090e
============================================================================

The top's global routing database of run record top_8ff43cb (commit ``bfe92c0``'s stage, hold left to the ECO) was routed in detail, filled and streamed with the routed slice of ``8ff43cb`` merged in, and signed off. The checkout was ``aa2090e``, whose RTL is that of ``8ff43cb`` and whose flow after global routing equals main's, with the sign-off configurations' patience of ``7f547c6``. The slice's hand-off views and stream were copied out of the slice's build into a folder of the top's own before the run, so that later work on the slice could not change them::

    make top-route top-final top-gds top-layout-picture TOP_FINAL_FROM=5_2_route THREADS=8 \
        TOP_SLICE_VIEWS=<copy of the routed slice's handoff folder> TOP_SLICE_GDS=<copy of its final.gds>

Detailed routing ran with eight threads, and fill, stream and picture with four. The ECO was not run, since the hold misses that it would repair number in the thousands (run record top_8ff43cb).

.. image:: pictures/top_final_aa2090e.png
   :width: 600

The picture shows M3 (blue) and M4 (orange) of the stream, with the eight slices' own wiring.

Detailed routing
----------------

Routing ended with no violation and no antenna violation after 7 iterations in 3 h 12 min, at a peak of 14.5 GB. It ran beside other work, with the machine's memory full for about an hour of the first iteration::

    iteration 0   19,268
    iteration 1    2,766
    iteration 2    2,155
    iteration 3       80
    iteration 4        1
    iteration 5        1
    iteration 6        0

It left 1,447,662 um of wire and 626,067 vias. Fill placed 453,317 filler and decap cells, and the stream had no orphan cell.

Sign-off
--------

``signoff run signoff/norwood_voq.toml -D rev=base -D slice_views=<the copied views>`` ran in three parts side by side, each with its own ``--out``: the function, logic, layout and timing checks (``-j 4``), gatesim, power and ir (``-j 2``), and drc and lvs (``-j 3``). Coverage and mutants were not run on this checkout. The top now passes size, design, parasitics, corners, placement, grid, macros, exceptions, sdc and power, and structure, crossings, constrained and the clock items of equiv pass as well, where only their pending rows of the earlier top (grant pin registers on an unclocked clone) made them fail. Those rows are removed. The others:

================ ======= ==================================================================================
Check            Result  Figure and cause
================ ======= ==================================================================================
bench            OPEN    14 of 15, the review run's rate case on the RTL of ``8ff43cb``
gatesim          OPEN    22 of 24, review only, on the synthesized and the final netlist
equiv, rtl       OPEN    ``u_slice_0/scan_in[7:0]`` rewired by the chains (tool row); ``u_xbar.discarded[1]``
                         undecided in rtl
slack            OPEN    setup -886 ps at SS (3,173 of 19,954 endpoints); hold -226 ps at SS (1,538),
                         -216 ps at TT and -218 ps at FF (2,583); output hold -36 ps at FF (1,033 of 1,051)
clocks           OPEN    port skew 265 ps at SS against 47 ps; clock pin slew 188 ps at TT against 60 ps
electrical       OPEN    333 pins over the slew limit at SS, worst 849 ps at a cloned rib buffer's input
================ ======= ==================================================================================

The worst setup path again enters at ``gnt_data[11]`` on the south edge and ends at the grant decoder's ``ready[1]`` register in the band, 540 um north. The hold misses are those of global routing in run record top_8ff43cb, from the cloned rib buffers and the band's rib wires, whose first cause ``005bd2a`` removes (top_clock_005bd2a)::

    hold/func/SS: -0.22583 ns, g_column[5].rdata_register[17]$_DFF_P_/QN to g_column[1].rdata_register[29]$_DFF_P_/SI;
        1538 of 19954 endpoints miss
    output_hold/func/FF: -0.03646 ns, g_lane[3].u_req_retime.lane_main_data[104]$_DFFE_PP_/QN to req_data[536];
        1033 of 1051 endpoints miss

The port registers' clock arrivals spread from the band's columns to the south edge, and the balance stage sets each region's mean against the others rather than the port registers against their own mean, so nearly every port register lies outside 47 ps of it. The output hold misses at req_data come from the same spread.

The power check gave 30.5 mW for the top's own cells on the workload at TT (17.7 mW internal, 12.7 mW switching, 9.7 mW in the clock network, 0.1 mW leakage). The slices count only with what their Liberty view states, which is nothing, so the block's total is the top's figure plus eight times the slice's 80.1 mW (run record slice_signoff_8ff43cb). The ir check, on the bump sites of the top's M9 straps as ``power.sources``, passes::

    drop/VDD: 2.2069 % (at most 2.5), 15.4 mV at clkbuf_leaf_4_clock_band_east_far_net_regs (1079.89, 539.19)
    drop/VSS: 1.0144 % (at most 2.5), 7.1 mV at clkbuf_5_21_0_clock_band_east_far_net_regs (1083.08, 484.38)

The project's sum over both levels (``scripts/ir_sum.tcl`` on the slice's power and ir report of slice_signoff_8ff43cb and this run's) fails on VDD::

    ir sum: FAIL VDD 3.136% (voq_slice-base 0.9289% and norwood_voq-base 2.207%, limit 3.0%)
    ir sum: PASS VSS 1.903% (voq_slice-base 0.8881% and norwood_voq-base 1.014%, limit 3.0%)

The top's worst VDD drop lies at the die's north-east corner, beyond the last row of bumps, and the slice's at its state macro.

lvs passes. The kit has no LVS deck, so the check traced the stream's metal and vias to the cells' pins, and traced the slices to their pins without checking inside them. The ``levels`` check stays open, since no run of the slice's own has judged the stream that was merged, and ``record`` since runs/signoff.csv has no row for the top.

Flat timing
-----------

``make flat-timing`` read the top's final netlist and parasitics as the sign-off wrote them, and the routed slice's hand-off netlist and parasitics for each of the eight copies (``read_spef -path``), with propagated clocks, one mode and corner a session, each on four threads. The session of func at SS took about 50 minutes at 25 GB::

    flat timing: FAIL func SS setup WNS -1537.4 ps TNS -40294.300 ns, worst through the slices' ports -798.5 ps (propagated clocks)
    flat timing: FAIL func SS hold WNS -335.7 ps TNS -207.825 ns, worst through the slices' ports -133.9 ps (propagated clocks)

The session of func at FF followed::

    flat timing: INFO func FF setup WNS -691.8 ps TNS -8803.180 ns, worst through the slices' ports -295.5 ps (propagated clocks)
    flat timing: FAIL func FF hold WNS -285.0 ps TNS -352.539 ns, worst through the slices' ports -170.7 ps (propagated clocks)

The worst setup path lies inside slice 1, from bank 2's read data to the enqueue entries' clock gate, as in the slice's own sign-off (-1,523 ps). Through the ports the worst runs from a column's grant register to the slice's ``gnt_ready`` register. The worst hold path enters at ``scan_in[3]`` and ends at a column entry register, and through the ports the request registers of slice 0 reach the request lane's retiming registers 134 ps early, where the top's tree clocks those registers later than the slice's clock pin plus its insertion delay.

Not done
--------

The drc check of the top's stream, run on its own with lvs, cut the die into 1,199 windows and had checked 222 of them in about two hours, so it was stopped, and the top has no drc figure. At that rate the whole check needs about nine hours on three jobs. The flat timing sessions of shift had not ended either. The ECO, coverage and mutants were not run on this checkout, and neither was the shift simulation of the routed top's chains. The routed slice is that of ``8ff43cb``, whose RTL main no longer has, so every figure here is of that RTL.
