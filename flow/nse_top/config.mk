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
export TOP_PARTITION_LEF ?= $(PROJECT_ROOT)/build/nse_partition/views/nse_partition.lef
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/partitions.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/pins.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_ASPECT = 1.6
export TOP_CHANNEL = 12
export TOP_MARGIN = 2.16
export TOP_UTILIZATION = 0.40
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

# Take smaller placer steps, because the strip is thin and the default steps diverged (GPL-0307).
export MAX_PLACE_STEP_COEF = 1.02

# Skip improve_placement, because it moves members of the soft-bit and tap regions out of their boxes (DPL-0008 at the placement check).
export ENABLE_DPO = 0
