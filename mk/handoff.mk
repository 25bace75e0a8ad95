HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The views come from the databases that the gds targets leave, so those targets run first and
# rebuild whatever stage is out of date. HANDOFF_STAGES= takes the databases as they stand, which
# only suits databases already judged by sign-off.
HANDOFF_STAGES ?= gds-port gds-top

# The top's SDC files come from sign-off's constraints, whose budgets count from the mean as a
# number. Its Liberty is written in the flow's own mode, which only the flow's SDC has, and a
# timing model holds no port budget.
handoff_sdc_rbe_port :=
handoff_sdc_rbe_top := SDC_FILES=constraints/rbe_top_signoff.sdc

handoff_openroad = env -u SIGNOFF_MODE LEVEL=$(1) THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(2) \
  openroad -no_init -no_splash -exit $(3) > $(HANDOFF_DIR)/logs/$(4).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/logs/$(4).log; exit 1; }

.PHONY: handoff handoff-views handoff-read handoff-negative

handoff: $(HANDOFF_STAGES)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-read

# The partition's LEF and Liberty are those the top was placed and timed against, so they are
# copied, never written again. The kit has one set of extraction rules, so one SPEF a level serves
# every corner.
handoff-views:
	rm -rf $(HANDOFF_DIR)/rbe_port $(HANDOFF_DIR)/rbe_top $(HANDOFF_DIR)/logs
	mkdir -p $(HANDOFF_DIR)/rbe_port $(HANDOFF_DIR)/rbe_top $(HANDOFF_DIR)/logs
	cp $(BUILD)/rbe_port/rbe_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/rbe_port/rbe_port_$(corner).lib) \
	  $(HANDOFF_DIR)/rbe_port/
	for level in rbe_port rbe_top; do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v && \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef || exit 1; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_openroad,rbe_top,CORNER=$(corner),scripts/handoff_abstract.tcl,abstract_$(corner)) && ) true
	@$(foreach level,rbe_port rbe_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_openroad,$(level),$(handoff_sdc_$(level)) SDC_MODE=$(mode) CORNER=$(corner),scripts/handoff_sdc.tcl,sdc_$(level)_$(mode)_$(corner)) && ))) true
	cd $(HANDOFF_DIR) && sha256sum rbe_port/* rbe_top/* > views.sha256
	sha256sum $(foreach level,rbe_port rbe_top,$(BUILD)/$(level)/6_final.odb) > $(HANDOFF_DIR)/databases.sha256
	@ls -l $(HANDOFF_DIR)/rbe_port $(HANDOFF_DIR)/rbe_top

handoff_sta = env -u SIGNOFF_MODE HANDOFF_DIR=$(HANDOFF_DIR) SDC_MODE=$(1) CORNER=$(2) $(3) \
  sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_read_sta.tcl
handoff_layout = $(PYTHON_EXE) scripts/handoff_read_layout.py --lef $(HANDOFF_DIR)/rbe_top/rbe_top.lef

# the top's views read by the tools that use them, every read running even after a failure
handoff-read:
	@mkdir -p $(HANDOFF_DIR)/logs
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/logs/read_sta_$${mode}_$$corner.log; \
	  $(call handoff_sta,$$mode,$$corner) > $$log 2>&1 || status=1; \
	  grep -E "^handoff_read_sta" $$log || status=1; \
	done; done; \
	$(handoff_layout) --gds $(HANDOFF_DIR)/rbe_top/rbe_top.gds > $(HANDOFF_DIR)/logs/read_layout.log 2>&1 || status=1; \
	cat $(HANDOFF_DIR)/logs/read_layout.log; \
	exit $$status

# each read must fail for its own reason on a damaged view, the partition's SPEF in place of the
# top's or the top's GDS cut short
handoff-negative:
	@mkdir -p $(HANDOFF_DIR)/negative
	@if $(call handoff_sta,func,slow,HANDOFF_SPEF=$(HANDOFF_DIR)/rbe_port/rbe_port.spef) \
	  > $(HANDOFF_DIR)/negative/read_sta_spef.log 2>&1; then \
	  echo "handoff_read_sta passed the partition's SPEF for the top's"; exit 1; fi
	@grep -E "FAIL parasitics: [0-9]+ drivers unannotated" $(HANDOFF_DIR)/negative/read_sta_spef.log \
	  || { echo "handoff_read_sta failed for another reason"; tail -n 5 $(HANDOFF_DIR)/negative/read_sta_spef.log; exit 1; }
	head -c 50000000 $(HANDOFF_DIR)/rbe_top/rbe_top.gds > $(HANDOFF_DIR)/negative/cut.gds
	@if $(handoff_layout) --gds $(HANDOFF_DIR)/negative/cut.gds > $(HANDOFF_DIR)/negative/read_layout_cut.log 2>&1; then \
	  echo "handoff_read_layout passed a GDS cut short"; exit 1; fi
	@grep -E "FAIL read: " $(HANDOFF_DIR)/negative/read_layout_cut.log \
	  || { echo "handoff_read_layout failed for another reason"; tail -n 5 $(HANDOFF_DIR)/negative/read_layout_cut.log; exit 1; }
