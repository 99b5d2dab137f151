# Hand-off views

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 1

# Name this run and the run and commit that built each database, for the manifest.
HANDOFF_RUN ?=
HANDOFF_TOP ?= build/nse_top
HANDOFF_TOP_RUN ?=
HANDOFF_TOP_COMMIT ?=
HANDOFF_PARTITION ?= build/nse_partition
HANDOFF_PARTITION_RUN ?=
HANDOFF_PARTITION_COMMIT ?=

# The saturating revision changes the partition alone, so its top is the base top with the revision's partition merged and timed.
HANDOFF_SAT_TOP ?= $(HANDOFF_TOP)
HANDOFF_SAT_TOP_RUN ?= $(HANDOFF_TOP_RUN)
HANDOFF_SAT_TOP_COMMIT ?= $(HANDOFF_TOP_COMMIT)
HANDOFF_SAT_PARTITION ?= build/nse_partition_sat
HANDOFF_SAT_PARTITION_RUN ?=
HANDOFF_SAT_PARTITION_COMMIT ?=

handoff_env = cd $(HANDOFF_ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_RUN=$(HANDOFF_RUN)

.PHONY: handoff handoff-base handoff-sat handoff-sat-views handoff-check handoff-check-committed handoff-check-bad

# both revisions, base first
handoff: handoff-base handoff-sat

handoff-base:
	$(handoff_env) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) HANDOFF_TOP_COMMIT=$(HANDOFF_TOP_COMMIT) \
	  HANDOFF_PARTITION=$(HANDOFF_PARTITION) HANDOFF_PARTITION_RUN=$(HANDOFF_PARTITION_RUN) \
	  HANDOFF_PARTITION_COMMIT=$(HANDOFF_PARTITION_COMMIT) bash scripts/handoff.sh base

handoff-sat:
	$(handoff_env) HANDOFF_TOP=$(HANDOFF_SAT_TOP) HANDOFF_TOP_RUN=$(HANDOFF_SAT_TOP_RUN) \
	  HANDOFF_TOP_COMMIT=$(HANDOFF_SAT_TOP_COMMIT) HANDOFF_PARTITION=$(HANDOFF_SAT_PARTITION) \
	  HANDOFF_PARTITION_RUN=$(HANDOFF_SAT_PARTITION_RUN) HANDOFF_PARTITION_COMMIT=$(HANDOFF_SAT_PARTITION_COMMIT) \
	  bash scripts/handoff.sh sat

# Write the saturating partition's views as the partition flow writes its own, one session a corner, from its final database.
handoff-sat-views:
	@test -f $(HANDOFF_SAT_PARTITION)/final.odb || { echo "handoff: no $(HANDOFF_SAT_PARTITION)/final.odb"; exit 1; }
	mkdir -p $(HANDOFF_SAT_PARTITION)/views
	cd $(HANDOFF_ROOT) && for corner in SS TT FF; do \
	  echo "handoff: sat partition view at $$corner"; \
	  VIEW_CORNER=$$corner VIEW_ODB=$(HANDOFF_SAT_PARTITION)/final.odb VIEW_SDC=constraints/nse_partition.views.sdc \
	    VIEW_LIB=$(HANDOFF_SAT_PARTITION)/views/nse_partition_$$corner.lib \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/nse_partition/views.tcl \
	    > $(HANDOFF_SAT_PARTITION)/views/view_$$corner.txt 2>&1 || exit 1; \
	  grep -E '^views:' $(HANDOFF_SAT_PARTITION)/views/view_$$corner.txt; \
	done
	cd $(HANDOFF_ROOT) && VIEW_ODB=$(HANDOFF_SAT_PARTITION)/final.odb VIEW_LEF=$(HANDOFF_SAT_PARTITION)/views/nse_partition.lef \
	  openroad -no_init -no_splash -exit flow/nse_partition/abstract.tcl > $(HANDOFF_SAT_PARTITION)/views/abstract.txt 2>&1
	grep -E '^views:' $(HANDOFF_SAT_PARTITION)/views/abstract.txt

# manifest check of both folders as they stand
handoff-check:
	@status=0; for revision in base sat; do \
	  $(or $(PYTHON_EXE),python3) $(HANDOFF_ROOT)/scripts/handoff_manifest.py check $(HANDOFF_OUT)/$$revision || status=1; \
	done; exit $$status

# view checks on the committed views alone, without a build
handoff-check-committed:
	cd $(HANDOFF_ROOT) && $(or $(PYTHON_EXE),python3) scripts/handoff_views.py views/base views/sat

# the checks on broken copies, each of which must fail
handoff-check-bad:
	cd $(HANDOFF_ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) bash tests/handoff/check_bad.sh
