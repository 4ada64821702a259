# ------------------------------------------------------------------
# grt.tcl: global routing, repair on routed parasitics, antennas
# ------------------------------------------------------------------

# port budgets count from the built tree
set ::clock_tree_built 1
source flow/setup.tcl
open_stage $build_dir/cts/4_cts.odb
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/grt

# ------------------------------------------------------------------
# Unused clock buffers
# ------------------------------------------------------------------

# The SRAM clocks left the tails of their delay chains without loads in
# the tree stage. They go here, before the resizer runs in this session.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}

# ------------------------------------------------------------------
# Diodes at the SRAMs
# ------------------------------------------------------------------

# flow/macro_diodes.tcl: a diode beside each SRAM input and each gate
# that an SRAM output drives, legalized before the first route
source flow/macro_diodes.tcl
lassign [macro_diodes_insert] created kept
puts "grt: $created SRAM diodes placed, $kept kept"
detailed_placement
global_connect

# ------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the largest reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
sta::redirect_file_begin $reports/before_repair.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -max
report_tns -min
sta::redirect_file_end

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# On the first routed layout, slew and capacitance ended up to 20% over
# their limits. A hold margin of 0.15 ns found 3,840 endpoints on the
# designed tree (run 12), grew the area by 3% and took setup from +0.05
# to -1.20 ns through delay cells on the output FIFO's write data, so hold
# keeps 0.05 ns, and the fast corner's wires are already taken 12% down.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose

global_route -start_incremental
# repair added buffers on SRAM nets
lassign [macro_diodes_insert] created kept
puts "grt: $created SRAM diodes placed after repair, $kept kept"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
global_connect

write_db $build_dir/grt/5_1_grt.odb
macro_diodes_report $reports/macro_diodes.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
sta::redirect_file_begin $reports/grt.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -max
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_design_area
sta::redirect_file_end

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} > $reports/hold_fast.rpt
