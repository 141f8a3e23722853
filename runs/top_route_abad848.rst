Clones in the top's clock tree stage at commit abad848
======================================================

The databases of the top route record (commit ``6923ae9``) were read again with ``openroad -threads 4`` to find where the cloned clock gates of its clock tree stage come from. No stage was run for this record.

Origin of the clones
--------------------

The placement, scan and chains databases hold no instance named ``clone*``. In the chains database the gated clock ``g_lane[4].u_req_retime.column_skid_clk`` has 129 terminals (its clock gate and 128 flops). In the clock tree database the same net has two, and the clone ``clone_1_g_lane[4].u_req_retime.u_column_skid_gate.u_icg`` drives the 128 flops on ``clonenet_1_g_lane[4].u_req_retime.column_skid_clk`` from ``clonenet_1_clock_middle_west_near_net``:

============ ============================================= ========= =============================================
Database     Driver of the flops                           Terminals Clock of the driver
============ ============================================= ========= =============================================
3_4_chains   ``u_column_skid_gate.u_icg``                  129       ``clk``
4_cts        ``clone_1_..u_column_skid_gate.u_icg``        128       ``clonenet_1_clock_middle_west_near_net``
4_cts        ``u_column_skid_gate.u_icg`` (original)       2         ``clknet_leaf_4_clock_middle_west_near_net``
============ ============================================= ========= =============================================

The clock tree builder reports the gated net with one sink when it collects its nets (``CTS-0041 Net "g_lane\[4\].u_req_retime.column_skid_clk" has 1 sinks. Skipping...``), so the clone was made inside ``clock_tree_synthesis`` before any tree was built, and not by ``repair_design`` or ``repair_timing`` later in the stage: the stage's timing report (``4_1_tree``) already lists the clone, ahead of both repairs. The installed OpenROAD holds ``cts::TritonCTS::cloneClockGaters``, which splits a clock gate whose sinks lie far apart, and ``clock_tree_synthesis`` has no option to turn it off (its flags are read from the command's own procedure). Its new nets (``clonenet_*``) were not in the ``-clk_nets`` list, which is collected before the command runs, so they got no tree.

Not done
--------

No fix was run. The two ways open are to give the clones' nets trees in a second ``clock_tree_synthesis`` on the ``clonenet_*`` nets, or to keep the lane's gated flops together so that the builder has no reason to split their gate (the 128 flops of ``column_skid_clk`` span the band). Whether the builder skips a clock gate marked ``set_dont_touch`` is not known. The clock slew and skew after a fix were not measured. The east end of the band was not spread, and the overflow on the keep-out was not traced.

The global routing stage now stops after 8 extra iterations (about 20 minutes at two minutes each) with a message naming the congestion map. It has not been run with that limit.
