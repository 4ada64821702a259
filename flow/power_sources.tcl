# ------------------------------------------------------------------
# power_sources.tcl: IR-drop feed points for the sign-off configuration
# ------------------------------------------------------------------

# usage: SOURCES_ODB=build/whinchat_hdr/final/6_final.odb openroad -exit -no_init flow/power_sources.tcl
#
# The chip straps VDD and VSS across the block on TopMetal2, east to west,
# each net every 100 um and the two nets 50 um apart. Every crossing of a
# strap with a TopMetal1 supply pin of the same net is a feed point. The
# lines printed go under [power] in the sign-off configuration.

set strap_pitch  100.0
set strap_offset [dict create VDD 50.0 VSS 100.0]

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $scale}]

foreach supply {VDD VSS} {
    set columns {}
    foreach bterm [[$block findNet $supply] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            }
        }
    }
    set columns [lsort -real -unique $columns]

    set points {}
    for {set y [dict get $strap_offset $supply]} {$y < $die_top} {set y [expr {$y + $strap_pitch}]} {
        foreach x $columns { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
    }
    puts "sources.$supply = \["
    foreach point $points { puts "    $point," }
    puts "\]"
}
