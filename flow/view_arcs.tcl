# ------------------------------------------------------------------
# view_arcs.tcl: port arcs of a Liberty view from flat timing
# ------------------------------------------------------------------

namespace eval view_arcs {}

# Arrival of a clock's rising edge at the loads of its port, in ns. The
# chip's own driver delay ends there, so the arcs start from it.
proc view_arcs::clock_pin_arrival {clock side} {
    set times {}
    set edges [[lindex [[sta::find_pin $clock] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set vertex [[$edges next] to]
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key edge_clock - edge
            if {$edge_clock eq $clock && $edge eq "rise"} { lappend times $time }
        }
    }
    $edges finish
    if {![llength $times]} { error "view_arcs: no arrival of $clock at the loads of its port" }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

proc view_arcs::clock_pin_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach side {min max} {
            dict set arrivals $name $side [clock_pin_arrival $name $side]
        }
    }
    return $arrivals
}

proc view_arcs::keep_worst {arcs key value} {
    if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
        dict set arcs $key $value
    }
    return $arcs
}

# ------------------------------------------------------------------
# Input checks
# ------------------------------------------------------------------

# {port clock role data_edge} -> constraint in ns, the worst over the
# port's endpoints for each capturing clock. Data time runs from the first
# load of the port, clock time from the first load of the clock port, with
# the session's derate and without uncertainty. A path delay end (the
# resets' set_max_delay -ignore_clock_latency) keeps no clock latency.
proc view_arcs::input_checks {} {
    set clock_arrival [clock_pin_arrivals]
    set clock_ports [lmap clock [all_clocks] { get_name $clock }]
    set arcs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                -group_path_count 50 -endpoint_path_count 1]
            foreach end $ends {
                if {![$end is_check] && ![$end is_path_delay]} continue
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} continue
                set clock [get_name [$clock_edge clock]]
                if {[$clock_edge transition] ne "^"} {
                    error "view_arcs: $name is captured on a falling edge of $clock"
                }
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] \
                    - [get_property [lindex $points 1] arrival]}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set role [$end check_role]
                if {[$end is_path_delay]} {
                    set value [expr {$data + $margin}]
                } elseif {[$end min_max] eq "max"} {
                    set value [expr {$data - ($latency - [dict get $clock_arrival $clock min]) + $margin}]
                } else {
                    set value [expr {($latency - [dict get $clock_arrival $clock max]) - $data + $margin}]
                }
                set arcs [keep_worst $arcs [list $name $clock $role $edge] $value]
            }
        }
    }
    return $arcs
}

# ------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------

# {port clock data_edge} -> {late early load}: the delays in ns from the
# clock's rising edge at its first load to the output over the latest and
# the earliest path of each launching clock, and the external load in pF
# that they were timed with. Point arrivals count from the launching edge.
proc view_arcs::output_delays {} {
    set clock_arrival [clock_pin_arrivals]
    set arcs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            foreach edge {rise fall} {
                set late {}
                set early {}
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay min_max \
                    -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained]} continue
                    set arrival [get_property [lindex [get_property $end points] end] arrival]
                    if {[$end min_max] eq "max"} {
                        lappend late [expr {$arrival - [dict get $clock_arrival $clock_name max]}]
                    } else {
                        lappend early [expr {$arrival - [dict get $clock_arrival $clock_name min]}]
                    }
                }
                if {![llength $late] && ![llength $early]} continue
                if {![llength $late] || ![llength $early]} {
                    error "view_arcs: $name is not reached by both an early and a late path from $clock_name"
                }
                dict set arcs [list $name $clock_name $edge] \
                    [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $load]
            }
        }
    }
    return $arcs
}

# ------------------------------------------------------------------
# Liberty rewrite
# ------------------------------------------------------------------

proc view_arcs::interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The written model's check values are replaced by the input figures and
# its clock-to-output tables are moved, keeping their load slope, to pass
# through the late or the early output figure at the load it was timed
# with. The resets' arcs become recovery arcs. Every arc of the model must
# have a figure and every figure an arc.
proc view_arcs::write_liberty {written checks outputs side file comment} {
    set in [open $written]
    set out [open $file w]
    set used {}
    set pin ""
    while {[gets $in line] >= 0} {
        if {[regexp {^library \((\S+)\)} $line -> library] && $side eq "early"} {
            set line "library (${library}_early) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"$comment\";"
        } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            set capacitance 0
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> capacitance]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> clock]} {
        } elseif {[regexp {^(\s*)timing_type\s*:\s*(\S+);} $line -> indent type]} {
            set check ""
            if {$type in {setup_rising hold_rising}} {
                foreach role [dict get {setup_rising {setup recovery} hold_rising {hold removal}} $type] {
                    foreach edge {rise fall} {
                        if {[dict exists $checks [list $pin $clock $role $edge]]} { set check $role }
                    }
                }
                if {$check eq ""} { error "view_arcs: no figure for the $type arc of $pin to $clock" }
                set line "${indent}timing_type : ${check}_rising;"
            }
        } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
        } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {^(\s*)values\("(.*)"\);} $line -> indent values]} {
            set values [split [string map {" " ""} $values] ,]
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {$table in {rise_constraint fall_constraint}} {
                set key [list $pin $clock $check $edge]
                if {![dict exists $checks $key]} { error "view_arcs: no figure for the $check arc of $pin to $clock, $edge" }
                set values [list [dict get $checks $key]]
                dict set used $key 1
            } elseif {$table in {cell_rise cell_fall} && $type eq "rising_edge"} {
                set key [list $pin $clock $edge]
                if {![dict exists $outputs $key]} { error "view_arcs: no figure for the arc of $clock to $pin, $edge" }
                lassign [dict get $outputs $key] late early load
                set delay [expr {$side eq "late" ? $late : $early}]
                set shift [expr {$delay - [interpolate $index $values [expr {$capacitance + $load}]]}]
                set values [lmap value $values { expr {$value + $shift} }]
                dict set used $key 1
            }
            set line "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
        }
        puts $out $line
    }
    close $in
    close $out
    foreach key [concat [dict keys $checks] [dict keys $outputs]] {
        if {![dict exists $used $key]} { error "view_arcs: the model has no arc for the figure $key" }
    }
}

# ------------------------------------------------------------------
# Flat timing of the hand-off netlist
# ------------------------------------------------------------------

set views   $::env(BUILD_DIR)/views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  $::env(VIEW_CORNER)
set design  whinchat_hdr

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Port figures and views
# ------------------------------------------------------------------

# The check arcs carry the derate. The clock-to-output arcs are timed
# without it, because the chip derates them as any cell's delay.
if {[catch {
    set checks [view_arcs::input_checks]
    unset_timing_derate
    set outputs [view_arcs::output_delays]

    set written $views/${design}_${corner}_written.lib
    set comment "Written by write_timing_model, port arcs replaced from the flat timing by flow/view_arcs.tcl"
    view_arcs::write_liberty $written $checks $outputs late $views/${design}_$corner.lib $comment
    view_arcs::write_liberty $written $checks $outputs early $views/${design}_${corner}_early.lib $comment
    file delete $written
} message]} {
    puts "Error: $message"
    exit 1
}
puts "view_arcs: [dict size $checks] check figures and [dict size $outputs] output figures at $corner"
