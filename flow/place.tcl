# ------------------------------------------------------------------
# place.tcl: placement, scan stitching and placed reports
# ------------------------------------------------------------------

source flow/setup.tcl
open_stage $build_dir/pdn/2_pdn.odb

set block [ord::get_db_block]
set reports $build_dir/place

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -density 0.60 -timing_driven

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain keeps to one clock domain, so no lockup latch is needed. The
# cfg_clk flops fill one chain and the core_clk flops share the other
# seven, which sets the longest chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set cfg_flops    [llength [all_registers -clock cfg_clk -edge_triggered -cells]]
set core_flops   [expr {$scan_flops - $cfg_flops}]
set chain_length [expr {max($cfg_flops, int(ceil($core_flops / 7.0)))}]

set_dft_config -max_length $chain_length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}
sta::redirect_file_begin $reports/scan_chains.rpt
report_dft_plan -verbose
sta::redirect_file_end
execute_dft_plan

set chains [llength [[$block getDft] getScanChains]]
if {$chains != 8} { error "$chains scan chains stitched, the block has 8 scan ports" }

# the tie cells that held scan_out low in the RTL now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------

repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Supplies and constraints
# ------------------------------------------------------------------

# repair and tie cells join the supply nets here
global_connect

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { error "$floating supply pins are not connected" }
check_power_grid -net VDD
check_power_grid -net VSS

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "constraints leave endpoints or clocks unchecked"
}

write_db $build_dir/place/3_place.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > $reports/setup_slow.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns -max >> $reports/summary.rpt
sta::redirect_file_append_begin $reports/summary.rpt
report_design_area
sta::redirect_file_end

set die [$block getDieArea]
save_image -area [list 0 0 [micron [$die xMax]] [micron [$die yMax]]] -width 2400 $reports/place.png
