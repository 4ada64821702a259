# ------------------------------------------------------------------
# cts.tcl: designed clock distribution, timing repair, placed reports
# ------------------------------------------------------------------

# The distribution follows doc/physical.rst, section "Clock distribution":
#
#   port -> root -> centre -> 2 half-trunk nodes -> 4 taps      (H-tree)
#   tap  -> unit clock gates, SRAM clock buffers, free-register clusters
#   gate -> balance delay -> leaf tree of clusters of eight -> flops
#
# The ungated network is the H-tree, the taps' nets and the clock pins
# of the unit gates, the SRAMs and the few free registers. Every balance
# delay sits below a gate and toggles only while that gate is open.
# cfg_clk enters beside core_clk and follows the same path to the
# west tap, where its registers are.

source flow/setup.tcl
open_stage $build_dir/scan/3_scan.odb

set block   [ord::get_db_block]
set reports $build_dir/cts
set report  [open $reports/cts.rpt w]

proc note {label value} {
    puts $::report [format "%-48s %s" $label $value]
    flush $::report
}

repair_clock_inverters

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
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
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [micron $x] [micron $y]]
}

proc is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

# Puts one buffer between a net and some of its loads; returns the new
# net that drives those loads.
proc buffer_loads {net iterms cell x y name} {
    set pins {}
    foreach iterm $iterms { lappend pins [sta_pin $iterm] }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set driven [[lindex $iterms 0] getNet]
    $driven setSigType CLOCK
    $net setSigType CLOCK
    return $driven
}

# Groups loads by location into clusters of at most eight, each behind a
# buffer at its centroid; returns nothing. The loads are halved along the
# longer side of their extent until each part holds eight or fewer, so a
# cluster stays compact: chunks of eight taken in order of x alone spanned
# the core's height and gave up to 0.49 ns of clock slew at registers.
proc extent {entries} {
    set xs {}
    set ys {}
    foreach entry $entries {
        lappend xs [lindex $entry 0]
        lappend ys [lindex $entry 1]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc bisect_loads {entries} {
    lassign [extent $entries] wide tall
    if {[llength $entries] <= 8} { return [list $entries] }
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $entries]
    set groups [expr {int(ceil([llength $entries] / 8.0))}]
    set half [expr {int(round([llength $entries] * ceil($groups / 2.0) / $groups))}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                   [bisect_loads [lrange $sorted $half end]]]
}

proc cluster_loads {net iterms cell prefix} {
    set entries {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        lappend entries [list $x $y $iterm]
    }
    set count 0
    foreach group [bisect_loads $entries] {
        set x 0.0
        set y 0.0
        set members {}
        foreach entry $group {
            set x [expr {$x + [lindex $entry 0]}]
            set y [expr {$y + [lindex $entry 1]}]
            lappend members [lindex $entry 2]
        }
        incr count
        set n [llength $group]
        buffer_loads $net $members $cell [expr {$x / $n}] [expr {$y / $n}] ${prefix}_$count
    }
}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
set width   [expr {$core_x1 - $core_x0}]

# The spine runs along the middle of the channel between the north and
# south SRAM rows, which is the core's middle.
set spine_y [expr {($core_y0 + $core_y1) / 2.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# H-tree levels: 2 gives a centre, two half-trunk nodes and four taps,
# each tap serving a quarter of the core's length (940 um).
set levels  2
set taps    [expr {1 << $levels}]
proc node_x {level index} {
    upvar #0 core_x0 x0 width w
    return [expr {$x0 + $w * (2 * $index + 1) / double(1 << ($level + 1))}]
}

note "spine" [format "y %.2f um, x %.2f to %.2f um, centre %.2f um" $spine_y $core_x0 $core_x1 $centre_x]
note "taps" $taps

# ------------------------------------------------------------------
# core_clk: trunk sinks found by query
# ------------------------------------------------------------------

set core_port [$block findBTerm core_clk]
set cfg_port  [$block findBTerm cfg_clk]
set core_net  [$core_port getNet]
set cfg_net   [$cfg_port getNet]

set srams {}
set gates {}
set free  {}
foreach iterm [loads_of $core_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $iterm
    } elseif {[is_gate $inst]} {
        lappend gates $iterm
    } else {
        lappend free $iterm
    }
}
note "core_clk unit gates on the trunk" [llength $gates]
note "core_clk SRAM clock pins" [llength $srams]
note "core_clk free registers" [llength $free]

# Each SRAM clock gets a buffer of its own at the pin, where its lead on
# the registers is set below.
set sram_nets {}
set index 0
foreach iterm $srams {
    lassign [iterm_xy $iterm] x y
    incr index
    lappend sram_nets [buffer_loads $core_net [list $iterm] sg13g2_buf_4 $x $y clk_sram_$index]
}

# Free registers (reset synchronizers and the phase sampler) in clusters.
if {[llength $free]} {
    cluster_loads $core_net $free sg13g2_buf_4 clk_free
}

# ------------------------------------------------------------------
# core_clk H-tree, built from the taps up
# ------------------------------------------------------------------

proc build_htree {net prefix cell_tap cell_trunk root_x root_y} {
    upvar #0 levels levels taps taps spine_y spine_y core_x0 core_x0 width width

    # taps: each trunk sink joins the tap of its quarter
    set slabs [dict create]
    foreach iterm [loads_of $net] {
        lassign [iterm_xy $iterm] x y
        set slab [expr {min($taps - 1, max(0, int(($x - $core_x0) / $width * $taps)))}]
        dict lappend slabs $slab $iterm
    }
    set nodes {}
    for {set index 0} {$index < $taps} {incr index} {
        if {![dict exists $slabs $index]} continue
        set tap [buffer_loads $net [dict get $slabs $index] $cell_tap [node_x $levels $index] $spine_y ${prefix}_tap$index]
        dict set nodes $index [[driver_of $tap] getInst]
    }

    # inner levels, each node joining the two below it
    for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
        set upper {}
        dict for {index inst} $nodes {
            dict lappend upper [expr {$index / 2}] [$inst findITerm A]
        }
        set nodes {}
        dict for {index iterms} $upper {
            set name [expr {$level == 0 ? "${prefix}_centre" : "${prefix}_l${level}_$index"}]
            set node [buffer_loads $net $iterms $cell_trunk [node_x $level $index] $spine_y $name]
            dict set nodes $index [[driver_of $node] getInst]
        }
    }

    # root at the port, driving the feed down to the centre
    buffer_loads $net [list [[dict get $nodes 0] findITerm A]] $cell_trunk $root_x $root_y ${prefix}_root
}

set port_box [$core_port getBBox]
set core_port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
build_htree $core_net clk_core sg13g2_buf_8 sg13g2_buf_8 $core_port_x [expr {$core_y1 - 4.0}]

# ------------------------------------------------------------------
# cfg_clk: the same path to the west tap
# ------------------------------------------------------------------

# All cfg_clk registers sit at the west end beside the AXI4-Lite pins.
# Their feed repeats the core_clk feed (root, centre, west half-trunk
# node, west tap) a few rows north of it, so that both clocks reach the
# west tap through equal wire and equal buffers.
set cfg_gates {}
set cfg_free  {}
foreach iterm [loads_of $cfg_net] {
    if {[is_gate [$iterm getInst]]} { lappend cfg_gates $iterm } else { lappend cfg_free $iterm }
}
note "cfg_clk gates" [llength $cfg_gates]
note "cfg_clk free registers and latches" [llength $cfg_free]
if {[llength $cfg_free]} {
    cluster_loads $cfg_net $cfg_free sg13g2_buf_4 clk_cfg_free
}
set offset 7.56
set cfg_tap [buffer_loads $cfg_net [loads_of $cfg_net] sg13g2_buf_8 [node_x $levels 0] [expr {$spine_y + $offset}] clk_cfg_tap0]
set path {}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set name [expr {$level == 0 ? "clk_cfg_centre" : "clk_cfg_l${level}_0"}]
    set x [expr {$level == 0 ? $centre_x : [node_x $level 0]}]
    buffer_loads $cfg_net [loads_of $cfg_net] sg13g2_buf_8 $x [expr {$spine_y + $offset}] $name
}
set cfg_box [$cfg_port getBBox]
buffer_loads $cfg_net [loads_of $cfg_net] sg13g2_buf_8 \
    [micron [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2}]] [expr {$core_y1 - 4.0}] clk_cfg_root

# ------------------------------------------------------------------
# Gate enabled from a port
# ------------------------------------------------------------------

# The pixel input's valid opens pix_rx's unit gate in the same cycle and
# arrives 3.3 ns after the mean clock arrival, while a unit gate's clock
# pin lies about 3.3 ns ahead of the registers. With a hold delay cell on
# the input that left -0.19 ns at global route (run 13). This one gate is
# clocked about 1 ns later, ahead of its pin, and the balance below it
# shrinks by the same amount, so only the gate moves.
set late_gate [$block findInst u_pix_rx.u_unit_gate.u_cell]
if {$late_gate eq "NULL"} { error "no pix_rx unit gate" }
set late_pin [$late_gate findITerm CLK]
lassign [iterm_xy $late_pin] x y
set index 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_buf_2} {
    buffer_loads [$late_pin getNet] [list $late_pin] $cell $x $y clk_gate_delay_[incr index]
}
note "pix_rx unit gate clock delay" "sg13g2_dlygate4sd3_1 and sg13g2_buf_2"

# ------------------------------------------------------------------
# Registers beside gates
# ------------------------------------------------------------------

# A unit gate drives both the gates of its stages and some registers of
# its own. Those registers lie one gate and one leaf tree earlier than
# the rest, and in a cluster shared with gates they could not be delayed
# alone. They therefore go behind a buffer of their own, whose net gets a
# tree and its balance delay apart from the gates.
set direct_buffers 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_gate [$driver getInst]] || [[$driver getMTerm] getName] ne "GCLK"} continue
    set gate_loads {}
    set register_loads {}
    foreach iterm [loads_of $net] {
        if {[is_gate [$iterm getInst]]} { lappend gate_loads $iterm } else { lappend register_loads $iterm }
    }
    if {![llength $gate_loads] || ![llength $register_loads]} continue
    lassign [iterm_xy $driver] x y
    incr direct_buffers
    buffer_loads $net $register_loads sg13g2_buf_4 $x $y clk_direct_$direct_buffers
}
note "register groups beside gates, own buffer" $direct_buffers

# ------------------------------------------------------------------
# Leaf trees below the gates
# ------------------------------------------------------------------

# Each gate's registers get a tree of clusters of at most eight, built
# bottom up by place (split below). Release 1.1 let the tool's tree
# builder do this, and its balanced trees took 3,234 buffers for about
# 9,600 sinks, 3.24 mW of 11.45 at full load. The kit's fanout limit of 8
# holds on clock nets too.
set leaf_nets {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {([is_gate [$driver getInst]] && [[$driver getMTerm] getName] eq "GCLK")
        || [string match clk_direct_* [[$driver getInst] getName]]} {
        lappend leaf_nets [$net getName]
    }
}
note "gate output and register-group nets" [llength $leaf_nets]

