ACTIVITY_RUN ?= $(BUILD)/activity
ACTIVITY_DIR ?= $(BUILD)/handoff/activity

.PHONY: activity activity-copy

# the power check simulates the top's power virus on the final netlist and leaves the switching
# activity of every pin in activity/activity.tcl, which it then reads into the power session.
activity:
	signoff run signoff/rbe_top.toml --only power --out $(ACTIVITY_RUN) -j $(THREADS)
	$(MAKE) --no-print-directory activity-copy

# also copies from a run made earlier, such as a full sign-off run
activity-copy:
	@test -s $(ACTIVITY_RUN)/activity/activity.tcl \
	  || { echo "activity: $(ACTIVITY_RUN)/activity/activity.tcl is missing or empty"; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_RUN)/activity/run.log \
	  || { echo "activity: the workload run in $(ACTIVITY_RUN)/activity/run.log did not pass"; exit 1; }
	rm -rf $(ACTIVITY_DIR)
	mkdir -p $(ACTIVITY_DIR)
	cp $(ACTIVITY_RUN)/activity/activity.tcl $(ACTIVITY_DIR)/activity.tcl
	cp $(ACTIVITY_RUN)/activity/run.log $(ACTIVITY_DIR)/workload.log
	cd $(ACTIVITY_DIR) && sha256sum activity.tcl workload.log > activity.sha256
	@ls -l $(ACTIVITY_DIR)
