foreach name {LEF_FILES LIBERTY_FILES NETLIST TOP_MODULE SPEF_FILE SDC_FILE CORNER OUT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# DESIGN
# The kit's Liberty has timing groups on output pins, which the timer skips with a warning each
suppress_message STA 1212
foreach file $::env(LEF_FILES) {
  read_lef $file
}
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP_MODULE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Each constraint command that the level's files run is recorded with its options, so that a command or
# option that write_sdc leaves out is caught below
set recorded_commands {}
foreach command {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_input_delay
  set_output_delay set_driving_cell set_input_transition set_load set_false_path set_multicycle_path
  set_max_delay set_min_delay set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_clock_gating_check set_sense set_logic_zero set_logic_one set_logic_dc set_max_time_borrow
  set_min_pulse_width set_data_check group_path
} {
  if {[info commands $command] ne ""} {
    lappend recorded_commands $command
  }
}
set called {}
proc record {command operation} {
  set options [lsearch -all -inline -regexp [lrange $command 1 end] {^-[a-z_]+$}]
  dict lappend ::called [lindex $command 0] {*}$options
}
foreach command $recorded_commands {
  trace add execution $command enter record
}

# The port budgets measure the routed clock tree, and the sign-off times every clock propagated
set clock_tree_built 1
if {[catch {source $::env(SDC_FILE)} message]} {
  puts "Error: $::env(SDC_FILE): $message"
  exit 1
}
set_propagated_clock [get_clocks -filter "is_virtual == 0"]

foreach command $recorded_commands {
  trace remove execution $command enter record
}

# WRITTEN CONSTRAINTS
set out $::env(OUT_FILE)
write_sdc -no_timestamp -digits 3 $out.new
set file [open $out.new]
set text [read $file]
close $file
file delete $out.new

set written {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  dict lappend written [lindex $words 0] {*}[lsearch -all -inline -regexp [lrange $words 1 end] {^-[a-z_]+$}]
}

# write_sdc gives a cell and net derate of one value as one line without either option
if {[dict exists $written set_timing_derate]} {
  dict lappend written set_timing_derate -cell_delay -net_delay
}

set missing {}
dict for {command options} $called {
  if {![dict exists $written $command]} {
    lappend missing "$command is not written"
    continue
  }
  foreach option [lsort -unique $options] {
    if {$option ni [dict get $written $command]} {
      lappend missing "$command is written without $option"
    }
  }
}
foreach command {source read_sdc} {
  if {[dict exists $written $command]} {
    lappend missing "the written file holds $command"
  }
}
if {[llength $missing]} {
  puts "Error: write_sdc left out what the constraints set: [join $missing {; }]"
  exit 1
}

# write_sdc gives no units, so the file states those of the Liberty that its values are in
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set capacitance_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set units "set_units -time $time_unit -capacitance $capacitance_unit"
set origin "# $::env(TOP_MODULE) at the $::env(CORNER) corner, as the timer holds $::env(SDC_FILE)"
if {![regexp -indices -line {^current_design .*$} $text design_line]} {
  puts "Error: write_sdc gave no current_design line"
  exit 1
}
set text [string replace $text [lindex $design_line 1] [lindex $design_line 1] \
  "[string index $text [lindex $design_line 1]]\n$origin\n$units"]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "[file tail $out]: [dict size $called] constraint commands, all written, in $time_unit and $capacitance_unit"