# a gate with few but spread registers drives one buffer beside it
set before [llength [$block getInsts]]
set spread_buffers 0
foreach name $leaf_nets {
    set net [$block findNet $name]
    $net setSigType CLOCK
    set driver [driver_of $net]
    if {![is_gate [$driver getInst]]} continue
    set loads [loads_of $net]
    if {[llength $loads] > 8} continue
    set entries {}
    foreach iterm $loads { lappend entries [iterm_xy $iterm] }
    set span [tcl::mathop::+ {*}[extent [concat $entries [list [iterm_xy $driver]]]]]
    if {$span <= 60.0} continue
    lassign [iterm_xy $driver] x y
    buffer_loads $net $loads sg13g2_buf_4 $x $y clk_gate_out_spread_[incr spread_buffers]
}
note "leaf tree buffers" [expr {[llength [$block getInsts]] - $before}]

# A unit gate's output drives stage gates, and an sg13g2_slgcp_1 driving them over their spread gave
# 0.95 ns of slew after extraction (run 13). Every gate that drives other
# gates therefore first drives one sg13g2_buf_8 beside it. Run 20 applied
# this only where the net was split as well, so u_compander1's unit gate,
# with exactly eight loads, drove them itself at 0.81 ns of slew.
set gate_buffers 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_gate [$driver getInst]] || [[$driver getMTerm] getName] ne "GCLK"} continue
    set loads [loads_of $net]
    set drives_gates 0
    foreach iterm $loads {
        if {[is_gate [$iterm getInst]]} { set drives_gates 1 }
    }
    if {!$drives_gates} continue
    lassign [iterm_xy $driver] x y
    buffer_loads $net $loads sg13g2_buf_8 $x $y clk_gate_out_[incr gate_buffers]
}

# A net with more than 8 loads is split by place into groups of 8, each
# behind a buffer of its own, and the buffers are grouped again in the
# next round.
set split_buffers 0
for {set round 0} {$round < 5} {incr round} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [loads_of $net]
        set driver [driver_of $net]
        if {$driver eq "" || [string match clk_core_* [[$driver getInst] getName]]
            || [string match clk_cfg_* [[$driver getInst] getName]]} continue
        if {[llength $loads] <= 8} continue
        incr split
        set driver [driver_of $net]
        if {$driver ne "" && [is_gate [$driver getInst]]} {
            lassign [iterm_xy $driver] x y
            set net [buffer_loads $net $loads sg13g2_buf_8 $x $y clk_gate_out_[incr gate_buffers]]
        }
        cluster_loads $net $loads sg13g2_buf_4 clock_split_[incr split_buffers]
    }
    if {!$split} break
}
note "clock nets split to fanout 8" $split_buffers
note "gate outputs buffered before a split" $gate_buffers

# Leaf buffers are sized by the slew that they give, smallest first.
# Release 1.1 sized them by span (buf_8 beyond 150 um, buf_16 beyond
# 400 um), and the leaf buffers were then 3.24 mW of 11.45 at full load.
# A net with register clock pins is held to 0.19 ns at the slow corner on
# the placement estimate, which gave 124 ps at the typical corner after
# extraction in release 1.1 (the limit is 150 ps). A net that drives
# buffers only is held to the flow's slew limit less a margin.
set leaf_sizes      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_min_size   sg13g2_buf_2
set register_slew   0.19
set buffer_slew     0.35

proc leaf_driver_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match clk_core_* $name] || [string match clk_cfg_* $name]
            || [string match clk_sram_* $name] || [string match clk_gate_delay_* $name]} continue
        if {[lsearch -exact $::leaf_sizes [[$inst getMaster] getName]] < 0} continue
        lappend nets $net
    }
    return $nets
}

