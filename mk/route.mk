# Clock tree, routing and finishing of both levels. Each stage keeps the hash of its inputs, the
# stage before it among them, as in pnr.mk.

KLAYOUT_TEMPLATE := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ASAP7_GDS := $(FLOW_HOME)/platforms/asap7/gds
cell_lefs_all := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_gds_all := $(foreach vt,R L SL,$(ASAP7_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)
sram_lefs_all = $(foreach macro,$(SRAM_MACROS),$(ASAP7_LEF)/$(macro).lef)

# the top merges the partition's layout
stream_lefs_rbe_port :=
stream_lefs_rbe_top := $(BUILD)/rbe_port/rbe_port.lef
stream_gds_rbe_port :=
stream_gds_rbe_top := $(BUILD)/rbe_port/6_final.gds
stream_upstream_rbe_port :=
stream_upstream_rbe_top := $(BUILD)/rbe_port/.gds.hash

.PRECIOUS: $(BUILD)/%/.cts.hash $(BUILD)/%/.grt.hash $(BUILD)/%/.drt.hash $(BUILD)/%/.eco.hash $(BUILD)/%/.final.hash $(BUILD)/%/.gds.hash

$(BUILD)/%/.cts.hash: $(BUILD)/%/.place.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl flow/port_skew.tcl flow/port_registers.tcl $(wildcard flow/$*/clock_tree.tcl) constraints/$*.sdc $<,$(BUILD)/$*/4_cts.odb,$(call run_openroad,$*,flow/cts.tcl,4_cts))
	@grep -E "^(placement|tree|repaired) |^standard cell area" $(BUILD)/$*/4_cts.log

$(BUILD)/%/.grt.hash: $(BUILD)/%/.cts.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/global_route.tcl flow/input_hold.tcl flow/scan_common.tcl flow/port_skew.tcl flow/port_registers.tcl $(wildcard flow/$*/clock_recut.tcl) constraints/$*.sdc $<,$(BUILD)/$*/5_1_grt.odb,$(call run_openroad,$*,flow/global_route.tcl,5_1_grt))
	@grep -E "^global route |^Total +[0-9]" $(BUILD)/$*/5_1_grt.log

$(BUILD)/%/.drt.hash: $(BUILD)/%/.grt.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/detail_route.tcl $<,$(BUILD)/$*/5_2_route.odb,$(call run_openroad,$*,flow/detail_route.tcl,5_2_route))
	@grep -E "^detailed route" $(BUILD)/$*/5_2_route.log

# The top's routed layout is extracted and its clock lines re-cut (flow/eco_recut.tcl), then its
# misses are repaired on the extracted wires and it is routed again (flow/eco.tcl). The partition's
# routed layout takes data-cell threshold flavours for setup and hold on its extraction, no wire
# moved (flow/rbe_port/flavour.tcl), and goes on to its final stage.
final_source_rbe_port := flavour
final_source_rbe_top := eco
final_db_drt := 5_2_route.odb
final_db_eco := 5_3_eco.odb
final_db_flavour := 5_3_flavour.odb

.PRECIOUS: $(BUILD)/%/.flavour.hash

$(BUILD)/%/.flavour.hash: $(BUILD)/%/.drt.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/$*/flavour_extract.tcl flow/$*/flavour.tcl flow/eco_swap.tcl flow/eco_common.tcl \
	  flow/port_skew.tcl flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/5_3_flavour.odb,\
	  $(call run_openroad,$*,flow/$*/flavour_extract.tcl,5_3_flavour_extract) && $(call run_openroad,$*,flow/$*/flavour.tcl,5_3_flavour))
	@grep -hE "^swap|^routed ECO" $(BUILD)/$*/5_3_flavour_extract.log $(BUILD)/$*/5_3_flavour.log

$(BUILD)/%/.eco.hash: $(BUILD)/%/.drt.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_recut.tcl flow/eco.tcl flow/eco_common.tcl flow/scan_common.tcl flow/port_skew.tcl flow/port_registers.tcl $(wildcard flow/$*/clock_recut.tcl) constraints/$*.sdc $<,$(BUILD)/$*/5_3_eco.odb,\
	  $(call run_openroad,$*,flow/eco_recut.tcl,5_3_eco_recut) && $(call run_openroad,$*,flow/eco.tcl,5_3_eco))
	@grep -hE "^routed ECO|^port registers of" $(BUILD)/$*/5_3_eco_recut.log $(BUILD)/$*/5_3_eco.log

$(BUILD)/%/.final.hash: $(BUILD)/%/.$$(final_source_$$*).hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/finish.tcl constraints/$*.sdc $<,$(BUILD)/$*/6_final.odb,FINAL_SOURCE=$(final_db_$(final_source_$*)) $(call run_openroad,$*,flow/finish.tcl,6_final))
	@grep -E "^final " $(BUILD)/$*/6_final.log

# GDS: the kit's cell layouts merged into the DEF by the flow's own stream script. The SRAM models
# have no layout, so their cells stay empty.
$(BUILD)/%/.gds.hash: $(BUILD)/%/.final.hash $$(stream_upstream_$$*) pnr_always
	$(call run_stage,$@,$< $(stream_gds_$*) $(KLAYOUT_TEMPLATE) mk/route.mk,$(BUILD)/$*/6_final.gds,\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $(BUILD)/$*/klayout.lyt --lef-files $(cell_lefs_all) $(sram_lefs_all) $(stream_lefs_$*) \
	    --reference-dir $(BUILD)/$* > $(BUILD)/$*/6_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/6_final.def \
	    -rd in_files="$(cell_gds_all) $(stream_gds_$*)" -rd seal_file="" -rd out_file=$(BUILD)/$*/6_final.gds \
	    -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/6_gds.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/6_gds.log; exit 1; })
	@grep -E "ERROR|All LEF cells|No orphan" $(BUILD)/$*/6_gds.log || true

.PHONY: cts-port groute-port route-port eco-port final-port gds-port
.PHONY: cts-top groute-top route-top eco-top final-top gds-top

cts-port: $(BUILD)/rbe_port/.cts.hash
groute-port: $(BUILD)/rbe_port/.grt.hash
route-port: $(BUILD)/rbe_port/.drt.hash
eco-port: $(BUILD)/rbe_port/.eco.hash
final-port: $(BUILD)/rbe_port/.final.hash
gds-port: $(BUILD)/rbe_port/.gds.hash

cts-top: $(BUILD)/rbe_top/.cts.hash
groute-top: $(BUILD)/rbe_top/.grt.hash
route-top: $(BUILD)/rbe_top/.drt.hash
eco-top: $(BUILD)/rbe_top/.eco.hash
final-top: $(BUILD)/rbe_top/.final.hash
gds-top: $(BUILD)/rbe_top/.gds.hash
