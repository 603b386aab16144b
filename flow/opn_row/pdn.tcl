source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/opn_row/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# M6 and M7 run over the whole strip and are the row's supply pins on M7.
# M5 straps serve the top's own rows and stop at the partitions.
define_pdn_grid -name strip -voltage_domains CORE -pins M7
add_pdn_stripe -grid strip -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer M5 {*}[dict_args $m5_strap]
add_pdn_stripe -grid strip -layer M6 {*}[dict_args $m6_strap]
add_pdn_stripe -grid strip -layer M7 {*}[dict_args $m7_strap]
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
# Default M6 to M7 cut arrays stand closer than the via spacing rule.
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
# The top's M6 straps land on each partition's M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
