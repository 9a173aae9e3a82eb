# Murphi models of the gbn_rx protocol and slice pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
MODEL_BUILD ?= $(CURDIR)/../build/model

MODELS := gbn_protocol gbn_pipeline

.PHONY: all mutants clean
.SECONDARY:

# Each verifier already runs THREADS threads, so the models run one after the other.
.NOTPARALLEL:

all: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if the verifier exits 0 within the time limit and prints its
# "No error found" line. A cover that is never hit counts as an error in rumur.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	rm -f $@
	status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v 'states explored\|liveness constraints proved' $@.run > $@.summary; \
	cat $@.summary; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "$*: failed (exit $$status)"; exit 1; fi
	mv $@.run $@

# Mutants
# Each line of mutants.txt is a model, a name and a sed expression that breaks one rule.
# The target fails if an expression does not change its model, or if the checker does
# not report an error for the mutant within the time limit.
mutants:
	mkdir -p $(MODEL_BUILD)/mutants
	@failed=0; \
	while read -r model name expr; do \
	  dir=$(MODEL_BUILD)/mutants/$$name; mkdir -p $$dir; \
	  sed -e "$$expr" $$model.m > $$dir/$$model.m; \
	  if cmp -s $$model.m $$dir/$$model.m; then echo "$$name: expression did not apply"; failed=1; continue; fi; \
	  if ! $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $$dir/$$model.c $$dir/$$model.m \
	     || ! $(CC) -O2 -mcx16 -o $$dir/$$model.bin $$dir/$$model.c -lpthread; then \
	    echo "$$name: build failed"; failed=1; continue; \
	  fi; \
	  status=0; timeout $(TIME_LIMIT) $$dir/$$model.bin > $$dir/run.log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -ne 124 ] && grep -q 'error(s) found' $$dir/run.log; then \
	    echo "$$name: caught: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock' $$dir/run.log | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /')"; \
	  else \
	    echo "$$name: not caught (exit $$status)"; failed=1; \
	  fi; \
	done < mutants.txt; \
	exit $$failed

clean:
	rm -rf $(MODEL_BUILD)
