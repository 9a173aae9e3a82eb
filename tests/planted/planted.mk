# Planted faults for the RTL assertions and the testbench (make planted, outside CI)

PLANTED_PATCHES ?= tests/planted
PLANTED_BUILD ?= build/planted
PLANTED_JOBS ?= 3

# Each fault, its run and a part of the failure line of the assertion that must fail (its
# message, or its instance where both paths share one message), or for a fault that the
# testbench catches, a part of its mismatch message. A fault with a patch of another name
# runs that patch again with a run of its own.
PLANTED_FAULTS := fold_onehot reg_state forward_select compare nak_forward event_forward accept_no_write gap_not_closed \
	lanes_raw_reset resp_raw_reset crossing_reset abandoned_ack lanes_sweep loop_boundary_early \
	loop_boundary_duplicate stale_coalesce nak_pairing event_valid event_valid_nak event_header_forward \
	event_nak_clear event_rearm_tag hold_late yield_clear record_count_reset nak_dropped reg_before_sweep \
	armed_reset tracker_hit_ignored event_msn stale_coalesce_live tracker_same_entry counter_sum

planted_run_fold_onehot := +test=workload +seed=1
planted_message_fold_onehot := more than one fold select
planted_run_reg_state := +test=registers +seed=5
planted_message_reg_state := is not a defined code
planted_run_forward_select := +test=lanes +seed=11
planted_message_forward_select := written with expected PSN
planted_run_compare := +test=workload +seed=1
planted_message_compare := written with expected PSN
planted_run_nak_forward := +test=random +seed=2
planted_message_nak_forward := without a new gap or a live NAK timer
planted_run_event_forward := +test=timers +seed=4
planted_message_event_forward := written with timer armed
planted_run_accept_no_write := +test=workload +seed=1
planted_message_accept_no_write := wrote no state
planted_run_gap_not_closed := +test=review +seed=7
planted_message_gap_not_closed := differs from the shadow
planted_run_lanes_raw_reset := +test=reset_core +seed=8
planted_message_lanes_raw_reset := lane transfer before the sweep
planted_run_resp_raw_reset := +test=reset_core +seed=8
planted_message_resp_raw_reset := response transfer before the sweep
planted_run_crossing_reset := +test=reset_core +seed=8
planted_message_crossing_reset := reg_ack high while the register side or the core end
planted_run_abandoned_ack := +test=reset_reg +seed=9
planted_message_abandoned_ack := cut short by reg_rst_n was acknowledged
planted_run_lanes_sweep := +test=reset_core +seed=8
planted_message_lanes_sweep := lane transfer before the sweep
planted_run_loop_boundary_early := +test=wrap +seed=6
planted_message_loop_boundary_early := NAK outstanding of connection
planted_run_loop_boundary_duplicate := +test=wrap +seed=6
planted_message_loop_boundary_duplicate := NAK outstanding of connection
planted_run_stale_coalesce := +test=review +seed=7
planted_mismatch_stale_coalesce := between the ACK by count and the live timer
planted_run_nak_pairing := +test=connections +seed=12
planted_mismatch_nak_pairing := above the 12 of a header beside paired events
planted_run_event_valid := +test=backpressure +seed=1
planted_message_event_valid := both paths wrote connection
planted_patch_event_valid_nak := event_valid
planted_run_event_valid_nak := +test=review +seed=1
planted_message_event_valid_nak := g_path[1].nak_record
planted_run_event_header_forward := +test=workload +seed=1
planted_message_event_header_forward := g_path[1].expected_psn
planted_run_event_nak_clear := +test=workload +seed=1
planted_message_event_nak_clear := g_path[1].gap_state
planted_run_event_rearm_tag := +test=workload +seed=1
planted_message_event_rearm_tag := g_path[1].timer_state
planted_run_hold_late := +test=review +seed=1
planted_message_hold_late := timer arm write lost
planted_run_yield_clear := +test=review +seed=1
planted_message_yield_clear := waited more than 16 cycles
planted_run_record_count_reset := +test=reset_min +seed=12
planted_message_record_count_reset := response transfer before the sweep
planted_run_nak_dropped := +test=random +seed=2
planted_message_nak_dropped := opened with neither a NAK record nor a deferred NAK
planted_run_reg_before_sweep := +test=reset_core +seed=8
planted_message_reg_before_sweep := register access performed before the sweep
planted_run_armed_reset := +verilator+rand+reset+2 +test=reset_core +seed=8
planted_message_armed_reset := a bit still set after reset
planted_run_tracker_hit_ignored := +test=backpressure +seed=3
planted_message_tracker_hit_ignored := still holds its NAK
planted_run_event_msn := +test=timers +seed=4
planted_message_event_msn := g_path[1].expected_msn
planted_patch_stale_coalesce_live := stale_coalesce
planted_run_stale_coalesce_live := +test=review +seed=7
planted_message_stale_coalesce_live := g_path[1].event_live_write
planted_run_tracker_same_entry := +test=workload +seed=1
planted_message_tracker_same_entry := does not match the entries
planted_run_counter_sum := +test=connections +seed=12
planted_mismatch_counter_sum := STATUS slice 0 counter 4

