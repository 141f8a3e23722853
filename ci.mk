# continuous integration: every part runs, and the last line counts them
CI := $(BUILD)/ci
CI_PARTS := ci-function-top ci-function-slice ci-layout

.PHONY: test ci $(CI_PARTS)
test: ci

ci:
	rm -rf $(CI) && mkdir -p $(CI)
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix $(CI)/,$(addsuffix .done,$(CI_PARTS)))
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		if [ "$$(cat $(CI)/$$part.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "ci $$part: pass"; \
		else failed=$$((failed + 1)); echo "ci $$part: FAIL (log in $(CI)/$$part.log)"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each part keeps its own log and exit status
$(CI)/%.done:
	@echo "ci $*: started"
	@$(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1; echo $$? > $(CI)/$*.status; touch $@
	@echo "ci $*: finished with status $$(cat $(CI)/$*.status)"

ci-function-top:
	signoff run signoff/norwood_voq.toml --only lock,design,bench -j 2 --out $(CI)/signoff-top

ci-function-slice:
	signoff run signoff/voq_slice.toml --only lock,design,bench -j 2 --out $(CI)/signoff-slice

# one make for both levels' flow, so that the slice is built once
ci-layout:
	$(MAKE) --no-print-directory ci-flow early-top
