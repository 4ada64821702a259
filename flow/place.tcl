# ------------------------------------------------------------------
# place.tcl: placement, repair and placed reports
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

# The scan inputs of the flops stay open until the scan stage, which
# checks unconstrained endpoints once they are stitched.
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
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
