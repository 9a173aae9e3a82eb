# The project's own sign-off checks, beside the sign-off tool's, outside CI

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_SCRIPTS := $(CHECKS_PROJECT)/scripts
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build
CHECKS_DIR ?= $(CHECKS_BUILD)/checks
SELFTEST_CHECKS := $(CHECKS_DIR)/selftest
CHECK_JOBS ?= 3

SIGNOFF_OUT ?= $(CHECKS_BUILD)/signoff
SLICE_FINAL ?= $(SIGNOFF_OUT)/gbn_slice/layout/final.v
TOP_FINAL ?= $(SIGNOFF_OUT)/gbn_rx/layout/final.v
SLICE_CHAINS ?= $(CHECKS_BUILD)/gbn_slice/scan_chains.txt
TOP_CHAINS ?= $(CHECKS_BUILD)/gbn_rx/scan_chains.txt
SLICE_FINAL_ODB ?= $(CHECKS_BUILD)/gbn_slice/6_final.odb
TOP_FINAL_ODB ?= $(CHECKS_BUILD)/gbn_rx/6_final.odb
SLICE_PLACED_ODB ?= $(CHECKS_BUILD)/gbn_slice/3_place.odb

.PHONY: signoff-own check-scan-shift check-xprop check-utilization check-vt check-flat-timing
.PHONY: check-ir-combined check-clock-tree check-dead-cells
.PHONY: check-scan-shift-selftest check-xprop-selftest check-utilization-selftest check-vt-selftest
.PHONY: check-flat-timing-selftest check-flat-timing-reset-selftest check-ir-combined-selftest
.PHONY: check-clock-tree-selftest check-dead-cells-selftest check-pin-sides-selftest

# Every check runs, then every self-test, and the target fails if any of them failed. A
# self-test passes only when its check fails on the bad input, and says why.
OWN_CHECKS := check-scan-shift check-xprop check-utilization check-vt check-flat-timing \
	check-ir-combined check-clock-tree check-dead-cells
OWN_SELFTESTS := check-scan-shift-selftest check-xprop-selftest check-utilization-selftest check-vt-selftest \
	check-flat-timing-selftest check-flat-timing-reset-selftest check-ir-combined-selftest \
	check-clock-tree-selftest check-dead-cells-selftest check-pin-sides-selftest

signoff-own:
	@mkdir -p $(CHECKS_DIR); \
	summary=$(CHECKS_DIR)/own_checks.txt; \
	: > $$summary; \
	for target in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; status=$$?; \
		case "$$target:$$status" in \
		*-selftest:0) line="PASS  $$target: its check failed on the bad input, as it should" ;; \
		*-selftest:*) line="FAIL  $$target: its check did not fail on the bad input as it should, or the self-test could not run" ;; \
		*:0) line="PASS  $$target" ;; \
		*) line="FAIL  $$target" ;; \
		esac; \
		echo "$$line"; \
		echo "$$line" >> $$summary; \
	done; \
	echo "== own checks of $(CHECKS_BUILD)"; \
	cat $$summary; \
	failed=$$(grep -c '^FAIL' $$summary); \
	if [ "$$failed" -ne 0 ]; then echo "own checks FAILED: $$failed of $$(wc -l < $$summary) checks and self-tests"; exit 1; fi; \
	echo "own checks passed: $$(wc -l < $$summary) checks and self-tests"

# Scan shift
# At the top each slice instance is simulated as the slice's final netlist.
check-scan-shift:
	python3 $(CHECK_SCRIPTS)/scan_shift.py run --top gbn_slice --netlist $(SLICE_FINAL) \
		--chains $(SLICE_CHAINS) --work $(CHECKS_DIR)/scan_shift/gbn_slice --jobs $(CHECK_JOBS)
	python3 $(CHECK_SCRIPTS)/scan_shift.py run --top gbn_rx --netlist $(TOP_FINAL) --netlist $(SLICE_FINAL) \
		--chains $(TOP_CHAINS) --work $(CHECKS_DIR)/scan_shift/gbn_rx --jobs $(CHECK_JOBS)

