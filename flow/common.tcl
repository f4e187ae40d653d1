source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set reports [file join $build reports]
file mkdir $reports

# Views of the partitions placed in this level, from their own build folders
proc block_lib {name corner} {
  return [file join [file dirname $::build] $name views ${name}_$corner.lib]
}

proc block_lef {name} {
  return [file join [file dirname $::build] $name views $name.lef]
}

# Liberty at the slow and fast corners; the slow one comes first and sets the units
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::vts {
      foreach lib [kit_libs $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach name $::kit_macros {
      read_liberty -corner $corner [kit_macro_lib $name]
    }
    foreach name $::blocks {
      read_liberty -corner $corner [block_lib $name $corner]
    }
  }
}

proc read_constraints {} {
  read_sdc $::flow_sdc
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::layout_dont_use
}

# Settings and checks of the layout tool itself stand in hook scripts of the tool's make include, which
# names their folder
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Each stage starts from the database of the stage before it
proc load_stage {name} {
  read_libraries
  read_db [file join $::build $name.odb]
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  run_hook setup
}

# buffer_ports passes by some inputs, and setup repair may take a port buffer out again, so every data
# input still wired to more than one pin, or to a pin that is not a buffer, gets a buffer of its own
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name input_extra \
      -net_name input_extra
    puts "input buffer on [get_name $port]"
  }
}

proc save_stage {name {with_def 0}} {
  write_db [file join $::build $name.odb]
  if {$with_def} {
    write_def [file join $::build $name.def]
  }
}

# Slack, the worst paths, area, and the placed cells by threshold flavour, fillers left out
proc report_stage {name} {
  set file [file join $::reports $name.rpt]
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} >> $file
  report_design_area >> $file

  set counts {R 0 L 0 SL 0}
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr cells
    }
  }
  set out [open $file a]
  puts $out "instances $cells cells, $macros macros"
  foreach {tag count} $counts {
    puts $out [format "vt %-3s %7d %5.1f%%" $tag $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $out
}
