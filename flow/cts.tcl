source flow/common.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the trees run on the middle layers, so they are
# priced as M5
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives memories a tree of their own, which clocks them well ahead of the registers.
# Their clock pins leave the clock net for the build and join the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $kit_macros} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend macro_clock_pins [$inst getName] $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# TREE
# A slice with register-bank clock gates has each gate copied to the sink clusters of its bank and sized as a
# leaf buffer would be, so that gated and free registers share the tree's depth. Only the tree may use the
# clock-gate cells; repair may not.
set cts_options {}
set clock_gate_copies [info exists ::env(CLOCK_GATE_COPIES)]
if {$clock_gate_copies} {
  unset_dont_use [get_lib_cells ICG*]
  run_hook clock_gate_copies
}
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_options
if {$clock_gate_copies} {
  set_dont_use $::layout_dont_use
}

# Nets below a clock net through the tree's buffers that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_buffer]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[get_property $cell is_sequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A memory's clock pins load a leaf buffer as much as twenty registers do, so each memory gets a buffer of
# its own beside the leaf buffer nearest to it, driven from the same net and so at the same depth
dict for {name pins} $macro_clock_pins {
  lassign $pins first_pin net
  lassign [$first_pin getAvgXY] found x y
  set nearest {}
  set best {}
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq {} || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set loads {}
  foreach {iterm original} $pins {
    lappend loads $name/[[$iterm getMTerm] getName]
  }
  if {$nearest eq {}} {
    foreach {iterm original} $pins {
      $iterm connect $original
    }
    puts "macro clock pins [join $loads] on [$original getName]"
    continue
  }
  set leaf_buffer [$nearest getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  foreach {iterm original} $pins {
    $iterm connect $feed
  }
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]

  # The short net to the memory keeps the default spacing, since the doubled spacing of the tree's rule
  # overflowed the corner of the register-file stack where the clock pins stand
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setNonDefaultRule NULL
  puts "macro clock pins [join $loads] behind [get_full_name $buffer], beside [$leaf_buffer getName]"
}
detailed_placement

# PORT BUDGETS
# The constraints are read again with the tree built, so that port budgets count from its mean arrival
set clock_tree_built 1
read_constraints
set_propagated_clock [get_clocks -filter "is_virtual == 0"]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_clock_skew > [file join $reports 4_cts_skew.rpt]
report_clock_latency >> [file join $reports 4_cts_skew.rpt]
report_cts -out_file [file join $reports 4_cts_tree.rpt]

# REPAIR
repair_timing -setup -hold -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
