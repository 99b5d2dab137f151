# nse_partition stages

PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PARTITION_BUILD := $(PARTITION_ROOT)/build/nse_partition
PARTITION_CONFIG := $(PARTITION_ROOT)/flow/nse_partition/config.mk
PARTITION_RESULTS := $(PARTITION_BUILD)/orfs/results/asap7/nse_partition/base
PARTITION_LOGS := $(PARTITION_BUILD)/orfs/logs/asap7/nse_partition/base
PARTITION_CORES ?= 4
PARTITION_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DFFHQx4 has no scan twin, and SLVT is left to timing repair, so synthesis maps neither.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
PARTITION_SYNTH_DONT_USE := $(PARTITION_DONT_USE) *_ASAP7_75t_SL
PARTITION_FILL_CELLS := $(foreach flavor,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavor)))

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
PARTITION_CTS_INPUTS := build/nse_partition/place.hash constraints/nse_partition.common.sdc \
  $(addprefix flow/nse_partition/, flow.sdc cts_prepare.tcl scan_stitch.tcl cts_finish.tcl) flow/scan_order.tcl
PARTITION_ROUTE_INPUTS := build/nse_partition/cts.hash
PARTITION_ECO_INPUTS := build/nse_partition/route.hash constraints/nse_partition.common.sdc \
  flow/nse_partition/flow.sdc flow/nse_partition/eco_extract.tcl flow/nse_partition/eco_repair.tcl
PARTITION_TOUCHUP_INPUTS := build/nse_partition/eco.hash constraints/nse_partition.common.sdc \
  flow/nse_partition/flow.sdc flow/nse_partition/eco_extract.tcl flow/nse_partition/eco_touchup.tcl
PARTITION_TOUCHUP2_INPUTS := build/nse_partition/touchup.hash constraints/nse_partition.common.sdc \
  flow/nse_partition/flow.sdc flow/nse_partition/eco_extract.tcl flow/nse_partition/eco_touchup.tcl
PARTITION_DRC_INPUTS := build/nse_partition/touchup.hash flow/nse_partition/eco_drc.tcl
PARTITION_HOLD_INPUTS := build/nse_partition/drc.hash constraints/nse_partition.common.sdc \
  flow/nse_partition/flow.sdc flow/nse_partition/eco_extract.tcl flow/nse_partition/eco_vt_library.tcl \
  flow/nse_partition/eco_vt.tcl flow/nse_partition/eco_hold.sh
PARTITION_FINAL_INPUTS := build/nse_partition/hold.hash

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
.PHONY: partition-cts partition-route partition-eco partition-touchup partition-touchup2 partition-drc partition-hold partition-final partition-timing partition-views partition-picture partition-signoff

partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-place: $(PARTITION_BUILD)/placed.odb
partition-cts: $(PARTITION_BUILD)/cts.odb
partition-route: $(PARTITION_BUILD)/routed.odb
partition-eco: $(PARTITION_BUILD)/eco.odb
partition-touchup: $(PARTITION_BUILD)/touchup.odb
partition-touchup2: $(PARTITION_BUILD)/touchup2.odb
partition-drc: $(PARTITION_BUILD)/drc.odb
partition-hold: $(PARTITION_BUILD)/hold.odb
partition-final: $(PARTITION_BUILD)/final.odb

$(PARTITION_BUILD)/synth.hash: FORCE
	$(call partition_stamp,$@,$(PARTITION_SYNTH_INPUTS),$(PARTITION_SYNTH_DONT_USE),floorplan)

$(PARTITION_BUILD)/floorplan.hash: $(PARTITION_BUILD)/synth.v FORCE
	$(call partition_stamp,$@,$(PARTITION_FLOORPLAN_INPUTS),$(PARTITION_DONT_USE),placement)

$(PARTITION_BUILD)/place.hash: $(PARTITION_BUILD)/floorplan.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_PLACE_INPUTS),$(PARTITION_DONT_USE),clock tree)

$(PARTITION_BUILD)/cts.hash: $(PARTITION_BUILD)/placed.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_CTS_INPUTS),$(PARTITION_DONT_USE),global route)

