# ------------------------------------------------------------------
# views.tcl: hand-off views of the final layout
# ------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set views     $build_dir/views
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner    $::env(VIEW_CORNER)
set design    whinchat_hdr

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

read_db $build_dir/final/6_final.odb

if {$corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    exit
}

# ------------------------------------------------------------------
# Timing view, one corner a session
# ------------------------------------------------------------------

# With several corners loaded, the fast view took the slow corner's
# clock-to-output, so each corner is written alone.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# The top applies its own drive to these inputs. A driving cell here
# would count into every arc of the model, so the SDC's is skipped.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build_dir/views/$corner.spef

# flow/view_arcs.tcl replaces the port arcs of this model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_${corner}_written.lib
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/$design.sdc
}
