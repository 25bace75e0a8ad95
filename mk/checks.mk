CHECKS_DIR := $(BUILD)/checks
CHECK_JOBS ?= 4
CELL_MODELS := $(CHECKS_DIR)/cells/cells.v

SCAN_PORT_NETLIST ?= $(BUILD)/rbe_port/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/rbe_top/6_final.v
SCAN_NEGATIVE_NETLIST ?= $(SCAN_PORT_NETLIST)
FOUR_STATE_PORT_NETLIST ?= $(BUILD)/rbe_port/1_synth.v
FOUR_STATE_TOP_NETLIST ?= $(BUILD)/rbe_top/1_synth.v

scan_shift = $(PYTHON_EXE) scripts/scan_shift/scan_shift.py --cells $(CELL_MODELS) --jobs $(CHECK_JOBS)
four_state = $(PYTHON_EXE) scripts/four_state/four_state.py --cells $(CELL_MODELS)

.PHONY: cell-models scan-shift-port scan-shift-top scan-shift-negative
.PHONY: four-state-port four-state-top four-state-negative

cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/scan_shift/cell_models.py
	$(PYTHON_EXE) scripts/scan_shift/cell_models.py $@

scan-shift-port: $(CELL_MODELS)
	$(scan_shift) --netlist $(SCAN_PORT_NETLIST) --out $(CHECKS_DIR)/scan_port

scan-shift-top: $(CELL_MODELS)
	$(scan_shift) --netlist $(SCAN_TOP_NETLIST) --partition-netlist $(SCAN_PORT_NETLIST) --out $(CHECKS_DIR)/scan_top

# each fault must fail the check for its own reason, not for a missing file or a crash
scan_faults := skip enable
scan_fault_line_skip := ^FAIL rbe_port: 1 of [0-9]+ scan flops are on no chain
scan_fault_line_enable := ^scan_out\[[0-9]+\] .* FAIL scan_out does not follow scan_in

scan-shift-negative: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_negative
	@for fault in $(scan_faults); do \
	  copy=$(CHECKS_DIR)/scan_negative/$$fault.v; log=$(CHECKS_DIR)/scan_negative/$$fault.log; \
	  $(PYTHON_EXE) tests/cases/scan_corrupt.py $$fault $(SCAN_NEGATIVE_NETLIST) $$copy || exit 1; \
	  if $(scan_shift) --netlist $$copy --out $(CHECKS_DIR)/scan_negative/$$fault > $$log 2>&1; then \
	    echo "scan_shift passed the $$fault fault"; exit 1; \
	  fi; \
	  case $$fault in skip) line='$(scan_fault_line_skip)';; enable) line='$(scan_fault_line_enable)';; esac; \
	  grep -E "$$line" $$log || { echo "scan_shift failed the $$fault fault for another reason, see $$log"; tail -n 20 $$log; exit 1; }; \
	  grep -E "^scan_shift " $$log; \
	done

four-state-port: $(CELL_MODELS)
	$(four_state) --netlist $(FOUR_STATE_PORT_NETLIST) --out $(CHECKS_DIR)/four_state_port

four-state-top: $(CELL_MODELS)
	$(four_state) --netlist $(FOUR_STATE_TOP_NETLIST) --partition-netlist $(FOUR_STATE_PORT_NETLIST) \
	  --out $(CHECKS_DIR)/four_state_top

four-state-negative: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/four_state_negative
	$(PYTHON_EXE) tests/cases/four_state_lost_reset.py $(FOUR_STATE_PORT_NETLIST) $(CELL_MODELS) dev_flush_req \
	  $(CHECKS_DIR)/four_state_negative/lost_reset.v
	@if $(four_state) --netlist $(CHECKS_DIR)/four_state_negative/lost_reset.v --out $(CHECKS_DIR)/four_state_negative \
	  > $(CHECKS_DIR)/four_state_negative/run.log 2>&1; then \
	  echo "four_state passed a register without reset"; exit 1; \
	fi
	@grep -E "^dev_flush_req .* FAIL unknown after release" $(CHECKS_DIR)/four_state_negative/run.log \
	  || { echo "four_state failed for another reason"; tail -n 20 $(CHECKS_DIR)/four_state_negative/run.log; exit 1; }
	@grep -E "^four_state " $(CHECKS_DIR)/four_state_negative/run.log

# the top's testbench on copies of the RTL, each with one named fault that a run must catch
# (scripts/bench_faults/faults.json); the RTL as it stands must pass the same runs
.PHONY: bench-faults bench-faults-negative
bench-faults:
	$(PYTHON_EXE) scripts/bench_faults/bench_faults.py --faults scripts/bench_faults/faults.json \
	  --out $(CHECKS_DIR)/bench_faults --jobs $(CHECK_JOBS)

# a rewrite that changes no behaviour is a fault that no run can catch, so the script must fail on it
bench-faults-negative:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON_EXE) scripts/bench_faults/bench_faults.py --faults tests/cases/bench_fault_equivalent.json \
	  --out $(CHECKS_DIR)/bench_faults_negative --jobs $(CHECK_JOBS) > $(CHECKS_DIR)/bench_faults_negative.log 2>&1; then \
	  echo "bench_faults passed a fault that changes no behaviour"; exit 1; \
	fi
	grep -E "^flush_mask_swapped .*: FAIL, \+test=batch passes the fault" $(CHECKS_DIR)/bench_faults_negative.log
