# ------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ------------------------------------------------------------------

# usage: CHECK_ODB=build/whinchat_hdr/place/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set utilization_target    52.0
set utilization_tolerance 2.0
set aspect_target         4.0
set aspect_tolerance      0.01
set halo_min              10.0
set chain_count           8
set signal_top_layer      Metal5
set supply_layer          TopMetal1
set sram_large            RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_small            RM_IHPSG13_1P_256x64_c2_bm_bist

set failures 0

proc result {name ok detail} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
    return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL database           CHECK_ODB names no database"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

lassign [box_microns [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, aspect %.4f (%.1f +- %.2f)" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $aspect_target $aspect_tolerance]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "core %.2f %% (%.1f +- %.1f)" $utilization $utilization_target $utilization_tolerance]

# ------------------------------------------------------------------
# SRAM places and orientations
# ------------------------------------------------------------------

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set line_stores [macros_of $sram_large *u_line_store*]
set row_ram     [lindex [macros_of $sram_large *u_tile_encoder*] 0]
set fifo_ram    [lindex [macros_of $sram_small *u_write_master*] 0]
set sram_total  [expr {[llength $line_stores] + ($row_ram ne "") + ($fifo_ram ne "")}]
result sram_count [expr {[llength $line_stores] == 4 && $sram_total == 6}] \
    "[llength $line_stores] line stores, $sram_total SRAMs"
if {$sram_total != 6 || [llength $line_stores] != 4} {
    puts "FAIL summary            $failures checks failed"
    exit 1
}

# name, instance, orientation, edge (north or south), side (west or east)
set expected [list \
    "line store 0" [lindex $line_stores 0] R0 north west \
    "line store 1" [lindex $line_stores 1] R0 north west \
    "line store 2" [lindex $line_stores 2] MX south west \
    "line store 3" [lindex $line_stores 3] MX south west \
    "tile row RAM" $row_ram                R0 north east \
    "output FIFO"  $fifo_ram               MX south east]

set east_x0 [lindex [box_microns [$row_ram getBBox]] 0]
foreach {name inst orientation edge side} $expected {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set ok [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {$edge eq "north"} {
        set ok [expr {$ok && [near $y1 $core_y1]}]
    } else {
        set ok [expr {$ok && [near $y0 $core_y0]}]
    }
    if {$side eq "west"} {
        set ok [expr {$ok && $x1 < $east_x0}]
    } else {
        set ok [expr {$ok && [near $x1 $core_x1]}]
    }
    result macro $ok [format "%-12s %-3s at (%.2f, %.2f), %s %s" $name [$inst getOrient] $x0 $y0 $edge $side]
}

# the west pair sits side by side from the core's west edge
lassign [box_microns [[lindex $line_stores 0] getBBox]] ls0_x0 ls0_y0 ls0_x1 ls0_y1
lassign [box_microns [[lindex $line_stores 1] getBBox]] ls1_x0 ls1_y0 ls1_x1 ls1_y1
lassign [box_microns [[lindex $line_stores 2] getBBox]] ls2_x0 ls2_y0 ls2_x1 ls2_y1
lassign [box_microns [[lindex $line_stores 3] getBBox]] ls3_x0 ls3_y0 ls3_x1 ls3_y1
result macro [expr {[near $ls0_x0 $core_x0] && [near $ls2_x0 $core_x0] && $ls1_x0 > $ls0_x1 && $ls3_x0 > $ls2_x1}] \
    "line stores 0 and 2 on the west core edge, 1 and 3 east of them"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

foreach {name inst orientation edge side} $expected {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result keepout 0 "$name has no halo"
        continue
    }
    set smallest [tcl::mathfunc::min {*}[box_microns $halo]]
    result keepout [expr {$smallest >= $halo_min}] [format "%-12s halo %.1f um" $name $smallest]
}

proc covered {x0 y0 x1 y1} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
            return 1
        }
    }
    return 0
}
result keepout [covered $ls0_x1 $ls0_y0 $ls1_x0 $ls0_y1] [format "hard blockage in the north gap %.2f to %.2f um" $ls0_x1 $ls1_x0]
result keepout [covered $ls2_x1 $ls2_y0 $ls3_x0 $ls2_y1] [format "hard blockage in the south gap %.2f to %.2f um" $ls2_x1 $ls3_x0]

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach {name macro orientation edge side} $expected {
        lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo_min + 0.01 && $x0 < $mx1 + $halo_min - 0.01 && $y1 > $my0 - $halo_min + 0.01 && $y0 < $my1 + $halo_min - 0.01} {
            incr intruders
        }
    }
}
result keepout [expr {$intruders == 0}] "$intruders cells inside an SRAM halo"

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set middle_x0  [expr {$ls1_x1 + $halo_min}]
set middle_x1  [expr {[lindex [box_microns [$row_ram getBBox]] 0] - $halo_min}]
set channel_y0 [expr {$ls2_y1 + $halo_min}]
set channel_y1 [expr {$ls0_y0 - $halo_min}]
# the clocks enter side by side within 10 um of the north edge's middle
set die_xm     [expr {($die_x0 + $die_x1) / 2.0}]