# The scan input of the last flop of slice chain 0 is tied low, so that chain must fail.
check-scan-shift-selftest:
	last=$$(awk -F'\t' '$$1 == "0" { print $$6 }' $(SLICE_CHAINS)); \
	python3 $(CHECK_SCRIPTS)/scan_shift.py break --netlist $(SLICE_FINAL) --instance "$$last" \
		--out $(SELFTEST_CHECKS)/scan_shift/cut_chain.v || exit 1; \
	python3 $(CHECK_SCRIPTS)/scan_shift.py run --top gbn_slice --netlist $(SELFTEST_CHECKS)/scan_shift/cut_chain.v \
		--chains $(SLICE_CHAINS) --work $(SELFTEST_CHECKS)/scan_shift/work --jobs $(CHECK_JOBS) \
		> $(SELFTEST_CHECKS)/scan_shift/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/scan_shift/check.log; \
	if [ $$status -ne 1 ]; then echo "scan_shift exited $$status on the cut chain, expected 1"; exit 1; fi; \
	grep -q '^FAIL  gbn_slice chain 0:' $(SELFTEST_CHECKS)/scan_shift/check.log || { echo "chain 0 was not reported"; exit 1; }; \
	grep -q '^PASS  gbn_slice chain 1:' $(SELFTEST_CHECKS)/scan_shift/check.log || { echo "chain 1 should still pass"; exit 1; }; \
	echo "scan_shift rejects the cut chain as it should"

# Four-state reset
# The RTL at both levels, then the synthesised netlists.
SLICE_SYNTH ?= $(CHECKS_BUILD)/gbn_slice/1_synth.v
TOP_SYNTH ?= $(CHECKS_BUILD)/gbn_rx/1_synth.v

# B0 reads its patched RTL through its own design files (DESIGN_VARIANT=_b0).
DESIGN_VARIANT ?=

check-xprop:
	python3 $(CHECK_SCRIPTS)/xprop.py --top gbn_slice --variant "$(DESIGN_VARIANT)" --work $(CHECKS_DIR)/xprop/gbn_slice_rtl
	python3 $(CHECK_SCRIPTS)/xprop.py --top gbn_rx --variant "$(DESIGN_VARIANT)" --work $(CHECKS_DIR)/xprop/gbn_rx_rtl
	python3 $(CHECK_SCRIPTS)/xprop.py --top gbn_slice --netlist $(SLICE_SYNTH) --work $(CHECKS_DIR)/xprop/gbn_slice_netlist
	python3 $(CHECK_SCRIPTS)/xprop.py --top gbn_rx --netlist $(TOP_SYNTH) --netlist $(SLICE_SYNTH) \
		--work $(CHECKS_DIR)/xprop/gbn_rx_netlist

# A copy of the synthesised slice whose slice_ready driver is moved to another net, so
# that the port floats and must read as unknown.
check-xprop-selftest:
	mkdir -p $(SELFTEST_CHECKS)/xprop
	perl -0pe 's/(\.(?:Y|Q|QN)\()slice_ready(\))/$${1}slice_ready_cut$${2}/ or die "slice_ready driver not found\n"' \
		$(SLICE_SYNTH) > $(SELFTEST_CHECKS)/xprop/unknown_ready.v
	python3 $(CHECK_SCRIPTS)/xprop.py --top gbn_slice --netlist $(SELFTEST_CHECKS)/xprop/unknown_ready.v \
		--work $(SELFTEST_CHECKS)/xprop/work > $(SELFTEST_CHECKS)/xprop/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/xprop/check.log; \
	if [ $$status -ne 1 ]; then echo "xprop exited $$status on the cut slice_ready, expected 1"; exit 1; fi; \
	grep -q 'UNKNOWN slice_ready' $(SELFTEST_CHECKS)/xprop/check.log || { echo "slice_ready was not reported"; exit 1; }; \
	echo "xprop rejects the unknown slice_ready as it should"

