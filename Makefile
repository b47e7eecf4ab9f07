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
	$(PYTHON) model/dse_model.py check $(filter-out tests/cases/murphi/ tests/cases/mutants/,$(wildcard tests/cases/*/))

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
# fails. Both runs write their figures to runs/signoff.csv. RELEASE=1
# applies the release bars instead, under which the runs compare their
# figures with that file and may not write it. The project's checks and
# the hand-off views then run side by side, and the memory BIST follows
# on the hand-off netlists.
#
# Six jobs, since the top's sign-off ran out of the machine's 48 GB twice
# at eight (the first release tries of 1.2): its own process held 17 GB
# beside two Yosys processes of 12 GB each.
SIGNOFF_JOBS ?= 6
CHECK_JOBS   ?= 5
RELEASE      ?=
SIGNOFF_ARGS  = -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release,--record)

lane-signoff: views-lane
	$(SIGNOFF) run signoff/dse_lane.toml -j $(SIGNOFF_JOBS)

top-signoff: final-top
	$(SIGNOFF) run signoff/dse_top.toml -j $(SIGNOFF_JOBS)

signoff: final-top
	@status=0; \
	$(SIGNOFF) run signoff/dse_lane.toml $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/dse_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) --output-sync=target sim-checks checks handoff-views HANDOFF_UP_TO_DATE=1 || status=1; \
	$(MAKE) -j $(CHECK_JOBS) --output-sync=target bist-netlist || status=1; \
	exit $$status

# -----------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------
# Both levels brought up to date to GDS, then their GDS, netlists, SPEF,
# LEF, Liberty, one SDC a mode and UPF in build/handoff with a manifest
# (handoff-views in tools/tools.mk)
handoff: final-top
	$(MAKE) --no-print-directory handoff-views HANDOFF_UP_TO_DATE=1

# -----------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh
