# On-wire charge logic of revision B

# The charge feeds the meter's fold logic, which synthesis of the base builds with a reserve for it. The select
# inputs come from the configuration captures at the two configuration memories and the descriptor flag, several
# hundred microns away behind a strong buffer each, so they arrive about 0.35 ns after the length.
set_max_delay 1.2 -from [get_ports {length*}] -to [all_outputs]
set_max_delay 1.1 -from [get_ports bank] -to [all_outputs]
set_max_delay 0.85 -from [get_ports {on_wire0 on_wire1 desc}] -to [all_outputs]

# Drivers and loads of the meter's nets
set_driving_cell -lib_cell sg13g2_dfrbpq_1 -pin Q [get_ports {length* bank}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {on_wire0 on_wire1 desc}]
set_load 0.015 [all_outputs]