$(PARTITION_BUILD)/route.hash: $(PARTITION_BUILD)/cts.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_ROUTE_INPUTS),$(PARTITION_DONT_USE),routed repair)

$(PARTITION_BUILD)/eco.hash: $(PARTITION_BUILD)/routed.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_ECO_INPUTS),$(PARTITION_DONT_USE),routed touch-up)

$(PARTITION_BUILD)/touchup.hash: $(PARTITION_BUILD)/eco.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_TOUCHUP_INPUTS),$(PARTITION_DONT_USE),second touch-up)

$(PARTITION_BUILD)/touchup2.hash: $(PARTITION_BUILD)/touchup.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_TOUCHUP2_INPUTS),$(PARTITION_DONT_USE),hold round)

$(PARTITION_BUILD)/drc.hash: $(PARTITION_BUILD)/touchup.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_DRC_INPUTS),$(PARTITION_DONT_USE),hold round)

$(PARTITION_BUILD)/hold.hash: $(PARTITION_BUILD)/drc.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_HOLD_INPUTS),$(PARTITION_DONT_USE),finish)

$(PARTITION_BUILD)/final.hash: $(PARTITION_BUILD)/hold.odb FORCE
	$(call partition_stamp,$@,$(PARTITION_FINAL_INPUTS),$(PARTITION_DONT_USE),end of settings)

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

# The stages from the tree on repair at SS and FF (PARTITION_LATE in config.mk).
PARTITION_LATE_ORFS = $(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_DONT_USE)' PARTITION_LATE=1

# scan stitch, clock tree and repair at both corners
$(PARTITION_BUILD)/cts.odb: $(PARTITION_BUILD)/cts.hash
	$(call partition_stage,$<,clock tree, \
	  cp $(PARTITION_BUILD)/placed.odb $(PARTITION_RESULTS)/3_place.odb && \
	  cp $(PARTITION_BUILD)/placed.sdc $(PARTITION_RESULTS)/3_place.sdc && \
	  $(PARTITION_LATE_ORFS) clean_cts && \
	  $(PARTITION_LATE_ORFS) do-cts && \
	  cp $(PARTITION_RESULTS)/4_cts.odb $@ && \
	  cp $(PARTITION_RESULTS)/4_cts.sdc $(PARTITION_BUILD)/cts.sdc)

# global route, detailed route, antenna repair and filler cells
$(PARTITION_BUILD)/routed.odb: $(PARTITION_BUILD)/route.hash
	$(call partition_stage,$<,routing, \
	  cp $(PARTITION_BUILD)/cts.odb $(PARTITION_RESULTS)/4_cts.odb && \
	  cp $(PARTITION_BUILD)/cts.sdc $(PARTITION_RESULTS)/4_cts.sdc && \
	  $(PARTITION_LATE_ORFS) clean_route && \
	  $(PARTITION_LATE_ORFS) do-route && \
	  mkdir -p $(PARTITION_BUILD)/route-logs && cp $(PARTITION_LOGS)/5_* $(PARTITION_BUILD)/route-logs/ && \
	  cp $(PARTITION_RESULTS)/5_route.odb $@ && \
	  cp $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_BUILD)/routed.sdc)

