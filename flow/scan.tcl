# ------------------------------------------------------------------
# scan.tcl: shared tie cells and scan chains by domain
# ------------------------------------------------------------------

source flow/setup.tcl
open_stage $build_dir/place/3_place.odb

set block  [ord::get_db_block]
set chains 8

# ------------------------------------------------------------------
# Shared tie cells
# ------------------------------------------------------------------

# Every flop without a reset arrives here with a tie cell of its own on
# RESET_B. Loads are walked in 30 um columns, up one column and down the
# next, and each run of up to 8 loads within 60 um (half perimeter)
# shares the first tie. The others are removed. The resizer must not run
# in this session before these edits, or it keeps the removed drivers.
set tie_fanout   8
set tie_column   [dbu 30.0]
set tie_span     [dbu 60.0]
set ties_before  0
set ties_removed 0

foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        incr ties_before
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            set column [expr {$x / $tie_column}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend loads [list $column $key $x $y $iterm $inst $net]
        }
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]

    set group {}
    lappend loads {}
    foreach load $loads {
        if {[llength $group]} {
            lassign [lindex $group 0] column key x0 y0 keeper_iterm keeper_inst keeper_net
            set xs {}
            set ys {}
            foreach member [concat $group [list $load]] {
                if {[llength $member]} {
                    lappend xs [lindex $member 2]
                    lappend ys [lindex $member 3]
                }
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {![llength $load] || [llength $group] >= $tie_fanout || $span > $tie_span} {
                foreach member [lrange $group 1 end] {
                    lassign $member column key x y iterm inst net
                    $iterm disconnect
                    $iterm connect $keeper_net
                    if {[llength [$net getITerms]] == 1} {
                        odb::dbInst_destroy $inst
                        odb::dbNet_destroy $net
                        incr ties_removed
                    }
                }
                set group {}
            }
        }
        if {[llength $load]} { lappend group $load }
    }
}

set tie_report [open $build_dir/scan/ties.rpt w]
puts $tie_report [format "%-28s %8d" "tie cells before sharing" $ties_before]
puts $tie_report [format "%-28s %8d" "tie cells after sharing" [expr {$ties_before - $ties_removed}]]
close $tie_report

# ------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name is missing" }
    return [$bterm getNet]
}

proc domain_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
    }
    return $found
}
set cfg_names  [domain_flops cfg_clk]
set core_names [domain_flops core_clk]

# A synchronizer's stages form one unit in stage order, so that a first
# stage is followed only by its own second stage and never ends a chain.
set units {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    incr flop_count
    set name [$inst getName]
    if {[regexp {^(.*\.)(async_stage|sync_stage|toggle_sample)\\\[([0-9])\\\]} $name -> prefix stage index]} {
        set order [expr {($stage eq "sync_stage" ? 10 : 0) + $index}]
        dict lappend synchronizers $prefix [list $order $inst]
        continue
    }
    dict lappend units [dict exists $cfg_names $name] [list $inst]
}
foreach prefix [dict keys $synchronizers] {
    set stages {}
    foreach stage [lsort -integer -index 0 [dict get $synchronizers $prefix]] { lappend stages [lindex $stage 1] }
    set domains {}
    foreach inst $stages { lappend domains [dict exists $cfg_names [$inst getName]] }
    if {[llength [lsort -unique $domains]] != 1} { error "synchronizer $prefix spans both clocks" }
    dict lappend units [lindex $domains 0] $stages
}

set cfg_units  [expr {[dict exists $units 1] ? [dict get $units 1] : {}}]
set core_units [dict get $units 0]
set cfg_count 0
foreach unit $cfg_units { incr cfg_count [llength $unit] }
set core_count [expr {$flop_count - $cfg_count}]
if {$core_count != [dict size $core_names]} {
    error "$core_count core flops do not match the core_clk registers"
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Chain 0 shifts the cfg_clk flops first, then core_clk flops, and the
# other chains hold core_clk flops alone. The core flops are cut into
# bands of equal count from south to north. Each band is walked east
# along its lower half and back west along its upper half, in 20 um
# columns taken alternately upward and downward, so every chain starts
# and ends near its ports on the west edge.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {($flop_count * ($chain + 1)) / $chains - ($flop_count * $chain) / $chains}]
}

