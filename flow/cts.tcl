# ------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and placed reports
# ------------------------------------------------------------------

source flow/setup.tcl
open_stage $build_dir/scan/3_scan.odb

set block   [ord::get_db_block]
set reports $build_dir/cts
set report  [open $reports/cts.rpt w]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

repair_clock_inverters

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take 8 sinks at most. Trunk buffers stand 300 um apart, because at
# 100 um the 2 mm runs from the north pin to the west end took 3.3 ns.
# The tree stays without non-default rules, because timing repair on a
# tree with them stops with ODB-0445. Left to itself the builder made
# every tree buffer an sg13g2_buf_16, and the tree took 88% of the idle
# power, so trunks and roots take sg13g2_buf_8 and leaf clusters
# sg13g2_buf_4.
clock_tree_synthesis \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf                     sg13g2_buf_8 \
    -tree_buf                     sg13g2_buf_8 \
    -sink_clustering_buffer       sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     300 \
    -balance_levels \
    -apply_ndr                    none \
    -repair_clock_nets

# The builder still leaves some branch roots behind clock gates with up
# to 16 sinks. Their loads are split by place into groups of 8, each
# behind a buffer of its own, until no clock net drives more than 8.
set clock_fanout  8
set split_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            }
        }
        if {[llength $loads] <= $clock_fanout} continue
        set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $clock_fanout} {
            set group [lrange $loads $first [expr {$first + $clock_fanout - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lappend pins [lindex $load 2]
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            incr split_buffers
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
                -location [list [micron [expr {$x / [llength $group]}]] [micron [expr {$y / [llength $group]}]]] \
                -buffer_name clock_split_$split_buffers -net_name clock_split
        }
        incr split
    }
    if {!$split} break
}
puts $report [format "%-36s %8d" "clock fanout split buffers" $split_buffers]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# cfg_clk balanced to core_clk
# ------------------------------------------------------------------

# The cfg_clk tree has a hundred sinks against ten thousand on core_clk,
# so its root is lengthened by buffers on the port net. One buffer gives
# the step, the rest go in at once, and the arrival is read again.
set ::clock_tree_built 1
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean  [mean_clock_arrival cfg_clk slow]
puts $report [format "%-36s %8.3f ns" "core_clk mean arrival, slow" $core_mean]
puts $report [format "%-36s %8.3f ns" "cfg_clk mean arrival before balance" $cfg_mean]

# A buffer stage adds about 0.1 ns at the slow corner, so each round
# inserts a little less than the gap and reads the arrival again.
set port [$block findBTerm cfg_clk]
set port_x [micron [[$port getBBox] xMax]]
set port_y [micron [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]]
set balance_buffers 0
for {set round 0} {$round < 4 && $core_mean - $cfg_mean > 0.06} {incr round} {
    set count [expr {max(1, int(($core_mean - $cfg_mean) / 0.11))}]
    for {set index 0} {$index < $count} {incr index} {
        incr balance_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$port getNet] getName] \
            -location [list [expr {$port_x + 5.0 * $balance_buffers}] $port_y] \
            -buffer_name cfg_clk_balance_$balance_buffers -net_name cfg_clk_balance
    }
    estimate_parasitics -placement
    set cfg_mean [mean_clock_arrival cfg_clk slow]
}
puts $report [format "%-36s %8d" "cfg_clk balance buffers" $balance_buffers]
puts $report [format "%-36s %8.3f ns" "cfg_clk mean arrival after balance" $cfg_mean]

# ------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------

# The tree builder hangs each SRAM behind a chain of delay buffers that
# leaves A_CLK about 0.5 ns after the registers. The macros hold their
# inputs for about 1 ns after A_CLK at the slow corner and read out in up
# to 6.7 ns, while their inputs have a negative setup time. Each A_CLK
# therefore moves up its chain to the first net at least 0.3 ns ahead of
# the mean register arrival. The chain's unused tail stays until the next
# stage, because removing cells in this session trips the resizer.
set core_mean [mean_clock_arrival core_clk slow]
set sram_lead 0.3
set moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [get_pins [$inst getName]/A_CLK]
    set target [[$inst findITerm A_CLK] getNet]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] core_clk slow]]
    while {$arrival > $core_mean - $sram_lead} {
        set driver ""
        foreach iterm [$target getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        set input [get_pins [$driver getName]/A]
        set target [[$driver findITerm A] getNet]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] core_clk slow]]
    }
    lappend moves $inst $target $arrival
}
foreach {inst target arrival} $moves {
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] eq $target} continue
    $iterm disconnect
    $iterm connect $target
    puts $report [format "%-36s %8.3f ns at %s" "[$inst getName] A_CLK" $arrival [$target getName]]
}
estimate_parasitics -placement

detailed_placement

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair, slow and fast corners
# ------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.10 -allow_setup_violations -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts/4_cts.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
    foreach corner {slow fast} {
        puts $report [format "%-36s %8.3f ns" "$clock mean arrival, $corner" [mean_clock_arrival $clock $corner]]
    }
}
close $report

sta::redirect_file_append_begin $reports/cts.rpt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -max
report_tns -min
report_design_area
sta::redirect_file_end

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay max -corner slow -from [get_pins */A_CLK] -group_path_count 6 > $reports/sram_read.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} > $reports/hold_fast.rpt
