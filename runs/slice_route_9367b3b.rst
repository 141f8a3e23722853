Slice of 9367b3b to detailed routing
====================================

``make slice-handoff THREADS=8`` on the RTL of commit ``9367b3b`` (the bench figures of run record bench_f0ae724) ran synthesis, floorplan, scan flop swap, power grid, placement, chains, clock tree and global routing, and was stopped in detailed routing when the router was killed for want of memory. No routed database, GDS, hand-off view or sign-off run came from it.

Stages
------

.. image:: pictures/slice_place_9367b3b.png
   :width: 480

Synthesis gave 105,498 cells (18,755 um2). Timing at SS with OCV and uncertainty, from each stage's summary report:

=============== ========= =========== ========= ===========
Stage           WNS (ps)  TNS (ns)    Hold (ps) Utilization
=============== ========= =========== ========= ===========
placement       -1,009    -5,406      +13.2     69%
clock tree      -1,142    -6,220      +7.4      74%
global routing  -1,258    -6,958      +3.4      74%
=============== ========= =========== ========= ===========

The worst placed path ran from a bank write buffer's ``last_row`` register into the packer's open-word view registers (``u_packer.view_ends[2]``, 1,880 ps against 871 ps), ahead of the grant contexts' held words (-996 ps). Global routing ended with no overflow (M2 62.7% and M3 58.1% of their resources).

Detailed routing left 58,237 violations after its first iteration and 12,725 after the second, and was killed (exit 137) half way through the third at 34 GB, while other jobs on the machine held the rest of its memory. The previous record needed 33.4 GB for this stage. A routing run must have the machine's memory to itself.

Registers at the ports
----------------------

The clock tree database was read in OpenSTA with the clock propagated, and each register on a path from or to a slice port was listed with its clock arrival at SS (a script outside the repository). Of 5,202 such registers, 4,919 were on the path of ``rst_n``, which reached every synchronous reset, and 388 of these lay more than 47 ps from the mean of 307 ps. Apart from the reset, the outliers were three clock gates enabled from ``enq_valid`` and ``req_ready`` (156 to 197 ps). The RTL now registers ``rst_n`` once at the slice port (review finding R14) and loads the port registers through their own enables, so that neither stays on a port path. These changes have not been through the flow yet.

Not done
--------

Detailed routing, the ECO, fill, GDS, hand-off views and the whole sign-off run of the slice, and with them the list of sign-off failures in ``signoff/pending``.
