# ------------------------------------------------------------------
# macro_diodes.tcl: antenna diodes at the SRAMs' pins and loads
# ------------------------------------------------------------------

# The SRAM's abstract gives each input one gate area and the wire inside
# the macro only up to its pin, so check_antennas counts neither the
# macro's own metal nor the route's layers as the GDS does. The kit's
# antenna rule sums the metal of every layer that joins a gate, and a
# driver or diode counts only from the layer that joins it. A net into an
# SRAM input, or out of an SRAM output into a gate, therefore gets an
# sg13g2_antennanp beside that input or gate, joined there by the lowest
# layers, however the router takes the rest of the net.
#
# Sourced by grt.tcl before global routing and again after each stage
# that edits nets (clock_eco.tcl, eco.tcl), ahead of its legalization and
# rerouting. A diode already on the net within reach of its pin stays.
# Inputs tied by a tie cell of their own are left out: the tie cell sits
# beside the pin (floorplan.tcl) and its net is no longer than that.

set ::macro_diode_master  sg13g2_antennanp
# reach from the pin: an SRAM pin lies a halo (10 um) from the first row,
# and legalization moved diodes up to 16 um on run 25 A's tree stage
set ::macro_diode_reach_sram 30.0
set ::macro_diode_reach_gate 12.0

proc macro_diode_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_diode_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [macro_diode_um $x] [macro_diode_um $y]]
}

proc macro_diode_is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Every pin that needs a diode: {iterm kind reach}, kind sram_input for
# an SRAM input, sram_load for a gate that an SRAM output drives.
proc macro_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [macro_diode_is_tie [$other getInst]]} { set tied 1 }
                }
                if {!$tied} { lappend targets [list $iterm sram_input $::macro_diode_reach_sram] }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock]} continue
                    if {[[$load_inst getMaster] getName] eq $::macro_diode_master} continue
                    lappend targets [list $load sram_load $::macro_diode_reach_gate]
                }
            }
        }
    }
    return $targets
}

# distance from the pin to the nearest diode on its net, or -1
proc macro_diode_distance {iterm} {
    lassign [macro_diode_xy $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $::macro_diode_master} continue
        lassign [macro_diode_xy $other] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# Places a diode for each target that has none within reach, at the pin,
# or for an SRAM pin a halo and half a row out from the macro's edge.
# The caller legalizes (detailed_placement) and connects supplies.
proc macro_diodes_insert {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} { error "macro_diodes: no master $::macro_diode_master" }
    set created 0
    set kept 0
    # diodes of this kind left without a net by an earlier edit
    foreach inst [$block getInsts] {
        if {![string match macro_diode_* [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] eq "NULL"} { odb::dbInst_destroy $inst }
    }
    set index 0
    foreach target [macro_diode_targets] {
        lassign $target iterm kind reach
        set distance [macro_diode_distance $iterm]
        if {$distance >= 0 && $distance <= $reach} { incr kept; continue }
        lassign [macro_diode_xy $iterm] x y
        if {$kind eq "sram_input"} {
            set box [[$iterm getInst] getBBox]
            set centre [macro_diode_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$y < $centre} {
                set y [expr {[macro_diode_um [$box yMin]] - 10.0 - 1.9}]
            } else {
                set y [expr {[macro_diode_um [$box yMax]] + 10.0 + 1.9}]
            }
        }
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        [$inst findITerm A] connect [$iterm getNet]
        set dbu [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round(($x - 0.72) * $dbu)}] [expr {round(($y - 1.89) * $dbu)}]
        $inst setPlacementStatus PLACED
        incr created
    }
    return [list $created $kept]
}

# Worst distance by kind after legalization, and the pins out of reach.
proc macro_diodes_report {file} {
    set out [open $file w]
    set worst [dict create sram_input 0.0 sram_load 0.0]
    set count [dict create sram_input 0 sram_load 0]
    set misses 0
    foreach target [macro_diode_targets] {
        lassign $target iterm kind reach
        set distance [macro_diode_distance $iterm]
        dict incr count $kind
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$distance < 0 || $distance > $reach} {
            puts $out [format "out of reach: %-10s %s %.2f um" $kind $name $distance]
            incr misses
        }
        if {$distance > [dict get $worst $kind]} { dict set worst $kind $distance }
    }
    foreach kind {sram_input sram_load} {
        puts $out [format "%-10s pins %5d, farthest diode %.2f um" $kind [dict get $count $kind] [dict get $worst $kind]]
    }
    puts $out "out of reach $misses"
    close $out
    return $misses
}