proc worst_load_slew {net} {
    set worst 0.0
    set registers 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { set registers 1 }
        set slew [get_property [sta_pin $iterm] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return [list $worst $registers]
}

set leaf_nets [leaf_driver_nets]
foreach net $leaf_nets {
    [[driver_of $net] getInst] swapMaster [[ord::get_db] findMaster $leaf_min_size]
}
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach net $leaf_nets {
        lassign [worst_load_slew $net] slew registers
        set limit [expr {$registers ? $register_slew : $buffer_slew}]
        if {$slew <= $limit} continue
        set inst [[driver_of $net] getInst]
        set index [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index >= [llength $leaf_sizes] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]]
        incr upsized
    }
    note "leaf sizing round $round" "$upsized buffers made one size stronger"
    if {!$upsized} break
}
foreach size $leaf_sizes {
    set count 0
    foreach net $leaf_nets {
        if {[[[[driver_of $net] getInst] getMaster] getName] eq $size} { incr count }
    }
    note "leaf buffers $size" $count
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Balance below the gates
# ------------------------------------------------------------------

# Every register's clock arrival at the slow corner is read, and the
# target is the latest mean of any leaf net in the first round; it then
# stays. Going down from the ports, each net that lies below a gate (or
# drives free registers) gets a chain of delay stages worth the least
# that all registers below it still lack, less what was put in above it.
# Gaps over 0.9 ns take sg13g2_dlygate4sd3_1 stages first, the rest
# sg13g2_buf_2 stages. A stage is counted at its measured delay (the
# first round assumes the top of its range) and rounded down in every
# round, so that a round rather puts in too little and the next round
# reads the arrivals again. Rounding to the nearest in the middle rounds
# put a 0.1 ns stage on every leaf net 0.07 ns early, 156 stages more on
# the clustered trees (trial t3e against t3c, 2,010 against 1,854).
set ::clock_tree_built 1
set ::stage_cell  sg13g2_buf_2
set ::stage_delay 0.40
set ::gate_stage_delay 0.45
set ::bulk_cell   sg13g2_dlygate4sd3_1
set ::bulk_delay  0.80
set ::balance_count 0
set ::balance_target ""

proc register_arrivals {{corner slow}} {
    set arrivals [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            dict set arrivals $iterm [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return $arrivals
}

# the net above a net in the clock tree, through buffers and gates
proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[is_gate $inst] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set parent [$iterm getNet]
    return [expr {$parent eq "NULL" ? "" : $parent}]
}

proc gated {net} {
    for {set hops 0} {$net ne "" && $hops < 60} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        if {[is_gate [$driver getInst]]} { return 1 }
        set net [parent_net $net]
    }
    return 0
}

# latest register arrival below each net, and each net's parent
proc latest_below {arrivals} {
    set latest [dict create]
    set parent [dict create]
    dict for {iterm arrival} $arrivals {
        set net [$iterm getNet]
        while {$net ne ""} {
            if {[dict exists $latest $net] && [dict get $latest $net] >= $arrival} break
            dict set latest $net $arrival
            if {![dict exists $parent $net]} { dict set parent $net [parent_net $net] }
            set net [dict get $parent $net]
        }
    }
    return [list $latest $parent]
}

proc balance_round {round} {
    set arrivals [register_arrivals]

    if {$::balance_target eq ""} {
        set leaf_sum [dict create]
        set leaf_n   [dict create]
        dict for {iterm arrival} $arrivals {
            set net [$iterm getNet]
            dict incr leaf_n $net
            dict set leaf_sum $net [expr {([dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] : 0.0) + $arrival}]
        }
        set ::balance_target -1e9
        dict for {net sum} $leaf_sum {
            set ::balance_target [expr {max($::balance_target, $sum / [dict get $leaf_n $net])}]
        }
    }
    set target $::balance_target
    lassign [latest_below $arrivals] latest parent

    set values [lsort -real [dict values $arrivals]]
    set ranked {}
    foreach net [dict keys $latest] {
        set depth 0
        set up [dict get $parent $net]
        while {$up ne "" && [dict exists $parent $up]} {
            incr depth
            set up [dict get $parent $up]
        }
        lappend ranked [list $depth $net]
    }

    # top down: what each allowed net adds on top of its ancestors
    set plan {}
    set added [dict create]
    foreach entry [lsort -integer -index 0 $ranked] {
        set net [lindex $entry 1]
        set above 0.0
        set up [dict get $parent $net]
        while {$up ne ""} {
            if {[dict exists $added $up]} { set above [expr {$above + [dict get $added $up]}] }
            if {![dict exists $parent $up]} break
            set up [dict get $parent $up]
        }
        if {![gated $net] && ![all_free $net]} continue
        set gap [expr {$target - [dict get $latest $net] - $above}]
        set bulk 0
        if {$gap > 0.9} {
            set bulk [expr {int(floor(($gap - 0.1) / $::bulk_delay))}]
        }
        set driver [driver_of $net]
        set at_gate [expr {$driver ne "" && [is_gate [$driver getInst]]}]
        set step [expr {$at_gate ? $::gate_stage_delay : $::stage_delay}]
        set rest [expr {($gap - $bulk * $::bulk_delay) / $step}]
        set stages [expr {int(floor($rest))}]
        if {$bulk + $stages > 0} {
            dict set added $net [expr {$bulk * $::bulk_delay + $stages * $step}]
            lappend plan [list $net $bulk $stages [dict get $latest $net] $at_gate]
        }
    }
    set at_gates 0
    set total 0
    foreach step $plan {
        lassign $step net bulk stages
        incr total [expr {$bulk + $stages}]
        set driver [driver_of $net]
        if {$driver ne "" && [is_gate [$driver getInst]]} { incr at_gates [expr {$bulk + $stages}] }
    }
    note "balance round $round" [format "target %.3f ns, registers %.3f to %.3f ns, %d nets, %d stages (%d at gate outputs)" \
        $target [lindex $values 0] [lindex $values end] [llength $plan] $total $at_gates]

    # What a unit gate's whole group lacks goes ahead of the gate, on its
    # clock pin: the gate then opens later by the same amount, which its
    # enable paths need, since a unit gate lies about 3 ns ahead of its
    # registers. That chain runs at idle, the rest only with its gate.
    #
    # Where a buffer drives the net, the chain goes ahead of that buffer,
    # which keeps driving the registers: an sg13g2_buf_2 at the end of a
    # chain gave up to 400 ps of clock slew at registers at the typical
    # corner (run 13), against sign-off's 150 ps. After a stage gate the
    # chain drives the leaf tree's first buffers.
    foreach step $plan {
        lassign $step net bulk stages
        set driver [driver_of $net]
        lassign [iterm_xy $driver] x y
        set pin ""
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_gate $inst]} {
            if {![gated [[$inst findITerm CLK] getNet]]} { set pin [$inst findITerm CLK] }
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set pin [$inst findITerm A]
        }
        for {set stage 0} {$stage < $stages + $bulk} {incr stage} {
            incr ::balance_count
            set cell [expr {$stage < $stages ? $::stage_cell : $::bulk_cell}]
            if {$pin ne ""} {
                buffer_loads [$pin getNet] [list $pin] $cell $x $y clk_balance_$::balance_count
            } else {
                if {$stage == 0 && [llength [loads_of $net]] > 2} { set cell sg13g2_buf_4 }
                buffer_loads $net [loads_of $net] $cell $x $y clk_balance_$::balance_count
            }
        }
    }
    if {![llength $plan]} { return 0 }

    # The stages of a chain go in at one point, and the legalizer spreads
    # them; run 12 put up to 0.27 ns on some registers that way after the
    # balance. Each round is therefore legalized before it is measured.
    detailed_placement

    # measured delay of a stage, from the nets lengthened by bufs only
    estimate_parasitics -placement
    lassign [latest_below [register_arrivals]] latest_now
    set gained {0 0.0 1 0.0}
    set counted {0 0 1 0}
    foreach step $plan {
        lassign $step net bulk stages before at_gate
        if {$bulk || ![dict exists $latest_now $net]} continue
        dict set gained $at_gate [expr {[dict get $gained $at_gate] + [dict get $latest_now $net] - $before}]
        dict incr counted $at_gate $stages
    }
    if {[dict get $counted 0]} {
        set ::stage_delay [expr {max(0.08, [dict get $gained 0] / [dict get $counted 0])}]
    }
    if {[dict get $counted 1]} {
        set ::gate_stage_delay [expr {max(0.08, [dict get $gained 1] / [dict get $counted 1])}]
    }
    note "  measured stage delay" [format "%.3f ns at gate outputs, %.3f ns elsewhere" $::gate_stage_delay $::stage_delay]
    return [llength $plan]
}

