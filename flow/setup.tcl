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
    scale_fast_rc 0.88

    # The kit allows 2.5 ns of slew. Nets that placement repair left on
    # sg13g2_buf_1 and small gates reached 0.9 to 1.7 ns after extraction
    # on the worst paths of run 13, well past their estimate, so the flow
    # repairs to 0.75 ns.
    set_max_transition 0.75 [current_design]

    # cells the platform keeps out of repair
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sign-off extracts with the kit's nominal rules and scales capacitance
# by 1.12 at the slow corner and 0.88 at the fast one. On run 08, the
# platform's layer values on global routes read the 755 worst setup
# endpoints 0.37 ns more pessimistic on average than the slow extraction
# (0.66 ns with a further 1.12), so the slow corner keeps them. The fast
# corner, which decides hold, takes them 12% down like sign-off, so that
# the estimate does not add delay that the fast extraction lacks.
proc scale_fast_rc {factor} {
    set platform [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    foreach line [split [read $platform] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
            set_layer_rc -corner fast -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
            set_wire_rc -corner fast -$kind -resistance $res -capacitance [expr {$cap * $factor}]
        }
    }
    close $platform
}
