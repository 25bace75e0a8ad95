# The top's second routed ECO round (flow/eco_align.tcl): on the first round's extraction, each
# register group and partition clock pin is delayed up to the latest one by a chain beside its
# clock input, the input paths are padded again against the aligned clocks, and the layout is
# routed again. The third round below trims the chains on that route. Neither round has given a
# better layout than the first ECO (runs/top_clock_alignment.rst), so the top's final stage still
# takes the first ECO's database, and the rounds run by name: make align-top, make trim-top. The
# rules stand apart from mk/route.mk, whose content the GDS stages of both levels hash.

final_db_align := 5_4_align.odb

.PRECIOUS: $(BUILD)/%/.align.hash

$(BUILD)/%/.align.hash: $(BUILD)/%/.eco.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_align.tcl flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl \
	  constraints/$*.sdc $(BUILD)/rbe_port/rbe_port_slow.clock $(BUILD)/rbe_port/rbe_port_fast.clock $<,$(BUILD)/$*/5_4_align.odb,\
	  $(call run_openroad,$*,flow/eco_align.tcl,5_4_align))
	@grep -hE "^clock align|^routed ECO" $(BUILD)/$*/5_4_align.log

.PHONY: align-top
align-top: $(BUILD)/rbe_top/.align.hash

# third round (flow/eco_trim.tcl): the chains trimmed on the second round's extraction, the input
# paths padded again with the SLVT hold buffers, routed again
final_db_trim := 5_5_trim.odb

.PRECIOUS: $(BUILD)/%/.trim.hash

$(BUILD)/%/.trim.hash: $(BUILD)/%/.align.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_trim.tcl flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl \
	  constraints/$*.sdc $(BUILD)/rbe_port/rbe_port_slow.clock $(BUILD)/rbe_port/rbe_port_fast.clock $<,$(BUILD)/$*/5_5_trim.odb,\
	  $(call run_openroad,$*,flow/eco_trim.tcl,5_5_trim))
	@grep -hE "^clock trim|^routed ECO" $(BUILD)/$*/5_5_trim.log

.PHONY: trim-top
trim-top: $(BUILD)/rbe_top/.trim.hash

# fourth round (flow/eco_vt.tcl), on the first ECO's layout: the clock buffers' threshold flavours
# chosen to bring the register groups together, which changes no wire, the input paths padded
# again with the SLVT hold buffers, and only the changed nets routed, every other wire kept
# (flow/kept_route.tcl: convert, route, splice), then extracted and reported
final_db_vt := 5_6_vt.odb

.PRECIOUS: $(BUILD)/%/.vt.hash

$(BUILD)/%/.vt.hash: $(BUILD)/%/.eco.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_vt.tcl flow/kept_route.tcl flow/kept_route.sh flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl \
	  constraints/$*.sdc $(BUILD)/rbe_port/rbe_port_slow.clock $(BUILD)/rbe_port/rbe_port_fast.clock $<,$(BUILD)/$*/5_6_vt.odb,\
	  rm -rf $(BUILD)/$*/kept_vt && \
	  $(call run_openroad,$*,flow/eco_vt.tcl,5_6_vt_edit) && \
	  flow/kept_route.sh $* $(BUILD)/$*/kept_vt $(BUILD)/$*/5_6_vt $(THREADS) && \
	  VT_STEP=report $(call run_openroad,$*,flow/eco_vt.tcl,5_6_vt_report) && \
	  VT_STEP=timing $(call run_openroad,$*,flow/eco_vt.tcl,5_6_vt_timing))
	@grep -hE "^clock vt|^routed ECO|^kept route|^port registers of" $(BUILD)/$*/5_6_vt_edit.log \
	  $(BUILD)/$*/5_6_vt_splice.log $(BUILD)/$*/5_6_vt_timing.log

.PHONY: vt-top
vt-top: $(BUILD)/rbe_top/.vt.hash

# fifth round (flow/eco_fix.tcl), on the fourth round's layout: slew, setup and hold repaired on
# its own extraction, only the changed nets routed
final_db_fix := 5_7_fix.odb

.PRECIOUS: $(BUILD)/%/.fix.hash

