# gbn_rx build entry points. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all ci bench model cases handoff signoff clean

all: place-top

include flow/flow.mk
include tb/bench.mk
include scripts/checks.mk
include eco/eco.mk
include tests/planted/planted.mk

# Murphi models, outside CI
model:
	$(MAKE) -C model MODEL_BUILD=$(CURDIR)/build/model

# Committed test cases from the reference model
cases:
	python3 tests/gen_cases.py

# The checks that CI runs on every landing
ci:
	scripts/ci.sh

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC
handoff: gds-slice views-slice gds-top views-top

# Every level of A0 and B0 to GDS, the sign-off command at each level, then the
# project's own scripts. It takes hours and runs outside CI. Each step writes its exit
# status and the steps after it run regardless; the last one fails if a step failed or
# left no status. With make -j3 the B0 slice is built beside the A0 top.
SIGNOFF_STATUS := $(CURDIR)/build/signoff_status
SIGNOFF_STEPS := signoff-slice signoff-top signoff-a0-own b0-signoff-slice b0-signoff-top \
	b0-signoff-own b0-floorplan
.PHONY: signoff-status signoff-slice signoff-top signoff-a0-own

signoff: signoff-a0-own b0-signoff-own
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo none); \
		echo "$$step: exit status $$status"; \
		[ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-status:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)

# The command exits 0 on PARTIAL and OPEN too, so a step passes only on the verdict
# SIGNOFF PASS in its last line.
# $(call signoff_step,STEP,CONFIG,OUT)
define signoff_step
	signoff run $(2) -j $(NUM_CORES) --out $(3) 2>&1 | tee $(SIGNOFF_STATUS)/$(1).log; \
	tail -n 1 $(SIGNOFF_STATUS)/$(1).log | grep -q '^SIGNOFF PASS'; echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

signoff-slice: gds-slice views-slice | signoff-status
	$(call signoff_step,$@,signoff/gbn_slice.toml,build/signoff/gbn_slice)

# The top's run reads the slice's own run (its power and its judged GDS), which empties
# its folder first, so the two never run side by side.
signoff-top: handoff signoff-slice | signoff-status
	$(call signoff_step,$@,signoff/gbn_rx.toml,build/signoff/gbn_rx)

signoff-a0-own: signoff-slice signoff-top
	$(MAKE) signoff-own; echo $$? > $(SIGNOFF_STATUS)/$@

clean:
	rm -rf build/*
