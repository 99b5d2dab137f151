# Add the RVT cell library to a copy of a routed database, for the threshold-voltage swaps of eco_vt.tcl. The flow
# places and routes with LVT and SLVT alone. Read after the database in the session that reads the Liberty, the RVT
# cells are first marked dont-use for want of masters (ORD-2056), so the library goes in first, in a session of its own.
read_db $::env(ECO_ODB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
write_db $::env(ECO_OUT)
