# ------------------------------------------------------------------
# setup.tcl: kit views and constraints for the own stages
# ------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_large RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_small RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow fast

read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram [list $sram_large $sram_small] {
    read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# Reads a stage's database with the functional constraints. Scan enable
# and test mode stay free, so shift paths are timed and repaired too.
# Every object query of the SDC must find something, or the stage stops.
proc open_stage {odb} {
    read_db $odb

    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [format {
            set found [::sdc_%1$s {*}$args]
            if {![llength $found]} { error "SDC: %1$s $args matches nothing" }
            return $found
        } $query]
    }
    set ::flow_test_free 1
    set failed [catch {read_sdc constraints/func.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_$query ::$query
    }
    if {$failed} { error $message }

    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

    # cells the platform keeps out of repair
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
