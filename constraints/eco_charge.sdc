# On-wire charge logic of revision B

# The charge feeds the meter's folding adders, which had 0.94 ns or more to spare in the base. The layout adds the wires
# and the load of the select to this budget, and repairs them.
set_max_delay 1.2 -from [all_inputs] -to [all_outputs]

# Drivers and loads of the meter's nets
set_driving_cell -lib_cell sg13g2_dfrbpq_1 -pin Q [all_inputs]
set_load 0.015 [all_outputs]
