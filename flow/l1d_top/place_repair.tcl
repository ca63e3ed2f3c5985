# Placement repair of the top

# The feedthrough ports lose their port buffers first, so that repair
# times the load/store and register ports as they will be routed.
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] .. common place_repair.tcl]
