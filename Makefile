# Jaconet-EQ build

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG  = signoff/jaconet_eq.toml

.PHONY: all test test-rtl ci vectors model-check unit bench latency xcheck signoff views clean

all: test

# Vectors from the reference model
# The committed vectors must equal what the generator writes now.
vectors:
	$(PYTHON) model/make_vectors.py
	git diff --exit-code --stat -- tests/cases/vectors

# Model checks
model-check:
	$(PYTHON) model/check_model.py

# Unit testbenches
unit:
	@set -e; for script in tests/unit/run_*.sh; do echo "unit: $$script"; bash $$script; done

# Block testbench with coverage and mutants
BENCH_JOBS ?= 6
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(BENCH_JOBS)

# Latency at the other lengths
latency:
	bash scripts/latency_lengths.sh

# Control outputs known after reset, four-state
xcheck:
	bash scripts/reset_xcheck.sh

include Makefile.flow

# Sign-off of the level
# Build the layout from the committed files to GDS, then run the sign-off
# command whole and the project's own checks of the final layout. Every step
# runs, and the target fails if any one of them fails.
SIGNOFF_VARIANT ?= base
SIGNOFF_RESULTS  = build/flow/results/asap7/jaconet_eq/$(SIGNOFF_VARIANT)
signoff:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) flow-final
	@status=0; \
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) FLOW_CHECK_DB=$(SIGNOFF_RESULTS)/6_final.odb flow-check || status=1; \
	$(PYTHON) scripts/check_slvt.py $(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	bash scripts/scan_shift.sh $(SIGNOFF_RESULTS)/6_final.odb $(SIGNOFF_RESULTS)/scan_chains.txt || status=1; \
	bash scripts/reset_xcheck.sh || status=1; \
	bash scripts/latency_lengths.sh || status=1; \
	signoff run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --out build/signoff/full || status=1; \
	exit $$status

# Hand-off views of the signed-off layout, and their read-back
# Written into build/views from the layout that 'make signoff' built, and
# never committed.
views:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEWS_DIR=build/views flow-views
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEWS_DIR=build/views VIEWS_CHECK_WORK=build/views_check flow-views-check

# Continuous integration
# The RTL checks and the flow through global placement share no files, so
# they run side by side, each into its own log, and the target fails when
# either part fails.
CI_LOGS ?= build/ci

test-rtl: vectors model-check bench latency xcheck

test:
	@mkdir -p $(CI_LOGS)
	@echo "test: RTL checks into $(CI_LOGS)/rtl.log, flow into $(CI_LOGS)/flow.log"
	@set -o pipefail; status=0; \
	{ start=$$SECONDS; $(MAKE) --no-print-directory test-rtl 2>&1 | tee $(CI_LOGS)/rtl.log | sed -u 's/^/rtl: /'; \
	  result=$$?; echo "test: RTL checks ended with status $$result after $$((SECONDS - start)) s"; exit $$result; } & rtl=$$!; \
	{ start=$$SECONDS; $(MAKE) --no-print-directory flow-ci 2>&1 | tee $(CI_LOGS)/flow.log | sed -u 's/^/flow: /'; \
	  result=$$?; echo "test: flow ended with status $$result after $$((SECONDS - start)) s"; exit $$result; } & flow=$$!; \
	wait $$rtl || status=1; \
	wait $$flow || status=1; \
	if [ $$status -eq 0 ]; then echo "test: pass"; else echo "test: FAIL"; fi; \
	exit $$status

ci: test

clean:
	rm -rf build/signoff build/scripts
