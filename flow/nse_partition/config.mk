# nse_partition flow settings

export DESIGN_NAME = nse_partition
export DESIGN_NICKNAME = nse_partition
export PLATFORM = asap7

PARTITION_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(PARTITION_DIR)/../..)

# sources
export SYNTH_HDL_FRONTEND = slang
include $(PARTITION_DIR)/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PARTITION_SOURCES))

export SDC_FILE = $(PARTITION_DIR)/flow.sdc
export PARTITION_SDC_DIR = $(PROJECT_ROOT)/constraints

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/outline.tcl
export FOOTPRINT_TCL = $(PARTITION_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export PARTITION_WIDTH = 85
export PARTITION_CHANNEL = 16
export PARTITION_UTILIZATION = 0.52
export PARTITION_DEPTH = 118.26
export PARTITION_STRAP_WIDTH = 0.12
export PARTITION_STRAP_SPACING = 0.072
export PARTITION_STRAP_PITCH = 2.7
export PARTITION_STRAP_OFFSET = 1.5

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PRE_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/regions.tcl
export POST_RESIZE_TCL = $(PARTITION_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_DIR)/repair.tcl
export PLACE_DENSITY = 0.62
export PARTITION_SETUP_MARGIN = 15
# Repair slew to 20% under the limits, because repeaters are sized on estimated wires and the routed wires are slower (run partition-10 ended with one pin at 336 ps against 320).
export SLEW_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(PARTITION_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(PARTITION_DIR)/cts_finish.tcl
export PARTITION_FLOW_SDC = $(PARTITION_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT tree buffers: with the clock gates at the entry, the LVT tree put the registers at 293 ps on average and the SLVT
# tree at 253 ps, against about 250 ps in the specification (trial on the placed database of run partition-08).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PARTITION_MACRO_EARLY = 40

# Repair at SS and FF from the tree on. The earlier stages see none of this, because the make stages give PARTITION_LATE only from the tree on.
ifeq ($(PARTITION_LATE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
endif

# global route
# Skip the repair at global route. Its incremental reroute stopped with GRT-0183 (heap underflow in 3D maze routing) on
# a lane_entry_d2 net twice, with the slew margin and without it; the tree stage repairs at both corners already.
export SKIP_INCREMENTAL_REPAIR = 1

# routed repair
# Repair slew, setup and hold here rather than at global route. There, repair places new buffers on the steiner tree
# before legalizing them, some over the register files, and its incremental reroute cannot reach their pins (GRT-0183).
export ECO_SLEW_MARGIN = 15
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
# Route the repaired partition with less reserve on M2 to M5. At the flow's 0.25 the second global route kept 24 to 30
# overflows after 30 and 100 rounds, at the band's north edge where the repair's hold buffers crowd the lag accumulators'
# exits. At 0.18 none was left after 5 rounds.
export ECO_LAYER_ADJUSTMENT = 0.18

# routed touch-up
# Repair again on the extracted wires of the rerouted partition, and route only the changed nets and those beside them,
# over the other nets' wires. Buffers that the routed repair added were sized on estimated wires, and rerouting the
# whole partition moved setup and hold by up to 30 ps from what that repair saw (run partition-13).
export TOUCHUP_SLEW_MARGIN = 10
export TOUCHUP_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export TOUCHUP_SETUP_MARGIN = 10
# Hold margin 6 ps: the touch-up repairs on the same extraction that sign-off reads (run partition-14 read the routed
# partition's hold within 0.1 ps of the partial sign-off of run partition-13), and a 10 ps margin took 403 endpoints.
export TOUCHUP_HOLD_MARGIN = 6

# second touch-up
# The same stage once more, on the first one's routed database (make partition-touchup2, outside the chain that
# leads to the GDS). Routing the changed nets again takes out the wires of every signal net beside a change, and those
# new wires moved hold at FF by up to 27 ps at a register file input and setup at SS by 8 ps from what the repair saw
# (run partition-16). A second round's 170 hold buffers, beside the first round's 219 at the register files' write inputs,
# left its detailed route at 1,467 violations after six passes (run partition-16). The settings are those of the
# routed touch-up.

# routed DRC repair
# Route again the nets that the touch-up's detailed route reports in violation, the signal nets of the cells within
# DRC_REACH um of each violation and the nets whose guides reach that far (eco_drc.tcl). Run partition-24's routed
# repair left two M4 shorts where wires reach a register file's east-edge pins, and the touch-up reroutes only nets
# beside its own changes. The nets in violation are routed on guides widened to the box of their pins, DRC_GUIDE_MARGIN
# um larger, because routed on their own guides the two shorts came back (run partition-24).
export DRC_REACH = 1.0
export DRC_GUIDE_MARGIN = 2.0

# hold round
# Hold by threshold-voltage swap on the touched-up database (eco_hold.sh, eco_vt.tcl): cells on the paths that miss
# the target take their RVT twins, which have the same outline and pins, so no wire moves and the extraction stays
# that of the routed partition. Routed hold rounds were tried first: routing only the changed nets met hold (+3.6 ps)
# but its detailed route lengthened 223 untouched nets (setup -116 ps at SS, slew to 462 ps), routing those again
# made them longer still, and routing the neighbours of 132 new cells stood at 304 violations after nine passes
# (run partition-17). Target 2 ps at every corner; a swap is kept only while the worst setup slack stays at 2 ps or
# at what it was, if less.
export VT_HOLD_TARGET = 2
export VT_SETUP_FLOOR = 2

# finish
export SKIP_REPORT_METRICS = 1
# The hold round's RVT cells: their LEF for the GDS writer, their layouts for the merge, their views for the finish's
# reports. Given to the finish alone (PARTITION_FINISH), so that synthesis and placement never see RVT.
ifeq ($(PARTITION_FINISH),1)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES += $(subst PLACEHOLDERVT,RVT,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES += $(subst PLACEHOLDERVT,RVT,$(BC_NLDM_LIB_FILES_T))
endif
