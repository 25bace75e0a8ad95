FLAT_OUT := $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/signoff/rbe_top
FLAT_PORT ?= $(BUILD)/signoff/rbe_port
FLAT_CLOCKS ?= propagated

flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_PORT_NETLIST=$(FLAT_PORT)/layout/final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/CORNER.spef FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/CORNER.spef \
  FLAT_CLOCKS=$(FLAT_CLOCKS)

.PHONY: flat-timing flat-timing-negative flat-standin

# both modes at both corners, two sessions of two threads at a time
flat-timing:
	@mkdir -p $(FLAT_OUT)
	$(flat_inputs) scripts/flat_timing/run.sh $(FLAT_OUT)/run $(FLAT_SESSIONS)

# Each case must fail for its own reason, not for a missing input.
flat-timing-negative:
	@mkdir -p $(FLAT_OUT)
	@if $(flat_inputs) FLAT_CASE=tests/cases/flat_missing_spef.tcl scripts/flat_timing/run.sh \
	  $(FLAT_OUT)/missing_spef func:slow > $(FLAT_OUT)/missing_spef.out 2>&1; then \
	  echo "flat timing passed without the parasitics of u_port5"; exit 1; fi
	grep -E "FAIL annotation: [0-9]+ nets with a driver and a load have no parasitics" $(FLAT_OUT)/missing_spef.out
	grep -E "FAIL parasitics: no parasitics named for u_port5" $(FLAT_OUT)/missing_spef.out
	@if $(flat_inputs) FLAT_SDC=tests/cases/flat_tight.sdc scripts/flat_timing/run.sh \
	  $(FLAT_OUT)/tight func:slow > $(FLAT_OUT)/tight.out 2>&1; then \
	  echo "flat timing passed a 400 ps setup uncertainty"; exit 1; fi
	grep -E "FAIL setup: worst slack -" $(FLAT_OUT)/tight.out
	grep -E "setup crossing -" $(FLAT_OUT)/tight.out | head -n 1

# placed netlists and placement-estimated parasitics, for trials until sign-off writes its own
flat-standin:
	@mkdir -p $(FLAT_OUT)
	LEVEL=rbe_port THREADS=2 STANDIN_DIR=$(FLAT_OUT)/standin openroad -no_init -no_splash -exit \
	  scripts/flat_timing/standin.tcl > $(FLAT_OUT)/standin_rbe_port.log 2>&1
	LEVEL=rbe_top THREADS=2 STANDIN_DIR=$(FLAT_OUT)/standin openroad -no_init -no_splash -exit \
	  scripts/flat_timing/standin.tcl > $(FLAT_OUT)/standin_rbe_top.log 2>&1
