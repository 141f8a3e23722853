Top clock balance to the plan's figures
=======================================

The plan (Clocks and reset) balances the top's regions to within 12 ps of the latest and each slice's clock pin to between 12 ps early and 8 ps late against the top's registers, and derives the port budgets from that. The clock tree repair stage of the top (``flow/top/cts_repair.tcl``) allowed 24 ps between regions and 12 ps either way for the slices. This run is the stage of ``7d7ead5`` on the frozen RTL, in a build of its own: the slice through placement and its placed views, then ``make top-cts`` on them (4 threads, 13 min 15 s for the clock tree stages).

Cause
-----

The balance loop inserted BUFx2 cells, each about 32 ps at SS ahead of a BUFx12, more than the 12 ps window of the regions, so with three regions the loop could only take turns between them. The slices' clock pins present 18 fF, so a delay cell that drove a pin directly took two to three times its listed delay and the slices overshot. Legalizing the cells after the loop moved the regions apart again (97 ps with the former loop).

Fix
---

Each balance point now ends on one of ten buffers whose delays at SS lie 1.4 to 6.6 ps apart, every region keeps at least one cell so that it can be trimmed either way, a late point sheds or swaps a cell, and the delay of each change is measured rather than assumed. Each slice's clock pin has a buffer of its own behind its delay cells. Each round is legalized before it is measured, and the delay cells are held in place between balances, since the hold repair's legalization moved the trunk's chain of 18 cells by 16.3 ps. The stage prints whether the figures are met::

    balanced at SS: region means within 1.9 ps of the latest (12 allowed), slices -9.3 to +0.9 ps from the top's registers (-12 to +8 allowed)
    balanced again at SS: region means within 2.4 ps of the latest (12 allowed), slices -7.0 to -0.5 ps from the top's registers (-12 to +8 allowed)

============================= ================ =================================
Balance                       Regions (SS)     Slices against top registers (SS)
============================= ================ =================================
former loop, its own figures  96.8 ps apart    -23.1 to -9.0 ps
first balance                 1.9 ps apart     -9.3 to +0.9 ps
second balance, after repair  2.4 ps apart     -7.0 to -0.5 ps
============================= ================ =================================

The stage ended with setup -599.7 ps (TNS -681.7 ns) and hold +10.5 ps at SS and +9.8 ps at FF after 8,870 hold buffers.

Not met or not run
------------------

The figures are met at SS only. At FF the slices' clock pins stand 29 to 53 ps before the top's registers after the second balance, because the delay cells are chosen on their SS delays. The top of the present RTL has not been through this stage, and no top has been routed with it.