set sorted {}
foreach unit $core_units {
    lassign [location [lindex $unit 0]] x y
    lappend sorted [list $y $x $unit]
}
set sorted [lsort -integer -index 0 $sorted]

set column [dbu 20.0]
set bands {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set want [expr {[lindex $lengths $chain] - ($chain == 0 ? $cfg_count : 0)}]
    set band {}
    set taken 0
    while {$start < [llength $sorted] && ($taken < $want || $chain == $chains - 1)} {
        set entry [lindex $sorted $start]
        lappend band $entry
        incr taken [llength [lindex $entry 2]]
        incr start
    }

    set middle [lindex $band [expr {[llength $band] / 2}] 0]
    set east {}
    set west {}
    foreach entry $band {
        lassign $entry y x unit
        set slot [expr {$x / $column}]
        if {$y < $middle} {
            lappend east [list $slot [expr {$slot % 2 ? -$y : $y}] $unit]
        } else {
            lappend west [list $slot [expr {$slot % 2 ? $y : -$y}] $unit]
        }
    }
    set east [lsort -integer -index 0 [lsort -integer -index 1 $east]]
    set west [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $west]]
    set order {}
    foreach entry [concat $east $west] { lappend order [lindex $entry 2] }

    # The last flop reaches scan_out, which is timed against the mean
    # clock arrival in shift. Flops on the ungated clock sit near that
    # mean, so the last such unit of the band is moved to its end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set last [lindex $order $index end]
        set clock_net [[$last findITerm CLK] getNet]
        set output_net [[$last findITerm Q] getNet]
        if {[llength [$clock_net getBTerms]] && ($output_net eq "NULL" || ![llength [$output_net getBTerms]])} {
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            break
        }
    }
    lappend bands $order
}

# cfg_clk flops by nearest neighbour from scan_in[0]
set bterm [$block findBTerm {scan_in[0]}]
lassign [location $bterm] here_x here_y
set remaining $cfg_units
set cfg_order {}
while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $remaining {
        lassign [location [lindex $unit 0]] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set unit [lindex $remaining $best]
    lappend cfg_order $unit
    lassign [location [lindex $unit end]] here_x here_y
    set remaining [lreplace $remaining $best $best]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set scan_enable [port_net scan_en]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set and_master   [[ord::get_db] findMaster sg13g2_and2_1]

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set chain_report [open $build_dir/scan/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells {}
    if {$chain == 0} {
        foreach unit $cfg_order { lappend cells {*}$unit }
        set last_cfg [lindex $cells end]
    }
    foreach unit [lindex $bands $chain] { lappend cells {*}$unit }

    set previous [port_net "scan_in\[$chain\]"]
    set elements [list "scan_in\[$chain\]"]
    set count 0
    foreach inst $cells {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        lappend elements [$inst getName]
        incr count

        # The lockup latch is open while cfg_clk is low, so the first core
        # flop takes the last cfg flop's value half a cycle late. That
        # covers the skew between the two trees during shift.
        if {$chain == 0 && $inst eq $last_cfg} {
            lassign [location $inst] x y
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
            set tie [odb::dbInst_create $block $high_master scan_lockup_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
            set latch_net [odb::dbNet_create $block scan_lockup_q]
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            set previous $latch_net
            lappend elements "[$latch getName] (lockup latch)"
        }
    }

    # The chain reaches its port through an AND with scan_en, so scan_out
    # stays low in functional mode as the RTL ties it, and the last flop
    # is no port register there. The RTL tie cell is removed.
    set port [port_net "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    lassign [location [lindex $cells end]] x y
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $port
    lappend elements "[$gate getName] (AND with scan_en)"
    lappend elements "scan_out\[$chain\]"

    puts $chain_report "chain $chain length $count"
    foreach element $elements { puts $chain_report "  $element" }
}
close $chain_report

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port meets one buffer next to its pin, so the integrator sees a
# known drive and load. The clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "constraints leave endpoints or clocks unchecked"
}

write_db $build_dir/scan/3_scan.odb

report_worst_slack -max > $build_dir/scan/summary.rpt
report_tns -max >> $build_dir/scan/summary.rpt
