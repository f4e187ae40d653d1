source flow/platform.tcl
source $::env(SETTINGS)

# INPUTS
foreach name {FINAL_DB SPEF_FILE ACTIVITY_FILE SDC_FILE LIBERTY_FILES BUILD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set out [file normalize $::env(BUILD)]
file mkdir $out

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# DESIGN
# The kit's Liberty has timing groups on output pins, which the timer skips with a warning each
suppress_message STA 1212
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
set final_db $::env(FINAL_DB)
if {[file extension $final_db] eq ".def"} {
  read_lef $tech_lef
  foreach vt $vts {
    read_lef [kit_cell_lef $vt]
  }
  foreach name $kit_macros {
    read_lef [kit_macro_lef $name]
  }
  read_def $final_db
} else {
  read_db $final_db
}
read_spef $::env(SPEF_FILE)

# PORT CONSTRAINTS
# write_sdc states no units, so SDC_UNITS gives those of the ports file (-time ns -capacitance pF, say)
# where they are not the Liberty's. The Liberty's units are set back for the rest of the script.
set liberty_units {}
foreach quantity {time capacitance} {
  lappend liberty_units -$quantity [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
}
if {[info exists ::env(SDC_UNITS)]} {
  set_cmd_units {*}$::env(SDC_UNITS)
}
read_sdc $::env(SDC_FILE)
set_cmd_units {*}$liberty_units
set scene [sta::cmd_scene]
set time_unit [sta::time_ui_sta 1.0]

# ACTIVITY
# The activity file fills an array in the namespace so, which it does not create, and applies it through
# sta::set_power_pin_activity and sta::set_power_input_port_activity. It is sourced in the namespace
# recorded, where those names resolve to the two procs below, which only keep the figures (transitions
# per second and duty). Both passes then set the figures themselves.
namespace eval ::so {}
namespace eval recorded {
  variable pins [dict create]
  variable ports [dict create]
}
namespace eval recorded::sta {}
proc recorded::sta::set_power_pin_activity {pin density duty} {
  dict set ::recorded::pins $pin [list $density $duty]
}
proc recorded::sta::set_power_input_port_activity {port density duty} {
  dict set ::recorded::ports $port [list $density $duty]
}
namespace eval recorded [list source $::env(ACTIVITY_FILE)]

set leaf_pins [get_pins -hierarchical *]
puts "activity: [dict size $recorded::pins] of [llength $leaf_pins] pins, [dict size $recorded::ports] ports"
if {[dict size $recorded::pins] == 0} {
  fail "the activity file set no pin"
}

# Pins and ports that share one figure are set in one command
proc set_activities {option figures} {
  set groups [dict create]
  dict for {object figure} $figures {
    dict lappend groups $figure $object
  }
  dict for {figure objects} $groups {
    lassign $figure density duty
    set_power_activity $option $objects -density [expr {$density * $::time_unit}] -duty $duty
  }
}

set_activities -pins $recorded::pins
set_activities -input_ports $recorded::ports

# CLOCK NETWORK
# No clock is defined in this session, so the tree is found by connection: from every register and memory
# clock pin back through buffers, inverters and the clock inputs of clock gates to the port.
set clock_nets [dict create]
set clock_drivers [dict create]
set work {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  lappend work [get_nets -of_objects $pin]
}
while {[llength $work] > 0} {
  set work [lassign $work net]
  if {$net eq "" || [dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set instance [get_cells -of_objects $driver]
    dict set clock_drivers $instance 1
    set cell [get_property $instance liberty_cell]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set inputs [get_pins -of_objects $instance -filter "direction == input"]
    } elseif {[get_property $cell is_clock_gate]} {
      set inputs {}
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property [get_property $input liberty_port] is_clock]} {
          lappend inputs $input
        }
      }
    } else {
      set inputs {}
    }
    foreach input $inputs {
      lappend work [get_nets -of_objects $input]
    }
  }
}

