# ------------------------------------------------------------------
# macro_diodes.tcl: every SRAM net has a diode beside its gate
# ------------------------------------------------------------------
# Usage: CHECK_ODB=DB openroad -exit -no_init scripts/macro_diodes.tcl
#
# Reads the database on its own and passes only when each SRAM input
# that a logic cell drives has an sg13g2_antennanp on its net within
# 30 um of the pin, and each gate input that an SRAM output drives has
# one within 12 um (distances between pin centres, along x plus y).
# Inputs driven by a tie cell are counted apart. The GDS itself is
# judged by scripts/antenna_strict.sh.

proc fail {message} {
    puts "FAIL macro_diodes: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} { fail "no database given in CHECK_ODB" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "the database holds no block" }
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { fail "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc nearest_diode {iterm} {
    lassign [pin_xy $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        lassign [pin_xy $other] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

set srams 0
set counts [dict create input 0 load 0 tied 0]
set worst  [dict create input 0.0 load 0.0]
set misses {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        if {[$iterm isInputSignal]} {
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers [[[$other getInst] getMaster] getName] }
            }
            if {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]} {
                dict incr counts tied
                continue
            }
            lappend pins input $iterm 30.0
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
                lappend pins load $load 12.0
            }
        }
        foreach {kind pin reach} $pins {
            dict incr counts $kind
            set distance [nearest_diode $pin]
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {$distance < 0} {
                lappend misses "$kind $name on [[$pin getNet] getName] has no diode"
            } elseif {$distance > $reach} {
                lappend misses [format "%s %s on %s has its nearest diode %.2f um away (reach %.0f)" $kind $name [[$pin getNet] getName] $distance $reach]
            }
            if {$distance > [dict get $worst $kind]} { dict set worst $kind $distance }
        }
    }
}

if {$srams != 6} { fail "expected 6 SRAMs, found $srams" }
if {![dict get $counts input] || ![dict get $counts load]} { fail "no SRAM pins to judge" }
puts [format "macro_diodes: %d SRAM inputs, nearest diode at most %.2f um" [dict get $counts input] [dict get $worst input]]
puts [format "macro_diodes: %d gates driven by SRAMs, nearest diode at most %.2f um" [dict get $counts load] [dict get $worst load]]
puts [format "macro_diodes: %d SRAM inputs tied by a tie cell, not judged here" [dict get $counts tied]]
foreach miss $misses { puts "macro_diodes miss: $miss" }
if {[llength $misses]} { fail "[llength $misses] pins without a diode beside them, first: [lindex $misses 0]" }
puts "PASS macro_diodes"
