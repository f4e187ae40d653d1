upf_version 2.1

set_design_top hpt_top

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_HP
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_HP
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_HP -ports VDD_HP
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDD_HP} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}

create_power_domain PD_SLICE -supply {primary SS_SLICE} -elements {
  u_slice_0 u_slice_1 u_slice_2 u_slice_3
  u_slice_4 u_slice_5 u_slice_6 u_slice_7
}

# ISOLATION
# The clamps are kit AND2 and OR2 cells already instantiated on VDD in the parent
# (hpt_clamp instances u_clamp_channel_N, u_clamp_spine_N and u_clamp_status_N), so the
# strategies name those cells and nothing is inserted. Bit k of a clamp group is the k-th
# bit of the port list below, in the order that hpt_top packs them. The names are those of
# the flat final netlist, in which each clamp cell keeps its RTL path joined by dots.
set channel_ports {
  cpl_ready 1 mwr_valid 1 mwr_addr 40 mwr_field 16
  wlk_req_ready 1 wlk_rsp_valid 1 wlk_rsp_hit 1 wlk_rsp_field 16
}
set spine_ports {
  fwd_valid 1 fwd_page 34 fwd_count 12 sts_drained 1
  evt_cpl_hit 1 evt_cpl_miss 1 evt_mwr 1 evt_wlk 1 evt_fwd 1 evt_sample_drop 1 evt_parity 1
  mbist_done 1 mbist_fail 3 scan_out 2
}
set status_ports {sts_idle 1 sts_wlk_idle 1}

proc clamp_cells {slice group branch ports} {
  set pairs {}
  set bit 0
  foreach {port width} $ports {
    for {set i 0} {$i < $width} {incr i} {
      if {$width == 1} {
        set pin u_slice_$slice/$port
      } else {
        set pin u_slice_$slice/$port\[$i\]
      }
      lappend pairs [list u_clamp_${group}_$slice.g_bit\[$bit\].$branch.u_clamp_bit $pin]
      incr bit
    }
  }
  return $pairs
}

set low_cells {}
set high_cells {}
set high_ports {}
foreach slice {0 1 2 3 4 5 6 7} {
  set low_cells [concat $low_cells [clamp_cells $slice channel g_low $channel_ports]]
  set low_cells [concat $low_cells [clamp_cells $slice spine g_low $spine_ports]]
  set high_cells [concat $high_cells [clamp_cells $slice status g_high $status_ports]]
  lappend high_ports u_slice_$slice/sts_idle u_slice_$slice/sts_wlk_idle
}

# The isolation enable leaves the sequencer through one instantiated buffer, which keeps its
# name in every netlist, so the strategies name that buffer's output
set iso_signal u_iso_enable/Y

# Idle slice status reads as idle; every other output clamps to 0
set_isolation ISO_SLICE_LOW -domain PD_SLICE -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_TOP \
  -isolation_signal $iso_signal -isolation_sense high \
  -location parent \
  -instance $low_cells

set_isolation ISO_SLICE_HIGH -domain PD_SLICE -elements $high_ports \
  -clamp_value 1 \
  -isolation_supply_set SS_TOP \
  -isolation_signal $iso_signal -isolation_sense high \
  -location parent \
  -instance $high_cells

# RETENTION
# None. The slices keep no state over power-off, since every slice register is reset after
# power-up.

# EXTERNAL SWITCH
# A load switch off the die drives VDD_HP. The top turns it on with hp_switch_en and waits
# for hp_power_good, so the slice supply is on only while both are high.
add_power_state SS_TOP \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_SLICE \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} \
    -logic_expr {hp_switch_en == 1 && hp_power_good == 1} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} \
    -logic_expr {hp_switch_en == 0} -simstate CORRUPT}

# POWER STATES
# Both rails run at the same voltage, so no level shifters are needed.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_HP -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_HPT -supplies {VDD VDD_HP VSS}
add_pst_state ALL_ON -pst PST_HPT -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_HPT -state {ON OFF GND}