# Utilization
# A0 must sit at the frozen outline's target within the window; B0 is held to the ceiling.
UTILIZATION_TARGET ?= 51
UTILIZATION_WINDOW ?= 1
UTILIZATION_CEILING ?= 56

check-utilization:
	$(CHECK_SCRIPTS)/check_utilization.sh $(SLICE_FINAL_ODB) $(UTILIZATION_CEILING) $(UTILIZATION_TARGET) $(UTILIZATION_WINDOW)

# The slice database with buffers worth ten points of its core area added must fail.
check-utilization-selftest:
	mkdir -p $(SELFTEST_CHECKS)/utilization
	CHECK_DB=$(SLICE_FINAL_ODB) BAD_DB=$(SELFTEST_CHECKS)/utilization/crowded.odb EXTRA_PCT=10 \
		openroad -no_init -no_splash -threads 1 -exit $(CHECK_SCRIPTS)/utilization_crowd.tcl \
		> $(SELFTEST_CHECKS)/utilization/crowd.log 2>&1 || { tail -5 $(SELFTEST_CHECKS)/utilization/crowd.log; exit 1; }
	$(CHECK_SCRIPTS)/check_utilization.sh $(SELFTEST_CHECKS)/utilization/crowded.odb $(UTILIZATION_CEILING) \
		$(UTILIZATION_TARGET) $(UTILIZATION_WINDOW); status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_utilization exited $$status on the crowded slice, expected 1"; exit 1; fi; \
	echo "check_utilization rejects the crowded slice as it should"

# Vt mix
check-vt:
	python3 $(CHECK_SCRIPTS)/check_vt.py --slice $(SLICE_FINAL) --top $(TOP_FINAL) --max-pct 28

# Every RVT cell of the slice turned SLVT must fail at the slice and overall.
check-vt-selftest:
	mkdir -p $(SELFTEST_CHECKS)/vt
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLICE_FINAL) > $(SELFTEST_CHECKS)/vt/slvt_slice.v
	python3 $(CHECK_SCRIPTS)/check_vt.py --slice $(SELFTEST_CHECKS)/vt/slvt_slice.v --top $(TOP_FINAL) --max-pct 28 \
		> $(SELFTEST_CHECKS)/vt/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/vt/check.log; \
	if [ $$status -ne 1 ]; then echo "check_vt exited $$status on the SLVT slice, expected 1"; exit 1; fi; \
	grep -q '^FAIL  gbn_slice:' $(SELFTEST_CHECKS)/vt/check.log || { echo "the slice was not reported"; exit 1; }; \
	echo "check_vt rejects the SLVT slice as it should"

# Flat timing
STA_CHECKS = python3 $(CHECK_SCRIPTS)/sta_checks.py --variant "$(DESIGN_VARIANT)"

check-flat-timing:
	$(STA_CHECKS) flat-timing --signoff $(SIGNOFF_OUT) --work $(CHECKS_DIR)/flat_timing --jobs $(CHECK_JOBS)

# The functional SDC with a 300 ps core_clk must give negative setup slack.
check-flat-timing-selftest:
	mkdir -p $(SELFTEST_CHECKS)/flat_timing
	sed -E 's/^(create_clock -name core_clk -period )1250/\1300/' $(CHECKS_PROJECT)/constraints/gbn_rx_func.sdc \
		> $(SELFTEST_CHECKS)/flat_timing/fast_clock.sdc
	grep -q 'period 300 ' $(SELFTEST_CHECKS)/flat_timing/fast_clock.sdc
	$(STA_CHECKS) flat-timing --signoff $(SIGNOFF_OUT) --work $(SELFTEST_CHECKS)/flat_timing/work --jobs $(CHECK_JOBS) \
		--modes func --corners SS --sdc gbn_rx:func=$(SELFTEST_CHECKS)/flat_timing/fast_clock.sdc \
		> $(SELFTEST_CHECKS)/flat_timing/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/flat_timing/check.log; \
	if [ $$status -ne 1 ]; then echo "flat timing exited $$status on the 300 ps clock, expected 1"; exit 1; fi; \
	grep -qE '^func +SS +-[0-9]' $(SELFTEST_CHECKS)/flat_timing/check.log || { echo "no negative setup slack reported"; exit 1; }; \
	echo "flat timing rejects the 300 ps clock as it should"

