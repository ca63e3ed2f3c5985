# Clock tree setup

# The stagger delay line is a chain of single loads, timed only in shift.
# The tree builder would buffer its nets and rewire its cells, which keep
# their places and sizes (dont_touch), so it leaves them alone.
set line_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isSignal] && [lsearch -exact $line_nets [$net getName]] < 0 } {
      lappend line_nets [$net getName]
    }
  }
}
utl::info FLW 960 "Delay line: [llength $line_nets] nets left out of the tree"
set_cts_config -skip_nets $line_nets
