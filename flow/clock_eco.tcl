# ------------------------------------------------------------------
# clock_eco.tcl: clock balance on the extracted routed layout
# ------------------------------------------------------------------

# make runs this twice, the second time on the first pass's layout and
# extraction, so that leaf nets moved by the first pass's rerouting are
# balanced too.
set ::clock_tree_built 1
source flow/setup.tcl
open_stage $::env(CLOCK_ECO_LAYOUT)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set out     $::env(CLOCK_ECO_DIR)
set report  [open $out/clock_eco.rpt w]

proc note {label value} {
    puts $::report [format "%-48s %s" $label $value]
    flush $::report
}

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(CLOCK_ECO_PARASITICS)/slow.spef
read_spef -corner fast $::env(CLOCK_ECO_PARASITICS)/fast.spef

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

# antenna diodes are no loads here
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads $iterm
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [micron $x] [micron $y]]
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_dll* $master]}]
}

# Late arrival of the rising clock at each register clock pin of either
# clock, slow corner, as scripts/clock_tree.tcl reads it. cfg_clk's
# registers share the tree stage's target, and its mean must stay within
# 0.10 ns of core_clk's, which the stages put in here would otherwise eat.
proc register_arrivals {} {
    set found [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_*df* $master] && ![string match sg13g2_dll* $master]} continue
        set clocks [get_property $pin clocks]
        set names [get_property $clocks full_name]
        if {[lsearch -exact $names core_clk] < 0 && [lsearch -exact $names cfg_clk] < 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { error "clock_eco: no database pin for [get_full_name $pin]" }
        dict set found $iterm [get_property $pin arrival_max_rise]
    }
    return $found
}

proc pin_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# ------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------

set arrivals [register_arrivals]
set values [lsort -real [dict values $arrivals]]
note "registers, slow, extracted" [format "%d, %.3f to %.3f ns" [llength $values] [lindex $values 0] [lindex $values end]]

# delay of one balance stage (sg13g2_buf_2 driving one load), measured
set stage_sum 0.0
set stage_n 0
foreach inst [$block getInsts] {
    if {![string match clk_balance_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [loads_of $net]] != 1} continue
    set delay [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
    set stage_sum [expr {$stage_sum + $delay}]
    incr stage_n
}
if {!$stage_n} { error "clock_eco: no balance stage to measure" }
set stage [expr {$stage_sum / $stage_n}]
note "balance stage delay, slow, extracted" [format "%.3f ns (mean of %d)" $stage $stage_n]

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Takes one single-load stage out in the database, since remove_buffers
# stops with GRT-0703 here while global routing is incremental. Its load
# moves to the net ahead, which is routed again.
set ::shortened_pins {}
set ::stages_out {}
proc take_out_stage {stage_inst} {
    set ahead [[$stage_inst findITerm A] getNet]
    set load [lindex [loads_of [[$stage_inst findITerm X] getNet]] 0]
    set old_net [$load getNet]
    $load disconnect
    [$stage_inst findITerm A] disconnect
    [$stage_inst findITerm X] disconnect
    odb::dbInst_destroy $stage_inst
    # a diode beside the load goes with it
    foreach diode [$old_net getITerms] {
        $diode disconnect
        $diode connect $ahead
    }
    if {![llength [$old_net getBTerms]]} {
        set wire [$old_net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        odb::dbNet_destroy $old_net
    }
    $load connect $ahead
    lappend ::shortened_pins $load
}

# the single-load stage right ahead of a pin, or NULL
proc stage_ahead {pin} {
    set upstream [driver_of [$pin getNet]]
    if {$upstream eq ""} { return NULL }
    set inst [$upstream getInst]
    set name [$inst getName]
    if {![string match clk_balance_* $name] && ![string match clk_eco_* $name]} { return NULL }
    if {[llength [loads_of [$pin getNet]]] != 1} { return NULL }
    return $inst
}

proc input_pin {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    return $pin
}

# ------------------------------------------------------------------
# 1. Spread leaf nets are split by place
# ------------------------------------------------------------------

# A leaf net of eight registers or fewer is not split at the tree stage,
# however far apart they lie. Run 23's line-store read flags sat 1,190 um
# from their sg13g2_buf_16 and saw 181 ps of clock slew at the typical
# corner (limit 150). A leaf net with a register over 400 um from its
# driver is therefore split by halving along its longer side until no
# group spans over 300 um, each group behind an sg13g2_buf_4 at its
# centre, and the stage right ahead of the driver comes out to make up
# for the new one. A single new buffer for the far registers alone made
# them the latest in the block (run 24 A). The net's registers sit out
# the pass's balance, since the extraction does not hold the new nets.
proc spread_groups {entries} {
    if {[llength $entries] < 2} { return [list $entries] }
    set xs {}
    set ys {}
    foreach entry $entries { lappend xs [lindex $entry 0]; lappend ys [lindex $entry 1] }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$wide + $tall <= 300.0} { return [list $entries] }
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [spread_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [spread_groups [lrange $sorted $half end]]]
}

set far_distance 400.0
set far_nets 0
set far_buffers 0
set far_registers [dict create]
set leaf_nets [dict create]
dict for {iterm arrival} $arrivals {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set leaf_nets $net 1 }
}
foreach net [dict keys $leaf_nets] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [iterm_xy $driver] dx dy
    set entries {}
    set far 0
    foreach load [loads_of $net] {
        lassign [iterm_xy $load] x y
        if {abs($x - $dx) + abs($y - $dy) > $far_distance} { set far 1 }
        lappend entries [list $x $y $load]
    }
    if {!$far} continue
    incr far_nets
    set ahead [stage_ahead [input_pin [$driver getInst]]]
    foreach group [spread_groups $entries] {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach entry $group {
            set sx [expr {$sx + [lindex $entry 0]}]
            set sy [expr {$sy + [lindex $entry 1]}]
            lappend pins [sta_pin [lindex $entry 2]]
            dict set far_registers [lindex $entry 2] 1
        }
        set name clk_far_[incr far_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
            -location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] \
            -buffer_name $name -net_name ${name}_net
        [[lindex [lindex $group 0] 2] getNet] setSigType CLOCK
    }
    if {$ahead ne "NULL"} { lappend ::stages_out [$ahead getName] }
}
note "spread leaf nets split" [format "%d into %d groups, %d registers" $far_nets $far_buffers [dict size $far_registers]]
dict for {iterm unused} $far_registers { if {[dict exists $arrivals $iterm]} { dict unset arrivals $iterm } }
set values [lsort -real [dict values $arrivals]]

# The project's limit is 0.30 ns. The window keeps 0.03 ns for the timing
# ECO and the fresh extraction after this stage.
set window 0.27

# Nothing to do within the window
if {!$far_nets && [lindex $values end] - [lindex $values 0] <= $window} {
    note "result" [format "spread %.3f ns within the window of %.3f ns, layout unchanged" \
        [expr {[lindex $values end] - [lindex $values 0]}] $window]
    close $report
    file copy -force $::env(CLOCK_ECO_LAYOUT) $out/5_clock_eco.odb
    exit
}

# ------------------------------------------------------------------
# 2. Late units lose balance stages ahead of their unit gate
# ------------------------------------------------------------------

set unit_latest [dict create]
dict for {iterm arrival} $arrivals {
    set unit [lindex [split [[$iterm getInst] getName] .] 0]
    if {![dict exists $unit_latest $unit] || $arrival > [dict get $unit_latest $unit]} {
        dict set unit_latest $unit $arrival
    }
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $unit_latest]
lassign $ranked top_unit top_latest next_unit next_latest
note "latest units" [format "%s %.3f ns, %s %.3f ns" $top_unit $top_latest $next_unit $next_latest]

set removed 0
set gate [$block findInst $top_unit.u_unit_gate.u_cell]
if {$gate ne "NULL"} {
    set lead [expr {$top_latest - $next_latest}]
    set count [expr {int(floor($lead / $stage + 0.5))}]
    set names {}
    set iterm [$gate findITerm CLK]
    while {[llength $names] < $count} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match clk_balance_* [$inst getName]]} break
        if {[llength [loads_of [$iterm getNet]]] != 1} break
        lappend names [$inst getName]
        set iterm [$inst findITerm A]
    }
    if {[llength $names]} {
        remove_buffers {*}$names
        set removed [llength $names]
        # the net that now feeds the gate is routed again
        set ::unit_gate_net [[$gate findITerm CLK] getNet]
    }
    note "balance stages removed ahead of $top_unit" [format "%d (unit %.3f ns later than the next)" $removed $lead]
}

# earliest and latest register of each leaf net (the net at the clock pins)
set leaf_low  [dict create]
set leaf_high [dict create]
set adjusted {}
dict for {iterm arrival} $arrivals {
    if {$removed && [string match $top_unit.* [[$iterm getInst] getName]]} { set arrival [expr {$arrival - $removed * $stage}] }
    lappend adjusted $arrival
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $leaf_low $net] || $arrival < [dict get $leaf_low $net]} { dict set leaf_low $net $arrival }
    if {![dict exists $leaf_high $net] || $arrival > [dict get $leaf_high $net]} { dict set leaf_high $net $arrival }
}

# ------------------------------------------------------------------
# 3. Late leaf nets lose stages ahead of their driver
# ------------------------------------------------------------------

# Single-load balance and ECO stages ahead of a leaf driver serve that
# leaf net alone. Each takes off about its own delay when removed.
proc removable_stages {net} {
    set stages {}
    set driver [driver_of $net]
    if {$driver eq ""} { return $stages }
    set inst [$driver getInst]
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    while {$pin ne "NULL"} {
        set upstream [driver_of [$pin getNet]]
        if {$upstream eq ""} break
        set stage_inst [$upstream getInst]
        set name [$stage_inst getName]
        if {![string match clk_balance_* $name] && ![string match clk_eco_* $name]} break
        if {[llength [loads_of [$pin getNet]]] != 1} break
        set delay [expr {[pin_arrival $upstream] - [pin_arrival [$stage_inst findITerm A]]}]
        lappend stages $name $delay
        set pin [$stage_inst findITerm A]
    }
    return $stages
}

# A stage put in by the last pass can give twice the delay counted, where
# it follows a long wire (run 23: 0.241 ns for 0.111 counted), and one
# late leaf net then set the window for all (1,165 stages added). The
# window's top is therefore the 99.5th percentile, or the earliest that a
# late leaf net can reach by losing its stages, whichever is later.
set adjusted [lsort -real $adjusted]
set high [lindex $adjusted [expr {int(0.995 * ([llength $adjusted] - 1))}]]
set late_stages [dict create]
dict for {net latest} $leaf_high {
    if {$latest <= $high} continue
    set stages [removable_stages $net]
    dict set late_stages $net $stages
    set total 0.0
    foreach {name delay} $stages { set total [expr {$total + $delay}] }
    set high [expr {max($high, $latest - $total)}]
}
set low [expr {$high - $window}]
note "window" [format "%.3f to %.3f ns" $low $high]

set stages_removed 0
set nets_shortened 0
dict for {net stages} $late_stages {
    set latest [dict get $leaf_high $net]
    set earliest [dict get $leaf_low $net]
    if {$latest <= $high} continue
    set names {}
    set gain 0.0
    foreach {name delay} $stages {
        if {$latest - $gain <= $high} break
        if {$earliest - $gain - $delay < $low} break
        lappend names $name
        set gain [expr {$gain + $delay}]
    }
    if {![llength $names]} continue
    lappend ::stages_out {*}$names
    dict set leaf_high $net [expr {$latest - $gain}]
    dict set leaf_low $net [expr {$earliest - $gain}]
    incr stages_removed [llength $names]
    incr nets_shortened
}
note "leaf nets shortened" [format "%d with %d stages removed" $nets_shortened $stages_removed]

# Stages come out only once every arrival has been read. The estimator
# then starts afresh, because the nets that lost their stages leave it in
# an inconsistent state (EST-0104 at the next insert_buffer, run 24 B).
foreach name [lsort -unique $::stages_out] { take_out_stage [$block findInst $name] }
if {[llength $::stages_out]} { estimate_parasitics -placement }

# ------------------------------------------------------------------
# 4. Early leaf nets get stages ahead of their driver
# ------------------------------------------------------------------

# A stage put in here, ahead of a leaf buffer, gives less than the tree
# stage's stages measured above: run 22 counted 0.157 ns, its stages gave
# about 0.106 ns after extraction, and 440 registers stayed below the
# window (skew 0.349 ns). What a net needs is therefore counted at 0.7 of
# the measured delay, and the room below the window's top at the full one.
set eco_stage [expr {0.7 * $stage}]
note "stage counted for the need" [format "%.3f ns" $eco_stage]

set added 0
set nets_lengthened 0
set too_wide 0
dict for {net earliest} $leaf_low {
    if {$earliest >= $low} continue
    set latest [dict get $leaf_high $net]
    set need [expr {int(ceil(($low - $earliest) / $eco_stage))}]
    set room [expr {int(floor(($high - $latest) / $stage))}]
    set count [expr {min($need, $room)}]
    if {$count < $need} { incr too_wide }
    if {$count <= 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    lassign [iterm_xy $driver] x y
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
        # a gate drives the registers: the first stage goes after it and
        # drives them, the others ahead of that stage
        incr added
        set name clk_eco_$added
        set loads [loads_of $net]
        set pins {}
        foreach load $loads { lappend pins [sta_pin $load] }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # the new buffer drives the loads' net now
        set new_net [[lindex $loads 0] getNet]
        $new_net setSigType CLOCK
        set inst [[driver_of $new_net] getInst]
        incr count -1
    }
    for {set k 0} {$k < $count} {incr k} {
        incr added
        set name clk_eco_$added
        set pin [$inst findITerm A]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[$pin getNet] getName] -load_pins [list [sta_pin $pin]] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        [$pin getNet] setSigType CLOCK
    }
    incr nets_lengthened
}
note "leaf nets lengthened" [format "%d with %d stages (%d could not reach the window)" $nets_lengthened $added $too_wide]

# ------------------------------------------------------------------
# Legalize and route the changed nets
# ------------------------------------------------------------------

# diodes for SRAM pins whose nets changed (flow/macro_diodes.tcl)
source flow/macro_diodes.tcl
lassign [macro_diodes_insert] created kept
note "SRAM diodes placed, kept" "$created, $kept"

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $before [[$iterm getInst] getName]]} { set touched 1; break }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
# the nets that lost stages
if {[info exists ::unit_gate_net]} {
    set wire [$::unit_gate_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
foreach pin $::shortened_pins {
    if {[$pin getNet] eq "NULL"} continue
    set wire [[$pin getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
note "nets routed again" $rerouted

global_route -end_incremental -congestion_report_file $out/congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $out/antennas.rpt
write_db $out/5_clock_eco.odb
macro_diodes_report $out/macro_diodes.rpt
close $report
