# A trial on a copy of the placed database points PORT_ROUTE_DIR at its own folder and PORT_PLACED
# at the copied 3_place.odb, so that nothing upstream is rebuilt.
PORT_ROUTE_DIR ?= $(BUILD)/rbe_port
PORT_PLACED ?= $(BUILD)/rbe_port/.place.hash

route_openroad = LEVEL=rbe_port BUILD_DIR=$(PORT_ROUTE_DIR) THREADS=$(THREADS) \
  openroad -no_init -no_splash -exit $(1) > $(PORT_ROUTE_DIR)/$(2).log 2>&1 \
  || { tail -n 40 $(PORT_ROUTE_DIR)/$(2).log; exit 1; }

.PRECIOUS: $(PORT_ROUTE_DIR)/.cts.hash $(PORT_ROUTE_DIR)/.grt.hash

$(PORT_ROUTE_DIR)/.cts.hash: $(PORT_PLACED) pnr_always
	$(call run_stage,$@,$(call pnr_common,rbe_port) flow/cts.tcl constraints/rbe_port.sdc $(PORT_PLACED),\
	  $(PORT_ROUTE_DIR)/4_cts.odb,$(call route_openroad,flow/cts.tcl,4_cts))
	@grep -E "^(placement|tree|repaired) |^standard cell area" $(PORT_ROUTE_DIR)/4_cts.log

$(PORT_ROUTE_DIR)/.grt.hash: $(PORT_ROUTE_DIR)/.cts.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,rbe_port) flow/global_route.tcl constraints/rbe_port.sdc $<,\
	  $(PORT_ROUTE_DIR)/5_1_grt.odb,$(call route_openroad,flow/global_route.tcl,5_1_grt))
	@grep -E "^global route |^Total +[0-9]" $(PORT_ROUTE_DIR)/5_1_grt.log

.PHONY: cts-port groute-port
cts-port: $(PORT_ROUTE_DIR)/.cts.hash
groute-port: $(PORT_ROUTE_DIR)/.grt.hash
