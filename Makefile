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
# project's own scripts. It takes hours and runs outside CI.
signoff: handoff
	signoff run signoff/gbn_slice.toml -j $(NUM_CORES) --out build/signoff/gbn_slice; slice=$$?; \
	signoff run signoff/gbn_rx.toml -j $(NUM_CORES) --out build/signoff/gbn_rx; top=$$?; \
	$(MAKE) signoff-own; own=$$?; \
	$(MAKE) b0-signoff; b0=$$?; \
	exit $$(( slice || top || own || b0 ))

clean:
	rm -rf build/*
