namespace eval coverage {
  variable script [file normalize [info script]]
  variable calls {}
  variable unmatched {}
  variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
  variable refused {set_clock_groups set_disable_timing unset_path_exceptions}
}

# SETTINGS
foreach name {NETLIST TOP_MODULE LIBERTY_FILES SDC_FILE MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set sdc_file [file normalize $::env(SDC_FILE)]
set sdc_folder [file dirname $sdc_file]
set mode_label $::env(MODE)

# The innermost line of a sourced file that led to this call, other than this script's own
proc coverage::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    if {[file normalize [dict get $frame file]] eq $coverage::script} continue
    return [list [file normalize [dict get $frame file]] [dict get $frame line]]
  }
  return {}
}

# OBJECT QUERIES
# Every pattern of a query in the constraints must match on its own, so that one bad name in a list is
# caught too. Queries in files that the constraints source from elsewhere are left alone.
# The timer finds the line of a warning by reading each calling command as a list, which fails on an
# expansion, so the procs here build their commands with linsert and concat instead.
proc coverage::query {real args} {
  set found [eval [linsert $args 0 $real]]
  lassign [site] file line
  if {[file dirname $file] ne $::sdc_folder || "-quiet" in $args} {
    return $found
  }
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  if {"-of_objects" in $options} {
    if {![llength $found]} {
      lappend coverage::unmatched "[file tail $file]:$line [string range [namespace tail $real] 5 end] -of_objects matches nothing"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [eval [concat [list $real] $options [list [list $pattern]]]]]} {
      lappend coverage::unmatched "[file tail $file]:$line [string range [namespace tail $real] 5 end] $pattern matches nothing"
    }
  }
  return $found
}

proc coverage::hold_back {real args} {
  lappend coverage::calls [list [string range [namespace tail $real] 5 end] [site] $real $args]
}

proc coverage::keep {real args} {
  lappend coverage::calls [list [string range [namespace tail $real] 5 end] [site] $real $args]
  eval [linsert $args 0 $real]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::coverage::real_$command
  interp alias {} ::$command {} ::coverage::query ::coverage::real_$command
}
foreach command [concat $coverage::path_commands $coverage::refused] {
  rename ::$command ::coverage::real_$command
  interp alias {} ::$command {} ::coverage::hold_back ::coverage::real_$command
}
rename ::set_case_analysis ::coverage::real_set_case_analysis
interp alias {} ::set_case_analysis {} ::coverage::keep ::coverage::real_set_case_analysis

# DESIGN
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP_MODULE)

# CONSTRAINTS WITHOUT PATH EXCEPTIONS
# The path exceptions are held back, so that each one is matched against the paths that it would change
source $sdc_file

# MATCHING
proc coverage::names {objects} {
  lmap object $objects { get_full_name $object }
}

# Names of the pins at which paths from the given objects start, for a -from list
proc coverage::start_names {objects} {
  set names {}
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> type]} {
      lappend names $object
      continue
    }
    switch $type {
      Clock {
        set names [concat $names [names [all_registers -clock $object -clock_pins]]]
      }
      Instance {
        set names [concat $names [names [get_pins -of_objects $object]]]
      }
      default {
        lappend names [get_full_name $object]
      }
    }
  }
  return $names
}

proc coverage::text {file line} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set text [lindex $lines [expr {$line - 1}]]
  regsub {\s*;\s*#.*$} $text {} text
  return [string trim $text]
}

