# Channel strap removed (see channel_trim.tcl)
source [file join [file dirname $::env(PDN_TCL)] channel_trim.tcl]
if { [l1d_trim_channel_tm2] == 0 } {
  utl::warn FLW 945 "No TopMetal2 shape in the partition channel"
}
