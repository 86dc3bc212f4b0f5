# Constraints of one mode, written as they stand on a level's final layout

set flow_lib [file join [file dirname [file normalize [info script]]] .. flow lib]
source [file join $flow_lib flow.tcl]
source [file join $flow_lib corners.tcl]
set_thread_count [flow_env THREADS]

flow_read_kit
read_db [flow_env STAGE_IN]
read_spef [flow_env HANDOFF_SPEF]

# The port delays count from a register at the tree's mean arrival, which
# the constraints find on the built tree. The written file names that
# register and needs no procedures of its own.
flow_timing_after_tree
write_sdc -digits 4 [flow_env HANDOFF_SDC]