set rows {}
set details {}
set failures $coverage::unmatched
set counted {}
foreach call $coverage::calls {
  lassign $call command site real arguments
  lassign $site file line
  set place "[file tail $file]:$line"
  set sdc_text [coverage::text $file $line]

  if {$command in $coverage::refused} {
    lappend failures "$place $command is not counted by this script"
    continue
  }

  if {$command eq "set_case_analysis"} {
    set pins [lindex $arguments end]
    if {![llength $pins]} {
      lappend failures "$place set_case_analysis names no pin"
      continue
    }
    set fanout [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
    lappend rows [list $place case [llength $fanout] - $sdc_text]
    continue
  }

  # Options of the exception, turned into a path query
  set query {}
  set from {}
  set through {}
  set sides {}
  set edge ""
  set empty {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        set objects [lindex $arguments [incr index]]
        if {![llength $objects]} {
          lappend empty $word
        }
        lappend query $word $objects
        if {[string match *from $word]} {
          lappend from {*}$objects
        }
        if {[string match *through $word]} {
          lappend through {*}$objects
        }
      }
      -setup {
        lappend sides max
      }
      -hold {
        lappend sides min
      }
      -rise - -fall {
        set edge _[string range $word 1 end]
      }
      -comment {
        incr index
      }
      -ignore_clock_latency - -start - -end - -reset_path {
      }
      default {
        if {[string match -* $word]} {
          lappend failures "$place $command option $word is not counted by this script"
        }
      }
    }
  }
  if {[llength $empty]} {
    lappend failures "$place $command [join $empty {, }] matches no object"
    continue
  }
  if {![llength $query]} {
    lappend failures "$place $command has no -from, -through or -to"
    continue
  }
  if {![llength $sides]} {
    set sides [dict get {set_false_path {max min} set_multicycle_path max set_max_delay max set_min_delay min} $command]
  }

  # Endpoints of the matching paths, timed or not, since the exceptions are held back
  set endpoints {}
  foreach side $sides {
    set ends [find_timing_paths {*}$query -path_delay $side$edge -unconstrained -group_path_count 100000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      dict set endpoints [get_full_name [$end pin]] [$end pin]
    }
  }

  # Startpoints of those paths among the -from objects, or ahead of the -through pins
  set starts -
  if {[dict size $endpoints] && ([llength $from] || [llength $through])} {
    if {[llength $through]} {
      set found [get_fanin -to $through -startpoints_only -flat -trace_arcs enabled]
    } else {
      set found [get_fanin -to [dict values $endpoints] -startpoints_only -flat -trace_arcs enabled]
    }
    set names [lsort -unique [coverage::names $found]]
    if {[llength $from]} {
      set allowed [coverage::start_names $from]
      set names [lmap name $names { if {$name ni $allowed} continue; set name }]
    }
    set starts [llength $names]
    foreach name $names {
      lappend details [list $place startpoint $name]
    }
  } elseif {[llength $from] || [llength $through]} {
    set starts 0
  }

  lappend rows [list $place $command [dict size $endpoints] $starts $sdc_text]
  foreach name [dict keys $endpoints] {
    dict set counted $name 1
    lappend details [list $place endpoint $name]
  }
}

# TIMED ENDPOINTS
# With every exception in place, the endpoints that keep a timed path in this mode
foreach call $coverage::calls {
  lassign $call command site real arguments
  if {$command in $coverage::path_commands} {
    eval [linsert $arguments 0 $real]
  }
}
set timed {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [$end pin]] 1
  }
}

# REPORT
set lines [list [format "%-10s %-16s %-20s %9s %11s  %s" mode line command endpoints startpoints constraint]]
set sum 0
set exceptions 0
foreach row $rows {
  lassign $row place command endpoints starts sdc_text
  lappend lines [format "%-10s %-16s %-20s %9s %11s  %s" $mode_label $place $command $endpoints $starts $sdc_text]
  if {$command ne "case"} {
    incr sum $endpoints
    incr exceptions
  }
}
lappend lines "$mode_label: $exceptions path exceptions, $sum endpoints summed over them, [dict size $counted] distinct,\
  [dict size $timed] timed endpoints"
puts [join $lines \n]
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set stream [open $::env(REPORT_FILE) w]
  puts $stream [join $lines \n]
  close $stream
}

if {[info exists ::env(ENDPOINTS_FILE)] && $::env(ENDPOINTS_FILE) ne ""} {
  set stream [open $::env(ENDPOINTS_FILE) w]
  foreach detail $details {
    puts $stream [join $detail \t]
  }
  close $stream
}

foreach failure $failures {
  puts "Error: $failure"
}
if {[llength $failures]} {
  exit 1
}
