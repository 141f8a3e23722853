# continuous integration: every part runs, and the last line counts them
CI := $(BUILD)/ci
CI_PARTS := ci-function-top ci-function-slice ci-layout ci-early-top ci-four-state ci-grant-latency ci-slvt-share \
	ci-coverage ci-mutants

.PHONY: test ci $(CI_PARTS)
test: ci

ci:
	rm -rf $(CI) && mkdir -p $(CI)
	-$(MAKE) --no-print-directory -k -j 5 $(addprefix $(CI)/,$(addsuffix .done,$(CI_PARTS)))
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

$(CI)/%.done:
	@echo "ci $*: started"
	@$(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1; echo $$? > $(CI)/$*.status; touch $@
	@echo "ci $*: finished with status $$(cat $(CI)/$*.status)"

ci-function-top:
	signoff run signoff/norwood_voq.toml --only lock,design,bench -j 2 --out $(CI)/signoff-top

ci-function-slice:
	signoff run signoff/voq_slice.toml --only lock,design,bench -j 2 --out $(CI)/signoff-slice

# the slice's flow and the top's synthesis share no stage, so they run side by side
ci-layout:
	$(MAKE) --no-print-directory ci-flow THREADS=8

ci-early-top:
	$(MAKE) --no-print-directory early-top

# an own check whose key stands in signoff/pending is open: its failure is
# printed and passes, and once it passes the row must go
own_check = status=0; $(2) || status=$$?; \
	if grep -q '^$(1)[[:space:]]' signoff/pending; then \
		if [ $$status -eq 0 ]; then echo "$(1): passes, so its row in signoff/pending must be removed"; exit 1; fi; \
		echo "$(1): OPEN, failed with status $$status and listed in signoff/pending"; exit 0; \
	fi; \
	exit $$status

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

# both levels run whatever the first one gives, each into a folder of its own
bench_levels = (timeout $(2) signoff run signoff/voq_slice.toml --only $(1) -j 2 --out $(CI)/$(1)-slice; slice=$$?; \
	timeout $(2) signoff run signoff/norwood_voq.toml --only $(1) -j 2 --out $(CI)/$(1)-top && exit $$slice)

ci-coverage:
	$(call own_check,bench_coverage,$(call bench_levels,coverage,1800))

ci-mutants:
	$(call own_check,bench_mutants,$(call bench_levels,mutants,5400))
