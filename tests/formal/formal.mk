# Port-0 schedule proof, its covers and their fault checks

.PHONY: formal-schedule formal-schedule-fault formal-schedule-cover formal-schedule-cover-fault \
	formal-schedule-bounds

FORMAL_SCHEDULE_BOUNDS := read_wait_within_four|load_wait_within_two
FORMAL_SCHEDULE_CHECKS := link_buffer_room|load_queue_credit|read_queue_credit|row_write_within_four|row_written_before_reuse|load_queue_room|row_read_within_five|output_buffer_room|read_queue_room|row_load_after_send

# sby exits non-zero on FAIL, UNKNOWN, TIMEOUT and ERROR alike
formal-schedule:
	mkdir -p $(BUILD)/formal
	sby -f -d $(BUILD)/formal/schedule tests/formal/port_schedule.sby prove
	grep -q "DONE (PASS, rc=0)" $(BUILD)/formal/schedule/logfile.txt

# The same proof on a copy of the RTL with the row flags a cycle late must fail
# on a schedule check (one of the block checks or the harness's two wait
# bounds), not on a harness invariant or an error.
formal-schedule-fault:
	rm -rf $(BUILD)/formal/fault
	mkdir -p $(BUILD)/formal/fault/tests
	cp -r rtl $(BUILD)/formal/fault/rtl
	cp -r tests/formal tests/gates $(BUILD)/formal/fault/tests/
	patch -d $(BUILD)/formal/fault -p1 < tests/faults/port_schedule_lag.patch
	status=0; (cd $(BUILD)/formal/fault && sby -f -d run tests/formal/port_schedule.sby prove) || status=$$?; \
		test $$status -eq 2
	grep "failed assertion" $(BUILD)/formal/fault/run/logfile.txt | tee $(BUILD)/formal/fault/failed.txt
	grep -qE "failed assertion port_schedule\.(\\\\?u_(op_issue|pix_loader|res_reader)\.($(FORMAL_SCHEDULE_CHECKS))|$(FORMAL_SCHEDULE_BOUNDS)) " \
		$(BUILD)/formal/fault/failed.txt

# Covers, in sby tasks of their own. Each task's select counts its covers, sby
# fails on one that is not reached, and each is looked up in the log as well,
# so that a cover lost on the way to the solver fails too.
FORMAL_COVERS_cover := read_wait_four load_wait_two port_hold_load_row port_hold_read_row port_hold_both_rows \
	line_queues_full output_buffer_full link_buffer_full
FORMAL_COVERS_lines := load_line_complete read_line_complete
FORMAL_COVERS_bounds := read_wait_five load_wait_four

formal-schedule-cover: FORMAL_TASKS := cover lines
formal-schedule-bounds: FORMAL_TASKS := bounds

formal-schedule-cover formal-schedule-bounds:
	mkdir -p $(BUILD)/formal
	for task in $(FORMAL_TASKS); do \
		sby -f -d $(BUILD)/formal/$$task tests/formal/port_schedule.sby $$task || exit 1; \
	done
	for cover in $(foreach task,$(FORMAL_TASKS),$(FORMAL_COVERS_$(task))); do \
		grep -q "Reached cover statement in step [0-9]* at port_schedule: $$cover$$" \
			$(FORMAL_TASKS:%=$(BUILD)/formal/%/logfile.txt) || { echo "cover not reached: $$cover"; exit 1; }; \
	done

# The shallow covers on a copy of the harness whose queue cover asks for a
# third loader line must fail on that cover.
formal-schedule-cover-fault:
	rm -rf $(BUILD)/formal/cover_fault
	mkdir -p $(BUILD)/formal/cover_fault/tests
	cp -r rtl $(BUILD)/formal/cover_fault/rtl
	cp -r tests/formal tests/gates $(BUILD)/formal/cover_fault/tests/
	patch -d $(BUILD)/formal/cover_fault -p1 < tests/faults/port_schedule_cover.patch
	status=0; $(MAKE) -C $(BUILD)/formal/cover_fault -f tests/formal/formal.mk formal-schedule-cover \
		FORMAL_TASKS=cover BUILD=$(abspath $(BUILD))/formal/cover_fault/build || status=$$?; test $$status -eq 2
	grep -q "Unreached cover statement at port_schedule: line_queues_full$$" \
		$(BUILD)/formal/cover_fault/build/formal/cover/logfile.txt