# interface, port patterns, edge, low and high limit along that edge
set sides [list \
    "pixel input"  {s_axis_*}          north $middle_x0 $middle_x1 \
    "clocks"       {core_clk cfg_clk}  north [expr {$die_xm - 10.0}] [expr {$die_xm + 10.0}] \
    "AXI4 master"  {m_axi_*}           south [expr {max($middle_x0, $middle_x1 - 400.0)}] $middle_x1 \
    "AXI4-Lite"    {s_axil_* irq}      west  $channel_y0 $channel_y1 \
    "resets"       {*_rst_n}           west  $channel_y0 $channel_y1 \
    "scan"         {scan_* test_mode}  west  $channel_y0 $channel_y1]

set claimed {}
foreach {name patterns edge low high} $sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set match 1 }
        }
        if {!$match} continue
        lappend claimed $port
        incr count
        lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
        switch $edge {
            north { set ok [expr {[near $y1 $die_y1] && $x0 >= $low && $x1 <= $high}] }
            south { set ok [expr {[near $y0 $die_y0] && $x0 >= $low && $x1 <= $high}] }
            west  { set ok [expr {[near $x0 $die_x0] && $y0 >= $low && $y1 <= $high}] }
        }
        if {!$ok} { lappend wrong $port }
    }
    result pins [expr {$count > 0 && [llength $wrong] == 0}] \
        [format "%-12s %3d pins on the %s edge, %.0f to %.0f um%s" $name $count $edge $low $high \
            [expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]]
}

set unclaimed {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $claimed} { lappend unclaimed [$bterm getName] }
}
result pins [expr {[llength $unclaimed] == 0}] "[llength $unclaimed] ports outside every interface [lrange $unclaimed 0 4]"

# ------------------------------------------------------------------
# Routing and supply layers
# ------------------------------------------------------------------

set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set settings {}
foreach file [glob flow/*.tcl] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> bottom top]} {
            lappend settings "[file tail $file]: $bottom-$top"
            set level [[$tech findLayer $top] getRoutingLevel]
            result layers [expr {$level <= $top_level && $level > 0}] "signal layers $bottom-$top in [file tail $file]"
        }
    }
    close $handle
}
result layers [expr {[llength $settings] > 0}] "[llength $settings] set_routing_layers settings in flow/"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
    }
}
result layers [expr {$high_wires == 0}] "$high_wires signal wire segments above $signal_top_layer"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        result supply 0 "$supply net missing"
        continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    result supply [expr {$layers eq $supply_layer}] "$supply pins on [expr {[llength $layers] ? $layers : {no layer}}]"

    set above 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr above }
        }
    }
    result supply [expr {$above == 0}] "$supply has $above shapes on TopMetal2"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The clock port behind a clock pin, traced up through buffers,
# inverters and clock gates.
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set source [clock_source [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of($net) $source
    return $source
}

# The next flop or latch on a chain, through the buffers that repair put
# on the scan nets and the gate that holds scan_out low in functional mode.
proc chain_next {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return [list flop $inst] }
        if {[string match sg13g2_dll* $master] && $pin eq "D"} { return [list latch $inst] }
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] ||
            ([string match sg13g2_and2* $master] && $pin eq "A")} {
            set next [chain_next [[$inst findITerm X] getNet]]
            if {[llength $next]} { return $next }
        }
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result chains 0 "scan_in\[$index\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set crossings 0
    set latches 0
    set end ""
    set last ""
    while {$length <= $scan_flops} {
        lassign [chain_next $net] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq ""} break
        set domain [clock_source [[$item findITerm [expr {$kind eq "latch" ? "GATE_N" : "CLK"}]] getNet]]
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr length
            if {[llength $domains] && [lindex $domains end] ne $domain} {
                incr crossings
                if {$latches != $crossings} { set crossings -1 }
            }
            if {![llength $domains] || [lindex $domains end] ne $domain} { lappend domains $domain }
            set last $item
        }
        set net [[$item findITerm Q] getNet]
    }
    incr stitched $length
    lappend lengths $length
    set first_stage [expr {$last ne "" && [regexp {(async|sync)_stage\\?\[0\\?\]} [$last getName]]}]
    set ok [expr {$end eq "scan_out\[$index\]" && $crossings >= 0 && $latches == $crossings && [llength $domains] <= 2 && !$first_stage}]
    result chains $ok [format "chain %d: %d flops, clocks %s, %d lockup latches, ends at %s" \
        $index $length [join $domains " then "] $latches [expr {$end eq "" ? "nothing" : $end}]]
}

result chains [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result chains [expr {$spread <= 8}] "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

puts [format "%-4s %-18s %s" [expr {$failures ? "FAIL" : "PASS"}] summary "$failures checks failed"]
exit [expr {$failures ? 1 : 0}]
