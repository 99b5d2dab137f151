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
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
TOP_PARTITION_VIEWS = $(PROJECT_ROOT)/build/nse_partition/views
export TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/nse_partition.lef
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)

# The trial abstract has no Liberty or GDS, so the partition is timed and merged only with its own views. Synthesis alone
# runs before the views exist (in CI), and the flow would then ask for the missing Liberty.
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
# Start the strip at 21%, which makes it about 40 um tall. At 32% it was 27 um, and about 1,300 nets (the soft-bit bus, the drain
# buses and the drain combiner) crossed it east of the middle stage on fewer horizontal tracks, so global routing overflowed.
export TOP_UTILIZATION = 0.21
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_Y = 1

# Cut the rows in the channels, which are 12 um wide, so that they stay free for routing. The end bays keep their rows, because the
# detailed placement check crashes when no row starts at the bottom of the core.
export MACRO_ROWS_HALO_X = 7

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/regions.tcl
export PLACE_DENSITY = 0.65

# Take smaller placer steps, because the strip is thin and larger steps diverged (GPL-0307, at 1.02 with the taller strip too).
export MAX_PLACE_STEP_COEF = 1.01

# Skip improve_placement, because it moves members of the soft-bit and tap regions out of their boxes (DPL-0008 at the placement check).
export ENABLE_DPO = 0

# clock tree
export PRE_CTS_TCL = $(TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_finish.tcl
export TOP_FLOW_SDC = $(TOP_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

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

# finish
export SKIP_REPORT_METRICS = 1
