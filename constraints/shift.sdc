# ------------------------------------------------------------------
# shift.sdc: scan shift mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk  -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock ports may arrive up to 0.1 ns apart at the block edge,
# so paths between the domains carry that skew on top of the jitter.
set_clock_uncertainty -setup 0.35 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 0.35 -from cfg_clk  -to core_clk
set_clock_uncertainty -hold  0.15 -from core_clk -to cfg_clk
set_clock_uncertainty -hold  0.15 -from cfg_clk  -to core_clk

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# scan flops shift, SRAMs stay idle
set_case_analysis 1 [get_ports scan_en]
# raw resets reach the flops and every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_load 0.010 [get_ports s_axis_*]

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n s_axis_* m_axi_* scan_in[*]} -filter "direction == input"]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0  $core_inputs

set core_outputs [get_ports {m_axi_* scan_out[*]} -filter "direction == output"]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ------------------------------------------------------------------
# cfg_clk ports
# ------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_rst_n s_axil_*} -filter "direction == input"]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0  $cfg_inputs

set cfg_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0  $cfg_outputs
