# ------------------------------------------------------------------
# clock_correlation.tcl: clock arrivals, estimate against extraction
# ------------------------------------------------------------------

# usage: CORR_ODB=routed.odb CORR_SPEF=DIR CORR_OUT=FILE [CORR_CLOCK_RC="0.55 0.155"] openroad -exit -no_init flow/clock_correlation.tcl
#
# A diagnostic of the tree stage's wire model, not a check. Every register
# clock pin's arrival at the slow corner is read twice on one routed
# layout: on placement estimates (what the tree stage balances with) and
# on the extraction at DIR/slow.spef. Per leaf net it writes the mean
# difference with the net's driver, load count, the half perimeter of its pins and its
# capacitance both ways, and a summary by that half perimeter.

set ::clock_tree_built 1
source flow/setup.tcl
open_stage $::env(CORR_ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrivals {} {
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            dict set found [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $found
}

proc net_cap {name} {
    set net [get_nets $name]
    return [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
}

# optional clock wire model for the estimate, "ohm/um fF/um" at slow
if {[info exists ::env(CORR_CLOCK_RC)]} {
    lassign $::env(CORR_CLOCK_RC) res cap
    set_wire_rc -corner slow -clock -resistance [expr {$res * 1e-3}] -capacitance [expr {$cap * 1e-3}]
}
estimate_parasitics -placement
set estimate [arrivals]
set leaf_nets [dict create]
foreach pin [dict keys $estimate] {
    set net [get_nets -of_objects [get_pins $pin]]
    dict lappend leaf_nets [get_full_name $net] $pin
}
set cap_estimate [dict create]
foreach name [dict keys $leaf_nets] {
    dict set cap_estimate $name [net_cap $name]
}

read_spef -corner slow $::env(CORR_SPEF)/slow.spef
set extracted [arrivals]

set out [open $::env(CORR_OUT) w]
puts $out "# leaf net, driver cell, registers, half perimeter of its pins um, wire cap fF estimate and extracted, mean arrival ns estimate and extracted, difference"
set bins [dict create]
set units [dict create]
set all {}
dict for {name pins} $leaf_nets {
    set est_sum 0.0
    set ext_sum 0.0
    foreach pin $pins {
        set est_sum [expr {$est_sum + [dict get $estimate $pin]}]
        set ext_sum [expr {$ext_sum + [dict get $extracted $pin]}]
    }
    set n [llength $pins]
    set db_net [$block findNet $name]
    set length 0.0
    set driver "-"
    if {$db_net ne "NULL"} {
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        if {[llength $xs]} {
            set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
        }
    }
    set difference [expr {($ext_sum - $est_sum) / $n}]
    lappend all $difference
    puts $out [format "%s %s %d %.1f %.2f %.2f %.4f %.4f %+.4f" $name $driver $n $length \
        [dict get $cap_estimate $name] [net_cap $name] [expr {$est_sum / $n}] [expr {$ext_sum / $n}] $difference]
    dict lappend units [lindex [split [lindex $pins 0] .] 0] $difference
    set bin [expr {$length < 100 ? "0-100" : $length < 200 ? "100-200" : $length < 400 ? "200-400" : "400+"}]
    dict lappend bins $bin $difference
}
puts $out ""
puts $out "# half perimeter of the leaf net's pins, nets, mean and range of the extracted minus estimated arrival (ns)"
foreach bin {0-100 100-200 200-400 400+} {
    if {![dict exists $bins $bin]} continue
    set values [lsort -real [dict get $bins $bin]]
    puts $out [format "%-8s %5d %+.3f %+.3f %+.3f" $bin [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}
puts $out ""
puts $out "# unit, leaf nets, mean and range of the extracted minus estimated arrival (ns)"
foreach unit [lsort [dict keys $units]] {
    set values [lsort -real [dict get $units $unit]]
    puts $out [format "%-20s %5d %+.3f %+.3f %+.3f" $unit [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}
puts $out ""
foreach {label set} [list estimate $estimate extracted $extracted] {
    set values [lsort -real [dict values $set]]
    puts $out [format "# register arrivals, %s: %.3f to %.3f ns, spread %.3f ns" $label [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts $out ""
puts $out "# histogram of extracted register arrivals, 25 ps bins: bin start ns, registers"
set histogram [dict create]
foreach value [dict values $extracted] {
    dict incr histogram [expr {int(floor($value / 0.025))}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
    puts $out [format "%.3f %6d" [expr {$bin * 0.025}] [dict get $histogram $bin]]
}
set values [lsort -real $all]
puts $out [format "%-8s %5d %+.3f %+.3f %+.3f" all [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
close $out
