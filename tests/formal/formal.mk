# Port-0 schedule proof and its fault check

.PHONY: formal-schedule formal-schedule-fault

FORMAL_SCHEDULE_CHECKS := link_buffer_room|load_queue_credit|read_queue_credit|row_write_within_four|row_written_before_reuse|load_queue_room|row_read_within_five|output_buffer_room|read_queue_room|row_load_after_send

# sby exits non-zero on FAIL, UNKNOWN, TIMEOUT and ERROR alike
formal-schedule:
	mkdir -p $(BUILD)/formal
	sby -f -d $(BUILD)/formal/schedule tests/formal/port_schedule.sby
	grep -q "DONE (PASS, rc=0)" $(BUILD)/formal/schedule/logfile.txt

# The same proof on a copy of the RTL with the row flags a cycle late must fail
# on one of the block checks, not on a harness invariant or an error.
formal-schedule-fault:
	rm -rf $(BUILD)/formal/fault
	mkdir -p $(BUILD)/formal/fault/tests
	cp -r rtl $(BUILD)/formal/fault/rtl
	cp -r tests/formal tests/gates $(BUILD)/formal/fault/tests/
	patch -d $(BUILD)/formal/fault -p1 < tests/faults/port_schedule_lag.patch
	status=0; (cd $(BUILD)/formal/fault && sby -f -d run tests/formal/port_schedule.sby) || status=$$?; \
		test $$status -eq 2
	grep "failed assertion" $(BUILD)/formal/fault/run/logfile.txt | tee $(BUILD)/formal/fault/failed.txt
	grep -qE "failed assertion port_schedule\.\\\\?u_(op_issue|pix_loader|res_reader)\.($(FORMAL_SCHEDULE_CHECKS)) " \
		$(BUILD)/formal/fault/failed.txt