# a net whose loads are all registers outside any gate's tree
proc all_free {net} {
    if {[gated $net]} { return 0 }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_gate $inst]} { return 0 }
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { return 0 }
    }
    return 1
}

# Leaf-net arrivals before the balance, latest first
proc leaf_means {} {
    set sums [dict create]
    set counts [dict create]
    dict for {iterm arrival} [register_arrivals] {
        set net [$iterm getNet]
        dict incr counts $net
        dict set sums $net [expr {([dict exists $sums $net] ? [dict get $sums $net] : 0.0) + $arrival}]
    }
    set means [dict create]
    dict for {net sum} $sums { dict set means $net [expr {$sum / [dict get $counts $net]}] }
    return $means
}

proc write_leaf_report {file} {
    set stream [open $file w]
    puts $stream [format "%-8s %-6s %-5s %-14s %s" "mean ns" loads depth driver net]
    set rows {}
    dict for {net mean} [leaf_means] {
        set depth 0
        set up $net
        set gate ""
        while {$up ne "" && $depth < 60} {
            set driver [driver_of $up]
            if {$driver eq ""} break
            if {[is_gate [$driver getInst]]} { set gate [[$driver getInst] getName]; break }
            incr depth
            set up [parent_net $up]
        }
        set driver [driver_of $net]
        lappend rows [list $mean [llength [loads_of $net]] $depth [[[$driver getInst] getMaster] getName] "[$net getName] ($gate)"]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        puts $stream [format "%-8.3f %-6d %-5d %-14s %s" {*}$row]
    }
    close $stream
}

