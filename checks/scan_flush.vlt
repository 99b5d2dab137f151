// Scan flush settings
`verilator_config

// Build the partition once as a block of its own, which its eight copies share.
hier_block -module "nse_partition"