# The top netlist with the RESETN pin of the core reset synchroniser's first flop moved to
# the net of the crossing's must fail: reg_rst_n then reaches a third core_clk endpoint.
check-flat-timing-reset-selftest:
	mkdir -p $(SELFTEST_CHECKS)/flat_timing_reset
	$(STA_CHECKS) rewire --netlist gbn_rx=$(TOP_FINAL) --pin RESETN --like u_crossing_reset_sync.stage1 \
		--instance u_core_reset_sync.stage1 --out $(SELFTEST_CHECKS)/flat_timing_reset/reset_joined.v
	$(STA_CHECKS) flat-timing --signoff $(SIGNOFF_OUT) --work $(SELFTEST_CHECKS)/flat_timing_reset/work --jobs $(CHECK_JOBS) \
		--modes func --corners SS --netlist gbn_rx=$(SELFTEST_CHECKS)/flat_timing_reset/reset_joined.v \
		> $(SELFTEST_CHECKS)/flat_timing_reset/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/flat_timing_reset/check.log; \
	if [ $$status -ne 1 ]; then echo "flat timing exited $$status on the joined reset, expected 1"; exit 1; fi; \
	grep -qE '^func +SS +multicycle from reg_rst_n to core_clk: 3 core_clk endpoints; not a RESETN pin of u_crossing_reset_sync: u_core_reset_sync\.stage1[^ ]*/RESETN +FAIL$$' \
		$(SELFTEST_CHECKS)/flat_timing_reset/check.log || { echo "the extra endpoint was not reported"; exit 1; }; \
	echo "flat timing rejects the joined reset as it should"

# Combined IR drop
check-ir-combined:
	python3 $(CHECK_SCRIPTS)/check_ir_combined.py --slice $(SIGNOFF_OUT)/gbn_slice/report.json \
		--top $(SIGNOFF_OUT)/gbn_rx/report.json --max-pct 3

# Reports of 1.2% in the slice and 1.9% at the top add to 3.1% and must fail.
check-ir-combined-selftest:
	mkdir -p $(SELFTEST_CHECKS)/ir
	printf '%s\n' '{"figures": {"ir_drop_pct": 1.2}, "checks": {"ir": {"items": [' \
		'{"name": "drop/VDD", "status": "fail", "text": "1.2 % (at most 1)"},' \
		'{"name": "drop/VSS", "status": "pass", "text": "0.9 % (at most 1)"}]}}}' > $(SELFTEST_CHECKS)/ir/slice.json
	printf '%s\n' '{"figures": {"ir_drop_pct": 1.9}, "checks": {"ir": {"items": [' \
		'{"name": "drop/VDD", "status": "pass", "text": "1.9 % (at most 2)"},' \
		'{"name": "drop/VSS", "status": "pass", "text": "1.7 % (at most 2)"}]}}}' > $(SELFTEST_CHECKS)/ir/top.json
	python3 $(CHECK_SCRIPTS)/check_ir_combined.py --slice $(SELFTEST_CHECKS)/ir/slice.json \
		--top $(SELFTEST_CHECKS)/ir/top.json --max-pct 3 > $(SELFTEST_CHECKS)/ir/check.log 2>&1; status=$$?; \
	cat $(SELFTEST_CHECKS)/ir/check.log; \
	if [ $$status -ne 1 ]; then echo "check_ir_combined exited $$status on 3.1%, expected 1"; exit 1; fi; \
	grep -q '^FAIL  VDD:' $(SELFTEST_CHECKS)/ir/check.log || { echo "VDD was not reported"; exit 1; }; \
	echo "check_ir_combined rejects 3.1% as it should"

