Slice placement at commit 7ce87d9
=================================

Commit ``7ce87d9`` holds the slice RTL after the bench work of the bench record (head-link records in the queue state, open second words read beside their heads, follower freshness, drained closes). The slice alone was built from the repository's ``make slice THREADS=4``. Commit ``6289c39`` changes two lines of the read arbitration after it and was not placed.

.. image:: pictures/slice_place_7ce87d9.png
   :width: 400

From ``3_place.summary.rpt``::

    tns max -6419421.00
    wns max -1494.28
    worst slack min 13.18
    Design area 21358 um^2 69% utilization.

================== ============================ ============================
Figure             2a680ed                      7ce87d9
================== ============================ ============================
synthesized cells  88,330                       104,355
flops              not recorded                 12,286
worst setup slack  -973 ps                      -1,494 ps
total setup slack  -4,427 ns                    -6,419 ns
failing endpoints  9,977                        9,291
worst hold slack   +13.2 ps                     +13.2 ps
utilization        65%                          69%
================== ============================ ============================

The worst path now runs from bank 3's output (the link bits of an arriving word) through the grant context's chain, the class of the next address, the read arbitration and the port select into bank 1's address, 2,357 ps of arrival against 863 ps required, with 61 cells on the way. The same arbitration sets whether each bank's write buffer drains, so the buffers' held words of banks 1 and 2 are the next endpoints, 1,470 to 1,484 ps short. The bench changes lengthened this path, since the arbitration now also weighs the open second word, the close pressure and the follower's read state, and added 16,000 cells, most of them the per-context close records, the drained marks with their 128-way selects in the packer, and the link records of the queue state.

What removes the path is the restructure that review findings R11 to R13 plan. Each context's next read address is registered when its word arrives, the read arbitration is split by bank and decided from registered ages and urgency, and only the choice between a bank's registered address and the arriving word's link stays in the cycle. It was not started in this round. Not measured here: the SLVT share (the project's check needs the top's database as well on this commit) and anything after placement.
