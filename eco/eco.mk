# B0, the congestion-mark echo, built as an ECO on the A0 databases

B0_DIR := $(PROJECT_DIR)/build/b0
B0_SRC := $(B0_DIR)/src
B0_PATCH := $(PROJECT_DIR)/eco/b0.patch
B0_SOURCES := rtl tb tests model

.PHONY: b0-src b0-synth b0-top-synth-ci b0-handoff b0-handoff-slice b0-handoff-top
.PHONY: b0-signoff b0-signoff-slice b0-signoff-top b0-signoff-own check-eco-floorplan check-eco-floorplan-selftest
.PHONY: check-case-analysis-b0 check-case-analysis-b0-selftest

# Patched sources
# The A0 sources stay as they are; B0 builds from a copy with the patch applied. The
# copy is replaced only when its content changes, so that runs reading it are left alone.
b0-src:
	rm -rf $(B0_SRC).new
	mkdir -p $(B0_SRC).new
	cd $(PROJECT_DIR) && cp -r $(B0_SOURCES) $(B0_SRC).new/
	patch -d $(B0_SRC).new -p1 --no-backup-if-mismatch --quiet < $(B0_PATCH)
	if diff -r -q $(B0_SRC).new $(B0_SRC) > /dev/null 2>&1; then rm -rf $(B0_SRC).new; \
	else rm -rf $(B0_SRC) && mv $(B0_SRC).new $(B0_SRC); fi

# Flow
# Both levels start from the routed A0 databases, whose floorplan, grid and pins they keep.
# The top reads the SDCs without A0's case analysis on rec_echo, which B0's slices drive,
# and none of the A0 top's flat edits, which name A0's cells.
# The slice repairs slew with a margin at global route, because one net of B0 (the
# input queue's select, 95 loads) routed 25 ps over the limit without it (run20).
B0_FLOW = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile BUILD_DIR=$(B0_DIR) RTL_DIR=$(B0_SRC)/rtl \
	SLICE_START_DB=$(SLICE_DIR)/6_final.odb TOP_START_DB=$(TOP_DIR)/6_final.odb SLICE_SLEW_MARGIN=15 \
	TOP_FLOW_SDC=$(PROJECT_DIR)/constraints/gbn_rx_flow.sdc TOP_MODE_EXTRA_SDC= TOP_FLAT_EDITS=

b0-synth: b0-src
	$(B0_FLOW) synth-slice

# For CI: the B0 slice is placed in the floorplan of the placed A0 slice, which CI has
# built before, since CI has no routed A0 slice. The B0 top is synthesised against that
# slice's views, because the A0 slice ties rec_echo low and its views have no arc to it.
B0_FLOW_CI = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile BUILD_DIR=$(B0_DIR) RTL_DIR=$(B0_SRC)/rtl \
	SLICE_START_DB=$(SLICE_DIR)/3_place.odb SLICE_SLEW_MARGIN=15 TOP_FLOW_SDC=$(PROJECT_DIR)/constraints/gbn_rx_flow.sdc

b0-top-synth-ci: b0-src
	$(B0_FLOW_CI) abstract-slice
	$(B0_FLOW_CI) synth-top TOP_SLICE_VIEWS=$(B0_DIR)/gbn_slice/abstract

# The B0 slice needs only the A0 slice, so it can be built beside the A0 top.
b0-handoff-slice: gds-slice b0-src
	$(B0_FLOW) gds-slice views-slice

# The B0 top runs at a thread count of its own, since its routed repair reroutes the
# whole top in each round. The count is fixed so that the build repeats.
B0_TOP_CORES ?= 8

b0-handoff-top: b0-handoff-slice handoff
	$(B0_FLOW) gds-top views-top NUM_CORES=$(B0_TOP_CORES)

b0-handoff: b0-handoff-top

# Sign-off of B0 at both levels, then the project's own scripts on its results. The
# steps write their status as those of 'make signoff' do.
b0-signoff-slice: b0-handoff-slice | signoff-status
	$(call signoff_step,$@,signoff/gbn_slice_b0.toml,$(B0_DIR)/signoff/gbn_slice)

b0-signoff-top: b0-handoff-top b0-signoff-slice | signoff-status
	$(call signoff_step,$@,signoff/gbn_rx_b0.toml,$(B0_DIR)/signoff/gbn_rx)

# The own checks and their self-tests read B0's results with B0's settings. The case
# analysis and floorplan checks of B0 and their self-tests follow.
b0-signoff-own: b0-signoff-slice b0-signoff-top
	$(MAKE) signoff-own CHECKS_BUILD=$(B0_DIR) DESIGN_VARIANT=_b0 UTILIZATION_TARGET= UTILIZATION_WINDOW=; \
		status=$$?; \
		for target in check-case-analysis-b0 check-case-analysis-b0-selftest; do \
			if $(MAKE) $$target; then echo "PASS  $$target"; else echo "FAIL  $$target"; status=1; fi; \
		done; \
		echo $$status > $(SIGNOFF_STATUS)/$@
	status=0; \
		for target in check-eco-floorplan check-eco-floorplan-selftest; do \
			if $(MAKE) $$target; then echo "PASS  $$target"; else echo "FAIL  $$target"; status=1; fi; \
		done; \
		echo $$status > $(SIGNOFF_STATUS)/b0-floorplan

