# ------------------------------------------------------------------
# func.sdc: functional mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 8.340  [get_ports core_clk]
create_clock -name cfg_clk  -period 16.680 [get_ports cfg_clk]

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

# The implementation flow sets flow_test_free so that the scan shift
# paths stay live and get hold repair. Sign-off leaves it unset.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # reset synchronizers and clock gates in their functional setting
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_load 0.010 [get_ports s_axis_*]

# ------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# pixel input, AXI4-Stream
set_input_delay {*}$core_outside -max 3.3 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axis_*]

# frame buffer, AXI4 write master
set_input_delay  {*}$core_outside -max 4.2 [get_ports m_axi_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 4.2 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axi_* -filter "direction == output"]

# ------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

# control, AXI4-Lite slave
set_input_delay  {*}$cfg_outside -max 7.5 [get_ports s_axil_* -filter "direction == input"]
set_input_delay  {*}$cfg_outside -min 0.0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$cfg_outside -max 7.5 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports s_axil_* -filter "direction == output"]

# interrupt
set_output_delay {*}$cfg_outside -max 7.5 [get_ports irq]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports irq]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

if {[info exists ::flow_test_free] && $::flow_test_free} {
    # With test_mode free the raw resets reach every flop through the
    # synchronizer bypass. They are timed as in shift, so the flow repairs
    # recovery and removal on that tree.
    set_input_delay {*}$core_outside -max 4.2 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_outside  -max 7.5 [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_outside  -min 0.0 [get_ports cfg_rst_n]
    # Shift runs at 40 ns, where the bypass tree from the raw resets to
    # every flop has room to spare for recovery, so only removal is kept.
    # A multicycle path here made hold repair pad removal by the extra
    # cycles instead.
    set_false_path -setup -from [get_ports {core_rst_n cfg_rst_n}]
} else {
    # core_rst_n is asynchronous and reaches only reset synchronizers, the
    # core's own and the AXI4-Lite slave's copy on cfg_clk. Its wire is
    # bounded to half a core period, and there is no hold check because
    # the synchronizers retime its release.
    set_max_delay 4.170 -ignore_clock_latency -from [get_ports core_rst_n]
    # removal at the synchronizer is covered by its two stages, as above
    set_false_path -hold -from [get_ports core_rst_n]

    # cfg_rst_n is asynchronous and reaches only the cfg_clk reset
    # synchronizer, bounded and released as core_rst_n above.
    set_max_delay 4.170 -ignore_clock_latency -from [get_ports cfg_rst_n]
    # removal at the synchronizer is covered by its two stages, as above
    set_false_path -hold -from [get_ports cfg_rst_n]
}

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# chain ends, timed against the core clock like the AXI4 ports
set_input_delay  {*}$core_outside -max 4.2 [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 4.2 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

if {[info exists ::flow_test_free] && $::flow_test_free} {
    # The test controls are static in each mode and sign-off holds them by
    # case analysis. A zero delay only keeps their trees within a cycle.
    set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]
    # scan_en gates the chain ends onto scan_out and is constant in both
    # modes, so that path never switches.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out[*]]
}
