# PSFP timing reserve for the on-wire charge

# Revision B puts its charge logic, built from spare cells, between the stage-6 length registers and the meter's
# stage-7 registers. Synthesis builds these paths 2 ns inside the clock, so that the change closes without a new or
# resized cell. Sign-off does not read this file.
set_max_delay 4.25 -from [get_cells {u_meter.s6_length*}] -to [get_cells {u_meter.s7_*}]
