CI_OUT := $(BUILD)/ci
CI_STEPS := ci-function ci-coverage ci-mutants ci-bench-faults ci-flow-port ci-floorplan-negative ci-early

.PHONY: ci ci-placed $(CI_STEPS)

# The simulation steps and the partition's placement are independent, so they run side by side.
# The floorplan check and the early sign-off read the placement and follow it in one lane. Every
# step runs, and the summary line counts them.
CI_LANES := ci-function ci-coverage ci-mutants ci-bench-faults ci-placed

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.result
	@for lane in $(CI_LANES); do \
	  ( start=$$(date +%s); \
	    if [ $$lane = ci-placed ]; then steps="ci-flow-port ci-floorplan-negative ci-early"; else steps=$$lane; fi; \
	    for step in $$steps; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        echo "PASS $$step ($$(( $$(date +%s) - start )) s)" > $(CI_OUT)/$$step.result; \
	      else \
	        echo "FAIL $$step ($$(( $$(date +%s) - start )) s), end of $(CI_OUT)/$$step.log:" > $(CI_OUT)/$$step.result; \
	        tail -n 40 $(CI_OUT)/$$step.log >> $(CI_OUT)/$$step.result; \
	      fi; \
	    done ) & \
	done; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ ! -e $(CI_OUT)/$$step.result ]; then echo "FAIL $$step: no result"; failed=$$((failed + 1)); continue; fi; \
	  cat $(CI_OUT)/$$step.result; \
	  if grep -q "^PASS" $(CI_OUT)/$$step.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design.json and every testbench run, at both levels
ci-function:
	signoff run signoff/rbe_top.toml --only lock,design,bench --out $(CI_OUT)/top_function
	signoff run signoff/rbe_port.toml --only lock,design,bench --out $(CI_OUT)/port_function

ci-coverage:
	signoff run signoff/rbe_top.toml --only coverage --out $(CI_OUT)/top_coverage
	signoff run signoff/rbe_port.toml --only coverage --out $(CI_OUT)/port_coverage

ci-mutants:
	signoff run signoff/rbe_top.toml --only mutants --out $(CI_OUT)/top_mutants

# the named faults of scripts/bench_faults/faults.json, each caught by its run of the top's testbench
ci-bench-faults:
	$(MAKE) --no-print-directory bench-faults

# the partition through global placement; the place step fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow-port:
	$(MAKE) --no-print-directory place-port check-port

# the floorplan check must fail on a placed partition with a turned macro and a pin on the wrong edge
ci-floorplan-negative:
	LEVEL=rbe_port OUT_DB=$(CI_OUT)/bad_floorplan.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit tests/cases/bad_floorplan.tcl \
	  > $(CI_OUT)/bad_floorplan.log 2>&1
	if LEVEL=rbe_port CHECK_DB=$(CI_OUT)/bad_floorplan.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(CI_OUT)/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -E "FAIL" $(CI_OUT)/check_bad_floorplan.log

ci-early:
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/rbe_port.toml --early $(BUILD)/rbe_port/3_place.odb --out $(CI_OUT)/port_early
	signoff run signoff/rbe_top.toml --early $(BUILD)/rbe_top/1_synth.v --out $(CI_OUT)/top_early
