# ------------------------------------------------------------------
# floorplan.tcl: outline, SRAM places, keep-outs and pins
# ------------------------------------------------------------------

source flow/setup.tcl
open_stage $build_dir/synth/1_synth.odb

set block [ord::get_db_block]
set report [open $build_dir/floorplan/floorplan.rpt w]

# ------------------------------------------------------------------
# Netlist clean-up and scan flops
# ------------------------------------------------------------------

set synth_cells [llength [$block getInsts]]

# ABC buffers are removed here and placement repair buffers the nets again
remove_buffers

set ties_before 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { incr ties_before }
}

# This build of the resizer still gives every load its own tie despite
# -max_fanout, so the scan stage shares them out by location.
repair_tie_fanout -separation 5.0 -max_fanout 8 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 -max_fanout 8 [get_lib_pins */sg13g2_tiehi/L_HI]

# Scan flops replace the plain ones here, because scan_replace fails
# once the power grid exists and the outline must include their area.
scan_replace

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
set ties       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *tie* [$master getName]]} { incr ties }
    }
}

# The core holds macros and cells at 52% and the die adds the platform's
# core margin of 17.5 um, rounded up to whole sites (mx) and rows (my).
# With a 4:1 die, (4h - 2mx)(h - 2my) = A gives the height.
set utilization 0.52
set margin      17.5
set site_width  0.48
set row_height  3.78
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear      [expr {8.0 * $margin_y + 2.0 * $margin_x}]
set die_height  [expr {($linear + sqrt($linear ** 2 - 16.0 * (4.0 * $margin_x * $margin_y - $core_target))) / 8.0}]
set rows        [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
set die_height  [expr {$rows * $row_height + 2.0 * $margin_y}]
set sites       [expr {int(round((4.0 * $die_height - 2.0 * $margin_x) / $site_width))}]
set die_width   [expr {$sites * $site_width + 2.0 * $margin_x}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site CoreSite

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

puts $report [format "%-28s %12d" "synthesized cells" $synth_cells]
puts $report [format "%-28s %12d" "cells after buffer removal" $cells]
puts $report [format "%-28s %12d" "tie cells at synthesis" $ties_before]
puts $report [format "%-28s %12d" "tie cells" $ties]
puts $report [format "%-28s %12d" "cells without ties" [expr {$cells - $ties}]]
puts $report [format "%-28s %12.0f um2" "cell area with scan" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.0f um2" "core target at 52%" $core_target]
puts $report [format "%-28s %8.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %8.2f x %.2f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-28s %12.2f %%" "core utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ------------------------------------------------------------------
# Routing tracks and layers
# ------------------------------------------------------------------

# The platform's tracks miss the cell grid. These pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------
# SRAM macros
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
set row_ram     [macros_of $sram_large *u_tile_encoder*]
set fifo_ram    [macros_of $sram_small *u_write_master*]
if {[llength $line_stores] != 4 || [llength $row_ram] != 1 || [llength $fifo_ram] != 1} {
    error "expected 4 line-store, 1 row and 1 FIFO SRAM, found [llength $line_stores], [llength $row_ram], [llength $fifo_ram]"
}

set halo      10.0
set gap       [expr {2.0 * $halo}]
set large_w   [micron [[[lindex $line_stores 0] getMaster] getWidth]]
set large_h   [micron [[[lindex $line_stores 0] getMaster] getHeight]]
set north_y   [expr {$core_y1 - $large_h}]
set second_x  [expr {$core_x0 + $large_w + $gap}]
set east_x    [expr {$core_x1 - $large_w}]

# Line stores 0 and 1 on the north edge face south, 2 and 3 on the south
# edge are mirrored to face north, so every pin row faces the channel.
set places [list \
    [lindex $line_stores 0] $core_x0  $north_y R0 \
    [lindex $line_stores 1] $second_x $north_y R0 \
    [lindex $line_stores 2] $core_x0  $core_y0 MX \
    [lindex $line_stores 3] $second_x $core_y0 MX \
    [lindex $row_ram 0]     $east_x   $north_y R0 \
    [lindex $fifo_ram 0]    $east_x   $core_y0 MX]

foreach {inst x y orientation} $places {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# hard blockages in the gaps between side-by-side SRAMs
set gap_x0 [expr {$core_x0 + $large_w}]
foreach {y0 y1} [list $north_y $core_y1 $core_y0 [expr {$core_y0 + $large_h}]] {
    odb::dbBlockage_create $block [dbu $gap_x0] [dbu $y0] [dbu $second_x] [dbu $y1]
}

# Every SRAM must lie inside the core, on the manufacturing grid and
# clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach {inst x y orientation} $places {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# rows stop short of every macro by its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set middle_x0  [expr {$second_x + $large_w + $halo}]
set middle_x1  [expr {$east_x - $halo}]
set channel_y0 [expr {$core_y0 + $large_h + $halo}]
set channel_y1 [expr {$north_y - $halo}]
puts $report [format "%-28s %8.2f to %.2f um" "middle region" $middle_x0 $middle_x1]

# Both clocks enter side by side at the middle of the north edge, where
# the clock trunk is fed (flow/cts.tcl), so that the chip routes them
# from one point and holds them within 0.1 ns of each other. cfg_clk
# leaves the west edge of the other control ports for this. Each pin sits
# on a Metal2 track, ten tracks apart.
set clock_x [expr {0.48 * round($die_width / 2.0 / 0.48)}]
puts $report [format "%-28s %8.2f and %.2f um" "core_clk, cfg_clk at x" $clock_x [expr {$clock_x + 4.80}]]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x $die_height] \
    -pin_size {0.20 0.72} -force_to_die_boundary
place_pin -pin_name cfg_clk -layer Metal2 -location [list [expr {$clock_x + 4.80}] $die_height] \
    -pin_size {0.20 0.72} -force_to_die_boundary

# pixel input over the merge lanes
set_io_pin_constraint -region top:[expr {$middle_x0 + 100.0}]-[expr {$middle_x1 - 100.0}] \
    -pin_names [get_ports {s_axis_*}]

# frame buffer write master beside the FIFO
set_io_pin_constraint -region bottom:[expr {max($middle_x0, $middle_x1 - 400.0)}]-$middle_x1 \
    -pin_names [get_ports m_axi_*]

# control, interrupt, resets and scan at the line-store channel
set_io_pin_constraint -region left:$channel_y0-$channel_y1 \
    -pin_names [get_ports {core_rst_n cfg_rst_n s_axil_* irq scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0 -corner_avoidance 0

close $report
write_db $build_dir/floorplan/2_floorplan.odb