PLANTED_RTL_NAMES := gbn_pkg.sv $(filter-out gbn_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
PLANTED_MODELS := $(sort $(wildcard macros/*.v)) tb/models/icg.sv

# The model is compiled at -O0, because its largest file takes about half an hour at -O1.
PLANTED_FLAGS := --binary --timing -j $(PLANTED_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	-Wno-TIMESCALEMOD -Wno-MODDUP --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-UNOPTFLAT --top-module gbn_rx_tb --output-split-cfuncs 1000 --output-groups $(PLANTED_JOBS) \
	--MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1"

.PHONY: planted $(addprefix planted-,$(PLANTED_FAULTS))

planted: $(addprefix planted-,$(PLANTED_FAULTS))

# Each patch plants one fault in a copy of rtl/, and the testbench built from the copy
# must fail its run on the named assertion. A fault often fails several assertions in one
# cycle, and Verilator prints them in an order of its own, so the run goes on past the
# first error and the message is looked for among the failures at the first failing time.
# A fault with a mismatch message instead must end its run with BENCH FAIL and print that
# mismatch, wherever it comes among the others.
$(addprefix planted-,$(PLANTED_FAULTS)): planted-%:
	rm -rf $(PLANTED_BUILD)/$*
	mkdir -p $(PLANTED_BUILD)/$*
	cp -r rtl $(PLANTED_BUILD)/$*/rtl
	patch -d $(PLANTED_BUILD)/$* -p1 --quiet < $(PLANTED_PATCHES)/$(or $(planted_patch_$*),$*).patch
	verilator $(PLANTED_FLAGS) --Mdir $(PLANTED_BUILD)/$*/obj -o ../bench $(PLANTED_MODELS) \
		$(addprefix $(PLANTED_BUILD)/$*/rtl/,$(PLANTED_RTL_NAMES)) tb/gbn_tb_pkg.sv tb/gbn_rx_tb.sv \
		> $(PLANTED_BUILD)/$*/build.log 2>&1 || (tail -20 $(PLANTED_BUILD)/$*/build.log; exit 1)
	timeout 300 $(PLANTED_BUILD)/$*/bench +verilator+seed+1 +verilator+error+limit+20 $(planted_run_$*) \
		+period_ns=1.25 > $(PLANTED_BUILD)/$*/run.log 2>&1; echo $$? > $(PLANTED_BUILD)/$*/run.status
	@log=$(PLANTED_BUILD)/$*/run.log; \
	if [ -n '$(planted_mismatch_$*)' ]; then \
		if ! grep -q '^BENCH FAIL' $$log; then \
			echo "planted $*: no BENCH FAIL in $(planted_run_$*) (exit status $$(cat $(PLANTED_BUILD)/$*/run.status))"; \
			exit 1; \
		fi; \
		if ! grep '^MISMATCH at core cycle' $$log | grep -qF '$(planted_mismatch_$*)'; then \
			echo "planted $*: $(planted_run_$*) failed on other mismatches:"; \
			grep -m8 '^MISMATCH' $$log; exit 1; \
		fi; \
		echo "planted $*: $(planted_run_$*) failed as expected:"; \
		grep '^MISMATCH at core cycle' $$log | grep -m1 -F '$(planted_mismatch_$*)'; \
		grep -m1 '^BENCH FAIL' $$log; \
		exit 0; \
	fi; \
	first=$$(grep -m1 -o '^\[[0-9]*\] %Error: .*Assertion failed' $$log | cut -d' ' -f1); \
	if [ -z "$$first" ]; then \
		echo "planted $*: no assertion failed in $(planted_run_$*) (exit status $$(cat $(PLANTED_BUILD)/$*/run.status))"; \
		exit 1; \
	fi; \
	grep -F "$$first %Error:" $$log | grep 'Assertion failed' > $(PLANTED_BUILD)/$*/first.log; \
	if ! grep -qF '$(planted_message_$*)' $(PLANTED_BUILD)/$*/first.log; then \
		echo "planted $*: $(planted_run_$*) failed first on other assertions:"; \
		cat $(PLANTED_BUILD)/$*/first.log; exit 1; \
	fi; \
	echo "planted $*: $(planted_run_$*) failed as expected:"; \
	cat $(PLANTED_BUILD)/$*/first.log
