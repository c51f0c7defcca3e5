# Jaconet-EQ build

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG  = signoff/jaconet_eq.toml

.PHONY: all test test-rtl test-g1200 ci vectors grades model-check unit bench latency xcheck signoff signoff-g1200 views views-g1200 clean

all: test

# Vectors from the reference model
# The committed vectors must equal what the generator writes now.
vectors:
	$(PYTHON) model/make_vectors.py
	git diff --exit-code --stat -- tests/cases/vectors

# Design description of the 1,200 MHz grade
# Generated from design.json; the committed file must equal what the
# generator writes now.
grades:
	$(PYTHON) scripts/grade_design.py --period-ns 0.833 --constraints flow/constraints/g1200 --output design_g1200.json
	git diff --exit-code --stat -- design_g1200.json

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
# SIGNOFF_VARIANT=g1200 (or the target signoff-g1200) builds and signs off
# the 1,200 MHz grade with its own configuration.
SIGNOFF_VARIANT ?= base
SIGNOFF_GRADE    = $(if $(filter g1200%,$(SIGNOFF_VARIANT)),g1200,base)
SIGNOFF_SUFFIX   = $(if $(filter-out base,$(SIGNOFF_VARIANT)),_$(SIGNOFF_VARIANT))
SIGNOFF_CONFIG   = signoff/jaconet_eq$(if $(filter-out base,$(SIGNOFF_GRADE)),_$(SIGNOFF_GRADE)).toml
SIGNOFF_RESULTS  = build/flow/results/asap7/jaconet_eq/$(SIGNOFF_VARIANT)
signoff-g1200:
	$(MAKE) SIGNOFF_VARIANT=g1200 signoff

signoff:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) flow-final
	@status=0; \
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) FLOW_CHECK_DB=$(SIGNOFF_RESULTS)/6_final.odb flow-check || status=1; \
	$(PYTHON) scripts/check_slvt.py $(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	SCAN_SHIFT_BUILD=$(CURDIR)/build/scripts/scan$(SIGNOFF_SUFFIX) \
	  bash scripts/scan_shift.sh $(SIGNOFF_RESULTS)/6_final.odb $(SIGNOFF_RESULTS)/scan_chains.txt || status=1; \
	RESET_XCHECK_BUILD=$(CURDIR)/build/scripts/xcheck$(SIGNOFF_SUFFIX) bash scripts/reset_xcheck.sh || status=1; \
	LATENCY_BUILD=$(CURDIR)/build/scripts/latency$(SIGNOFF_SUFFIX) bash scripts/latency_lengths.sh || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) --out build/signoff/full$(SIGNOFF_SUFFIX) || status=1; \
	exit $$status

# Hand-off views of the signed-off layout, and their read-back
# Written into build/views from the layout that 'make signoff' built, and
# never committed.
views-g1200:
	$(MAKE) SIGNOFF_VARIANT=g1200 views

views:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEWS_DIR=build/views$(SIGNOFF_SUFFIX) flow-views
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEWS_DIR=build/views$(SIGNOFF_SUFFIX) VIEWS_CHECK_WORK=build/views_check$(SIGNOFF_SUFFIX) flow-views-check

# Whole-die DRC of the signed-off layout
.PHONY: drc
drc:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) flow-drc

# Continuous integration
# The RTL checks and the base grade's flow through global placement share no
# files, so they run side by side, each into its own log. The 1,200 MHz
# grade's flow follows the RTL checks, which take a third of the base flow's
# time. The target fails when any part fails.
CI_LOGS ?= build/ci

test-rtl: vectors grades model-check bench latency xcheck

test-g1200:
	$(MAKE) FLOW_VARIANT=g1200 flow-ci

test:
	@mkdir -p $(CI_LOGS)
	@echo "test: RTL checks into $(CI_LOGS)/rtl.log, then the g1200 flow into $(CI_LOGS)/flow_g1200.log; base flow into $(CI_LOGS)/flow.log"
	@set -o pipefail; status=0; \
	{ start=$$SECONDS; $(MAKE) --no-print-directory test-rtl 2>&1 | tee $(CI_LOGS)/rtl.log | sed -u 's/^/rtl: /'; \
	  result=$$?; echo "test: RTL checks ended with status $$result after $$((SECONDS - start)) s"; \
	  start=$$SECONDS; $(MAKE) --no-print-directory test-g1200 2>&1 | tee $(CI_LOGS)/flow_g1200.log | sed -u 's/^/flow g1200: /'; \
	  grade=$$?; echo "test: g1200 flow ended with status $$grade after $$((SECONDS - start)) s"; \
	  [ $$result -eq 0 ] && [ $$grade -eq 0 ]; } & rtl=$$!; \
	{ start=$$SECONDS; $(MAKE) --no-print-directory flow-ci 2>&1 | tee $(CI_LOGS)/flow.log | sed -u 's/^/flow: /'; \
	  result=$$?; echo "test: flow ended with status $$result after $$((SECONDS - start)) s"; exit $$result; } & flow=$$!; \
	wait $$rtl || status=1; \
	wait $$flow || status=1; \
	if [ $$status -eq 0 ]; then echo "test: pass"; else echo "test: FAIL"; fi; \
	exit $$status

ci: test

clean:
	rm -rf build/signoff build/scripts