# Repair slew, setup and hold at SS, TT and FF on the extracted routed partition, legalize only the new and resized
# cells, and route the repaired partition again with the flow's route stage.
$(PARTITION_BUILD)/eco.odb: $(PARTITION_BUILD)/eco.hash
	$(call partition_stage,$<,routed repair, \
	  mkdir -p $(PARTITION_BUILD)/eco && cd $(PARTITION_ROOT) && \
	  ECO_ODB=$(PARTITION_BUILD)/routed.odb ECO_SPEF=$(PARTITION_BUILD)/eco/routed.spef \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_extract.tcl \
	    > $(PARTITION_BUILD)/eco/extract.log 2>&1 && \
	  ECO_ODB=$(PARTITION_BUILD)/routed.odb ECO_SPEF=$(PARTITION_BUILD)/eco/routed.spef \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints ECO_DONT_USE='$(PARTITION_DONT_USE)' \
	  ECO_OUT=$(PARTITION_BUILD)/eco/repaired.odb \
	  env $$(sed -n 's/^export \(ECO_[A-Z_]*\) = \(.*\)/\1=\2/p' flow/nse_partition/config.mk) \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_repair.tcl \
	    > $(PARTITION_BUILD)/eco/repair.log 2>&1 && \
	  grep -E '^eco:|VIOLATED|^clk |^ring_clk ' $(PARTITION_BUILD)/eco/repair.log && \
	  cp $(PARTITION_BUILD)/eco/repaired.odb $(PARTITION_RESULTS)/4_cts.odb && \
	  cp $(PARTITION_BUILD)/cts.sdc $(PARTITION_RESULTS)/4_cts.sdc && \
	  $(PARTITION_LATE_ORFS) clean_route && \
	  $(PARTITION_LATE_ORFS) do-route && \
	  cp $(PARTITION_RESULTS)/5_route.odb $@ && \
	  cp $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_BUILD)/eco.sdc)

# Repair once more on the extracted wires of the rerouted partition, and route only the changed nets and their
# neighbours' signal nets, keeping every other net's guides and wires.
PARTITION_TOUCHUP_ENV = $$(sed -n 's/^export \(\(ECO\|TOUCHUP\|VT\)_[A-Z_]*\|M[A-Z_]*ROUTING_LAYER\) = \(.*\)/\1=\3/p' \
  flow/nse_partition/config.mk)
$(PARTITION_BUILD)/touchup.odb: $(PARTITION_BUILD)/touchup.hash
	$(call partition_stage,$<,routed touch-up, \
	  rm -rf $(PARTITION_BUILD)/touchup && mkdir -p $(PARTITION_BUILD)/touchup && cd $(PARTITION_ROOT) && \
	  ECO_ODB=$(PARTITION_BUILD)/eco.odb ECO_SPEF=$(PARTITION_BUILD)/touchup/eco.spef \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_extract.tcl \
	    > $(PARTITION_BUILD)/touchup/extract.log 2>&1 && \
	  ECO_ODB=$(PARTITION_BUILD)/eco.odb ECO_SPEF=$(PARTITION_BUILD)/touchup/eco.spef \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints ECO_DONT_USE='$(PARTITION_DONT_USE)' \
	  ECO_CONGESTION=$(PARTITION_BUILD)/touchup/congestion.rpt ECO_DRC=$(PARTITION_BUILD)/touchup/drc.rpt \
	  ECO_OUT=$@.tmp env $(PARTITION_TOUCHUP_ENV) \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_touchup.tcl \
	    > $(PARTITION_BUILD)/touchup/touchup.log 2>&1 && \
	  grep -E '^touchup:|VIOLATED|^clk |^ring_clk ' $(PARTITION_BUILD)/touchup/touchup.log && \
	  cp $(PARTITION_BUILD)/eco.sdc $(PARTITION_BUILD)/touchup.sdc && mv $@.tmp $@)

# The same touch-up once more on the first one's routed database, for what the rerouted neighbours of its changes moved.
# Not in the chain to the finish: its detailed route stood at 1,467 violations after six passes (run partition-16).
$(PARTITION_BUILD)/touchup2.odb: $(PARTITION_BUILD)/touchup2.hash
	$(call partition_stage,$<,second routed touch-up, \
	  rm -rf $(PARTITION_BUILD)/touchup2 && mkdir -p $(PARTITION_BUILD)/touchup2 && cd $(PARTITION_ROOT) && \
	  ECO_ODB=$(PARTITION_BUILD)/touchup.odb ECO_SPEF=$(PARTITION_BUILD)/touchup2/eco.spef \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_extract.tcl \
	    > $(PARTITION_BUILD)/touchup2/extract.log 2>&1 && \
	  ECO_ODB=$(PARTITION_BUILD)/touchup.odb ECO_SPEF=$(PARTITION_BUILD)/touchup2/eco.spef \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints ECO_DONT_USE='$(PARTITION_DONT_USE)' \
	  ECO_CONGESTION=$(PARTITION_BUILD)/touchup2/congestion.rpt ECO_DRC=$(PARTITION_BUILD)/touchup2/drc.rpt \
	  ECO_OUT=$@.tmp env $(PARTITION_TOUCHUP_ENV) \
	  openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_touchup.tcl \
	    > $(PARTITION_BUILD)/touchup2/touchup.log 2>&1 && \
	  grep -E '^touchup:|VIOLATED|^clk |^ring_clk ' $(PARTITION_BUILD)/touchup2/touchup.log && \
	  cp $(PARTITION_BUILD)/touchup.sdc $(PARTITION_BUILD)/touchup2.sdc && mv $@.tmp $@)

