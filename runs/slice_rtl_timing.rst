Slice RTL timing rounds
=======================

After the first placement missed the clock by 2 ns, the slice RTL was restructured in rounds. Each round was judged by the project's synthesis (``flow/slice/config.mk``) and a timing run on the synthesized netlist at SS with no wires, ideal clocks, the 5% derates and 28 ps of uncertainty. Those figures are optimistic. Placement added about 200 ps to the worst path of commit ``49db439`` (see the table of runs).

============ ============================================================ ========== ============ ========
Commit       Change                                                       WNS (ps)   TNS (ns)     Cells
============ ============================================================ ========== ============ ========
a002712      dequeue front end with six grant contexts (starting point)   -1,701     -11,620      86,141
(round 1)    allocator claims free rows ahead of the take, admission       -779       -5,870       83,999
             formed for each outcome of the offset loop
(round 2)    clock gates on the held words of the grant contexts           -760       -5,400       82,898
49db439      packer stall formed for both outcomes of the port request     -740       -5,249       81,791
165530b      packer: registered skid head, tags written a cycle late with  -720       -3,344       82,880
             forwarding, displaced close parks the new slot 0 in a holder
1d5ac5a      offset loop: cell fit from parallel running sums              -715       -3,105       82,024
============ ============================================================ ========== ============ ========

The worst paths that remain at ``1d5ac5a``, from the timing run's path report:

* The unpacker's grant-context logic, from ``u_unpacker.ring_head`` through about 40 cell levels to ``gnt_ready`` (-715 ps), the horizon of owed requests (-703 ps) and the held and window words (about -660 ps). This is the per-context age, lead, urgency and link-chase arbitration, which also drives the packer's open-word read.
* The packer's open-word view (-694 ps) and close queue (-676 ps), which start in the same context logic.
* The allocator's free counts (-674 ps) and the enqueue skid's clock gate (-673 ps).

Planned RTL change: keep the grant contexts in fixed slots with registered ages, leads and urgency, split the read arbitration by bank, and register each context's next read address when its word arrives, so that only the bank-to-bank link choice stays in the cycle. Slot lengths, ends and used slots are still computed in the offset loop's cycle and move to the window load, as the plan states.

The bench stayed functionally clean through the rounds: every run delivers every descriptor exactly once and in order. The enqueue rate of the workload rose from 72.3% to 80.0% when the displaced close stopped stalling the enqueue port (``165530b``). What limits it now lies ahead of the slice port: in the workload every slice holds ``enq_ready`` high in all but 1 to 6 of 13,000 cycles, yet sees no descriptor in about 2,900 of them. Blocking between enqueue streams in the crossbar is the likely cause and was not confirmed.

Cell counts are over the 78,000 that the size check allows (1.5 times the planned 52,000). Most of the combinational cells are 128-way read multiplexers (the packer reads its tags at three addresses and the unpacker reads its head table) and the per-context copies of arriving words.
