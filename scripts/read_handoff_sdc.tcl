foreach name {LIBERTY_FILES NETLIST TOP_MODULE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# DESIGN
# The kit's Liberty has timing groups on output pins, which the timer skips with a warning each
suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP_MODULE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# A file that the constraints source is named in the log, since the hand-off holds none
proc sourced {command operation} {
  puts "read-back: sources [lindex $command end]"
}
puts "read-back: constraints"
trace add execution source enter sourced
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "Error: $message"
}
trace remove execution source enter sourced

# CLOCK GATES
# The timer passes no clock edge through a clock gate whose test enable is held at 1, as scan shift holds it,
# and leaves the registers behind it untimed, where the sign-off times them. The test enable is held at 0
# instead, over the constraint's propagated 1; the gate's enable is then free, and the clock passes as
# through an open gate.
set gate_test_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
if {[llength $gate_test_pins]} {
  # The timer repeats its warning of a constraint against a propagated value at each update, so it stays off
  suppress_msg 1521
  set_case_analysis 0 $gate_test_pins
}
puts "read-back: [llength $gate_test_pins] clock-gate test enables held at 0"

# WORST SLACK
# In ps, or none where no path is timed
puts "read-back: timing"
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1.0} {
    puts "slack $check none"
  } else {
    puts [format "slack %s %.4f" $check [expr {$slack * 1e12}]]
  }
}
puts "read-back: end"
