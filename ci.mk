# continuous integration: every part runs, and the last line counts them
CI := $(BUILD)/ci
CI_PARTS := ci-mutants ci-layout ci-function-top ci-function-slice ci-aging-bench ci-coverage ci-early-top \
	ci-four-state ci-grant-latency ci-slvt-share ci-check-cases

# CI runs CI_THREADS parts side by side. The slice's synthesis is a single
# thread, so the checks that need no layout run beside it, one thread each,
# the longest first. Global placement then waits for them and takes
# CI_THREADS threads, the flow's own THREADS, so that CI judges the database
# that make slice builds. The mutant checks run on beside the placement,
# since the top's takes over an hour. The slice's takes MUTANT_JOBS jobs; the
# top's takes one, because each of its proofs holds about 23 GB in Yosys.
CI_THREADS ?= 6
MUTANT_JOBS ?= 3
CI_BENCH = $(addprefix $(CI)/,$(addsuffix .done,ci-function-top ci-function-slice ci-aging-bench ci-early-top \
	ci-four-state ci-grant-latency ci-coverage ci-check-cases))

.PHONY: test ci $(CI_PARTS)
test: ci

ci:
	rm -rf $(CI) && mkdir -p $(CI)
	-$(MAKE) --no-print-directory -k -j $(CI_THREADS) $(addprefix $(CI)/,$(addsuffix .done,$(CI_PARTS)))
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		if [ "$$(cat $(CI)/$$part.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "ci $$part: pass"; \
		else failed=$$((failed + 1)); echo "ci $$part: FAIL (log in $(CI)/$$part.log)"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each part keeps its own log and exit status; a part that reads another's
# results waits for it
$(CI)/ci-grant-latency.done: $(CI)/ci-function-top.done
$(CI)/ci-slvt-share.done: $(CI)/ci-layout.done
$(CI)/ci-layout.done: $(CI)/slice-synth.level $(CI_BENCH)
$(CI)/ci-coverage.done: $(CI)/coverage-slice.level $(CI)/coverage-top.level
$(CI)/ci-mutants.done: $(CI)/mutants-slice.level $(CI)/mutants-top.level

$(CI)/%.done:
	@echo "ci $*: started at $$(date -u +%T)"
	@$(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1; echo $$? > $(CI)/$*.status; touch $@
	@echo "ci $*: finished at $$(date -u +%T) with status $$(cat $(CI)/$*.status)"

ci-function-top:
	signoff run signoff/norwood_voq.toml --only lock,design,bench -j 1 --out $(CI)/signoff-top

ci-function-slice:
	signoff run signoff/voq_slice.toml --only lock,design,bench -j 1 --out $(CI)/signoff-slice

# the slice's synthesis alone, so that it starts with the checks beside it
$(CI)/slice-synth.level:
	@echo "ci slice synthesis: started at $$(date -u +%T)"
	@$(MAKE) --no-print-directory slice-synth THREADS=$(CI_THREADS) > $(CI)/slice-synth.log 2>&1; echo $$? > $@
	@echo "ci slice synthesis: finished at $$(date -u +%T) with status $$(cat $@)"

ci-layout:
	cat $(CI)/slice-synth.log
	[ "$$(cat $(CI)/slice-synth.level)" = 0 ]
	$(MAKE) --no-print-directory ci-flow THREADS=$(CI_THREADS)

ci-early-top:
	$(MAKE) --no-print-directory early-top

# an own check whose key stands in signoff/pending, or in the list given as
# the third argument, is open: its failure is printed and passes, and once it
# passes the row must go
own_check = list=$(or $(3),signoff/pending); status=0; $(2) || status=$$?; \
	if grep -q '^$(1)[[:space:]]' $$list; then \
		if [ $$status -eq 0 ]; then echo "$(1): passes, so its row in $$list must be removed"; exit 1; fi; \
		echo "$(1): OPEN, failed with status $$status and listed in $$list"; exit 0; \
	fi; \
	exit $$status

# revision aging from the patch in eco/: the part fails when the patch does
# not apply or the bench does not build, whatever signoff/pending holds; a run
# that fails is open only under its own row aging_bench_RUN, and such a row
# fails the part once its run passes; the bench's build and its runs have an
# hour each on one thread
ci-aging-bench:
	$(MAKE) --no-print-directory aging-src
	timeout 3600 $(MAKE) --no-print-directory $(AGING)/bench/Vnorwood_voq_tb THREADS=1
	-timeout 3600 $(MAKE) --no-print-directory aging-bench THREADS=1
	scripts/aging_bench_judge.sh $(AGING)/runs/summary.txt signoff/pending $(AGING_TESTS)

# the own checks on their hand-made cases, in seconds
ci-check-cases:
	$(MAKE) --no-print-directory check-cases

ci-four-state:
	$(call own_check,four_state,timeout 1800 scripts/four_state.sh $(CI)/four_state)

# from the workload run of the top's bench in ci-function-top, whatever that
# part's verdict
ci-grant-latency:
	$(call own_check,grant_latency,timeout 60 tclsh scripts/grant_latency.tcl $(CI)/signoff-top/bench/run.test=workload.log)

# the slice alone, on the globally placed database of ci-layout
ci-slvt-share:
	$(call own_check,slvt_share,SLICE_DB=$(SLICE)/3_1_global.odb timeout 600 $(OPENROAD) -exit -no_init -threads 1 \
		-log $(CI)/slvt_share.log scripts/slvt_share.tcl)

# coverage and mutants run at each level side by side, each into a folder of
# its own, and the part judges both levels
level_config = signoff/$(if $(filter %-top,$(1)),norwood_voq,voq_slice).toml
level_check = $(firstword $(subst -, ,$(1)))
level_timeout = $(if $(filter coverage-%,$(1)),2700,5400)

$(CI)/%.level:
	@echo "ci $*: started at $$(date -u +%T)"
	@timeout $(call level_timeout,$*) signoff run $(call level_config,$*) --only $(call level_check,$*) \
		-j $(if $(filter mutants-slice,$*),$(MUTANT_JOBS),1) \
		--out $(CI)/$* > $(CI)/$*.log 2>&1; echo $$? > $@
	@echo "ci $*: finished at $$(date -u +%T) with status $$(cat $@)"

both_levels = cat $(CI)/$(1)-slice.log $(CI)/$(1)-top.log; \
	[ "$$(cat $(CI)/$(1)-slice.level)" = 0 ] && [ "$$(cat $(CI)/$(1)-top.level)" = 0 ]

ci-coverage:
	$(call own_check,bench_coverage,$(call both_levels,coverage))

ci-mutants:
	$(call own_check,bench_mutants,$(call both_levels,mutants))
