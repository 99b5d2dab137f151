# nse_top flow settings

export DESIGN_NAME = nse_top
export DESIGN_NICKNAME = nse_top
export PLATFORM = asap7

TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)

# sources
export SYNTH_HDL_FRONTEND = slang

# The partition is a hardened macro at this level. Its sources and the register file model are read only so that its ports elaborate.
TOP_SOURCES = \
  rtl/nse_pkg.sv \
  macros/fakeregfile_64x64.sv \
  rtl/nse_sync2.sv \
  flow/cells/nse_clock_gate.sv \
  rtl/nse_bank_ram.sv \
  rtl/nse_hold_crossing.sv \
  rtl/nse_ring_node.sv \
  rtl/nse_error_unit.sv \
  rtl/nse_lag_correlator.sv \
  rtl/nse_bin_engine.sv \
  rtl/nse_partition.sv \
  rtl/nse_reset_ctrl.sv \
  rtl/nse_softbit_stage.sv \
  rtl/nse_tap_register.sv \
  rtl/nse_window_ctrl.sv \
  rtl/nse_drain_combiner.sv \
  rtl/nse_multiplier.sv \
  rtl/nse_divider.sv \
  rtl/nse_fit_engine.sv \
  rtl/nse_top_regs.sv \
  rtl/nse_top.sv
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_SOURCES))
export SYNTH_BLACKBOXES = nse_partition

export SDC_FILE = $(TOP_DIR)/flow.sdc
export TOP_SDC_DIR = $(PROJECT_ROOT)/constraints

# libraries and corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Map with ABC's area script, whose delay mapping left the divider 148 ps of slack at the floorplan against -9 ps with the
# default script (run synthesis-02). Any SYNTH_OPERATIONS_ARGS drops the flow's Kogge-Stone adder map, so adders take
# yosys's Brent-Kung map, which together came to 742 fewer cells. The -booth flag itself changes nothing here, because the
# top has no multiply operator.
export ABC_AREA = 1
export SYNTH_OPERATIONS_ARGS = -booth
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# the partition's committed abstract and timing views (make partition-views-release)
TOP_PARTITION_VIEWS = $(PROJECT_ROOT)/views/partition
export TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/nse_partition.lef
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)

# The trial abstract has no Liberty or GDS, so the partition is timed and merged only with its own views.
ifeq ($(TOP_PARTITION_LEF)$(wildcard $(TOP_PARTITION_VIEWS)/nse_partition_SS.lib),$(TOP_PARTITION_VIEWS)/nse_partition.lef$(TOP_PARTITION_VIEWS)/nse_partition_SS.lib)
export TOP_PARTITION_SLOW = $(TOP_PARTITION_VIEWS)/nse_partition_SS.lib
export TOP_PARTITION_FAST = $(TOP_PARTITION_VIEWS)/nse_partition_FF.lib
export ADDITIONAL_LIBS = $(TOP_PARTITION_SLOW)
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/nse_partition/final.gds
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = nse_partition
endif

export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/partitions.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan_finish.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_ASPECT = 1.6
export TOP_CHANNEL = 12
export TOP_MARGIN = 2.16

# The strip holds the top's own logic, with the soft-bit bus over the partitions. Its rows are 30 um high, which leaves room
# for about 1,000 horizontal nets at its worst cut once the bus's 513 bits no longer run along it.
export TOP_STRIP = 30

# The fences of the tap registers and the reset control start at this utilization.
export TOP_UTILIZATION = 0.35
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_Y = 1

# Keep rows in the channels, 1 um clear of the partitions, because the middle stage of the soft-bit bus and the bus's repeaters sit there.
export MACRO_ROWS_HALO_X = 1

# power grid straps above the partitions
export TOP_M6_STRAP_WIDTH = 0.288
export TOP_M6_STRAP_SPACING = 0.096
export TOP_M6_STRAP_PITCH = 4.32
export TOP_M6_STRAP_OFFSET = 1.504
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_STRAP_PITCH = 5.4

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/regions.tcl
export PLACE_DENSITY = 0.65

# Place for timing and wire length only. Routability-driven inflation spread the strip's logic over its whole 436 um and
# into the side channels, which doubled the wire length, left setup at -423 ps after the tree and still overflowed global
# routing after ten rounds (run top-09).
export GPL_ROUTABILITY_DRIVEN = 0

