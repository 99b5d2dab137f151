# nse_top stages

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD := $(TOP_ROOT)/build/nse_top
TOP_CONFIG := $(TOP_ROOT)/flow/nse_top/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/nse_top/base
TOP_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/nse_top/base
TOP_CORES ?= 12

# DFFHQx4 has no scan twin, and SLVT is left to timing repair, so synthesis maps neither.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

# The partition's abstract and timing views, written by its own flow (make partition-views) and committed under
# views/partition by make partition-views-release; the partition's sign-off requires them equal to a new build.
# Point TOP_PARTITION_LEF at another LEF to try the floorplan before that exists.
TOP_PARTITION_VIEWS := $(TOP_ROOT)/views/partition
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/nse_partition.lef

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) \
  TOP_PARTITION_LEF=$(TOP_PARTITION_LEF)

# stage inputs, relative to the project
TOP_SYNTH_INPUTS := $(patsubst $(TOP_ROOT)/%,%,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))) macros/fakeregfile_64x64.sv \
  flow/cells/nse_clock_gate.sv flow/nse_top/flow.sdc \
  constraints/nse_top.func.sdc constraints/nse_top.common.sdc
# The floorplan's setup repair and timing-driven placement read the partition's SS view when it exists (config.mk).
TOP_FLOORPLAN_INPUTS := build/nse_top/synth.v $(TOP_PARTITION_LEF) \
  $(addprefix flow/nse_top/, floorplan.tcl pins.tcl partitions.tcl pdn.tcl floorplan_finish.tcl scan_swap.tcl) \
  $(wildcard $(TOP_PARTITION_VIEWS)/nse_partition_SS.lib)
TOP_PLACE_INPUTS := build/nse_top/floorplan.hash $(addprefix flow/nse_top/, regions.tcl softbit_place.tcl softbit_fix.tcl) \
  $(wildcard $(TOP_PARTITION_VIEWS)/nse_partition_SS.lib)
TOP_CTS_INPUTS := build/nse_top/place.hash constraints/nse_top.func.sdc constraints/nse_top.common.sdc \
  $(addprefix flow/nse_top/, flow.sdc cts_prepare.tcl scan_stitch.tcl cts_finish.tcl dead_cells.tcl) flow/scan_order.tcl \
  $(wildcard $(TOP_PARTITION_VIEWS)/nse_partition_SS.lib $(TOP_PARTITION_VIEWS)/nse_partition_FF.lib)
TOP_ROUTE_INPUTS := build/nse_top/cts.hash $(addprefix flow/nse_top/, fastroute.tcl global_route_start.tcl global_route_finish.tcl dead_cells.tcl)
TOP_ECO_INPUTS := build/nse_top/route.hash constraints/nse_top.func.sdc constraints/nse_top.shift.sdc \
  constraints/nse_top.common.sdc flow/nse_partition/eco_vt_library.tcl \
  $(addprefix flow/nse_top/, flow.sdc fastroute.tcl dead_cells.tcl eco_extract.tcl eco_route.tcl eco_clock.tcl eco_vt.tcl \
    eco_hold.tcl) \
  $(wildcard $(addprefix $(TOP_PARTITION_VIEWS)/nse_partition_, SS.lib TT.lib FF.lib))
TOP_FINAL_INPUTS := build/nse_top/eco.hash $(wildcard $(TOP_ROOT)/build/nse_partition/final.gds)

# Rewrite a stamp only when the hash of its inputs and settings changes, so a touched but unchanged file redoes nothing.
# A stage reads config.mk only down to the heading of the next stage, so later settings leave earlier stages alone.
# Paths are hashed relative to the project, because the partition views are named by absolute path and a build copied
# from another worktree was otherwise redone from the floorplan on.
define top_stamp
	@mkdir -p $(dir $(1))
	@cd $(TOP_ROOT) && { sha256sum $(2) | sed 's|$(TOP_ROOT)/||'; awk '/^# $(4)/ { exit } { print }' flow/nse_top/config.mk; \
	  echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "top: $(notdir $(1)) changed"; fi
endef

.PHONY: top-synth top-synth-odb top-floorplan top-place top-trial-abstract top-clean FORCE
.PHONY: top-cts top-route top-eco top-final top-signoff top-signoff-quick top-picture top-scan-check

top-synth: $(TOP_BUILD)/synth.v
	@if [ -f $(TOP_PARTITION_LEF) ]; then $(MAKE) --no-print-directory top-synth-odb; \
	  else echo "top: synth.odb waits for the partition abstract $(TOP_PARTITION_LEF)"; fi

top-synth-odb: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/synth.hash: FORCE
	$(call top_stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_DONT_USE),floorplan)

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v FORCE
	$(call top_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE),placement)

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_stamp,$@,$(TOP_PLACE_INPUTS),$(TOP_DONT_USE),clock tree)

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/placed.odb FORCE
	$(call top_stamp,$@,$(TOP_CTS_INPUTS),$(TOP_DONT_USE),global route)

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/cts.odb FORCE
	$(call top_stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_DONT_USE),routed repair)

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/routed.odb FORCE
	$(call top_stamp,$@,$(TOP_ECO_INPUTS),$(TOP_DONT_USE)$(if $(filter 0,$(TOP_ECO_CLOCK)), without the clock step)$(if $(filter 0,$(TOP_ECO_HOLD)), without the hold step),finish)

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/eco.odb FORCE
	$(call top_stamp,$@,$(TOP_FINAL_INPUTS),$(TOP_DONT_USE),end of settings)

# Run a stage and print how long it took.
define top_stage
	@echo "top: $(1)"
	@start=$$(date +%s) && $(2) && echo "top: $(1) took $$(( $$(date +%s) - start )) s"
endef

# synthesis, with the partitions as black boxes
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	@echo "top: synthesis"
	@# Synthesize without the partition's Liberty view, whose cell has none of the parameters that slang gives each
	@# black-box instance, so that reading it stops elaboration once the views exist.
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' ADDITIONAL_LIBS= clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' ADDITIONAL_LIBS= $(TOP_RESULTS)/1_2_yosys.v
	@# Drop the parameter list that slang writes on each black-box partition. It holds the partition's local
	@# parameters and loop variables, which the module does not declare, and OpenSTA rejects the sized constants.
	perl -0pi -e 's/nse_partition #\(\n(?:    \.\w+\(\d+\x27[bhd][0-9a-fA-F]+\),?\n)+  \) /nse_partition /g' \
	  $(TOP_RESULTS)/1_2_yosys.v
	@if grep -q 'nse_partition #(' $(TOP_RESULTS)/1_2_yosys.v; then \
	  echo "top: a partition instance still has parameters"; exit 1; fi
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# Link the netlist to the partition abstract. The floorplan stamp covers the abstract, which the partition flow writes and this file never builds.
$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/floorplan.hash
	@test -f $(TOP_PARTITION_LEF) || { echo "top: no partition abstract $(TOP_PARTITION_LEF)"; exit 1; }
	@echo "top: netlist database"
	@# Run the database step alone, because the ORFS synth target would synthesize again on a newer RTL time stamp and skip the cleanup above.
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

# outline, pins, partitions, taps and grid
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash $(TOP_BUILD)/synth.odb
	@echo "top: floorplan"
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# regions, global placement, repair and detailed placement
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.hash
	@echo "top: placement"
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc

# The stages from the tree on repair at SS and FF (TOP_LATE in config.mk).
TOP_LATE_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_LATE=1

# scan stitch, partition clocks, clock tree and repair at both corners
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(call top_stage,clock tree, \
	  cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb && \
	  cp $(TOP_BUILD)/placed.sdc $(TOP_RESULTS)/3_place.sdc && \
	  $(TOP_LATE_ORFS) clean_cts && \
	  $(TOP_LATE_ORFS) do-cts && \
	  cp $(TOP_RESULTS)/4_cts.odb $@ && \
	  cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc)

# global route, detailed route, antenna repair and filler cells
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.hash
	$(call top_stage,routing, \
	  cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb && \
	  cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc && \
	  $(TOP_LATE_ORFS) clean_route && \
	  $(TOP_LATE_ORFS) do-route && \
	  cp $(TOP_RESULTS)/5_route.odb $@ && \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/routed.sdc)

# Routed repair, in steps that each keep the wires of the routed top (eco_clock.tcl, eco_vt.tcl): take delay buffers out of
# the chains of the tap leaves whose input hold fails and route those short chain nets again over the other wires, then
# on the new extraction swap the drivers of nets over the slew limit and the cells of paths under the setup floor to their
# SLVT twins, and the cells of short paths to their RVT twins, first on the flow constraints and then on the shift
# constraints for the input paths. A swap keeps outline and pins, so no wire moves. Last (eco_hold.tcl), hold buffers
# in front of the registers of the input paths still under the hold target, a buffer for the far half of the loads of
# each large net over the slew limit and a larger driver for each small one, legalized beside the cells that stay, and
# only the changed nets routed again.
TOP_ECO_ENV = $$(sed -n 's/^export \(ECO_[A-Z_]*\|VT_[A-Z_]*\|M[A-Z_]*ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/nse_top/config.mk)
TOP_ECO_COMMON = ECO_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOP_SDC_DIR=constraints
# The clock step is left out (TOP_ECO_CLOCK=1 puts it back). On route top-16c its incremental route stopped at DRT-1231 and,
# routed again, kept 72 violations (spacing on M1, M2 and M4) between clock tree wires and the supply nets through 43 passes.
TOP_ECO_CLOCK ?= 0
# The hold and slew step (eco_hold.tcl) is left out too (TOP_ECO_HOLD=1 puts it in). On route top-16c it added 269 hold
# buffers and five slew fixes; its route stopped once at DRT-1231 on an SE pin that no change touched, and routed again,
# kept 114 violations through 64 passes, nearly all spacing and shorts between the supply rails and clock tree nets that
# no change touched, as the clock step's route did; its refill then stopped for want of RVT filler (run top-17). An
# incremental route of this routed top with one data net taken out reports 70 such violations too. On the top of run
# top-19 it added 126 hold buffers and four driver resizes, and its route stopped again at DRT-1231 on an untouched pin.
TOP_ECO_HOLD ?= 0
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	$(call top_stage,routed repair, \
	  rm -rf $(TOP_BUILD)/eco && mkdir -p $(TOP_BUILD)/eco && cd $(TOP_ROOT) && \
	  ECO_ODB=$(TOP_BUILD)/routed.odb ECO_SPEF=$(TOP_BUILD)/eco/routed.spef \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_extract.tcl \
	    > $(TOP_BUILD)/eco/extract.log 2>&1 && \
	  if [ "$(TOP_ECO_CLOCK)" = 1 ]; then \
	  ECO_ODB=$(TOP_BUILD)/routed.odb ECO_SPEF=$(TOP_BUILD)/eco/routed.spef ECO_OUT=$(TOP_BUILD)/eco/clock.odb \
	  ECO_SDC=flow/nse_top/flow.sdc ECO_CONGESTION=$(TOP_BUILD)/eco/congestion.rpt ECO_DRC=$(TOP_BUILD)/eco/drc.rpt \
	  ECO_LOG=$(TOP_BUILD)/eco/clock.log \
	  $(TOP_ECO_COMMON) env $(TOP_ECO_ENV) \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_clock.tcl \
	    > $(TOP_BUILD)/eco/clock.log 2>&1 && \
	  grep -E '^eco clock:|\[ERROR' $(TOP_BUILD)/eco/clock.log && \
	  ECO_ODB=$(TOP_BUILD)/eco/clock.odb ECO_SPEF=$(TOP_BUILD)/eco/clock.spef \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_extract.tcl \
	    > $(TOP_BUILD)/eco/extract_clock.log 2>&1; \
	  else cp $(TOP_BUILD)/routed.odb $(TOP_BUILD)/eco/clock.odb && cp $(TOP_BUILD)/eco/routed.spef $(TOP_BUILD)/eco/clock.spef; fi && \
	  ECO_ODB=$(TOP_BUILD)/eco/clock.odb ECO_OUT=$(TOP_BUILD)/eco/library.odb \
	  openroad -no_init -no_splash -exit flow/nse_partition/eco_vt_library.tcl > $(TOP_BUILD)/eco/library.log 2>&1 && \
	  ECO_ODB=$(TOP_BUILD)/eco/library.odb ECO_SPEF=$(TOP_BUILD)/eco/clock.spef ECO_OUT=$(TOP_BUILD)/eco/flow.odb \
	  ECO_SWAPS=$(TOP_BUILD)/eco/flow_swaps.txt ECO_SDC=flow/nse_top/flow.sdc VT_PORT_PATHS=0 VT_FAST_STEPS=1 \
	  $(TOP_ECO_COMMON) env $(TOP_ECO_ENV) \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_vt.tcl > $(TOP_BUILD)/eco/flow.log 2>&1 && \
	  grep -E '^vt:|\[ERROR' $(TOP_BUILD)/eco/flow.log && \
	  ECO_ODB=$(TOP_BUILD)/eco/flow.odb ECO_SPEF=$(TOP_BUILD)/eco/clock.spef ECO_OUT=$(TOP_BUILD)/eco/swapped.odb \
	  ECO_SWAPS=$(TOP_BUILD)/eco/shift_swaps.txt ECO_SDC=constraints/nse_top.shift.sdc VT_PORT_PATHS=1 VT_FAST_STEPS=0 \
	  $(TOP_ECO_COMMON) env $(TOP_ECO_ENV) \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_vt.tcl > $(TOP_BUILD)/eco/shift.log 2>&1 && \
	  grep -E '^vt:|\[ERROR' $(TOP_BUILD)/eco/shift.log && \
	  if [ "$(TOP_ECO_HOLD)" = 0 ]; then cp $(TOP_BUILD)/eco/swapped.odb $(TOP_BUILD)/eco/hold.odb; else \
	  ECO_ODB=$(TOP_BUILD)/eco/swapped.odb ECO_SPEF=$(TOP_BUILD)/eco/clock.spef ECO_OUT=$(TOP_BUILD)/eco/hold.odb \
	  ECO_SDC=flow/nse_top/flow.sdc ECO_CONGESTION=$(TOP_BUILD)/eco/hold_congestion.rpt ECO_DRC=$(TOP_BUILD)/eco/hold_drc.rpt \
	  ECO_LOG=$(TOP_BUILD)/eco/hold.log \
	  $(TOP_ECO_COMMON) env $(TOP_ECO_ENV) \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/eco_hold.tcl > $(TOP_BUILD)/eco/hold.log 2>&1 && \
	  grep -E '^eco hold:|\[ERROR' $(TOP_BUILD)/eco/hold.log; fi && \
	  cp $(TOP_BUILD)/routed.sdc $(TOP_BUILD)/eco.sdc && cp $(TOP_BUILD)/eco/hold.odb $@)

# final report, netlist and GDS
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.hash
	$(call top_stage,finish, \
	  cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_route.odb && \
	  cp $(TOP_BUILD)/eco.sdc $(TOP_RESULTS)/5_route.sdc && \
	  $(TOP_LATE_ORFS) TOP_FINISH=1 do-finish && \
	  $(TOP_LATE_ORFS) TOP_FINISH=1 do-gds && \
	  cp $(TOP_RESULTS)/6_final.odb $@ && \
	  cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v && \
	  cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds)

# Sign the top off in both modes at every corner. The quick run leaves out drc, which is most of a top run.
TOP_SIGNOFF_JOBS ?= $(TOP_CORES)
top-signoff: $(TOP_BUILD)/final.odb
	cd $(TOP_ROOT) && signoff run signoff/nse_top.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/top-full

# The saturating revision's top: the base top's layout, whose partition abstract the revision keeps, with the revision's
# partition merged into the GDS. Its sign-off times the partitions from the revision's own views (handoff-sat-views).
TOP_SAT_BUILD := $(TOP_ROOT)/build/nse_top_sat
TOP_SAT_PARTITION := $(TOP_ROOT)/build/nse_partition_sat
.PHONY: top-sat-final top-sat-signoff top-sat-abstract-check top-sat-abstract-check-bad
top-sat-final: $(TOP_SAT_BUILD)/final.gds
TOP_SAT_LEF ?= $(TOP_SAT_PARTITION)/views/nse_partition.lef
# Both abstracts keep obstructions on routing and cut layers only (flow/nse_partition/abstract.tcl), so pins, size and
# every obstruction must match; header comments aside.
TOP_ABSTRACT_COMPARED = grep -v '^\#' $(1)
top-sat-abstract-check:
	@cmp -s <($(call TOP_ABSTRACT_COMPARED,$(TOP_PARTITION_LEF))) <($(call TOP_ABSTRACT_COMPARED,$(TOP_SAT_LEF))) || \
	  { echo "top: the saturating partition's abstract $(TOP_SAT_LEF) differs from the base's, so the base top's layout does not serve it"; exit 1; }
	@echo "top: the saturating partition's abstract equals the base's, header comments aside"

# The same check on a copy of the revision's abstract with one pin's first rectangle moved by one track, which must fail.
top-sat-abstract-check-bad:
	mkdir -p $(TOP_SAT_BUILD)
	awk '/^ *PIN / { pin = 1 } pin && /^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); done = 1 } { print }' \
	  $(TOP_SAT_PARTITION)/views/nse_partition.lef > $(TOP_SAT_BUILD)/bad_abstract.lef
	@if $(MAKE) --no-print-directory top-sat-abstract-check TOP_SAT_LEF=$(TOP_SAT_BUILD)/bad_abstract.lef; then \
	  echo "top: the abstract check passed a moved pin"; exit 1; else echo "top: the abstract check caught the moved pin"; fi

$(TOP_SAT_BUILD)/final.gds: $(TOP_BUILD)/final.gds $(TOP_SAT_PARTITION)/final.gds
	$(MAKE) --no-print-directory top-sat-abstract-check
	mkdir -p $(TOP_SAT_BUILD)
	cd $(TOP_ROOT) && $(or $(PYTHON_EXE),python3) scripts/handoff_gds.py merge $(TOP_BUILD)/final.gds \
	  $(TOP_SAT_PARTITION)/final.gds $(TOP_SAT_BUILD)/final.tmp.gds > $(TOP_SAT_BUILD)/merge.log 2>&1; status=$$?; cat $(TOP_SAT_BUILD)/merge.log; \
	  test $$status -eq 0 && mv $(TOP_SAT_BUILD)/final.tmp.gds $@

top-sat-signoff: $(TOP_SAT_BUILD)/final.gds
	cd $(TOP_ROOT) && signoff run signoff/nse_top_sat.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/top-sat-full

top-signoff-quick: $(TOP_BUILD)/final.odb
	cd $(TOP_ROOT) && signoff run signoff/nse_top.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/top-quick \
	  --only lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

# Write an abstract of the placed partition for floorplan trials. It stays under build/nse_top and is never a sign-off view.
# It reads the partition's database as it stands and never builds it, because that build belongs to the partition flow.
top-trial-abstract:
	@test -f $(TOP_ROOT)/build/nse_partition/placed.odb || { echo "top: no build/nse_partition/placed.odb yet"; exit 1; }
	@mkdir -p $(TOP_BUILD)/trial
	cd $(TOP_ROOT) && openroad -no_init -exit -threads $(TOP_CORES) flow/nse_top/abstract.tcl

top-clean:
	rm -rf $(TOP_BUILD)

FORCE:

# picture of the routed top
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_PICTURE_ODB ?= $(TOP_BUILD)/final.odb
top-picture:
	cd $(TOP_ROOT) && PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_BOXES=$(TOP_BUILD)/picture.boxes \
	  openroad -no_init -no_splash -exit flow/nse_top/picture.tcl > /dev/null
	$(TOP_PYTHON) $(TOP_ROOT)/flow/nse_top/picture.py $(TOP_BUILD)/picture.boxes $(TOP_BUILD)/picture.png

# Trace the sixteen chains in the routed top, then break one link and see the trace fail.
TOP_SCAN_ODB ?= $(TOP_BUILD)/final.odb
top-scan-check:
	cd $(TOP_ROOT) && SCAN_CHECK_ODB=$(TOP_SCAN_ODB) openroad -no_init -no_splash -exit flow/nse_top/scan_check.tcl
	cd $(TOP_ROOT) && if SCAN_CHECK_ODB=$(TOP_SCAN_ODB) SCAN_CHECK_BREAK=1 \
	  openroad -no_init -no_splash -exit flow/nse_top/scan_check.tcl; then \
	  echo "top: the scan check passed a broken chain"; exit 1; else echo "top: the scan check caught the broken chain"; fi

# Check that every rail outside the partitions meets a via stack from the M5 straps, then leave out the stacks of the
# strip's top VDD rail and see the check fail.
TOP_GRID_ODB ?= $(TOP_BUILD)/floorplan.odb
.PHONY: top-grid-check
top-grid-check:
	cd $(TOP_ROOT) && GRID_CHECK_ODB=$(TOP_GRID_ODB) openroad -no_init -no_splash -exit flow/nse_top/grid_check.tcl
	cd $(TOP_ROOT) && if GRID_CHECK_ODB=$(TOP_GRID_ODB) GRID_CHECK_BREAK=1 \
	  openroad -no_init -no_splash -exit flow/nse_top/grid_check.tcl; then \
	  echo "top: the grid check passed a rail without stacks"; exit 1; else echo "top: the grid check caught the rail without stacks"; fi

# Check that no cell of the routed top drives nothing, then add a buffer without a load and see the check fail.
TOP_DEAD_ODB ?= $(TOP_BUILD)/final.odb
.PHONY: top-dead-check
top-dead-check:
	cd $(TOP_ROOT) && DEAD_CHECK_ODB=$(TOP_DEAD_ODB) openroad -no_init -no_splash -exit flow/nse_top/dead_check.tcl
	cd $(TOP_ROOT) && if DEAD_CHECK_ODB=$(TOP_DEAD_ODB) DEAD_CHECK_BREAK=1 \
	  openroad -no_init -no_splash -exit flow/nse_top/dead_check.tcl; then \
	  echo "top: the dead cell check passed a buffer without a load"; exit 1; else echo "top: the dead cell check caught the buffer"; fi

# Time a stage database in each mode at SS, TT and FF with the sign-off constraints, hold sorted by unit. Set TOP_MODE_GRT=1
# for a database of the tree stage to be timed with global-route wires instead of placement estimates, or TOP_MODE_SPEF
# to the extracted parasitics of a routed database.
TOP_MODE_ODB ?= $(TOP_BUILD)/cts.odb
TOP_MODE_GRT ?= 0
TOP_MODE_SPEF ?=
.PHONY: top-mode-report
top-mode-report:
	cd $(TOP_ROOT) && for mode in func shift; do for corner in SS TT FF; do \
	  MODE_ODB=$(TOP_MODE_ODB) MODE_NAME=$$mode MODE_CORNER=$$corner MODE_GLOBAL_ROUTE=$(TOP_MODE_GRT) MODE_SPEF=$(TOP_MODE_SPEF) \
	  MODE_PARTITION_VIEW=$(TOP_PARTITION_VIEWS)/nse_partition_$$corner.lib \
	  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/nse_top/mode_report.tcl | grep '^mode report'; \
	done; done

# The chip's M8 straps feed the top's M7 straps every 35 um. Write those points into the top's sign-off configuration.
TOP_FEED_PITCH ?= 35
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/floorplan.odb
	cd $(TOP_ROOT) && SOURCES_ODB=$< SOURCES_OUT=$(TOP_BUILD)/power_sources.toml TOP_FEED_PITCH=$(TOP_FEED_PITCH) \
	  openroad -no_init -no_splash -exit flow/nse_top/power_sources.tcl
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/splice_power.py $(TOP_ROOT)/signoff/nse_top.toml $(TOP_BUILD)/power_sources.toml
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/splice_power.py $(TOP_ROOT)/signoff/nse_top_sat.toml $(TOP_BUILD)/power_sources.toml
