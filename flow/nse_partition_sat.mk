# nse_partition saturating revision ECO

SAT_BUILD := $(PARTITION_ROOT)/build/nse_partition_sat
SAT_RESULTS := $(SAT_BUILD)/orfs/results/asap7/nse_partition/base
SAT_CORES ?= 4

# the routed base partition that takes the change, and its constraints
PARTITION_ECO_BASE ?= $(PARTITION_BUILD)
PARTITION_ECO_BASE_SDC ?= $(PARTITION_ECO_BASE)/routed.sdc

# the base sources with the two modules of rtl/sat/ in their place
SAT_CHANGED := rtl/nse_partition.sv rtl/nse_bin_engine.sv
SAT_SOURCES := $(filter-out $(SAT_CHANGED),$(PARTITION_SOURCES)) $(subst rtl/,rtl/sat/,$(SAT_CHANGED))

SAT_ORFS = $(MAKE) --no-print-directory -C $(SAT_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(SAT_BUILD)/orfs NUM_CORES=$(SAT_CORES) \
  VERILOG_FILES='$(addprefix $(PARTITION_ROOT)/,$(SAT_SOURCES))'

SAT_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: partition-eco-sat partition-sat-synth partition-sat-check partition-sat-check-bad partition-sat-timing

partition-sat-synth: $(SAT_BUILD)/synth.v
partition-eco-sat: $(SAT_BUILD)/final.odb $(SAT_BUILD)/check.txt partition-sat-timing

# synthesis with the base partition's settings
$(SAT_BUILD)/synth.v: $(addprefix $(PARTITION_ROOT)/,$(SAT_SOURCES)) $(PARTITION_CONFIG) $(PARTITION_ROOT)/flow/nse_partition/flow.sdc
	mkdir -p $(SAT_BUILD)
	$(SAT_ORFS) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' clean_synth
	$(SAT_ORFS) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' synth > $(SAT_BUILD)/synth.log 2>&1
	cp $(SAT_RESULTS)/1_2_yosys.v $@
	cp $(SAT_RESULTS)/1_synth.odb $(SAT_BUILD)/synth.odb

# copy of the base partition's final database
$(SAT_BUILD)/start.odb: $(PARTITION_ECO_BASE)/final.odb
	mkdir -p $(SAT_BUILD)
	cp $< $@
	cp $(PARTITION_ECO_BASE_SDC) $(SAT_BUILD)/start.sdc
	echo "$(PARTITION_ECO_BASE)" > $(SAT_BUILD)/start.from

# registers and cones that differ, as a patch of the base database, each endpoint checked on a copy of the base before
# routing (eco_sat_plan.sh)
$(SAT_BUILD)/patch.txt: $(SAT_BUILD)/start.odb $(SAT_BUILD)/synth.v \
    $(addprefix $(PARTITION_ROOT)/flow/nse_partition/,eco_sat_patch.py eco_sat_plan.sh eco_sat_preview.tcl eco_sat_apply.tcl)
	cd $(PARTITION_ROOT) && flow/nse_partition/eco_sat_plan.sh $(SAT_BUILD)/start.odb $(SAT_BUILD)/synth.odb $@ \
	  $(SAT_BUILD)/plan > $(SAT_BUILD)/patch.log 2>&1 || { cat $(SAT_BUILD)/patch.log; exit 1; }
	cat $(SAT_BUILD)/patch.log

# The patch round (eco_sat_round.tcl): the patch's new cells are legalized with every base cell locked, the new paths
# get slew, setup and hold repair with no margin at SS, TT and FF on the extracted base wires, and only the nets that
# the patch or the repair changed are routed again, over the base's other wires, its clock tree among them.
$(SAT_BUILD)/eco.odb: $(SAT_BUILD)/patch.txt $(addprefix $(PARTITION_ROOT)/flow/nse_partition/,eco_sat_apply.tcl eco_extract.tcl eco_sat_round.tcl)
	cd $(PARTITION_ROOT) && ECO_ODB=$(SAT_BUILD)/start.odb ECO_SPEF=$(SAT_BUILD)/start.spef \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_extract.tcl > $(SAT_BUILD)/extract.log 2>&1
	cd $(PARTITION_ROOT) && ECO_ODB=$(SAT_BUILD)/start.odb ECO_SPEF=$(SAT_BUILD)/start.spef \
	  ECO_PATCH=$< ECO_PATCH_TCL=flow/nse_partition/eco_sat_apply.tcl \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints ECO_DONT_USE='$(PARTITION_DONT_USE)' \
	  ECO_CONGESTION=$(SAT_BUILD)/congestion.rpt ECO_DRC=$(SAT_BUILD)/drc.rpt ECO_OUT=$@.tmp \
	  env $(PARTITION_TOUCHUP_ENV) \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_sat_round.tcl > $(SAT_BUILD)/touchup.log 2>&1
	grep -E '^hold:|^eco-sat:|VIOLATED|^clk |^ring_clk ' $(SAT_BUILD)/touchup.log
	mv $@.tmp.slack $@.slack
	mv $@.tmp $@

# Setup on the patch round's result by SLVT swaps of data cells, which move no wire (eco_sat_setup.tcl), to
# SAT_SETUP_TARGET ps at SS, TT and FF on the extracted route. The base flow has no such step: its touch-up leaves
# setup positive (+9.5 ps in run partition-24).
SAT_SETUP_TARGET := 2
$(SAT_BUILD)/setup.odb: $(SAT_BUILD)/eco.odb $(addprefix $(PARTITION_ROOT)/flow/nse_partition/,eco_extract.tcl eco_sat_setup.tcl)
	rm -rf $(SAT_BUILD)/setup && mkdir -p $(SAT_BUILD)/setup
	cd $(PARTITION_ROOT) && ECO_ODB=$< ECO_SPEF=$(SAT_BUILD)/setup/routed.spef \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_extract.tcl > $(SAT_BUILD)/setup/extract.log 2>&1
	cd $(PARTITION_ROOT) && ECO_ODB=$< ECO_SPEF=$(SAT_BUILD)/setup/routed.spef ECO_SDC=flow/nse_partition/flow.sdc \
	  PARTITION_SDC_DIR=constraints ECO_OUT=$@.tmp ECO_SWAPS=$(SAT_BUILD)/setup/swaps.txt \
	  env $(PARTITION_TOUCHUP_ENV) VT_SETUP_TARGET=$(SAT_SETUP_TARGET) \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_sat_setup.tcl > $(SAT_BUILD)/setup/setup.log 2>&1
	grep -E '^setup:' $(SAT_BUILD)/setup/setup.log
	mv $@.tmp $@

# The base flow's hold round on the result: threshold-voltage swaps that move no wire, for slew over the limit
# (drivers to SLVT) and hold under 2 ps (cells to RVT). The clock cells keep their masters, because the revision
# keeps the base's clock tree (a clock gate swapped in run partition-21 failed the frozen clock tree).
$(SAT_BUILD)/eco2.odb: $(SAT_BUILD)/setup.odb $(addprefix $(PARTITION_ROOT)/flow/nse_partition/,eco_extract.tcl eco_vt_library.tcl eco_vt.tcl eco_hold.sh)
	rm -rf $(SAT_BUILD)/hold
	cd $(PARTITION_ROOT) && ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints \
	  PARTITION_CORES=$(SAT_CORES) env $(PARTITION_TOUCHUP_ENV) VT_CLOCK_SWAPS=0 \
	  flow/nse_partition/eco_hold.sh $< $@.tmp $(SAT_BUILD)/hold
	mv $@.tmp $@

# Hold at the revision's new registers that the hold round cannot reach, by an RVT swap of the capturing register
# itself (eco_sat_capture.tcl), with setup left free, and then the setup step once more (eco_sat_setup.tcl), which
# keeps hold where it is, on the hold round's extraction: the swaps move no wire.
$(SAT_BUILD)/eco3.odb: $(SAT_BUILD)/eco2.odb $(addprefix $(PARTITION_ROOT)/flow/nse_partition/,eco_sat_capture.tcl eco_sat_setup.tcl)
	rm -rf $(SAT_BUILD)/capture && mkdir -p $(SAT_BUILD)/capture
	cd $(PARTITION_ROOT) && ECO_ODB=$< ECO_SPEF=$(SAT_BUILD)/hold/routed.spef ECO_SDC=flow/nse_partition/flow.sdc \
	  PARTITION_SDC_DIR=constraints ECO_NEW_CELLS=$(SAT_BUILD)/patch.txt ECO_OUT=$(SAT_BUILD)/capture/capture.odb \
	  ECO_SWAPS=$(SAT_BUILD)/capture/swaps.txt env $(PARTITION_TOUCHUP_ENV) VT_SETUP_FLOOR=-1000 \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_sat_capture.tcl > $(SAT_BUILD)/capture/capture.log 2>&1
	grep -E '^capture:' $(SAT_BUILD)/capture/capture.log
	cd $(PARTITION_ROOT) && ECO_ODB=$(SAT_BUILD)/capture/capture.odb ECO_SPEF=$(SAT_BUILD)/hold/routed.spef \
	  ECO_SDC=flow/nse_partition/flow.sdc PARTITION_SDC_DIR=constraints ECO_OUT=$@.tmp \
	  ECO_SWAPS=$(SAT_BUILD)/capture/setup_swaps.txt env $(PARTITION_TOUCHUP_ENV) VT_SETUP_TARGET=$(SAT_SETUP_TARGET) \
	  $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/eco_sat_setup.tcl > $(SAT_BUILD)/capture/setup.log 2>&1
	grep -E '^setup:' $(SAT_BUILD)/capture/setup.log
	mv $@.tmp $@

# final report, netlist and merged GDS as the base flow's finish
$(SAT_BUILD)/final.odb: $(SAT_BUILD)/eco3.odb
	mkdir -p $(SAT_RESULTS)
	cp $< $(SAT_RESULTS)/5_route.odb
	cp $(SAT_BUILD)/start.sdc $(SAT_RESULTS)/5_route.sdc
	$(SAT_ORFS) DONT_USE_CELLS='$(PARTITION_DONT_USE)' PARTITION_LATE=1 PARTITION_FINISH=1 do-finish do-gds > $(SAT_BUILD)/finish.log 2>&1
	cp $(SAT_RESULTS)/6_final.v $(SAT_BUILD)/final.v
	cp $(SAT_RESULTS)/6_final.gds $(SAT_BUILD)/final.gds
	cp $(SAT_RESULTS)/6_final.odb $@

# every endpoint of the saturating synthesis against the ECO database
$(SAT_BUILD)/check.txt: $(SAT_BUILD)/final.odb
	ECO_MODE=check ECO_BASE_ODB=$< ECO_SYNTH_ODB=$(SAT_BUILD)/synth.odb ECO_SCRATCH=$(SAT_BUILD) \
	  openroad -python -no_splash -exit $(PARTITION_ROOT)/flow/nse_partition/eco_sat_patch.py > $@.log 2>&1
	grep -E '^eco-sat: check' $@.log
	mv $@.log $@

partition-sat-check: $(SAT_BUILD)/check.txt

# the same check on the unchanged base database must fail
partition-sat-check-bad: $(SAT_BUILD)/start.odb $(SAT_BUILD)/synth.v
	if ECO_MODE=check ECO_BASE_ODB=$(SAT_BUILD)/start.odb ECO_SYNTH_ODB=$(SAT_BUILD)/synth.odb ECO_SCRATCH=$(SAT_BUILD) \
	  openroad -python -no_splash -exit $(PARTITION_ROOT)/flow/nse_partition/eco_sat_patch.py > $(SAT_BUILD)/check_bad.log 2>&1; then \
	  echo "eco-sat: the check passed the base database"; exit 1; \
	fi
	grep -E '^eco-sat: check' $(SAT_BUILD)/check_bad.log

# setup and hold at SS and FF in func mode, extracted
partition-sat-timing: $(SAT_BUILD)/final.odb
	for corner in SS FF; do \
	  cd $(PARTITION_ROOT) && REPORT_CORNER=$$corner REPORT_ODB=$< REPORT_SDC=constraints/nse_partition.func.sdc \
	    REPORT_SPEF=$(SAT_BUILD)/timing_$$corner.spef REPORT_EXTRACT=1 \
	    $(SAT_OPENROAD) -threads $(SAT_CORES) flow/nse_partition/corner_report.tcl > $(SAT_BUILD)/timing_$${corner}_func.txt 2>&1 || exit 1; \
	  grep -E '^report:|^worst slack|^tns' $(SAT_BUILD)/timing_$${corner}_func.txt; \
	done

# the saturating revision's full sign-off run
.PHONY: partition-sat-signoff
partition-sat-signoff: $(SAT_BUILD)/final.odb
	cd $(PARTITION_ROOT) && signoff run signoff/nse_partition_sat.toml -j $(SAT_CORES) --out build/signoff/partition-sat-full
