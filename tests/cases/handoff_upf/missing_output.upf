upf_version 2.1

set_design_top hpt_top

# SUPPLIES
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

# DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SLICE -supply {primary SS_SLICE} -elements {u_slice_0 u_slice_1}

# ISOLATION
set low_cells {}
set high_cells {}
foreach slice {0 1} {
  lappend low_cells \
    [list u_clamp_channel_$slice.g_bit\[0\].g_low.u_clamp_bit u_slice_$slice/cpl_ready] \
    [list u_clamp_channel_$slice.g_bit\[1\].g_low.u_clamp_bit u_slice_$slice/mwr_addr\[0\]] \
    [list u_clamp_channel_$slice.g_bit\[2\].g_low.u_clamp_bit u_slice_$slice/mwr_addr\[1\]]
  lappend high_cells [list u_clamp_status_$slice.g_bit\[0\].g_high.u_clamp_bit u_slice_$slice/sts_idle]
}

set_isolation ISO_SLICE_LOW -domain PD_SLICE -applies_to outputs -elements {u_slice_0/cpl_ready u_slice_1/cpl_ready} \
  -clamp_value 0 \
  -isolation_supply_set SS_TOP \
  -isolation_signal _0101_ -isolation_sense low \
  -location parent \
  -instance $low_cells

set_isolation ISO_SLICE_HIGH -domain PD_SLICE -elements {u_slice_0/sts_idle u_slice_1/sts_idle} \
  -clamp_value 1 \
  -isolation_supply_set SS_TOP \
  -isolation_signal _0101_ -isolation_sense low \
  -location parent \
  -instance $high_cells

# EXTERNAL SWITCH
add_power_state SS_SLICE \
  -state {ON -supply_expr {power == `{FULL_ON, 0.70}} -logic_expr {hp_switch_en == 1 && hp_power_good == 1}} \
  -state {OFF -supply_expr {power == `{OFF}} -logic_expr {hp_switch_en == 0}}

# POWER STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_HP -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_HPT -supplies {VDD VDD_HP VSS}
add_pst_state ALL_ON -pst PST_HPT -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_HPT -state {ON OFF GND}