# Route again the nets that the touch-up's detailed route left in violation, with their neighbours (eco_drc.tcl)
$(PARTITION_BUILD)/drc.odb: $(PARTITION_BUILD)/drc.hash
	$(call partition_stage,$<,routed DRC repair, \
	  rm -rf $(PARTITION_BUILD)/drc && mkdir -p $(PARTITION_BUILD)/drc && cd $(PARTITION_ROOT) && \
	  DRC_ODB=$(PARTITION_BUILD)/touchup.odb DRC_REPORT_IN=$(PARTITION_BUILD)/touchup/drc.rpt \
	  DRC_REPORT_OUT=$(PARTITION_BUILD)/drc/drc.rpt DRC_OUT=$@.tmp \
	  env $$(sed -n 's/^export \(DRC_[A-Z_]*\|M[A-Z_]*ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/nse_partition/config.mk) openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/eco_drc.tcl \
	    > $(PARTITION_BUILD)/drc/drc.log 2>&1 && \
	  grep -E '^drc:' $(PARTITION_BUILD)/drc/drc.log && mv $@.tmp $@)

# Hold on the touched-up database by threshold-voltage swaps, which keep every wire (eco_hold.sh, eco_vt.tcl)
$(PARTITION_BUILD)/hold.odb: $(PARTITION_BUILD)/hold.hash
	$(call partition_stage,$<,hold by threshold-voltage swaps, \
	  rm -rf $(PARTITION_BUILD)/hold && mkdir -p $(PARTITION_BUILD)/hold && cd $(PARTITION_ROOT) && \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints PARTITION_CORES=$(PARTITION_CORES) \
	  env $(PARTITION_TOUCHUP_ENV) flow/nse_partition/eco_hold.sh $(PARTITION_BUILD)/drc.odb $@.tmp $(PARTITION_BUILD)/hold && \
	  cp $(PARTITION_BUILD)/touchup.sdc $(PARTITION_BUILD)/hold.sdc && mv $@.tmp $@)

# final report, netlist and GDS
$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/final.hash
	$(call partition_stage,$<,finish, \
	  cp $(PARTITION_BUILD)/hold.odb $(PARTITION_RESULTS)/5_route.odb && \
	  cp $(PARTITION_BUILD)/hold.sdc $(PARTITION_RESULTS)/5_route.sdc && \
	  $(PARTITION_LATE_ORFS) PARTITION_FINISH=1 do-finish && \
	  $(PARTITION_LATE_ORFS) PARTITION_FINISH=1 do-gds && \
	  cp $(PARTITION_RESULTS)/6_final.odb $@ && \
	  cp $(PARTITION_RESULTS)/6_final.v $(PARTITION_BUILD)/final.v && \
	  cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_BUILD)/final.gds)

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

# setup and hold at SS, TT and FF in both modes, one session a corner and mode, on the clock tree database unless told otherwise
PARTITION_TIMING_ODB ?= $(PARTITION_BUILD)/cts.odb
PARTITION_CORNERS := SS TT FF
partition-timing:
	for corner in $(PARTITION_CORNERS); do \
	  for mode in func shift; do \
	    echo "partition: timing at $$corner in $$mode on $(notdir $(PARTITION_TIMING_ODB))"; \
	    cd $(PARTITION_ROOT) && REPORT_CORNER=$$corner REPORT_ODB=$(PARTITION_TIMING_ODB) \
	      REPORT_SDC=constraints/nse_partition.$$mode.sdc \
	      $(if $(filter %cts.odb,$(PARTITION_TIMING_ODB)),,REPORT_SPEF=$(PARTITION_BUILD)/timing_$$corner.spef \
	        REPORT_EXTRACT=$$([ $$mode = func ] && echo 1 || echo 0)) \
	      openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/corner_report.tcl \
	      > $(PARTITION_BUILD)/timing_$${corner}_$$mode.txt 2>&1 || exit 1; \
	    grep -E '^report:|^worst slack|^tns' $(PARTITION_BUILD)/timing_$${corner}_$$mode.txt; \
	  done; \
	done

# Liberty views at SS, TT and FF, each written in a session with that corner alone, and the abstract for the top
PARTITION_VIEWS := $(PARTITION_BUILD)/views
partition-views: $(PARTITION_BUILD)/final.odb
	mkdir -p $(PARTITION_VIEWS)
	for corner in $(PARTITION_CORNERS); do \
	  echo "partition: view at $$corner"; \
	  cd $(PARTITION_ROOT) && VIEW_CORNER=$$corner VIEW_ODB=$(PARTITION_BUILD)/final.odb \
	    VIEW_SDC=constraints/nse_partition.views.sdc VIEW_LIB=$(PARTITION_VIEWS)/nse_partition_$$corner.lib \
	    openroad -no_init -no_splash -exit -threads $(PARTITION_CORES) flow/nse_partition/views.tcl \
	    > $(PARTITION_VIEWS)/view_$$corner.txt 2>&1 || exit 1; \
	  grep -E '^views:' $(PARTITION_VIEWS)/view_$$corner.txt; \
	  $(PARTITION_PYTHON) $(PARTITION_ROOT)/flow/nse_partition/view_figures.py $(PARTITION_VIEWS)/nse_partition_$$corner.lib || exit 1; \
	done
	cd $(PARTITION_ROOT) && VIEW_ODB=$(PARTITION_BUILD)/final.odb VIEW_LEF=$(PARTITION_VIEWS)/nse_partition.lef \
	  openroad -no_init -no_splash -exit flow/nse_partition/abstract.tcl > $(PARTITION_VIEWS)/abstract.txt 2>&1
	grep -E '^views:' $(PARTITION_VIEWS)/abstract.txt

# Commit the views that the top's flow and sign-off read: copy them under views/partition. The partition's sign-off
# requires the committed views equal to those of a new build ([[rebuilt]] in its configuration).
PARTITION_RELEASE := $(PARTITION_ROOT)/views/partition
.PHONY: partition-views-release
partition-views-release:
	@for file in nse_partition.lef nse_partition_SS.lib nse_partition_TT.lib nse_partition_FF.lib; do \
	  test -s $(PARTITION_VIEWS)/$$file || { echo "partition: no view $(PARTITION_VIEWS)/$$file (make partition-views)"; exit 1; }; \
	done
	mkdir -p $(PARTITION_RELEASE)
	cp $(addprefix $(PARTITION_VIEWS)/,nse_partition.lef nse_partition_SS.lib nse_partition_TT.lib nse_partition_FF.lib) \
	  $(PARTITION_RELEASE)/

# picture of the routed partition's wires on M2 to M5
partition-picture: $(PARTITION_BUILD)/final.odb
	$(PARTITION_PYTHON) $(PARTITION_ROOT)/flow/nse_partition/routed_picture.py $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/routed.png

# full sign-off of the partition, both modes at SS, TT and FF
partition-signoff: $(PARTITION_BUILD)/final.odb
	cd $(PARTITION_ROOT) && signoff run signoff/nse_partition.toml -j $(PARTITION_CORES) --out build/signoff/partition-full

partition-clean:
	rm -rf $(PARTITION_BUILD)

FORCE:
