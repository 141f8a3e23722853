CASES := tests/cases

# every own check that reads text on its hand-made cases: a good case must
# pass and a bad case fail, and each must print the text given
.PHONY: check-cases
check-cases:
	@cases=0; failed=0; \
	expect() { \
		want=$$1; text=$$2; shift 2; cases=$$((cases + 1)); \
		output=$$("$$@" 2>&1) && verdict=pass || verdict=fail; \
		if [ $$verdict = $$want ] && printf '%s\n' "$$output" | grep -qF -- "$$text"; then \
			echo "$$want as expected: $$*"; \
		else \
			failed=$$((failed + 1)); \
			echo "case FAIL: $$* gave $$verdict, where $$want with \"$$text\" was expected"; \
			printf '%s\n' "$$output" | sed 's/^/    /'; \
		fi; \
	}; \
	own_check() { list=$$1; shift; ($(call own_check,grant_latency,"$$@",$$list)); }; \
	\
	expect pass "grant latency: PASS, 6 cycles" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/good.log; \
	expect fail "grant latency: FAIL, 7 cycles" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/over_limit.log; \
	expect fail "grant latency: FAIL, 9 cycles" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/leading_zero.log; \
	expect fail "0 lines 'FIGURE grant_latency_max'" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/no_figure.log; \
	expect fail "2 lines 'FIGURE grant_latency_max'" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/two_figures.log; \
	expect fail "unreadable line 'FIGURE grant_latency_max 6.5'" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/unreadable.log; \
	expect fail "no workload log at" tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/absent.log; \
	expect fail "no log named" tclsh scripts/grant_latency.tcl; \
	\
	expect pass "grant latency: PASS" own_check $(CASES)/own_check/clear.pending \
		tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/good.log; \
	expect fail "grant latency: FAIL, 7 cycles" own_check $(CASES)/own_check/clear.pending \
		tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/over_limit.log; \
	expect pass "grant_latency: OPEN, failed with status 1" own_check $(CASES)/own_check/listed.pending \
		tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/over_limit.log; \
	expect fail "grant_latency: passes, so its row" own_check $(CASES)/own_check/listed.pending \
		tclsh scripts/grant_latency.tcl $(CASES)/grant_latency/good.log; \
	\
	expect pass "ir sum: PASS VSS 1.85%" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top.json; \
	expect pass "ir sum: PASS VDD 2.5%" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top.json \
		$(CASES)/ir_sum/top_ir.txt; \
	expect fail "ir sum: FAIL VDD 3.1%" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top_over.json; \
	expect fail "ir sum: FAIL VSS 3.05%" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top.json \
		$(CASES)/ir_sum/top_ir_over.txt; \
	expect fail "two reports are needed" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json; \
	expect fail "no sign-off report at" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/absent.json; \
	expect fail "unexpected token" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice_truncated.json $(CASES)/ir_sum/top.json; \
	expect fail "has no items of the ir check" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice_no_ir.json $(CASES)/ir_sum/top.json; \
	expect fail "unreadable item drop/VDD" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice_unreadable.json $(CASES)/ir_sum/top.json; \
	expect fail "counts each voq_slice at 60.0 mW" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json \
		$(CASES)/ir_sum/top_other_load.json; \
	expect fail "so the slices drew nothing" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top_no_load.json; \
	expect fail "the rails differ" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top_one_rail.json; \
	expect fail "no output of the top's own drop check" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json \
		$(CASES)/ir_sum/top.json $(CASES)/ir_sum/absent.txt; \
	expect fail "unreadable line" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top.json \
		$(CASES)/ir_sum/top_ir_unreadable.txt; \
	expect fail "loads each slice with 60.0 mW" tclsh scripts/ir_sum.tcl $(CASES)/ir_sum/slice.json $(CASES)/ir_sum/top.json \
		$(CASES)/ir_sum/top_ir_other_load.txt; \
	\
	expect pass "outline and pins: PASS" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def $(CASES)/compare_def/aging.def; \
	expect fail "pin req_valid: base" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def $(CASES)/compare_def/pin_moved.def; \
	expect fail "pin req_valid only in base" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/pin_missing.def; \
	expect fail "pin req_ready only in aging" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/pin_added.def; \
	expect fail "declares 3 pins and gives 2" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/pins_short.def; \
	expect fail "aging 'DIEAREA ( 0 0 ) ( 256392 203580 ) ;'" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/die_wider.def; \
	expect fail "aging 'UNITS DISTANCE MICRONS 2000 ;'" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/units.def; \
	expect fail "has no DIEAREA" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def $(CASES)/compare_def/no_diearea.def; \
	expect fail "has no PINS section" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def $(CASES)/compare_def/no_pins.def; \
	expect fail "unreadable pin statement" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def \
		$(CASES)/compare_def/pin_unreadable.def; \
	expect fail "no aging DEF at" tclsh scripts/compare_def.tcl $(CASES)/compare_def/base.def $(CASES)/compare_def/absent.def; \
	expect fail "no base DEF at" tclsh scripts/compare_def.tcl $(CASES)/compare_def/absent.def $(CASES)/compare_def/base.def; \
	\
	expect pass "aging_bench_random: OPEN" scripts/aging_bench_judge.sh $(CASES)/aging_bench/summary.txt \
		$(CASES)/aging_bench/pending.txt workload closes random; \
	expect fail "aging_bench_closes: FAIL, no result" scripts/aging_bench_judge.sh $(CASES)/aging_bench/summary_missing_run.txt \
		$(CASES)/aging_bench/pending.txt workload closes random; \
	expect fail "aging_bench_workload: FAIL, no result" scripts/aging_bench_judge.sh $(CASES)/aging_bench/absent.txt \
		$(CASES)/aging_bench/pending.txt workload closes random; \
	expect fail "aging_bench_random: FAIL (aging random: BENCH FAIL no result)" scripts/aging_bench_judge.sh \
		$(CASES)/aging_bench/summary.txt $(CASES)/aging_bench/pending_unlisted.txt workload closes random; \
	expect fail "aging_bench_closes: passes, so its row" scripts/aging_bench_judge.sh $(CASES)/aging_bench/summary_passes.txt \
		$(CASES)/aging_bench/pending.txt workload closes random; \
	expect fail "aging_bench_refill: names no run" scripts/aging_bench_judge.sh $(CASES)/aging_bench/summary.txt \
		$(CASES)/aging_bench/pending_stray.txt workload closes random; \
	expect fail "no pending list at" scripts/aging_bench_judge.sh $(CASES)/aging_bench/summary.txt \
		$(CASES)/aging_bench/absent.txt workload closes random; \
	\
	echo "check-cases: $$((cases - failed)) of $$cases cases as expected"; \
	[ $$failed -eq 0 ]