estimate_parasitics -placement
write_leaf_report $reports/leaf_arrivals.rpt

set ::balance_rounds 6
for {set round 1} {$round <= $::balance_rounds} {incr round} {
    if {![balance_round $round]} break
}
note "balance delay buffers" $::balance_count
write_db $reports/4_balance.odb

# ------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------

# The macros hold A_DIN and A_BM up to 1.05 ns after A_CLK at the slow
# corner and 0.41 ns at the fast one, A_ADDR 0.85 and 0.34 ns, and read
# out in 6.3 to 6.6 ns. Their inputs have a setup time of -0.2 to -0.9 ns.
# A flop's clock to Q and the shortest path give about 0.4 ns at slow and
# 0.2 ns at fast, so each A_CLK leads the registers' mean arrival by at
# least 0.8 ns at slow and 0.45 ns at fast: input hold is met by the
# clock, and the read path gains the lead. A delay cell shortens the fast
# lead by a third of what it takes from the slow one, a buffer by nearly
# half, so the chain is built a few stages at a time and measured at both
# corners after each round, until either lead would drop below its floor.
set lead_floor {slow 0.80 fast 0.45}
set stage_step {slow 0.14 fast 0.06}
set bulk_step  {slow 0.85 fast 0.30}

proc sram_arrival {iterm corner} {
    sta::worst_slack_cmd max
    set pin [sta_pin $iterm]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean_of {arrivals} {
    set sum 0.0
    dict for {iterm arrival} $arrivals { set sum [expr {$sum + $arrival}] }
    return [expr {$sum / [dict size $arrivals]}]
}

set register_mean [dict create]
foreach corner {slow fast} {
    dict set register_mean $corner [mean_of [register_arrivals $corner]]
}
set values [lsort -real [dict values [register_arrivals slow]]]
note "register arrivals after balance, slow" [format "%.3f to %.3f ns, mean %.3f ns" \
    [lindex $values 0] [lindex $values end] [dict get $register_mean slow]]

set sram_pins {}
foreach net $sram_nets { lappend sram_pins [lindex [loads_of $net] 0] }
set sram_stages 0
for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach pin $sram_pins {
        set room {}
        foreach corner {slow fast} {
            dict set room $corner [expr {[dict get $register_mean $corner] - [sram_arrival $pin $corner] - [dict get $lead_floor $corner]}]
        }
        set bulk [expr {int(floor(min([dict get $room slow] / [dict get $bulk_step slow], [dict get $room fast] / [dict get $bulk_step fast])))}]
        set stages 0
        if {$bulk <= 0} {
            set bulk 0
            set stages [expr {min(4, int(floor(min([dict get $room slow] / [dict get $stage_step slow], [dict get $room fast] / [dict get $stage_step fast]))))}]
        }
        if {$bulk + $stages <= 0} continue
        lassign [iterm_xy [driver_of [$pin getNet]]] x y
        for {set stage 0} {$stage < $bulk + $stages} {incr stage} {
            incr sram_stages
            incr inserted
            set cell [expr {$bulk ? $::bulk_cell : $::stage_cell}]
            buffer_loads [$pin getNet] [list $pin] $cell $x $y clk_sram_delay_$sram_stages
        }
    }
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
}
foreach pin $sram_pins {
    set leads {}
    foreach corner {slow fast} {
        lappend leads [expr {[dict get $register_mean $corner] - [sram_arrival $pin $corner]}]
    }
    note "[[$pin getInst] getName] A_CLK lead" [format "%.3f ns slow, %.3f ns fast" {*}$leads]
}
note "SRAM clock delay buffers" $sram_stages