b0-signoff: b0-signoff-own
	@failed=""; \
	for step in b0-signoff-slice b0-signoff-top b0-signoff-own b0-floorplan; do \
		status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo none); \
		echo "$$step: exit status $$status"; \
		[ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "B0 signoff FAILED:$$failed"; exit 1; fi; \
	echo "B0 signoff: every step passed"

# Floorplan against A0
# Die, core, rows and macro places of each B0 level must equal A0's. The check must fail
# on a B0 slice with one macro moved.
CHECK_ECO_FLOORPLAN = $(OPENROAD) -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/check_eco_floorplan.tcl

check-eco-floorplan:
	START_DB=$(SLICE_DIR)/6_final.odb ECO_DB=$(B0_DIR)/gbn_slice/6_final.odb $(CHECK_ECO_FLOORPLAN)
	START_DB=$(TOP_DIR)/6_final.odb ECO_DB=$(B0_DIR)/gbn_rx/6_final.odb $(CHECK_ECO_FLOORPLAN)

ECO_SELFTEST = $(B0_DIR)/selftest

check-eco-floorplan-selftest:
	mkdir -p $(ECO_SELFTEST)
	CHECK_DB=$(B0_DIR)/gbn_slice/6_final.odb BAD_DB=$(ECO_SELFTEST)/moved_macro.odb \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/shift_macro.tcl > $(ECO_SELFTEST)/shift_macro.log 2>&1 \
		|| (tail -5 $(ECO_SELFTEST)/shift_macro.log; exit 1)
	START_DB=$(SLICE_DIR)/6_final.odb ECO_DB=$(ECO_SELFTEST)/moved_macro.odb $(CHECK_ECO_FLOORPLAN) \
		> $(ECO_SELFTEST)/check.log 2>&1; status=$$?; \
	cat $(ECO_SELFTEST)/check.log; \
	if [ $$status -ne 1 ]; then echo "check_eco_floorplan exited $$status on the moved macro, expected 1"; exit 1; fi; \
	grep -q '^FAIL  macro ' $(ECO_SELFTEST)/check.log || { echo "the moved macro was not reported"; exit 1; }; \
	echo "check_eco_floorplan rejects the moved macro as it should"

# Case analysis in B0's SDCs on pins that the B0 netlists drive, for CI
B0_CASE_NETLISTS = $(B0_DIR)/gbn_rx/1_synth.v $(B0_DIR)/gbn_slice/1_synth.v
B0_CASE_WORK = $(B0_DIR)/checks/case_analysis

check-case-analysis-b0:
	python3 $(PROJECT_DIR)/scripts/sta_checks.py case-analysis --variant _b0 --work $(B0_CASE_WORK)/b0 \
		--netlists $(B0_CASE_NETLISTS)

# A0's functional SDCs hold rec_echo at 0, which the B0 slices drive, so they must fail here.
# So must B0's functional SDC with a driven pin held on a line that ends in a comment, and
# with a pin that the netlist lacks.
check-case-analysis-b0-selftest:
	mkdir -p $(B0_CASE_WORK)/selftest
	cat $(PROJECT_DIR)/constraints/gbn_rx_func.sdc $(PROJECT_DIR)/constraints/gbn_rx_a0.sdc > $(B0_CASE_WORK)/selftest/a0_func.sdc
	python3 $(PROJECT_DIR)/scripts/sta_checks.py case-analysis --variant _b0 --modes func --work $(B0_CASE_WORK)/selftest \
		--netlists $(B0_CASE_NETLISTS) --sdc gbn_rx:func=$(B0_CASE_WORK)/selftest/a0_func.sdc \
		> $(B0_CASE_WORK)/selftest/check.log 2>&1; status=$$?; \
	cat $(B0_CASE_WORK)/selftest/check.log; \
	if [ $$status -ne 1 ]; then echo "the case analysis check exited $$status on A0's SDCs, expected 1"; exit 1; fi; \
	grep -qE '^FAIL  func: [0-9]+ objects under case analysis, 32 driven' $(B0_CASE_WORK)/selftest/check.log \
		|| { echo "the 32 rec_echo pins were not reported"; exit 1; }; \
	echo "the case analysis check rejects A0's SDCs on B0 as it should"
	printf '%s\n' 'set_case_analysis 0 [get_pins {u_slice0/rec_valid}] ;# held low' \
		'set_case_analysis 0 [get_pins {u_slice0/no_such_pin}]' \
		| cat $(PROJECT_DIR)/constraints/gbn_rx_func.sdc - > $(B0_CASE_WORK)/selftest/commented_func.sdc
	python3 $(PROJECT_DIR)/scripts/sta_checks.py case-analysis --variant _b0 --modes func --work $(B0_CASE_WORK)/selftest_commented \
		--netlists $(B0_CASE_NETLISTS) --sdc gbn_rx:func=$(B0_CASE_WORK)/selftest/commented_func.sdc \
		> $(B0_CASE_WORK)/selftest/commented.log 2>&1; status=$$?; \
	cat $(B0_CASE_WORK)/selftest/commented.log; \
	if [ $$status -ne 1 ]; then echo "the case analysis check exited $$status on the commented line, expected 1"; exit 1; fi; \
	grep -q '^      func: u_slice0/rec_valid is held at 0 in .*, and a timed path' $(B0_CASE_WORK)/selftest/commented.log \
		|| { echo "the held rec_valid was not reported"; exit 1; }; \
	grep -qE '^FAIL  func: [0-9]+ objects under case analysis, 1 driven by the netlist, 1 calls not read' \
		$(B0_CASE_WORK)/selftest/commented.log || { echo "the missing pin was not reported"; exit 1; }; \
	echo "the case analysis check rejects the commented line and the missing pin as it should"
