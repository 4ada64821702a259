# ------------------------------------------------------------------
# views_read_back.tcl: the hand-off views read back as a user would
# ------------------------------------------------------------------

# usage: VIEWS_STEP=STEP VIEWS_DIR=DIR READ_BACK_DIR=OUT [more] openroad -exit -no_init scripts/views_read_back.tcl
#        (steps pins and lef), or sta -no_splash -exit scripts/views_read_back.tcl (flat, model)
#
#   pins    READ_BACK_ODB=final.odb: the layout's pins and outline, into OUT/pins_layout.txt
#   lef     a fresh database with the kit's technology LEF and the block's
#           LEF abstract: outline, every pin on its layer and place, the
#           supply pins on TopMetal1 and obstructions on Metal1 to Metal5
#   flat    VIEW_CORNER=C: the view netlist with the cells' Liberty and the
#           view SPEF of that corner, timed with the functional SDC; each
#           port's worst setup and hold slack into OUT/ports_flat_C.txt and
#           the port delays' reference clock latencies into OUT/reference_C.txt
#   model   VIEW_CORNER=C [VIEW_LIBERTY=FILE]: the block's late and early
#           Liberty views (FILE and FILE_early) in a one-instance top, timed
#           with the same SDC; each port's slack into OUT/ports_model_C.txt,
#           compared with the flat figures
#
# The functional SDC gives each port delay against a register near the
# block's mean clock arrival (a reference pin). In the top of the model
# step the reference pin is the block's clock pin, so its port delays are
# moved by that register's latency from the clock port in the flat step:
# the late latency for setup and the early one for hold, at inputs and
# outputs alike, as OpenSTA's path reports of the flat netlist show them.

set step    $::env(VIEWS_STEP)
set out     $::env(READ_BACK_DIR)
set design  whinchat_hdr
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views   [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : ""}]

# A port's slack on the model may exceed the flat one by at most the
# first figure and fall short of it by at most the second (ns). The
# physical design document, section 12, derives both.
set optimism_limit  0.005
set pessimism_limit 0.010

proc fail {text} {
    puts "FAIL views_read_back: $text"
    exit 1
}

proc need {file} {
    if {![file readable $file]} { fail "no file at $file" }
    return $file
}

proc corner_names {corner} {
    if {![dict exists {slow 1 typ 1 fast 1} $corner]} { fail "unknown corner '$corner'" }
    return [list [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner] \
                 [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]]
}

# pin name, layer and box in microns, one line a shape, sorted
proc shape_lines {name shapes} {
    set lines {}
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh
        lappend lines [format "%s %s %.3f %.3f %.3f %.3f" $name $layer $xl $yl $xh $yh]
    }
    return $lines
}

# ------------------------------------------------------------------
# Port slack, shared by the flat and model steps
# ------------------------------------------------------------------

# the worst path's slack and its check, recovery or setup for the late side
proc path_slack {direction side port} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $end $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return {none none} }
    set path [lindex $paths 0]
    set check [expr {$side eq "min" ? "hold" : [$path check_role] eq "recovery" ? "recovery" : "setup"}]
    return [list [format "%.4f" [get_property $path slack]] $check]
}

proc write_port_slacks {file} {
    set stream [open $file w]
    puts $stream "# port direction late_check setup_slack_ns hold_slack_ns"
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_property $clock name] }
    foreach direction {input output} {
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clocks} continue
            lassign [path_slack $direction max $port] setup check
            lassign [path_slack $direction min $port] hold
            puts $stream [format "%s %s %s %s %s" $name $direction $check $setup $hold]
        }
    }
    close $stream
}

proc read_port_slacks {file} {
    set found {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 5} { fail "a line of $file is not understood: $line" }
        lassign $line port direction check setup hold
        dict set found $port [list $direction $setup $hold $check]
    }
    close $stream
    if {![dict size $found]} { fail "$file holds no port" }
    return $found
}

# arrivals of a clock's rising edge at a vertex, early (min) or late (max)
proc rise_arrivals {vertex clock side} {
    set times {}
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
        lassign $edge edge_clock - edge_rise
        if {$edge_clock eq $clock && $edge_rise eq "rise"} { lappend times $time }
    }
    return $times
}

# ------------------------------------------------------------------
# pins: the layout's pins
# ------------------------------------------------------------------

if {$step eq "pins"} {
    read_db [need $::env(READ_BACK_ODB)]
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set lines {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] \
                    [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
            }
        }
        lappend lines {*}[shape_lines [$bterm getName] $shapes]
    }
    set die [$block getDieArea]
    set stream [open $out/pins_layout.txt w]
    puts $stream [format "outline %.3f %.3f" [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]]
    foreach line [lsort $lines] { puts $stream $line }
    close $stream
    puts "views_read_back: [llength $lines] pin shapes of [llength [$block getBTerms]] pins written"
    exit 0
}