# Clock trees
check-clock-tree:
	$(STA_CHECKS) clock-tree --signoff $(SIGNOFF_OUT) --work $(CHECKS_DIR)/clock_tree --jobs $(CHECK_JOBS) \
		--corners SS TT FF

# Two copies of the slice's functional SDC must fail: a 1 ps clock-path limit written
# over two lines, and a 1 ps design-wide limit with a trailing comment. With no limit in
# the SDC the libraries' 320 ps binds, which the kit always has.
CLOCK_TREE_SELFTEST = $(SELFTEST_CHECKS)/clock_tree

check-clock-tree-selftest:
	mkdir -p $(CLOCK_TREE_SELFTEST)
	grep -v 'set_max_transition' $(CHECKS_PROJECT)/constraints/gbn_slice_func.sdc > $(CLOCK_TREE_SELFTEST)/base.sdc
	printf '%s\n' 'set_max_transition -clock_path \' '  1 [all_clocks]' | cat $(CLOCK_TREE_SELFTEST)/base.sdc - \
		> $(CLOCK_TREE_SELFTEST)/clock_path.sdc
	printf '%s\n' 'set_max_transition 1 [current_design] ;# every pin' | cat $(CLOCK_TREE_SELFTEST)/base.sdc - \
		> $(CLOCK_TREE_SELFTEST)/design.sdc
	@failed=0; \
	for case in clock_path design; do \
		$(STA_CHECKS) clock-tree --signoff $(SIGNOFF_OUT) --work $(CLOCK_TREE_SELFTEST)/$$case --jobs 1 \
			--levels gbn_slice --modes func --corners SS --sdc gbn_slice:func=$(CLOCK_TREE_SELFTEST)/$$case.sdc \
			> $(CLOCK_TREE_SELFTEST)/$$case.log 2>&1; \
		cat $(CLOCK_TREE_SELFTEST)/$$case.log; \
		case $$case in \
		clock_path) wanted='limit 1 ps \(clock-path set_max_transition\), [1-9][0-9]* pins over' ;; \
		design) wanted='limit 1 ps \(design-wide set_max_transition\), [1-9][0-9]* pins over' ;; \
		esac; \
		if ! grep -q '^FAIL  clock-tree:' $(CLOCK_TREE_SELFTEST)/$$case.log; then \
			echo "the clock tree check did not fail on $$case.sdc"; failed=1; \
		elif ! grep -qE "^FAIL  gbn_slice func SS: clock slew .*$$wanted" $(CLOCK_TREE_SELFTEST)/$$case.log; then \
			echo "the clock tree check failed on $$case.sdc for another reason"; failed=1; \
		else \
			echo "the clock tree check rejects $$case.sdc as it should"; \
		fi; \
	done; \
	exit $$failed

