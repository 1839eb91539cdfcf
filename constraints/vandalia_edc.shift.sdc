# ==============================================================================
# vandalia_edc.shift.sdc   Top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but the clock and reset takes half the shift period outside.

# West, sample input
set_input_delay  {*}$outside -max 5000 [get_ports {smp_valid smp_data*}]
set_input_delay  {*}$outside -min 0    [get_ports {smp_valid smp_data*}]

# East, DAC bus out and alignment strobe in
set_output_delay {*}$outside -max 5000 [get_ports {dac_valid dac_data*}]
set_output_delay {*}$outside -min 0    [get_ports {dac_valid dac_data*}]
set_input_delay  {*}$outside -max 5000 [get_ports dac_align]
set_input_delay  {*}$outside -min 0    [get_ports dac_align]

# North, packet streams
set_input_delay  {*}$outside -max 5000 [get_ports {pkt_in_valid pkt_in_data* pkt_in_first pkt_in_last pkt_out_ready}]
set_input_delay  {*}$outside -min 0    [get_ports {pkt_in_valid pkt_in_data* pkt_in_first pkt_in_last pkt_out_ready}]
set_output_delay {*}$outside -max 5000 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_first pkt_out_last}]
set_output_delay {*}$outside -min 0    [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_first pkt_out_last}]

# North and south, scan
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and is taken by the two-stage synchronizer only. Its
# delay to the first stage is bounded, and its hold check is cut because the
# synchronizer resolves either edge a cycle late.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
