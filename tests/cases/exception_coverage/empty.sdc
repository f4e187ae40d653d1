source [file join [file dirname [info script]] clocks.sdc]

set stages {}
foreach cell [get_cells -quiet *_stage] {
  if {[string match third* [get_full_name $cell]]} {
    lappend stages $cell
  }
}
set_multicycle_path 2 -through $stages   ;# the list comes out empty
