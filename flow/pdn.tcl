# PSFP power grid

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $::env(IN_DB)

# Connect the supplies
# The SRAM array supply is joined to the core supply, since the block has one domain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails rise straight to the trunks. Metal5 straps across the rows would stop the vias beside the macro rows
# (PDN-0179), so Metal5 carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_trunk_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $grid_trunk_layer -width $grid_trunk_width -pitch $grid_trunk_pitch -offset [expr {$grid_trunk_pitch / 2}]
add_pdn_connect -grid core -layers [list Metal1 $grid_trunk_layer]

# Reach the SRAM supply pins
# Their pins run upright on Metal4, so Metal5 straps cross every macro.
define_pdn_grid -macro -name sram -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $grid_strap_layer -width $grid_strap_width -pitch $grid_strap_pitch -offset [expr {$grid_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $grid_strap_layer]
add_pdn_connect -grid sram -layers [list $grid_strap_layer $grid_trunk_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
