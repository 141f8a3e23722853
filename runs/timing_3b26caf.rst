Slice timing at commit 3b26caf
==============================

At ``7bfd6cc`` the worst path to the lead registers ran through a chain of adder cells after the offset loop's compare and select cells. In each per-offset copy of the loop the position after the request (the offset plus the slots taken) and its distance into the second word were summed after the count of slots taken, and compared with the words' used-slot counts to find whether the request ends an open word, which sets the request's validity and the outcome. Commit ``3b26caf`` forms each word's end counted from the offset (the first word's used slots less the offset, and both words' used slots less the offset) from registers and compares the slots taken with them. The sums remain only on the way to the next offset.

Every bench log equals that of ``4d6064d`` at both levels (14 of 15 items, only the review run's rate case fails), the 12 runs and the random run with seeds 1 to 60 give logs equal to those of ``f836400``, and ``make aging-bench`` gives logs equal to those of ``7a89cc6`` (13 of 15).

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -3036340.00
    wns max -1230.03
    Design area 23736 um^2 77% utilization.

================================ ================ ================
Placed, SS                       7bfd6cc          3b26caf
================================ ================ ================
worst setup slack                -1,174 ps        -1,230 ps
total setup slack                -3,352 ns        -3,036 ns
synthesized cells                122,572          122,664
lead registers                   -1,174 ps        -1,230 ps
packer view registers            -1,056 ps        -1,003 ps
bank address pins                -974 ps          -933 ps
contexts' close records          -1,057 ps        -964 ps
window words                     -872 ps          -810 ps
contexts' held words             -837 ps          -788 ps
offset loop                      -630 ps          -595 ps
================================ ================ ================

Total slack improves by 316 ns and every group but the leads by 35 to 93 ps. The lead registers are still the worst endpoints and lose 56 ps, so their late input is not the open-word end alone. Their paths were not read on this placement. Not run: the paths of this placement in detail, the SLVT share and every stage after placement.
