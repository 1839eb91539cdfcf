# ==============================================================================
# edc_tile.func.sdc    Tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable low, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# A port path has 150 ps inside the tile, so the top keeps 850 ps of the
# cycle for every link, counted from the mean clock arrival. Every input
# changes at least 40 ps after that arrival, so that the top, which has the
# longer part of the cycle, pays for the hold of its links. The 5% derates
# on the clock alone take about 20 ps of hold from a port path, and its
# 150 ps leave no room to buy that back with hold buffers.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set outside_max  850
set outside_min  0
set input_min    40
set kernel_min   100

# West, samples from the input port registers
set_input_delay  {*}$outside -max $outside_max [get_ports {in_valid in_data*}]
set_input_delay  {*}$outside -min $input_min   [get_ports {in_valid in_data*}]

# East, codes to the DAC port registers
set_output_delay {*}$outside -max $outside_max [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min $outside_min [get_ports {out_valid out_data*}]

# North, links to tile k-1, kernel bus, reset and scan
set_input_delay  {*}$outside -max $outside_max [get_ports {prev_field_in* prev_x_in* rst scan_en scan_in*}]
set_input_delay  {*}$outside -min $input_min   [get_ports {prev_field_in* prev_x_in* rst scan_en scan_in*}]

# The kernel bus is taken by registers behind a clock gate, whose branch
# runs about 30 ps late. The top broadcasts the bus over long wires, so it
# delivers it no earlier than 100 ps after the mean arrival. krn_load
# enables the gate itself, whose clock arrives about 150 ps ahead of the
# mean at SS, so the top delivers it 200 ps earlier than the other links.
set_input_delay  {*}$outside -max $outside_max [get_ports {krn_data* krn_swap}]
set_input_delay  {*}$outside -min $kernel_min  [get_ports {krn_data* krn_swap}]
set_input_delay  {*}$outside -max 650          [get_ports krn_load]
set_input_delay  {*}$outside -min $kernel_min  [get_ports krn_load]

set_output_delay {*}$outside -max $outside_max [get_ports {prev_field[*] prev_field_early*}]
set_output_delay {*}$outside -min $outside_min [get_ports {prev_field[*] prev_field_early*}]

# South, links to tile k+1 and scan
set_input_delay  {*}$outside -max $outside_max [get_ports next_field_in*]
set_input_delay  {*}$outside -min $input_min   [get_ports next_field_in*]
set_output_delay {*}$outside -max $outside_max [get_ports {next_field[*] next_x* scan_out*}]
set_output_delay {*}$outside -min $outside_min [get_ports {next_field[*] next_x* scan_out*}]