# Dead cells
check-dead-cells:
	@mkdir -p $(CHECKS_DIR); \
	status=0; \
	for database in $(SLICE_FINAL_ODB) $(TOP_FINAL_ODB); do \
		log=$(CHECKS_DIR)/dead_cells_$$(basename $$(dirname $$database)).log; \
		CHECK_DB=$$database timeout 1800 openroad -no_init -no_splash -threads 1 -exit $(CHECK_SCRIPTS)/check_dead_cells.tcl \
			> $$log 2>&1; code=$$?; \
		grep -E '^(DEAD|PASS|FAIL)' $$log; \
		if ! grep -qE '^(PASS|FAIL)  dead cells' $$log; then \
			echo "FAIL  dead cells of $$database: no result (openroad exited $$code)"; tail -5 $$log; code=1; \
		fi; \
		[ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# A copy of the final slice with one buffer's only load cut and one loose buffer added must
# fail, and name both.
check-dead-cells-selftest:
	mkdir -p $(SELFTEST_CHECKS)/dead_cells
	CHECK_DB=$(SLICE_FINAL_ODB) BAD_DB=$(SELFTEST_CHECKS)/dead_cells/cut_load.odb \
		openroad -no_init -no_splash -threads 1 -exit $(CHECK_SCRIPTS)/cut_load.tcl \
		> $(SELFTEST_CHECKS)/dead_cells/cut_load.log 2>&1 || { tail -5 $(SELFTEST_CHECKS)/dead_cells/cut_load.log; exit 1; }
	grep -E '^(CUT|ADDED)' $(SELFTEST_CHECKS)/dead_cells/cut_load.log
	CHECK_DB=$(SELFTEST_CHECKS)/dead_cells/cut_load.odb openroad -no_init -no_splash -threads 1 -exit \
		$(CHECK_SCRIPTS)/check_dead_cells.tcl > $(SELFTEST_CHECKS)/dead_cells/check.log 2>&1; status=$$?; \
	grep -E '^(DEAD|PASS|FAIL)' $(SELFTEST_CHECKS)/dead_cells/check.log; \
	if [ $$status -ne 1 ]; then echo "check_dead_cells exited $$status on the cut slice, expected 1"; exit 1; fi; \
	cut=$$(sed -n 's/^CUT \([^ ]*\),.*/\1/p' $(SELFTEST_CHECKS)/dead_cells/cut_load.log); \
	grep -qF "DEAD  gbn_slice $$cut " $(SELFTEST_CHECKS)/dead_cells/check.log || { echo "$$cut was not reported"; exit 1; }; \
	grep -q '^DEAD  gbn_slice selftest_loose_buffer .*: no load$$' $(SELFTEST_CHECKS)/dead_cells/check.log \
		|| { echo "the loose buffer was not reported"; exit 1; }; \
	echo "check_dead_cells rejects the cut slice as it should"

# Slice pin sides, held by the floorplan check of CI on the placed slice
# A copy of the placed slice with tick[0] on the north edge and a port that no rule names
# must fail on both.
check-pin-sides-selftest:
	mkdir -p $(SELFTEST_CHECKS)/pin_sides
	CHECK_DB=$(SLICE_PLACED_ODB) BAD_DB=$(SELFTEST_CHECKS)/pin_sides/moved_pin.odb \
		openroad -no_init -no_splash -threads 1 -exit $(CHECK_SCRIPTS)/move_pin.tcl \
		> $(SELFTEST_CHECKS)/pin_sides/move_pin.log 2>&1 || { tail -5 $(SELFTEST_CHECKS)/pin_sides/move_pin.log; exit 1; }
	$(SLICE_CHECK_ENV) CHECK_DB=$(SELFTEST_CHECKS)/pin_sides/moved_pin.odb \
		openroad -no_init -no_splash -threads 1 -exit $(CHECK_SCRIPTS)/check_floorplan.tcl \
		> $(SELFTEST_CHECKS)/pin_sides/check.log 2>&1; status=$$?; \
	grep -E '^FAIL|pins_placed|pin_sides' $(SELFTEST_CHECKS)/pin_sides/check.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan exited $$status on the moved pin, expected 1"; exit 1; fi; \
	grep -qF 'tick[0] on the north edge, wanted south' $(SELFTEST_CHECKS)/pin_sides/check.log \
		|| { echo "tick[0] was not reported"; exit 1; }; \
	grep -qF 'selftest_spare on the south edge, which no rule names' $(SELFTEST_CHECKS)/pin_sides/check.log \
		|| { echo "the unnamed port was not reported"; exit 1; }; \
	echo "check_floorplan rejects the moved and the unnamed pin as it should"
