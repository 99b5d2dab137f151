# Tubesnout-NSE build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
JOBS ?= 8

.PHONY: help cases model-test bench-partition bench-top function function-sat bench-negative ci signoff clean

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   unit tests of the model and the project's own checks"
	@echo "make function     signoff lock, design and bench at both levels"
	@echo "make function-sat signoff lock, design, bench and mutants of the saturating revision"
	@echo "make bench-negative  bench runs on broken copies, each of which must fail"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level to GDS, then the sign-off command and the own checks"
	@echo "make handoff      hand-off views of each revision under build/handoff, with a manifest"

# reference model cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests

# sign-off function checks
bench-partition:
	signoff run signoff/nse_partition.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function-nse_partition

bench-top:
	signoff run signoff/nse_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function-nse_top

function: bench-partition bench-top

# saturating revision: rtl/ with the modules of rtl/sat/ in their place
function-sat:
	signoff run signoff/nse_partition_sat.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/sat-func

# bench runs on broken copies of the RTL and cases, each of which must fail
bench-negative:
	bash tb/negative.sh

# continuous integration
ci:
	bash scripts/ci.sh

# every level to GDS, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*

-include flow/nse_partition.mk
-include flow/nse_partition_sat.mk
-include flow/nse_top.mk
-include checks/checks.mk
-include flow/handoff.mk
