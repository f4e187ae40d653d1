source flow/common.tcl
load_stage 2_2_tapcell

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins are M4 bars, which the M5 straps cross
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $kit_macros \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# The pins are on M5 like the vertical straps, so they are placed after the grid, each edge closed where
# a strap meets it and for two tracks on either side. An interface keeps its share of the edge, but its
# pins are not held together in order, since a run of 60 pins does not fit between two straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set clearance 0.2
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_north_south} {
        lappend straps [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
      }
    }
  }
}
set excluded {}
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap from to
  if {[llength $excluded] && $from <= [lindex $excluded end 1]} {
    lset excluded end 1 [expr {max($to, [lindex $excluded end 1])}]
  } else {
    lappend excluded [list $from $to]
  }
}
set exclusions {}
foreach range $excluded {
  foreach edge {top bottom} {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge {*}$range]
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# A later release of a frozen slice takes every signal pin's layer, shape and place from the released
# layout's DEF, since the placer's choice follows the netlist
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [read [set channel [open $def_file]]]
  close $channel
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
  set copied 0
  foreach {-> name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy_pins: $name of $def_file is not a port of [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus PLACED
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    incr copied
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
      if {[llength [$bterm getBPins]] == 0} {
        error "copy_pins: [$bterm getName] has no pin in $def_file"
      }
    }
  }
  if {$copied != $signals} {
    error "copy_pins: $copied pins copied from $def_file for $signals signal ports"
  }
  puts "pins: $copied copied from $def_file"
}

if {[info exists ::env(SLICE_PINS)]} {
  copy_pins $::env(SLICE_PINS)
} else {
  # Each share keeps one track inside its ends, so that rounding leaves no pin just outside it
  set track [expr {double([[[[ord::get_db] getTech] findLayer $pin_layer_north_south] getPitch]) / $dbu}]
  foreach {edge groups} [list top $north_pins bottom $south_pins] {
    foreach {patterns from to} $groups {
      set range [format "%.3f-%.3f" [expr {$from * $width + $track}] [expr {$to * $width - $track}]]
      set_io_pin_constraint -region $edge:$range -pin_names [port_names $patterns]
    }
  }
  place_pins -hor_layers M4 -ver_layers $pin_layer_north_south {*}$exclusions
  puts "pins: [llength $excluded] strap positions closed on the north and south edges"
}

save_stage 2_3_pdn