# ------------------------------------------------------------------
# lef: the LEF abstract in a fresh database
# ------------------------------------------------------------------

if {$step eq "lef"} {
    read_lef [need $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
    read_lef [need $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail "the LEF abstract defines no macro $design" }
    set scale [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

    set stream [open [need $out/pins_layout.txt]]
    set reference {}
    while {[gets $stream line] >= 0} {
        if {[lindex $line 0] eq "outline"} {
            lassign $line - width height
        } else {
            lappend reference $line
        }
    }
    close $stream

    set failed 0
    set lef_width  [expr {[$master getWidth] / $scale}]
    set lef_height [expr {[$master getHeight] / $scale}]
    if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        puts [format "FAIL views_read_back: the abstract is %.3f x %.3f um, the layout %.3f x %.3f um" \
            $lef_width $lef_height $width $height]
        set failed 1
    }

    # The abstract's pin shapes lie in the macro's own origin, which is the
    # die's lower left corner.
    set lines {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] \
                    [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
                }
            }
        }
        lappend lines {*}[shape_lines [$mterm getName] $shapes]
    }
    set lines [lsort $lines]
    set missing [lmap line $reference { expr {$line in $lines ? [continue] : $line} }]
    set extra   [lmap line $lines { expr {$line in $reference ? [continue] : $line} }]
    foreach line [lrange $missing 0 9] { puts "FAIL views_read_back: layout pin shape not in the abstract: $line" }
    foreach line [lrange $extra 0 9] { puts "FAIL views_read_back: abstract pin shape not in the layout: $line" }
    if {[llength $missing] || [llength $extra]} { set failed 1 }

    foreach net {VDD VSS} {
        if {![dict exists $supply_layers $net] || [dict keys [dict get $supply_layers $net]] ne "TopMetal1"} {
            puts "FAIL views_read_back: supply pin $net is not on TopMetal1 alone ([expr {[dict exists $supply_layers $net] ? [dict keys [dict get $supply_layers $net]] : {no shape}}])"
            set failed 1
        }
    }

    set obstructed {}
    foreach box [$master getObstructions] {
        dict incr obstructed [[$box getTechLayer] getName]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {![dict exists $obstructed $layer]} {
            puts "FAIL views_read_back: the abstract has no obstruction on $layer"
            set failed 1
        }
    }
    if {$failed} { exit 1 }
    puts [format "PASS views_read_back lef: %.3f x %.3f um, %d pin shapes as in the layout, VDD and VSS on TopMetal1, obstructions on %s" \
        $lef_width $lef_height [llength $lines] [join [lsort [dict keys $obstructed]] ", "]]
    exit 0
}

# ------------------------------------------------------------------
# flat: the netlist with the cells and parasitics
# ------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
lassign [corner_names $corner] cell_corner sram_corner
read_liberty [need $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]

if {$step eq "flat"} {
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty [need $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib]
    }
    read_verilog [need $views/$design.v]
    link_design $design
    read_spef [need $views/${design}_$corner.spef]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack -max

    # The top's own reference pin is the block's clock pin, which the top's
    # driver reaches as the netlist's reaches the clock port's loads. Each
    # reference is therefore written as its register's latency from those
    # loads, early and late, for the rising edge.
    set stream [open $out/reference_$corner.txt w]
    puts $stream "# clock reference_pin early_ns late_ns"
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        set register [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set loads {}
        set edges [[lindex [[sta::find_pin $clock] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} { lappend loads [[$edges next] to] }
        $edges finish
        set early [rise_arrivals $register $clock min]
        set late  [rise_arrivals $register $clock max]
        set port_early [concat {*}[lmap vertex $loads { rise_arrivals $vertex $clock min }]]
        set port_late  [concat {*}[lmap vertex $loads { rise_arrivals $vertex $clock max }]]
        if {![llength $early] || ![llength $late]} { fail "no clock arrival at the reference pin $label" }
        if {![llength $port_early] || ![llength $port_late]} { fail "no clock arrival at the loads of port $clock" }
        puts $stream [format "%s %s %.4f %.4f" $clock $label \
            [sta::time_sta_ui [expr {[tcl::mathfunc::min {*}$early] - [tcl::mathfunc::min {*}$port_early]}]] \
            [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::max {*}$port_late]}]]]
    }
    close $stream
    write_port_slacks $out/ports_flat_$corner.txt
    puts "views_read_back: flat port slacks at $corner written"
    exit 0
}

# ------------------------------------------------------------------
# model: the Liberty view in a one-instance top
# ------------------------------------------------------------------

if {$step ne "model"} { fail "unknown step '$step'" }

# The late view times setup and the early view hold, as a chip reads them.
set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views/${design}_$corner.lib"}]
read_liberty -max [need $liberty]
read_liberty -min [need [file rootname $liberty]_early.lib]

