# PSFP abstract and supply netlist

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

# Write the abstract with every used layer closed
file mkdir $::env(OUT_DIR)
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef

# Write the netlist with supply pins
write_verilog -include_pwr_gnd $::env(OUT_DIR)/$::env(DESIGN)_pg.v
