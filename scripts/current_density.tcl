# ------------------------------------------------------------------
# current_density.tcl: supply grid currents against LEF limits
# ------------------------------------------------------------------

# usage: CHECK_IR=build/signoff/whinchat_hdr/ir CHECK_ODB=build/whinchat_hdr/place/3_place.odb \
#        openroad -exit -no_init scripts/current_density.tcl
#
# The solver's current files give each segment and via as two nodes and
# a current in amperes, with no width. Widths and cut counts are taken
# from the database that sign-off analysed, so CHECK_ODB must be it.

set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set nets     {VDD VSS}

proc fail {text} {
    puts "FAIL current_density: $text"
    exit 1
}

foreach name {CHECK_IR CHECK_ODB} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach net $nets {
    if {![file readable $::env(CHECK_IR)/$net.current.csv]} {
        fail "no $net.current.csv in $::env(CHECK_IR)"
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    fail "no database at $::env(CHECK_ODB)"
}

# ------------------------------------------------------------------
# Limits from the technology LEF
# ------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer
# and mA per cut on a cut layer.
set layer_order {}
set stream [open $tech_lef]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        lappend layer_order $layer
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        set limit([lindex $layer_order end]) $value
    }
}
close $stream

# the cut layer between two routing layers
proc cut_between {lower upper} {
    set low  [lsearch -exact $::layer_order $lower]
    set high [lsearch -exact $::layer_order $upper]
    if {$low < 0 || $high < 0} {
        return ""
    }
    if {$low > $high} {
        lassign [list $low $high] high low
    }
    if {$high - $low != 2} {
        return ""
    }
    return [lindex $::layer_order [expr {$low + 1}]]
}

# ------------------------------------------------------------------
# Wire widths and via cuts of each supply net
# ------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Wires are filed by layer, direction and doubled centre line in
# database units, vias in 20 um buckets by cut layer.
set bucket [expr {20 * $dbu}]

proc add_wire {net layer x0 y0 x1 y1} {
    if {$x1 - $x0 >= $y1 - $y0} {
        lappend ::wires($net,$layer,H,[expr {$y0 + $y1}]) [list $x0 $x1 [expr {$y1 - $y0}]]
    }
    if {$y1 - $y0 >= $x1 - $x0} {
        lappend ::wires($net,$layer,V,[expr {$x0 + $x1}]) [list $y0 $y1 [expr {$x1 - $x0}]]
    }
}

foreach net $nets {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        fail "no net $net in the database"
    }
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_wire $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    set cut_layer [[$shape getTechLayer] getName]
                    incr cuts
                }
            }
            set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
            for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
                for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                    lappend vias($net,$cut_layer,$bx,$by) $entry
                }
            }
        }
    }

    # macro supply pins carry part of the grid
    foreach iterm [$db_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            add_wire $net [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}

# widest wire of the net that holds the segment, in um, or 0
proc segment_width {net layer x0 y0 x1 y1} {
    if {$y0 == $y1} {
        set key "$net,$layer,H,[expr {2 * $y0}]"
        lassign [lsort -integer [list $x0 $x1]] low high
    } elseif {$x0 == $x1} {
        set key "$net,$layer,V,[expr {2 * $x0}]"
        lassign [lsort -integer [list $y0 $y1]] low high
    } else {
        return 0
    }
    set width 0
    if {[info exists ::wires($key)]} {
        foreach wire $::wires($key) {
            lassign $wire start end across
            if {$start <= $low && $high <= $end && $across > $width} {
                set width $across
            }
        }
    }
    return [expr {double($width) / $::dbu}]
}

# Most cuts of a via of the net at the point. The solver may place a
# via's node up to a micron off a thin via, so that much is allowed.
proc via_cuts {net cut_layer x y} {
    set key "$net,$cut_layer,[expr {$x / $::bucket}],[expr {$y / $::bucket}]"
    set near $::dbu
    set cuts 0
    if {[info exists ::vias($key)]} {
        foreach via $::vias($key) {
            lassign $via vx0 vy0 vx1 vy1 count
            if {$vx0 - $near <= $x && $x <= $vx1 + $near && $vy0 - $near <= $y && $y <= $vy1 + $near && $count > $cuts} {
                set cuts $count
            }
        }
    }
    return $cuts
}

# ------------------------------------------------------------------
# Segments and vias against the limits
# ------------------------------------------------------------------

# The solver also joins each cell's supply pin to its rail, off the
# grid's centre lines. Those segments are held to the layer's minimum
# width, which bounds any pin shape from below.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set minimum_width([$layer getName]) [expr {double([$layer getWidth]) / $dbu}]
    }
}

set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set failed 0

foreach net $nets {
    set stream [open $::env(CHECK_IR)/$net.current.csv]
    gets $stream line
    if {[string trim $line] ne $header} {
        close $stream
        fail "$net.current.csv has an unknown header: $line"
    }

    set rows      0
    set segments  0
    set via_rows  0
    set in_pins   0
    set over      0
    set unmatched 0
    set worst     0.0
    set worst_row ""
    set first_unmatched ""

    while {[gets $stream line] >= 0} {
        set fields [split [string map {" " ""} $line] ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            close $stream
            fail "$net.current.csv row [expr {$rows + 2}] is not understood: $line"
        }
        incr rows
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set milliamps [expr {abs($current) * 1000.0}]

        if {$layer0 eq $layer1} {
            incr segments
            set layer  $layer0
            set amount [segment_width $net $layer $x0 $y0 $x1 $y1]
            set unit   "mA/um"
            if {$amount == 0 && [info exists minimum_width($layer)]} {
                incr in_pins
                set amount $minimum_width($layer)
            }
        } else {
            incr via_rows
            set layer  [cut_between $layer0 $layer1]
            set amount [expr {$layer eq "" ? 0 : [via_cuts $net $layer $x1 $y1]}]
            if {$amount == 0 && $layer ne ""} {
                set amount [via_cuts $net $layer $x0 $y0]
            }
            set unit   "mA/cut"
        }

        if {$amount == 0 || ![info exists limit($layer)]} {
            incr unmatched
            if {$first_unmatched eq ""} {
                set first_unmatched $line
            }
            continue
        }
        set density [expr {$milliamps / $amount}]
        set ratio   [expr {$density / $limit($layer)}]
        if {$ratio > 1.0} {
            incr over
        }
        if {$ratio > $worst} {
            set worst $ratio
            set worst_row [format "%.3g %s on %s at (%.3f, %.3f), limit %g" $density $unit $layer \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $limit($layer)]
        }
    }
    close $stream

    if {$rows == 0} {
        fail "$net.current.csv holds no segment"
    }
    set ok [expr {$over == 0 && $unmatched == 0}]
    puts [format "%-4s current_density %s: worst %.1f %% of its limit, %s; %d segments (%d in cell pins), %d vias, %d over, %d not on the grid" \
        [expr {$ok ? "PASS" : "FAIL"}] $net [expr {100.0 * $worst}] $worst_row $segments $in_pins $via_rows $over $unmatched]
    if {$unmatched > 0} {
        puts "     first not on the grid: $first_unmatched"
    }
    if {!$ok} {
        set failed 1
    }
}

if {$failed} {
    exit 1
}
