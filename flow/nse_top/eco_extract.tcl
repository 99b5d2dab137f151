# Routed top extraction

set platform $::env(FLOW_HOME)/platforms/asap7

# Read one view for the units that the wire settings need
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(ECO_ODB)
source $platform/setRC.tcl

# Extract in a session that writes no database, because extraction drops the router's patches from the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