$(BUILD)/%/.fix.hash: $(BUILD)/%/.vt.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_fix.tcl flow/kept_route.tcl flow/kept_route.sh flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl \
	  constraints/$*.sdc $<,$(BUILD)/$*/5_7_fix.odb,\
	  rm -rf $(BUILD)/$*/kept_fix && \
	  $(call run_openroad,$*,flow/eco_fix.tcl,5_7_fix_edit) && \
	  flow/kept_route.sh $* $(BUILD)/$*/kept_fix $(BUILD)/$*/5_7_fix $(THREADS) && \
	  FIX_STEP=report $(call run_openroad,$*,flow/eco_fix.tcl,5_7_fix_report) && \
	  FIX_STEP=timing $(call run_openroad,$*,flow/eco_fix.tcl,5_7_fix_timing))
	@grep -hE "^routed fix|^routed ECO|^kept route|^port registers of" $(BUILD)/$*/5_7_fix_edit.log \
	  $(BUILD)/$*/5_7_fix_splice.log $(BUILD)/$*/5_7_fix_timing.log

.PHONY: fix-top
fix-top: $(BUILD)/rbe_top/.fix.hash


# sixth round (flow/eco_close.tcl, flow/close_route.sh), on the fourth round's layout: long clock
# leaves split, slew, setup and hold repaired, the changed nets routed with every other wire kept,
# then the seams that the router's check finds against the first ECO's layout routed again, up to
# six times
final_db_close := 5_8_close.odb
CLOSE_SEAM_PASSES ?= 6

.PRECIOUS: $(BUILD)/%/.close.hash

$(BUILD)/%/.close.hash: $(BUILD)/%/.vt.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_close.tcl flow/close_route.sh flow/eco_hold.tcl flow/kept_route.tcl flow/kept_route.sh \
	  flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/5_8_close.odb,\
	  flow/close_route.sh $* $(BUILD)/$* $(THREADS) $(CLOSE_SEAM_PASSES))

.PHONY: close-top
close-top: $(BUILD)/rbe_top/.close.hash

# seventh round (flow/eco_swap.tcl), on the sixth round's layout: data cells' threshold flavours
# chosen for setup and hold on its extraction, no wire moved
final_db_swap := 5_9_swap.odb

.PRECIOUS: $(BUILD)/%/.swap.hash

$(BUILD)/%/.swap.hash: $(BUILD)/%/.close.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_swap.tcl flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl \
	  constraints/$*.sdc $<,$(BUILD)/$*/5_9_swap.odb,$(call run_openroad,$*,flow/eco_swap.tcl,5_9_swap))
	@grep -hE "^swap|^routed ECO|^port registers of" $(BUILD)/$*/5_9_swap.log

.PHONY: swap-top
swap-top: $(BUILD)/rbe_top/.swap.hash



# eighth round (flow/eco_mend.tcl), on the seventh round's layout: register flavours and hold
# padding on its extraction, the small drivers of long nets strengthened and those nets routed on
# M4 and above, and the router's own route of the changed nets among the others as normal nets,
# whose search and repair also mends the seams of the kept-wire routes
final_db_mend := 5_10_mend.odb

.PRECIOUS: $(BUILD)/%/.mend.hash

MEND_ATTEMPTS ?= 3
MEND_FROM ?= edit

$(BUILD)/%/.mend.hash: $(BUILD)/%/.swap.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_mend.tcl flow/mend_route.sh flow/eco_hold.tcl flow/kept_route.tcl \
	  flow/eco_common.tcl flow/port_skew.tcl flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/5_10_mend.odb,\
	  flow/mend_route.sh $* $(BUILD)/$* $(THREADS) $(MEND_ATTEMPTS) $(MEND_FROM))

.PHONY: mend-top
mend-top: $(BUILD)/rbe_top/.mend.hash

# ninth round (flow/eco_tune.tcl), on the eighth round's layout: register and data-cell flavours
# on its extraction, each register's choice checked on a timing from scratch, no wire moved
final_db_tune := 5_11_tune.odb

.PRECIOUS: $(BUILD)/%/.tune.hash

$(BUILD)/%/.tune.hash: $(BUILD)/%/.mend.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_tune.tcl flow/eco_swap.tcl flow/eco_common.tcl flow/port_skew.tcl \
	  flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/5_11_tune.odb,$(call run_openroad,$*,flow/eco_tune.tcl,5_11_tune))
	@grep -hE "^swap|^tune|^routed ECO|^port registers of" $(BUILD)/$*/5_11_tune.log

.PHONY: tune-top
tune-top: $(BUILD)/rbe_top/.tune.hash

# tenth round (flow/eco_short.tcl, flow/short_route.sh), on the ninth round's layout: the eighth
# round's shorts and partition-outline markers routed again, the shorted long nets' drivers back at
# BUFx3
final_db_short := 5_12_short.odb

.PRECIOUS: $(BUILD)/%/.short.hash

