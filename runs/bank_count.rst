Bank count of the slice
=======================

The slice was synthesized at 3, 4 and 5 banks with the project's synthesis settings (``flow/slice/config.mk``, ORFS synthesis, parameter ``BANKS`` set through ``VERILOG_TOP_PARAMS``), on the slice RTL of commit ``a002712`` with the unpacker changes then in progress. The counts are from ``synth_stat.txt`` of each run.

===== ========= ========== ========= ====== ================== ==========================
Banks Cells     Flip-flops Clock     Banks  Area (um2, with    Block (8 slices and a top
                           gates            macros)            of 22,200 cells)
===== ========= ========== ========= ====== ================== ==========================
3     82,109    11,264     143       3      14,891             679,000 instances, 48 SRAMs
4     86,781    11,818     145       4      16,830             716,000 instances, 56 SRAMs
5     92,677    12,523     147       5      18,900             763,000 instances, 64 SRAMs
===== ========= ========== ========= ====== ================== ==========================

Each bank adds about 4,700 cells (its 256-bit free bitmap and search, its write buffer and its read path) and 1,404 um2 of macro.

The requirements ask for about 223,000 instances and 56 SRAMs as placed. Only four banks give 56 SRAMs. The instance count is about three times the estimate at every bank count, because the slice logic itself is larger than planned: the per-queue tags (header, slot ends and tail address for 128 queues), the per-queue head and credit, the held words of the grant contexts and the two 128-way lookups account for most of the flip-flops. The bank count moves the total by 5% a bank and cannot bring it near the estimate. The slice is therefore built with four banks, the parameter's default.

Not run: placement at 3 or 5 banks, and any simulation at 3 or 5 banks. The top cell count (22,215) is from a plain Yosys map of the top with the slices as black boxes, not from the project's synthesis.