set clock_pins [dict create]
set clock_ports [dict create]
set channel [open [file join $out clock_tree.tsv] w]
puts $channel [join {net driver load pin} \t]
foreach net [dict keys $clock_nets] {
  set drivers {}
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
    dict set clock_pins $driver 1
  }
  foreach port [get_ports -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [get_full_name $port]
      dict set clock_ports $port 1
    }
  }
  if {[llength $drivers] != 1} {
    fail "clock net [get_full_name $net] has [llength $drivers] drivers"
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    dict set clock_pins $load 1
    set instance [get_cells -of_objects $load]
    set pin_name [get_property [get_property $load liberty_port] name]
    puts $channel [join [list [get_full_name $net] [lindex $drivers 0] [get_full_name $instance] $pin_name] \t]
  }
}
close $channel
puts "clock network: [dict size $clock_nets] nets, [dict size $clock_drivers] driving cells,\
  ports [lmap port [dict keys $clock_ports] {get_full_name $port}]"

# INSTANCES
# Kinds in the order the timer's own power groups take them: memories, cells that drive a clock net,
# registers and latches, then the rest. Cells without Liberty (fill, taps) are physical.
set instances {}
foreach instance [get_cells *] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq "NULL"} {
    set kind physical
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[dict exists $clock_drivers $instance]} {
    set kind clock
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  lappend instances [list $instance [get_full_name $instance] [get_property $instance ref_name] $kind]
}

proc write_powers {pass file} {
  set channel [open $file w]
  puts $channel [join {instance cell kind internal_w switching_w leakage_w total_w} \t]
  foreach row $::instances {
    lassign $row instance name cell kind
    puts $channel [join [concat $name $cell $kind [sta::instance_power $instance $::scene]] \t]
  }
  close $channel
  lassign [sta::design_power $::scene] internal switching leakage total
  puts $::summary [join [list $pass [llength $::instances] $internal $switching $leakage $total] \t]
  puts "$pass: [format %.3f [expr {$total * 1e3}]] mW"
}

set summary [open [file join $out summary.tsv] w]
puts $summary [join {pass instances internal_w switching_w leakage_w total_w} \t]

# ACTIVITY PASS
write_powers activity [file join $out instances.tsv]

# REGISTER OUTPUTS
# The figures of the activity file itself, with each register's clock slew for the Liberty figures
set channel [open [file join $out registers.tsv] w]
puts $channel [join {instance cell pin density_per_s duty clock_slew_ps} \t]
foreach row $instances {
  lassign $row instance name cell kind
  if {$kind ne "register"} {
    continue
  }
  set clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "register $name has [llength $clock_pin] clock pins"
  }
  set slew [expr {[get_property $clock_pin slew_max] * $time_unit * 1e12}]
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {![dict exists $recorded::pins $output]} {
      fail "no activity for [get_full_name $output]"
    }
    lassign [dict get $recorded::pins $output] density duty
    set pin_name [get_property [get_property $output liberty_port] name]
    puts $channel [join [list $name $cell $pin_name $density $duty [format %.2f $slew]] \t]
  }
}
close $channel

# ZERO-DATA PASS
# Every pin and input port off the clock network keeps its duty but stops toggling, so a register's
# internal power is then its clock pin's alone. Gated clock nets are clock nets here and keep their own
# figures.
set still_pins [dict create]
foreach pin $leaf_pins {
  if {[dict exists $clock_pins $pin] || [get_property $pin direction] eq "internal"} {
    continue
  }
  if {[dict exists $recorded::pins $pin]} {
    set duty [lindex [dict get $recorded::pins $pin] 1]
  } else {
    set duty [lindex [get_property $pin activity] 1]
  }
  dict set still_pins $pin [list 0 $duty]
}
set still_ports [dict create]
foreach port [all_inputs] {
  if {[dict exists $clock_ports $port]} {
    continue
  }
  if {[dict exists $recorded::ports $port]} {
    set duty [lindex [dict get $recorded::ports $port] 1]
  } else {
    set duty [lindex [get_property $port activity] 1]
  }
  dict set still_ports $port [list 0 $duty]
}
set_activities -pins $still_pins
set_activities -input_ports $still_ports

write_powers zero_data [file join $out clock_pins.tsv]
close $summary
