# Clock tree setup

# The stagger's delay cells are dont_touch so that buffer removal keeps
# them, but the tree builder stops on a dont_touch cell at a net it
# buffers (the line's input and its taps). They are released for the tree
# and held again once it is built.
set ::delay_line_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::delay_line_cells [$inst getName]
  }
}
utl::info FLW 960 "Delay line: [llength $::delay_line_cells] cells released for the tree"
