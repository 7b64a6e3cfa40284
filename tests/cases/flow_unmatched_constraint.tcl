# Constraint on a port name that the design lacks
# Expect: port 'arrival_tvalid_q' not found
source flow/load.tcl
load_stage 1_floorplan
set_load 5 [get_ports arrival_tvalid_q]
