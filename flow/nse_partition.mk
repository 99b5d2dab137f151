# nse_partition stages

PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PARTITION_BUILD := $(PARTITION_ROOT)/build/nse_partition
PARTITION_CONFIG := $(PARTITION_ROOT)/flow/nse_partition/config.mk
PARTITION_RESULTS := $(PARTITION_BUILD)/orfs/results/asap7/nse_partition/base
PARTITION_CORES ?= 4
PARTITION_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DFFHQx4 has no scan twin, and SLVT is left to timing repair, so synthesis maps neither.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
PARTITION_SYNTH_DONT_USE := $(PARTITION_DONT_USE) *_ASAP7_75t_SL

PARTITION_ORFS = $(MAKE) --no-print-directory -C $(PARTITION_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD)/orfs NUM_CORES=$(PARTITION_CORES)

# stage inputs, relative to the project
include $(PARTITION_ROOT)/flow/nse_partition/sources.mk

PARTITION_SYNTH_INPUTS := $(PARTITION_SOURCES) \
  flow/nse_partition/sources.mk flow/nse_partition/flow.sdc
PARTITION_FLOORPLAN_INPUTS := build/nse_partition/synth.v constraints/nse_partition.common.sdc \
  $(addprefix flow/nse_partition/, outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl)
PARTITION_PLACE_INPUTS := build/nse_partition/floorplan.hash \
  $(addprefix flow/nse_partition/, regions.tcl repair.tcl)

# Rewrite a stamp only when the hash of its inputs and settings changes, so a touched but unchanged file redoes nothing.
# A stage reads config.mk only down to the heading of the next stage, so later settings leave earlier stages alone.
define partition_stamp
	@mkdir -p $(dir $(1))
	@cd $(PARTITION_ROOT) && { sha256sum $(2); awk '/^# $(4)/ { exit } { print }' flow/nse_partition/config.mk; \
	  echo '$(3)'; } | sha256sum > $(1).$$$$ && \
	if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); echo "partition: $(notdir $(1)) changed"; fi
endef

# Run a stage under one lock for the whole ORFS tree, because two makes that share it would overwrite each other's
# results. A make that waited finds the stage built for the same stamp and leaves it.
define partition_stage
	@exec 9> $(PARTITION_BUILD)/orfs.lock && flock 9 && \
	if [ -e $@ ] && cmp -s $(1) $(1).built; then \
	  echo "partition: $(2) already built for this stamp"; \
	else \
	  echo "partition: $(2)" && start=$$(date +%s) && $(3) && cp $(1) $(1).built && \
	  echo "partition: $(2) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: partition-synth partition-floorplan partition-place partition-check partition-report partition-clean FORCE

partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-place: $(PARTITION_BUILD)/placed.odb

$(PARTITION_BUILD)/synth.hash: FORCE
	$(call partition_stamp,$@,$(PARTITION_SYNTH_INPUTS),$(PARTITION_SYNTH_DONT_USE),floorplan)

$(PARTITION_BUILD)/floorplan.hash: $(PARTITION_BUILD)/synth.v FORCE
	$(call partition_stamp,$@,$(PARTITION_FLOORPLAN_INPUTS),$(PARTITION_DONT_USE),placement)

$(PARTITION_BUILD)/place.hash: $(PARTITION_BUILD)/floorplan.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_PLACE_INPUTS),$(PARTITION_DONT_USE),clock tree)

# synthesis
$(PARTITION_BUILD)/synth.v: $(PARTITION_BUILD)/synth.hash
	$(call partition_stage,$<,synthesis, \
	  $(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' clean_synth && \
	  $(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' synth && \
	  cp $(PARTITION_RESULTS)/1_2_yosys.v $@ && \
	  cp $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_BUILD)/synth.odb)

# floorplan, macros, taps, grid and scan swap
$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/floorplan.hash
	$(call partition_stage,$<,floorplan, \
	  $(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-floorplan && \
	  cp $(PARTITION_RESULTS)/2_floorplan.odb $@ && \
	  cp $(PARTITION_RESULTS)/2_floorplan.sdc $(PARTITION_BUILD)/floorplan.sdc)

# global placement, repair and detailed placement
$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/place.hash
	$(call partition_stage,$<,placement, \
	  $(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-place && \
	  cp $(PARTITION_RESULTS)/3_place.odb $@ && \
	  cp $(PARTITION_RESULTS)/3_place.sdc $(PARTITION_BUILD)/placed.sdc)

# floorplan and scan check of the placed partition, then proof that it catches bad inputs
partition-check: $(PARTITION_BUILD)/placed.odb
	cd $(PARTITION_ROOT) && openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	cd $(PARTITION_ROOT) && bash tests/floorplan/check_floorplan_fails.sh

# timing, cells and congestion of the placed partition, and its picture
partition-report: $(PARTITION_BUILD)/placed.odb
	cd $(PARTITION_ROOT) && REPORT_ODB=$(PARTITION_BUILD)/placed.odb REPORT_SDC=constraints/nse_partition.func.sdc \
	  REPORT_CONGESTION=$(PARTITION_BUILD)/congestion.rpt \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/report.tcl \
	  > $(PARTITION_BUILD)/report.txt 2>&1
	grep -E '^report:|worst slack|^tns|^Total ' $(PARTITION_BUILD)/report.txt
	cd $(PARTITION_ROOT) && PICTURE_ODB=$(PARTITION_BUILD)/placed.odb PICTURE_BOXES=$(PARTITION_BUILD)/picture.boxes \
	  openroad -no_init -no_splash -exit flow/nse_partition/picture.tcl > /dev/null
	$(PARTITION_PYTHON) $(PARTITION_ROOT)/flow/nse_partition/picture.py $(PARTITION_BUILD)/picture.boxes $(PARTITION_BUILD)/placed.png

partition-clean:
	rm -rf $(PARTITION_BUILD)

FORCE:
