SIGNOFF_STEPS := stages-port signoff-port utilization-port scan-shift-port four-state-port \
  stages-top signoff-top slvt-final channels-top scan-shift-top four-state-top flat-timing ir-budget
OWN_NEGATIVE_STEPS := supply-negative utilization-negative channels-negative flat-timing-negative scan-shift-negative \
  four-state-negative ir-budget-negative bench-faults-negative
# cores of each level's sign-off run: the partition's runs beside the top's stages
SIGNOFF_PORT_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 11
# extra options of both sign-off runs, such as --record
SIGNOFF_FLAGS ?=

.PHONY: signoff own-negative signoff-port signoff-top slvt-final utilization-port channels-top stages-port stages-top
.PHONY: supply-negative utilization-negative channels-negative

# every level from its sources to GDS and sign-off, then the project's own scripts; every step
# runs, independent steps side by side (scripts/make_signoff.sh), and the summary line counts them
signoff:
	@MAKE="$(MAKE)" scripts/make_signoff.sh $(BUILD)/signoff $(SIGNOFF_STEPS)

stages-port: $(BUILD)/rbe_port/.gds.hash $(BUILD)/rbe_port/.abstract.hash
stages-top: $(BUILD)/rbe_top/.gds.hash

# each of the project's own scripts must fail on its bad input
own-negative:
	@passed=0; failed=0; \
	for step in $(OWN_NEGATIVE_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; tail -n 20 $(BUILD)/signoff/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own-negative: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The verdict is the last line; OPEN exits 0 and leaves the misses in signoff/pending.
signoff-port: $(BUILD)/rbe_port/.gds.hash $(BUILD)/rbe_port/.abstract.hash
	signoff run signoff/rbe_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(BUILD)/rbe_top/.gds.hash
	signoff run signoff/rbe_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

slvt-final: $(BUILD)/rbe_port/.final.hash $(BUILD)/rbe_top/.final.hash
	tclsh scripts/slvt_share.tcl $(BUILD)/rbe_port/6_final.v 0.25 $(BUILD)/rbe_port/slvt_share_final.txt
	tclsh scripts/slvt_share.tcl $(BUILD)/rbe_top/6_final.v 0.25 $(BUILD)/rbe_top/slvt_share_final.txt

utilization-port: $(BUILD)/rbe_port/.final.hash
	LEVEL=rbe_port THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/routed_utilization.tcl

channels-top: $(BUILD)/rbe_top/.final.hash
	LEVEL=rbe_top THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/channel_widths.tcl

# bad inputs: buffers removed from the routed partition, and a partition moved north, which widens
# one channel
utilization-negative: $(BUILD)/rbe_port/.final.hash
	@mkdir -p $(BUILD)/negative
	LEVEL=rbe_port OUT_DB=$(BUILD)/negative/bad_utilization.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  tests/cases/bad_utilization.tcl > $(BUILD)/negative/bad_utilization.log 2>&1
	if LEVEL=rbe_port CHECK_DB=$(BUILD)/negative/bad_utilization.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  scripts/routed_utilization.tcl > $(BUILD)/negative/utilization.log 2>&1; then \
	  echo "routed_utilization passed a partition with a tenth of its core freed"; exit 1; fi
	grep "routed_utilization FAIL" $(BUILD)/negative/utilization.log

channels-negative: $(BUILD)/rbe_top/.place.hash
	@mkdir -p $(BUILD)/negative
	LEVEL=rbe_top OUT_DB=$(BUILD)/negative/bad_channels.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  tests/cases/bad_channels.tcl > $(BUILD)/negative/bad_channels.log 2>&1
	if LEVEL=rbe_top CHECK_DB=$(BUILD)/negative/bad_channels.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  scripts/channel_widths.tcl > $(BUILD)/negative/channels.log 2>&1; then \
	  echo "channel_widths passed a moved partition"; exit 1; fi
	grep "channel_widths FAIL" $(BUILD)/negative/channels.log

# the place step must fail on a floorplan whose supply rules leave out one macro's VDD pin
supply-negative: $(BUILD)/rbe_port/.pdn.hash
	@mkdir -p $(BUILD)/negative/supply
	LEVEL=rbe_port OUT_DB=$(BUILD)/negative/supply/2_floorplan.odb THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  tests/cases/bad_supply.tcl > $(BUILD)/negative/supply/bad_supply.log 2>&1
	if LEVEL=rbe_port BUILD_DIR=$(BUILD)/negative/supply THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	  flow/place.tcl > $(BUILD)/negative/supply/3_place.log 2>&1; then \
	  echo "the place step passed a disconnected supply pin"; exit 1; fi
	grep "placement check failed: 1 supply pins unconnected" $(BUILD)/negative/supply/3_place.log
