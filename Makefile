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

.PHONY: help cases model-tests model bench ci early signoff lane-signoff top-signoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-tests  the reference model's own tests"
	@echo "make model        protocol models (outside CI)"
	@echo "make bench        the top-level testbench on RTL"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to sign-off"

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
lane-signoff:
	$(SIGNOFF) run signoff/dse_lane.toml

top-signoff:
	$(SIGNOFF) run signoff/dse_top.toml

signoff: lane-signoff top-signoff

# -----------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh
