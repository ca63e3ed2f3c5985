# After global placement: scan stitching, then the south tag channel's cells
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] channel_cells.tcl]
