# gbn_rx build entry points. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all ci bench model cases signoff-bench signoff-early check-floorplan clean

all: place-top

include flow/flow.mk
include tb/bench.mk
include scripts/checks.mk

# Murphi models, outside CI
model:
	$(MAKE) -C model MODEL_BUILD=$(CURDIR)/build/model

# Committed test cases from the reference model
cases:
	python3 tests/gen_cases.py

# The checks that CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
