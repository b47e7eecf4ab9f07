# -----------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Geldrop-DSE
# -----------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: help cases model-tests model bench ci early signoff lane-signoff top-signoff handoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-tests  the reference model's own tests"
	@echo "make model        protocol models (outside CI)"
	@echo "make bench        the top-level testbench on RTL"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to sign-off"
	@echo "make handoff      GDS, netlists, parasitics, views and constraints"

# -----------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------
cases:
	$(PYTHON) tests/cases/gen_cases.py

model-tests:
	$(PYTHON) -m unittest discover tests/model
	$(PYTHON) model/dse_model.py check $(filter-out tests/cases/murphi/,$(wildcard tests/cases/*/))

# -----------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------
bench:
	bash tb/run.sh

# -----------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------
# Each level is built to GDS first. Every run and check goes ahead after a
# failure, so that one call shows all that is open, and the target then
# fails.
SIGNOFF_JOBS ?= 8

lane-signoff: views-lane
	$(SIGNOFF) run signoff/dse_lane.toml -j $(SIGNOFF_JOBS)

top-signoff: final-top
	$(SIGNOFF) run signoff/dse_top.toml -j $(SIGNOFF_JOBS)

signoff: final-top
	@status=0; \
	$(SIGNOFF) run signoff/dse_lane.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/dse_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k sim-checks || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# -----------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------
# GDS, netlist, parasitics and constraints of both levels, with the
# lane's LEF and Liberty views, in build/handoff. The constraints pick
# their mode from SIGNOFF_MODE (func, lanes_off, shift or mbist).
HANDOFF = build/handoff

handoff: final-top
	@mkdir -p $(HANDOFF)/dse_lane $(HANDOFF)/dse_top
	cp build/dse_lane/final.gds $(HANDOFF)/dse_lane/dse_lane.gds
	cp build/dse_lane/final.v $(HANDOFF)/dse_lane/dse_lane.v
	cp build/dse_lane/views/dse_lane.lef build/dse_lane/views/dse_lane_*.lib $(HANDOFF)/dse_lane/
	for corner in slow typ fast; do cp build/dse_lane/dse_lane_$$corner.spef $(HANDOFF)/dse_lane/; done
	cp constraints/dse_lane.sdc $(HANDOFF)/dse_lane/
	cp build/dse_top/final.gds $(HANDOFF)/dse_top/dse_top.gds
	DEF=build/dse_top/final.def EXTRA_LEFS=build/dse_lane/views/dse_lane.lef \
	  NETLIST=$(HANDOFF)/dse_top/dse_top.v SPEF=$(HANDOFF)/dse_top/dse_top.spef \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/write_handoff.tcl
	cp constraints/dse_top.sdc upf/dse_top.upf $(HANDOFF)/dse_top/
	cp upf/dse_lane.upf $(HANDOFF)/dse_lane/
	@ls -l $(HANDOFF)/dse_lane $(HANDOFF)/dse_top

# -----------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh
