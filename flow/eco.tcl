# ------------------------------------------------------------------
# eco.tcl: timing and electrical repair on the routed layout
# ------------------------------------------------------------------

# The layout, its extracted parasitics and the output folder come from
# make, so the stage can also run on the result of an earlier round.
set ::clock_tree_built 1
source flow/setup.tcl
open_stage $::env(ECO_LAYOUT)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)

# Nets that the repair below changes lose their extracted parasitics and
# are estimated again, so the source of estimates is set before the
# extraction is read over every net. Without it, run 08's round timed its
# new nets without wires (EST-0027), and run 18's round put an
# sg13g2_buf_1 on eight loads (0.93 ns of slew). Estimates from global
# routes stopped a second round (RSZ-0074, a route to 5 of 6 pins): the
# stored guides miss what antenna repair and the last round changed, and
# global_route does not route a layout whose nets all have wires. So
# changed nets are estimated on placement, as Steiner trees.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
estimate_parasitics -placement

read_spef -corner slow $::env(ECO_PARASITICS)/slow.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast.spef

proc slack_summary {file} {
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

slack_summary $reports/before.rpt

# ------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------

# A net is rerouted when any of its pins belongs to a new, resized or
# moved cell, or when its pins change.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [signal_nets $block] {
    dict set nets_before [$net getName] [net_signature $net]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# A net that the resizer touches is timed on its global route until the
# round is extracted again, so design repair fixes only real violations
# and setup repair keeps a wider margin here.
repair_design

# ------------------------------------------------------------------
# SRAM outputs over their load limit
# ------------------------------------------------------------------

# The resizer does not buffer a macro's output, so a read data pin that
# drives more than its Liberty limit gets a buffer beside the pin.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]

set sram_buffers 0
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    lassign [$iterm getAvgXY] found x y
    incr sram_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
        -location [list [micron $x] [micron $y]] -buffer_name sram_out_buffer_$sram_buffers -net_name sram_out
}
puts "eco: $sram_buffers SRAM output buffers"

# ------------------------------------------------------------------
# Shared hold delay
# ------------------------------------------------------------------

# Hold repair puts its delay where a net fans out, so a setup-critical
# branch can carry delay that only another branch needs: in run 13 an
# input's hold cell sat ahead of both the pixel registers and the unit
# clock gate, whose clock pin lies 3 ns ahead of the registers. On a
# failing setup path, the load that follows a shared hold cell moves to
# the cell's input net. Hold repair below then pads only the branch that
# needs it.
set unshared {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin_name [lindex $pins $index]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL" || ![string match hold* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads < 2} continue
        lappend unshared [$inst getName] [lindex $pins [expr {$index + 1}]]
    }
}
set moved 0
foreach {name load_name} $unshared {
    set inst [$block findInst $name]
    set slash [string last / $load_name]
    set load_inst [$block findInst [string range $load_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $load_inst eq "NULL"} continue
    set load [$load_inst findITerm [string range $load_name [expr {$slash + 1}] end]]
    set input [[$inst findITerm A] getNet]
    if {$load eq "NULL" || [$load getNet] ne [[$inst findITerm X] getNet]} continue
    $load disconnect
    $load connect $input
    incr moved
}
puts "eco: $moved loads moved off shared hold delay cells"

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------

repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose

# Earlier hold repair put delay cells on shared segments of setup-critical
# paths, several of them in series where one would serve. A delay cell on
# a failing setup path is removed when the hold slack through it exceeds
# its own slow-corner delay by 0.05 ns, and setup is repaired again.
set trimmed 0
set kept {}
for {set round 0} {$round < 400} {incr round} {

    # Path objects go stale once a slack is queried, so the delay cells of
    # every failing path are collected first.
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        set previous_arrival ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set pin_name [get_full_name $pin]
            set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]
                && [get_property $pin direction] eq "output" && $previous_arrival ne ""} {
                lappend candidates [list [$inst getName] $pin_name [expr {$arrival - $previous_arrival}]]
            }
            set previous_arrival $arrival
        }
    }

    set found ""
    foreach candidate $candidates {
        lassign $candidate name pin_name delay
        if {$name in $kept} continue
        if {[get_property [get_pins $pin_name] slack_min] > $delay + 0.05} {
            set found $name
            break
        }
    }
    if {$found eq ""} break
    remove_buffers $found
    if {[$block findInst $found] ne "NULL"} {
        lappend kept $found
        continue
    }
    incr trimmed
}
puts "eco: $trimmed hold delay cells removed from setup paths"

repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose

# ------------------------------------------------------------------
# SRAM inputs near their slew limit
# ------------------------------------------------------------------

# The SRAMs' inputs allow 0.5952 ns of slew, less than the flow's 0.75 ns,
# and placement left sg13g2_buf_1 and buf_2 on long nets into them: trial
# t22a reached 0.601 ns at the row SRAM's A_DIN[16] after extraction. A
# buffer that drives an SRAM input above 0.50 ns is made the next size up.
set upsized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= 0.50} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_inst [$driver getInst]
            set master [[$driver_inst getMaster] getName]
            set sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
            if {![dict exists $sizes $master]} {
                puts "eco: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, driver $master left as it is"
                continue
            }
            replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */[dict get $sizes $master]] 0]
            incr upsized
        }
    }
}
puts "eco: $upsized SRAM input drivers made larger"

# New nets are timed on placement estimates here, the rest on the
# extraction, so sign-off gives the final figures.
slack_summary $reports/after.rpt

# diodes for SRAM pins whose nets changed (flow/macro_diodes.tcl)
source flow/macro_diodes.tcl
lassign [macro_diodes_insert] created kept
puts "eco: $created SRAM diodes placed, $kept kept"

# Only new and resized cells move. The rest are locked around the
# legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------
# Reroute the changed nets
# ------------------------------------------------------------------

set rerouted 0
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

filler_placement $fillers
global_connect

set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt

write_db $reports/5_eco.odb
macro_diodes_report $reports/macro_diodes.rpt
