# PSFP functional mode

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls in mission mode, so that scan muxes and clock gate overrides stay out of the paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set descriptor_outputs [get_ports desc_ready]
set verdict_outputs [get_ports vd_*]
set time_inputs [get_ports time_ns*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# Descriptor interface
set_input_delay {*}$core_clock -max 2.5 $descriptor_inputs
set_input_delay {*}$core_clock -min 0.0 $descriptor_inputs
set_output_delay {*}$core_clock -max 2.5 $descriptor_outputs
set_output_delay {*}$core_clock -min 0.0 $descriptor_outputs

# Verdict interface
set_output_delay {*}$core_clock -max 2.8 $verdict_outputs
set_output_delay {*}$core_clock -min 0.0 $verdict_outputs

# Time bus
set_input_delay {*}$core_clock -max 3.4 $time_inputs
set_input_delay {*}$core_clock -min 0.0 $time_inputs

# APB interface
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports
# With scan_en at 0, scan_in reaches nothing and scan_out only shows the last flop of its chain. They get the
# descriptor link's budget, so that every port carries a delay in this mode too.
set_input_delay {*}$core_clock -max 2.5 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 2.5 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Resets
# Both resets assert asynchronously and reach only their reset synchronizers. Bound them to one core period and
# drop their hold check, because the synchronizer's two flops retime the release.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Clock domain crossings
# The APB request and the core acknowledge pass through two-flop synchronizers, and the address, data and read data
# that they qualify are held for the whole handshake. Bound each direction to one core period, so that held data
# settles before its synchronized qualifier, and drop hold, which has no meaning between asynchronous clocks.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