# Take smaller placer steps, because the strip is thin and larger steps diverged (GPL-0307, at 1.02 with the taller strip too).
export MAX_PLACE_STEP_COEF = 1.01

# Repair slew to 30% under the limit, because repeaters sized on estimated wires broke it by up to 47% once routed (run top-06).
export SLEW_MARGIN = 30

# Put the soft-bit stage flops in their bits' rows ahead of detailed placement, and hold them there afterwards.
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/softbit_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/softbit_fix.tcl

# Skip improve_placement, because it moves members of the soft-bit and tap regions out of their boxes (DPL-0008 at the placement check).
export ENABLE_DPO = 0

# clock tree
export PRE_CTS_TCL = $(TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_finish.tcl
export TOP_FLOW_SDC = $(TOP_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Repair the tap inputs' hold in the tree stage to 55 ps below their budget (flow.sdc). With 20 ps, the routed top's
# sign-off read shift-mode hold at the tap inputs down to -18.7 ps at FF after the routed repair (run top-18), since the
# routed tap leaves are clocked later than the tree stage estimates, and with 45 ps down to -5.8 ps (run top-19); 10 ps
# more covers that, against 62 ps of setup slack at the tap inputs at SS.
export TOP_TAP_HOLD_MARGIN = 55
# Repair the other inputs' hold to 25 ps below their budget: ring inputs missed by up to 11.0 ps at FF with none (run top-19).
export TOP_INPUT_HOLD_MARGIN = 25

# Repair at SS and FF from the tree on. The earlier stages see none of this, because the make stages give TOP_LATE only from the tree on.
ifeq ($(TOP_LATE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_FAST)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
endif

# global route
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_finish.tcl

# Skip the repair after global routing. It strung long-wire repeaters along nets that cross a partition and left 22 of
# them over the partitions, out of the legalizer's reach (DPL-0036, run top-09). The routed repair stage repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1

# routed repair
# Take delay buffers out of a tap leaf's chain until its registers' input hold is 20 ps or more at SS, TT and FF
# (eco_clock.tcl), because the tap leaves came out up to 30 ps after the mean arrival once routed (run top-14). The stage
# times the three corners in one session, where the input budgets count from the register nearest the mean at every
# corner; sign-off times one corner a session from the register nearest that corner's mean, which read the tap inputs
# 12 ps worse at SS on the routed top of run top-14 (-52.7 against -40.9 ps in shift mode). The goal holds 8 ps above that.
export ECO_CLOCK_HOLD_GOAL = 20
# and leave a tap leaf alone once its registers are 20 ps ahead of the mean arrival at SS, so the step cannot break the
# port skew limit of 45 ps (run top-15 brought tap leaves up to 62 ps ahead).
export ECO_CLOCK_EARLIEST = 20

# Then swap cells in place (eco_vt.tcl): drivers of nets over the slew limit and cells of paths under the setup floor to
# SLVT, and cells of the paths under the hold target to RVT, keeping every path at the setup floor or where it stood:
# first on the flow constraints, then on the shift constraints for the input paths.
export VT_HOLD_TARGET = 2
export VT_SETUP_FLOOR = 2

# Then hold buffers on the input paths still under ECO_HOLD_TARGET ps on the flow constraints, where the tap inputs'
# budget is shift mode's 0 ps (eco_hold.tcl). This session times three corners from one reference register, and sign-off
# one corner a session from its own, which read the tap inputs 2.4 ps worse at FF and 2.6 ps better at SS on the final top
# of run top-16 (-21.9 against -19.5, -11.9 against -14.5 ps). The target holds 5 ps above 0.
export ECO_HOLD_TARGET = 5

# finish
export SKIP_REPORT_METRICS = 1
# The routed repair's RVT cells: their LEF for the GDS writer, their layouts for the merge, their views for the finish's
# reports. Given to the finish alone (TOP_FINISH), so that synthesis and placement never see RVT.
ifeq ($(TOP_FINISH),1)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES += $(subst PLACEHOLDERVT,RVT,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES += $(subst PLACEHOLDERVT,RVT,$(BC_NLDM_LIB_FILES_T))
endif