$(BUILD)/%/.short.hash: $(BUILD)/%/.tune.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_short.tcl flow/short_route.sh flow/eco_common.tcl flow/port_skew.tcl \
	  flow/port_registers.tcl constraints/$*.sdc $(BUILD)/$*/mend/drc.rpt $(BUILD)/$*/mend/long.txt $<,$(BUILD)/$*/5_12_short.odb,\
	  flow/short_route.sh $* $(BUILD)/$* $(THREADS) 3)

.PHONY: short-top
short-top: $(BUILD)/rbe_top/.short.hash

# eleventh round (flow/eco_repeat.tcl, flow/repeat_route.sh), on the tenth round's layout: a
# repeater outside the partition's edge for each partition input over its slew limit, the SLVT
# flavour for the driver of each other input over it
final_db_repeat := 5_13_repeat.odb

.PRECIOUS: $(BUILD)/%/.repeat.hash

$(BUILD)/%/.repeat.hash: $(BUILD)/%/.short.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_repeat.tcl flow/repeat_route.sh flow/eco_common.tcl flow/port_skew.tcl \
	  flow/port_registers.tcl constraints/$*.sdc $<,$(BUILD)/$*/5_13_repeat.odb,\
	  flow/repeat_route.sh $* $(BUILD)/$* $(THREADS) 3)

.PHONY: repeat-top
repeat-top: $(BUILD)/rbe_top/.repeat.hash

# twelfth round (flow/eco_settle.tcl), on the eleventh round's layout: the endpoints that the
# top's sign-off or flat timing found short (flow/rbe_top/settle_endpoints.tcl) and those under the
# margin in sign-off's view of the same extraction (flow/settle_view.tcl), mended by threshold
# flavours on the eleventh round's extraction, no wire moved
final_db_settle := 5_14_settle.odb

.PRECIOUS: $(BUILD)/%/.settle.hash

# sign-off's view first (flow/settle_view.tcl): func and shift at the slow and fast corners, four
# sessions of three threads side by side, each writing its endpoints under the margin
settle_view_run = SETTLE_MODE=$(2) SETTLE_CORNER=$(3) LEVEL=$(1) THREADS=3 openroad -no_init -no_splash -exit \
  flow/settle_view.tcl > $(BUILD)/$(1)/5_14_settle_view_$(2)_$(3).log 2>&1
settle_views = ( $(call settle_view_run,$(1),func,slow) & p1=$$!; $(call settle_view_run,$(1),func,fast) & p2=$$!; \
  $(call settle_view_run,$(1),shift,slow) & p3=$$!; $(call settle_view_run,$(1),shift,fast) & p4=$$!; \
  s=0; for p in $$p1 $$p2 $$p3 $$p4; do wait $$p || s=1; done; exit $$s ) \
  || { tail -n 20 $(BUILD)/$(1)/5_14_settle_view_*.log; exit 1; }

$(BUILD)/%/.settle.hash: $(BUILD)/%/.repeat.hash pnr_always
	$(call run_stage,$@,$(call pnr_common,$*) flow/eco_settle.tcl flow/settle_view.tcl flow/$*/settle_endpoints.tcl flow/eco_common.tcl \
	  flow/port_skew.tcl flow/port_registers.tcl constraints/$*.sdc constraints/$*_signoff.sdc $<,$(BUILD)/$*/5_14_settle.odb,\
	  rm -rf $(BUILD)/$*/settle && $(call settle_views,$*) && \
	  $(call run_openroad,$*,flow/eco_settle.tcl,5_14_settle))
	@grep -hE "^settle view" $(BUILD)/$*/5_14_settle_view_*.log
	@grep -hE "^settle|^routed ECO settle" $(BUILD)/$*/5_14_settle.log

.PHONY: settle-top
settle-top: $(BUILD)/rbe_top/.settle.hash

# The final stage takes the twelfth round's database: the fourth round's layout with its seams
# routed again, its long ring_clk leaves split and slew repaired (sixth round), data cells'
# flavours chosen for setup and hold (seventh round), register flavours, hold pads and long nets
# routed by the router's own route among the other nets (eighth round), register and data-cell
# flavours chosen again (ninth round), the eighth round's shorts routed again (tenth round),
# the last slew misses mended by repeaters and a driver's flavour (eleventh round), and the
# endpoints that sign-off found short mended by flavours (twelfth round);
# runs/top_mend_round.rst. The fourth round alone left 214 routing violations at its seams
# (runs/top_vt_round.rst), the seventh 5 (runs/top_close_round.rst).
final_source_rbe_top := settle