# The top repeats the netlist's port declarations and passes each port to
# the block.
set stream [open [need $views/$design.v]]
set header ""
set declarations {}
set in_header 0
while {[gets $stream line] >= 0} {
    if {!$in_header && [regexp "^\\s*module\\s+$design\\s*\\(" $line]} { set in_header 1 }
    if {$in_header == 1} {
        append header " $line"
        if {[string first ");" $line] >= 0} { set in_header 2 }
        continue
    }
    if {$in_header != 2} continue
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> kind range name]} {
        lappend declarations "  $kind $range$name;"
    } else {
        break
    }
}
close $stream
if {![regexp {\((.*)\);} $header -> port_list]} { fail "no module $design in $views/$design.v" }
set names [lmap name [split $port_list ,] { string trim $name }]
if {[llength $declarations] != [llength $names]} {
    fail "[llength $names] ports but [llength $declarations] declarations in $views/$design.v"
}
set top $out/view_top.v
set stream [open $top w]
puts $stream "// Generated by scripts/views_read_back.tcl: one instance of the block's Liberty view."
puts $stream "module view_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design view_top

# reference latencies of the flat step, by clock
set stream [open [need $out/reference_$corner.txt]]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line clock - early late
    set reference_early($clock) $early
    set reference_late($clock) $late
}
close $stream

foreach command {set_input_delay set_output_delay} {
    rename ::$command ::view_$command
}
proc shifted_delay {command args} {
    set clock ""
    set side ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -clock { set clock [lindex $args [incr index]] }
            -max   { set side max }
            -min   { set side min }
        }
    }
    if {$clock eq "" || $side eq "" || ![info exists ::reference_late($clock)]} {
        error "views_read_back: cannot move the port delay '$args'"
    }
    set value [lindex $args end-1]
    if {$command eq "set_input_delay"} {
        set value [expr {$value + ($side eq "max" ? $::reference_late($clock) : $::reference_early($clock))}]
    } else {
        set value [expr {$value - ($side eq "max" ? $::reference_late($clock) : $::reference_early($clock))}]
    }
    ::view_$command {*}[lreplace $args end-1 end-1 $value]
}
proc ::set_input_delay {args} { shifted_delay set_input_delay {*}$args }
proc ::set_output_delay {args} { shifted_delay set_output_delay {*}$args }

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { fail "the SDC does not read on the model: $message" }
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    if {$label ne "u_block/$clock"} { fail "the top's $clock port delays refer to $label, not to the block's clock pin" }
}
set_propagated_clock [all_clocks]
write_port_slacks $out/ports_model_$corner.txt

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set flat  [read_port_slacks [need $out/ports_flat_$corner.txt]]
set model [read_port_slacks $out/ports_model_$corner.txt]

set failed 0
set compared 0
set spread [dict create]
foreach port [dict keys $flat] {
    if {![dict exists $model $port]} {
        puts "FAIL views_read_back: $port is not a port of the model"
        set failed 1
        continue
    }
    lassign [dict get $flat $port] direction - - late_check
    if {$late_check ne [lindex [dict get $model $port] 3]} {
        puts "FAIL views_read_back: the late check at $port is $late_check flat and [lindex [dict get $model $port] 3] on the model"
        set failed 1
    }
    foreach index {1 2} check [list $late_check hold] {
        set a [lindex [dict get $flat $port] $index]
        set b [lindex [dict get $model $port] $index]
        if {$a eq "none" && $b eq "none"} continue
        if {$a eq "none" || $b eq "none"} {
            puts "FAIL views_read_back: $check at $port is $a flat and $b on the model"
            set failed 1
            continue
        }
        incr compared
        set difference [expr {$b - $a}]
        set key "$direction $check"
        if {![dict exists $spread $key]} {
            dict set spread $key [list $difference $port $difference $port 0]
        }
        lassign [dict get $spread $key] low low_port high high_port count
        if {$difference < $low} { set low $difference; set low_port $port }
        if {$difference > $high} { set high $difference; set high_port $port }
        dict set spread $key [list $low $low_port $high $high_port [incr count]]
        if {$difference > $optimism_limit || $difference < -$pessimism_limit} { set failed 1 }
    }
}
if {!$compared} { fail "no port slack to compare at $corner" }

# model minus flat, by direction and check; positive is a model more
# optimistic than the netlist
dict for {key values} $spread {
    lassign $values low low_port high high_port count
    puts [format "views_read_back %s %-14s %3d ports, model minus flat %+.4f (%s) to %+.4f ns (%s)" \
        $corner $key $count $low $low_port $high $high_port]
}
if {$failed} {
    puts [format "FAIL views_read_back model %s: port slacks of the model are over %.3f ns optimistic or over %.3f ns pessimistic against the flat netlist" \
        $corner $optimism_limit $pessimism_limit]
    exit 1
}
puts [format "PASS views_read_back model %s: %d port slacks at most %.3f ns optimistic and %.3f ns pessimistic against the flat netlist" \
    $corner $compared $optimism_limit $pessimism_limit]