detailed_placement

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

write_db $reports/4_tree.odb

# Port budgets count from the mean clock arrival, which exists only now.
if {[catch {read_sdc constraints/func.sdc} message]} {
    puts $::errorInfo
    error $message
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {core_clk cfg_clk} {
    note "$clock mean arrival, slow, before repair" [format "%.3f ns" [mean_clock_arrival $clock slow]]
}

# ------------------------------------------------------------------
# Timing repair, slow and fast corners
# ------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
note "hold repair cells, tree stage" [expr {[llength [$block getInsts]] - $before}]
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
        note "$clock mean arrival, $corner" [format "%.3f ns" [mean_clock_arrival $clock $corner]]
    }
}
set arrivals [register_arrivals]
set values [lsort -real [dict values $arrivals]]
note "register arrivals, slow" [format "%.3f to %.3f ns, %d registers" [lindex $values 0] [lindex $values end] [llength $values]]
set tree 0
set balance 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_balance_* $name] || [string match clk_sram_delay_* $name]} { incr balance }
    if {[string match clk_* $name] || [string match clkbuf_* $name] || [string match clock_split_* $name]} { incr tree }
}
note "clock buffers (all)" $tree
note "of them balance delay" $balance

# Slew at every gate output
set gate_slews {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set pin [get_pins [$inst getName]/GCLK]
    lappend gate_slews [list [get_property $pin slew_max] [llength [loads_of [[$inst findITerm GCLK] getNet]]] [$inst getName]]
}
set gate_slews [lsort -real -decreasing -index 0 $gate_slews]
set slew_file [open $reports/gate_slew.rpt w]
puts $slew_file "# clock gate output slew, worst corner (slow), placement estimate"
puts $slew_file [format "%-10s %-6s %s" "slew ns" loads gate]
foreach entry $gate_slews {
    puts $slew_file [format "%-10.3f %-6d %s" {*}$entry]
}
close $slew_file
note "clock gate outputs" [format "%d, slew %.3f to %.3f ns" [llength $gate_slews] \
    [lindex $gate_slews end 0] [lindex $gate_slews 0 0]]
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
