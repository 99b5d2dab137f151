# Own checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 2
export CHECKS_THREADS

CHECKS_SCAN_KEYS := scan_partition_walk scan_partition_netlist scan_partition_chain0 scan_partition_chain1 \
  scan_top_walk scan_top_netlist $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_top_chain$(chain))

CHECKS_FLAT_SESSIONS := func_ss shift_ss func_ff shift_ff
CHECKS_FLAT_KEYS := $(foreach session,$(CHECKS_FLAT_SESSIONS), \
  flat_partition_parasitics_$(session) flat_top_parasitics_$(session) flat_setup_$(session) flat_hold_$(session) \
  flat_boundary_setup_$(session) flat_boundary_hold_$(session) flat_partition_hold_$(session))

CHECKS_TARGET_KEYS := targets_partition_utilization targets_slvt_partition targets_slvt_top targets_slvt_share \
  targets_top_aspect targets_top_channels targets_softbit_latency \
  targets_ir_partition_VDD targets_ir_partition_VSS targets_ir_top_VDD targets_ir_top_VSS \
  targets_ir_total_VDD targets_ir_total_VSS targets_port_skew_ss targets_port_skew_ff targets_insertion_ss

.PHONY: check-scan check-flat-timing check-targets check-all
.PHONY: check-scan-bad check-flat-timing-bad check-targets-bad check-all-bad

# scan flush of both chains of the partition and the sixteen of the top
check-scan:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/scan.results
	cd $(CHECKS_ROOT) && export CHECKS_RESULTS=$(CHECKS_BUILD)/scan.results && \
	  bash checks/scan_flush.sh partition && bash checks/scan_flush.sh top && \
	  bash checks/verdict.sh check-scan $$CHECKS_RESULTS $(CHECKS_SCAN_KEYS)

# flat timing of the top with every partition copy, SS and FF, both modes
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/flat.results
	cd $(CHECKS_ROOT) && export CHECKS_RESULTS=$(CHECKS_BUILD)/flat.results && \
	  bash checks/flat_timing.sh && \
	  bash checks/verdict.sh check-flat-timing $$CHECKS_RESULTS $(CHECKS_FLAT_KEYS)

# targets that signoff does not measure; port skew and insertion come from check-flat-timing
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/targets.results
	cd $(CHECKS_ROOT) && export CHECKS_RESULTS=$(CHECKS_BUILD)/targets.results && \
	  bash checks/targets.sh && \
	  bash checks/verdict.sh check-targets $$CHECKS_RESULTS $(CHECKS_TARGET_KEYS)

# Run every check even when an earlier one fails, and fail at the end.
check-all:
	@status=0; \
	for check in check-scan check-flat-timing check-targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# negative cases: each succeeds only when its check fails on the broken input
check-scan-bad:
	cd $(CHECKS_ROOT) && bash tests/checks/run_bad.sh scan

check-flat-timing-bad:
	cd $(CHECKS_ROOT) && bash tests/checks/run_bad.sh flat_timing

check-targets-bad:
	cd $(CHECKS_ROOT) && bash tests/checks/run_bad.sh targets

check-all-bad: check-scan-bad check-flat-timing-bad check-targets-bad
