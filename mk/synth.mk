SRAM_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
VIEWS_DIR := $(BUILD)/views
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the specification's cell estimates
ESTIMATE_rbe_port := 26000
ESTIMATE_rbe_top := 14000

# A stage is redone when the content of its inputs changes: its stamp is named after a hash of them.
content_hash = $(shell cat $(1) /dev/null 2>/dev/null | sha256sum | cut -c1-16)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
cell_limit = $(shell sed -n 's/^cells *= *//p' signoff/$(1).limits.toml)

VIEWS_INPUTS := flow/scripts/sram_views.tcl $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
VIEWS_STAMP := $(VIEWS_DIR)/.views-$(call content_hash,$(VIEWS_INPUTS))

synth_inputs = $(call design_files,$(1)) designs/$(1).json flow/synth.tcl flow/$(1)/config.tcl \
  flow/scripts/platform.tcl flow/scripts/abc_delay.script flow/scripts/cell_count.tcl \
  flow/scripts/synth_timing.tcl scripts/slvt_share.tcl scripts/clock_gate_inputs.tcl $(VIEWS_INPUTS)
early_inputs = $(call synth_inputs,$(1)) constraints/$(1).sdc $(wildcard constraints/$(1)_signoff.sdc) signoff/$(1).toml signoff/$(1).limits.toml

.PHONY: views synth-port synth-top early-port early-top

views: $(VIEWS_STAMP)

$(VIEWS_STAMP):
	rm -f $(VIEWS_DIR)/.views-*
	tclsh flow/scripts/sram_views.tcl $(VIEWS_DIR) $(SRAM_MACROS)
	touch $@

# levels whose config names ready inputs that must not reach a clock gate's enable
GATE_FREE_LEVELS := rbe_top

# synthesis, then the cell-count and SLVT-share reports, which fail the stage when over their limits,
# the clock-gate check of the ready inputs, and a first timing report
define level_rules
$(1)_SYNTH_STAMP := $(BUILD)/$(1)/.synth-$$(call content_hash,$$(call synth_inputs,$(1)))
$(1)_EARLY_STAMP := $(BUILD)/$(1)/.early-$$(call content_hash,$$(call early_inputs,$(1)))

$$($(1)_SYNTH_STAMP): $(VIEWS_STAMP)
	mkdir -p $(BUILD)/$(1)
	rm -f $(BUILD)/$(1)/.synth-*
	LEVEL=$(1) yosys -q -c flow/synth.tcl -l $(BUILD)/$(1)/synth.log
	tclsh flow/scripts/cell_count.tcl $(BUILD)/$(1)/1_synth.v $(ESTIMATE_$(1)) $$(call cell_limit,$(1)) $(BUILD)/$(1)/cell_count.txt
	tclsh scripts/slvt_share.tcl $(BUILD)/$(1)/1_synth.v 0.25 $(BUILD)/$(1)/slvt_share.txt
	$(if $(filter $(1),$(GATE_FREE_LEVELS)),LEVEL=$(1) NETLIST=$(BUILD)/$(1)/1_synth.v sta -no_init -exit \
	  scripts/clock_gate_inputs.tcl > $(BUILD)/$(1)/clock_gate_inputs.log \
	  && grep "^clock_gate_inputs" $(BUILD)/$(1)/clock_gate_inputs.log \
	  || { grep "^clock_gate_inputs\|^Error" $(BUILD)/$(1)/clock_gate_inputs.log; exit 1; })
	LEVEL=$(1) sta -no_init -threads 4 -exit flow/scripts/synth_timing.tcl > $(BUILD)/$(1)/synth_timing.log
	touch $$@

$$($(1)_EARLY_STAMP): $$($(1)_SYNTH_STAMP)
	rm -f $(BUILD)/$(1)/.early-*
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/1_synth.v --out $(BUILD)/$(1)/early
	touch $$@
endef

$(eval $(call level_rules,rbe_port))
$(eval $(call level_rules,rbe_top))

synth-port: $(rbe_port_SYNTH_STAMP)
synth-top: $(rbe_top_SYNTH_STAMP)
early-port: $(rbe_port_EARLY_STAMP)
early-top: $(rbe_top_EARLY_STAMP)
