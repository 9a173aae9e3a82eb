# Local testbench runs with Verilator (make bench)

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_RTL = rtl/gbn_pkg.sv $(filter-out rtl/gbn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard macros/*.v)) tb/models/icg.sv
BENCH_FILES = tb/gbn_tb_pkg.sv tb/gbn_rx_tb.sv
BENCH_RUNS = \
	"+test=workload +seed=1" \
	"+test=random +seed=2" \
	"+test=backpressure +seed=3" \
	"+test=timers +seed=4" \
	"+test=registers +seed=5" \
	"+test=wrap +seed=6" \
	"+test=review +seed=7" \
	"+test=reset_core +seed=8" \
	"+test=reset_reg +seed=9" \
	"+test=reset_min +seed=10 +reg_period_ns=5.04" \
	"+test=lanes +seed=11" \
	"+test=connections +seed=12"

BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	-Wno-TIMESCALEMOD -Wno-MODDUP --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-UNOPTFLAT --top-module gbn_rx_tb --output-split-cfuncs 1000 --output-groups $(BENCH_JOBS) \
	--MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build

bench-build: $(BENCH_BUILD)/gbn_rx_tb

$(BENCH_BUILD)/gbn_rx_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj -o ../gbn_rx_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# Each run gets the core_clk period last, as the sign-off tool appends it
bench: bench-build
	@failed=0; number=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		number=$$((number + 1)); \
		log=$(BENCH_BUILD)/run$$number.log; \
		timeout 300 $(BENCH_BUILD)/gbn_rx_tb +verilator+seed+1 $$run +period_ns=1.25 > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		echo "$$verdict $$run ($$(grep -m1 -o 'cpu [0-9.]* s' $$log))"; \
		grep '^FIGURE ' $$log || true; \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s wall"; \
	exit $$failed

# RTL runs from random start values
# Every flop, memory and bench variable starts random (Verilator's rand reset), and the
# runs that reset at minimum length and in mid-traffic must still pass. The model is
# compiled at -O0, as for the planted faults, since -O1 takes about half an hour.
RANDOM_BUILD ?= build/random_start
RANDOM_SEEDS ?= 3 5 7
RANDOM_RUNS = "+test=reset_min +seed=10 +reg_period_ns=5.04" "+test=reset_core +seed=8" \
	"+test=reset_reg +seed=9" "+test=workload +seed=1"
RANDOM_FLAGS = $(subst OPT_FAST=-O1,OPT_FAST=-O0,$(BENCH_FLAGS))

.PHONY: bench-random-start

$(RANDOM_BUILD)/gbn_rx_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(RANDOM_BUILD)
	verilator $(RANDOM_FLAGS) --Mdir $(RANDOM_BUILD)/obj -o ../gbn_rx_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(RANDOM_BUILD)/build.log 2>&1 \
		|| (tail -40 $(RANDOM_BUILD)/build.log; exit 1)

bench-random-start: $(RANDOM_BUILD)/gbn_rx_tb
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
		for run in $(RANDOM_RUNS); do \
			log=$(RANDOM_BUILD)/seed$$seed.$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
			timeout 300 $(RANDOM_BUILD)/gbn_rx_tb +verilator+rand+reset+2 +verilator+seed+$$seed $$run \
				+period_ns=1.25 > $$log 2>&1; \
			code=$$?; \
			last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
				echo "PASS start $$seed $$run"; \
			else \
				echo "FAIL start $$seed $$run: $$(grep -m1 -e '%Error' -e 'BENCH FAIL' $$log)"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# Register reset inside the access sampling cycle
# Every core_clk endpoint whose D changes between the reset and the next edge takes its old
# or its new value at that edge, in all sixteen combinations, and the access before the cut
# one must not be performed again. The self-test lets the request fall with the raw register
# reset, which must fail where the access gate stays shut and the state takes the access.
RESET_SPLIT_BUILD ?= build/reset_split
RESET_SPLIT_RTL ?= rtl
RESET_SPLIT_SOURCES = $(RESET_SPLIT_RTL)/gbn_pkg.sv \
	$(filter-out $(RESET_SPLIT_RTL)/gbn_pkg.sv,$(sort $(wildcard $(RESET_SPLIT_RTL)/*.sv)))
RESET_SPLIT_FLAGS = $(subst --top-module gbn_rx_tb,--top-module reset_split_tb,$(RANDOM_FLAGS))
RESET_SPLIT_BAD = $(RESET_SPLIT_BUILD)/async_request
RESET_SPLIT_PATCH ?= tb/reset_split_async.patch

.PHONY: check-reset-split check-reset-split-selftest

$(RESET_SPLIT_BUILD)/reset_split_tb: $(RESET_SPLIT_SOURCES) $(BENCH_MODELS) tb/gbn_tb_pkg.sv tb/reset_split_tb.sv \
	tb/bench.mk
	mkdir -p $(RESET_SPLIT_BUILD)
	verilator $(RESET_SPLIT_FLAGS) --Mdir $(RESET_SPLIT_BUILD)/obj -o ../reset_split_tb \
		$(BENCH_MODELS) $(RESET_SPLIT_SOURCES) tb/gbn_tb_pkg.sv tb/reset_split_tb.sv \
		> $(RESET_SPLIT_BUILD)/build.log 2>&1 || (tail -40 $(RESET_SPLIT_BUILD)/build.log; exit 1)

check-reset-split: $(RESET_SPLIT_BUILD)/reset_split_tb
	@failed=0; \
	for gate in old new; do for state in old new; do for reset in old new; do for request in old new; do \
		choice="+gate=$$gate +state=$$state +reset=$$reset +request=$$request"; \
		log=$(RESET_SPLIT_BUILD)/gate_$$gate.state_$$state.reset_$$reset.request_$$request.log; \
		timeout 120 $(RESET_SPLIT_BUILD)/reset_split_tb +verilator+seed+1 +verilator+error+limit+20 $$choice \
			> $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -qx 'RESET SPLIT PASS' $$log && ! grep -q -e 'RESET SPLIT FAIL' -e '%Error' $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		echo "$$verdict $$(grep -m1 '^gate ' $$log || echo "$$choice: no result, exit status $$code")"; \
		if [ $$verdict = FAIL ]; then grep -m6 -e '^MISMATCH' -e '%Error' -e 'RESET SPLIT FAIL' $$log; fi; \
	done; done; done; done; \
	exit $$failed

check-reset-split-selftest:
	rm -rf $(RESET_SPLIT_BAD)
	mkdir -p $(RESET_SPLIT_BAD)
	cp -r rtl $(RESET_SPLIT_BAD)/rtl
	patch -d $(RESET_SPLIT_BAD) -p1 --quiet < $(RESET_SPLIT_PATCH)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-split \
		RESET_SPLIT_RTL=$(RESET_SPLIT_BAD)/rtl RESET_SPLIT_BUILD=$(RESET_SPLIT_BAD) \
		> $(RESET_SPLIT_BAD)/check.log 2>&1; status=$$?; \
	cat $(RESET_SPLIT_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-reset-split passed with the asynchronous request"; exit 1; fi; \
	for reset in old new; do for request in old new; do \
		log=$(RESET_SPLIT_BAD)/gate_new.state_old.reset_$$reset.request_$$request.log; \
		if [ ! -f $$log ] || grep -qx 'RESET SPLIT PASS' $$log \
			|| ! grep -q '^MISMATCH: CONN\[5\] holds expected PSN 100 after the register reset' $$log; then \
			echo "$$log: no failure with CONN[5] back at PSN 100"; exit 1; \
		fi; \
	done; done; \
	echo "check-reset-split fails with the asynchronous request, as it should"
