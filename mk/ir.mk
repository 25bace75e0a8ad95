IR_OUT ?= $(BUILD)/h_ir
IR_TOP_RESULTS ?= $(BUILD)/signoff/rbe_top
IR_PORT_RESULTS ?= $(BUILD)/signoff/rbe_port

ir_budget = $(PYTHON_EXE) scripts/ir_budget.py

.PHONY: ir-budget ir-budget-negative

# reads the IR results of each level's last full sign-off run and builds nothing
ir-budget:
	$(ir_budget) --top $(IR_TOP_RESULTS) --partition $(IR_PORT_RESULTS)

# each damaged table must fail the budget for its own reason, not for a missing file
ir_faults := cut mangle empty
ir_fault_line_cut := ^ir_budget FAIL: .*/VSS\.voltage\.csv: the last line is cut off
ir_fault_line_mangle := ^ir_budget FAIL: .*/VDD\.voltage\.csv: line [0-9]+ does not parse
ir_fault_line_empty := ^ir_budget FAIL: no VDD node of the top inside u_port5

ir-budget-negative:
	@mkdir -p $(IR_OUT)/negative
	@for fault in $(ir_faults); do \
	  copy=$(IR_OUT)/negative/$$fault; log=$(IR_OUT)/negative/$$fault.log; \
	  $(PYTHON_EXE) tests/cases/ir_damage.py $$fault $(IR_TOP_RESULTS) $(IR_PORT_RESULTS) $$copy || exit 1; \
	  if $(ir_budget) --top $$copy/top --partition $$copy/partition > $$log 2>&1; then \
	    echo "ir_budget passed the $$fault table"; exit 1; \
	  fi; \
	  case $$fault in cut) line='$(ir_fault_line_cut)';; mangle) line='$(ir_fault_line_mangle)';; \
	    empty) line='$(ir_fault_line_empty)';; esac; \
	  grep -E "$$line" $$log || { echo "ir_budget failed the $$fault table for another reason, see $$log"; tail -n 5 $$log; exit 1; }; \
	done
