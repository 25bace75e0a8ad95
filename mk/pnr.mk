PYTHON_EXE ?= python3
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Each stage keeps the hash of its inputs in build/LEVEL/.STAGE.hash, the hash of the stage before
# it among them. The stage runs when that hash changes or its database is missing, whatever the dates.
run_stage = @hash=$$(cat $(2) | sha256sum | cut -c1-16); \
  if [ "$$hash" != "$$(cat $(1) 2>/dev/null)" ] || [ ! -e $(3) ]; then \
    echo "$(3)"; rm -f $(1); \
    $(4) && echo $$hash > $(1); \
  else \
    echo "$(3) is up to date"; \
  fi

run_openroad = LEVEL=$(1) THREADS=$(THREADS) openroad -no_init -no_splash -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }

pnr_common = flow/pnr_setup.tcl flow/scripts/platform.tcl flow/$(1)/config.tcl flow/$(1)/pnr_settings.tcl

# The top is placed around the partition's abstract. Its stages hash the views themselves, so that
# a partition rebuilt to the same views leaves the top as it is.
upstream_rbe_port :=
upstream_rbe_top := $(BUILD)/rbe_port/.abstract.hash
upstream_files_rbe_port :=
upstream_files_rbe_top := $(BUILD)/rbe_port/rbe_port.lef $(foreach corner,slow typical fast,$(BUILD)/rbe_port/rbe_port_$(corner).lib $(BUILD)/rbe_port/rbe_port_$(corner).clock)

.SECONDEXPANSION:
.PHONY: pnr_always
.PRECIOUS: $(BUILD)/%/.floorplan.hash $(BUILD)/%/.pdn.hash $(BUILD)/%/.place.hash $(BUILD)/%/.abstract.hash

$(BUILD)/%/.floorplan.hash: $$($$*_SYNTH_STAMP) $$(upstream_$$*) pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/floorplan.tcl flow/$*/macros.tcl flow/$*/pins.tcl \
	  $(BUILD)/$*/1_synth.v $(upstream_files_$*),$(BUILD)/$*/2_1_floorplan.odb,$(call run_openroad,$*,flow/floorplan.tcl,2_1_floorplan))

$(BUILD)/%/.pdn.hash: $(BUILD)/%/.floorplan.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/pdn.tcl $(wildcard flow/$*/grid.tcl) $<,$(BUILD)/$*/2_floorplan.odb,$(call run_openroad,$*,flow/pdn.tcl,2_2_pdn))

$(BUILD)/%/.place.hash: $(BUILD)/%/.pdn.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/scan_common.tcl constraints/$*.sdc $<,$(BUILD)/$*/3_place.odb,$(call run_openroad,$*,flow/place.tcl,3_place))
	@grep -E "^worst slack at placement|^Design area" $(BUILD)/$*/3_place.log

# One session a corner, so that each view keeps its own clock to output. The views come from the
# routed partition; VIEWS_FROM=grt or place writes them from its global-route or placed database,
# so that the top can be built ahead of the partition's detailed routing.
VIEWS_FROM ?= final
views_db_final := 6_final.odb
views_db_grt := 5_1_grt.odb
views_db_place := 3_place.odb
$(BUILD)/%/.abstract.hash: $(BUILD)/%/.$(VIEWS_FROM).hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/abstract.tcl flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/$*_fast.lib,\
	  export ABSTRACT_SOURCE=$(views_db_$(VIEWS_FROM)) && \
	  $(call run_openroad,$*,flow/abstract.tcl,abstract_slow) && \
	  CORNER=typical $(call run_openroad,$*,flow/abstract.tcl,abstract_typical) && \
	  CORNER=fast $(call run_openroad,$*,flow/abstract.tcl,abstract_fast))

# the check runs on every call
check-%: $(BUILD)/%/.place.hash
	LEVEL=$* THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^[a-z-]+ +(PASS|FAIL)|^check_floorplan" $(BUILD)/$*/check_floorplan.log; exit $$status

picture_lefs = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(ASAP7_LEF)/$(macro).lef)

runs/%_place.png: $(BUILD)/%/.place.hash scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/3_place.def $@ \
	  $(foreach lef,$(picture_lefs) $(wildcard $(BUILD)/rbe_port/rbe_port.lef),--lef $(lef)) \
	  $(foreach macro,$(SRAM_MACROS) rbe_port,--macro $(macro))

# the routed layout and the per-rail IR maps, drawn from the final DEF and from the voltage tables of
# the level's last full sign-off run; the pictures are committed, with these rules as their generator
runs/%_routed.png: $(BUILD)/%/.final.hash scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/6_final.def $@ \
	  $(foreach lef,$(picture_lefs) $(wildcard $(BUILD)/rbe_port/rbe_port.lef),--lef $(lef)) \
	  $(foreach macro,$(SRAM_MACROS) rbe_port,--macro $(macro))

runs/%_ir_VDD.png: $(BUILD)/signoff/%/ir/VDD.voltage.csv scripts/ir_map.py
	$(PYTHON_EXE) scripts/ir_map.py $< $@

runs/%_ir_VSS.png: $(BUILD)/signoff/%/ir/VSS.voltage.csv scripts/ir_map.py
	$(PYTHON_EXE) scripts/ir_map.py --ground $< $@

.PHONY: pictures
pictures: $(foreach level,rbe_port rbe_top,runs/$(level)_routed.png runs/$(level)_ir_VDD.png runs/$(level)_ir_VSS.png)

.PHONY: floorplan-port place-port abstract-port check-port picture-port
.PHONY: floorplan-top place-top check-top picture-top

floorplan-port: $(BUILD)/rbe_port/.pdn.hash
place-port: $(BUILD)/rbe_port/.place.hash
abstract-port: $(BUILD)/rbe_port/.abstract.hash
check-port: check-rbe_port
picture-port: runs/rbe_port_place.png

floorplan-top: $(BUILD)/rbe_top/.pdn.hash
place-top: $(BUILD)/rbe_top/.place.hash
check-top: check-rbe_top
picture-top: runs/rbe_top_place.png
