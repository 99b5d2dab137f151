# nse_partition sources

PARTITION_SOURCES = \
  rtl/nse_pkg.sv \
  rtl/nse_partition.sv \
  rtl/nse_error_unit.sv \
  rtl/nse_lag_correlator.sv \
  rtl/nse_bin_engine.sv \
  rtl/nse_bank_ram.sv \
  rtl/nse_hold_crossing.sv \
  rtl/nse_sync2.sv \
  rtl/nse_ring_node.sv \
  flow/cells/nse_clock_gate.sv
