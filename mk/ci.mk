CI_OUT := $(BUILD)/ci
CI_STEPS := ci-lock-design-bench ci-flow-port ci-early ci-floorplan-check

.PHONY: ci $(CI_STEPS)

# every step runs; the summary line counts them
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step (tail of $(CI_OUT)/$$step.log)"; tail -n 40 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock-design-bench:
	signoff run signoff/rbe_top.toml --only lock,design,bench --out $(CI_OUT)/top_function
	signoff run signoff/rbe_port.toml --only lock,design,bench --out $(CI_OUT)/port_function
