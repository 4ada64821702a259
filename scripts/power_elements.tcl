# ------------------------------------------------------------------
# power_elements.tcl: power by clock-network element, and gate openings
# ------------------------------------------------------------------

# usage: CHECK_ODB=DB.odb CHECK_SPEF=TYP.spef CHECK_ACTIVITY=DIR \
#        openroad -exit -no_init scripts/power_elements.tcl
#
# CHECK_SPEF=placement instead of a file takes the placement estimate of
# the kit's layer values, for judging a tree-stage database (the figures
# are then an estimate, not the sign-off's).
#
# Reads the workload, idle and crop activity that scripts/power_ratio.sh
# wrote into DIR (RUN.saif and RUN.window), on the routed database and its
# typical extraction, and writes two tables into DIR:
#
#   power_elements.txt  standard-cell power of each run split by element
#                       of the clock distribution (doc/physical.rst,
#                       section "Clock distribution"), the registers'
#                       clock pins and data, and the logic;
#   gate_openings.txt   for every clock gate of the workload run: the
#                       cycles it is open and the cycles in which its
#                       registers take new data.
#
# Each cell's power is OpenSTA's internal, switching and leakage power of
# the cell. A cell's switching power is the power that charges its output
# net, and is split here into the wire's share and the load pins' share
# by the net's extracted wire and pin capacitance. A register's internal
# power is split into the part that its clock pin draws and the rest by a
# second pass with the registers' other pins held still: the clock pins'
# share is the register's internal power in that pass.
#
# Gate openings: a gate is open in a cycle in which its output pulses,
# counted from its GCLK pin's toggles (two a cycle). A register behind it
# takes new data in a cycle in which its Q toggles. The activity file gives
# toggle counts and no times, so the cycles in which at least one of a
# gate's registers takes new data lie between the largest count of one
# register (the lower bound) and the sum over its registers, capped at the
# open cycles (the upper bound). A gate whose upper bound lies below its
# open cycles is open in cycles in which none of its registers changes.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set runs {workload idle crop}
set period 8.340

proc fail {text} {
    puts "FAIL power_elements: $text"
    exit 1
}

foreach name {CHECK_ODB CHECK_SPEF CHECK_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set estimate [expr {$::env(CHECK_SPEF) eq "placement"}]
foreach file [expr {$estimate ? [list $::env(CHECK_ODB)] : [list $::env(CHECK_ODB) $::env(CHECK_SPEF)]}] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set dir $::env(CHECK_ACTIVITY)
foreach run $runs {
    foreach file [list $run.saif $run.window] {
        if {![file readable $dir/$file]} { fail "no $file in $dir" }
    }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$estimate} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(CHECK_SPEF)
}

set block  [ord::get_db_block]
set corner [sta::cmd_scene]

# ------------------------------------------------------------------
# Clock network topology
# ------------------------------------------------------------------

proc is_gate {inst} { return [string match *lgcp* [[$inst getMaster] getName]] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the clock input of a clock cell: CLK for a gate, A for a buffer
proc clock_input {inst} {
    set iterm [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# 1 when a gate lies above the net, up to the port
proc gated {net} {
    for {set hops 0} {$net ne "NULL" && $net ne "" && $hops < 80} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[is_gate $inst]} { return 1 }
        set input [clock_input $inst]
        if {$input eq ""} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# 1 when the cell's output leads, through buffers only, to a gate's CLK
proc feeds_gate {inst} {
    for {set hops 0} {$hops < 80} {incr hops} {
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out $iterm }
        }
        if {$out eq "" || [$out getNet] eq "NULL"} { return 0 }
        set loads {}
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return 0 }
        set next [[lindex $loads 0] getInst]
        if {[is_gate $next] && [[[lindex $loads 0] getMTerm] getName] eq "CLK"} { return 1 }
        if {![string match sg13g2_buf* [[$next getMaster] getName]] && ![string match sg13g2_dlygate* [[$next getMaster] getName]]} { return 0 }
        set inst $next
    }
    return 0
}

# every clock net: the nets reached from the clock ports through buffers,
# delay cells and gates
set clock_nets [dict create]
set front {}
foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    lappend front [$bterm getNet]
}
set registers {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"
                || [string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name]
                || [string match sg13g2_inv* $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    set front $next
}

# element of each clock cell
# the tool appends a number to each inserted buffer's name
set trunk_pattern {^clk_(core|cfg)_(root|centre|l[0-9]+_[0-9]+|tap[0-9]+)[0-9]*$}
proc element_of {inst} {
    set name [$inst getName]
    if {[regexp $::trunk_pattern $name]} { return trunk }
    set input [clock_input $inst]
    set is_gated [expr {$input ne "" && [gated [$input getNet]]}]
    if {[is_gate $inst]} { return [expr {$is_gated ? "stage_gates" : "unit_gates"}] }
    if {[string match clk_sram_* $name]} { return sram_lead }
    if {[string match clk_gate_delay_* $name]} { return unit_gate_chains }
    if {[string match clk_balance_* $name]} {
        if {!$is_gated} { return [expr {[feeds_gate $inst] ? "unit_gate_chains" : "free_register_balance"}] }
        if {[feeds_gate $inst]} { return stage_gate_chains }
        return balance_tree_stage
    }
    if {[string match clk_eco_* $name]} { return balance_clock_eco }
    if {[string match clk_gate_out_* $name] || [string match clk_direct_* $name]} { return gate_output_buffers }
    return leaf_buffers
}

set element [dict create]
set clock_cells 0
dict for {net _} $clock_nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $element $inst]} continue
    dict set element $inst [element_of $inst]
    incr clock_cells
}
foreach inst $registers { dict set element $inst registers }
puts "clock cells [expr {$clock_cells}], registers [llength $registers]"

set rows {trunk unit_gate_chains unit_gates stage_gate_chains stage_gates gate_output_buffers
    balance_tree_stage balance_clock_eco free_register_balance sram_lead leaf_buffers}

# wire share of each cell's output net
proc wire_share {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets -quiet [[$iterm getNet] getName]]
        if {$net eq ""} { return 0.0 }
        set wire [$net wire_capacitance $::corner max]
        set pins [$net pin_capacitance $::corner max]
        if {$wire + $pins <= 0} { return 0.0 }
        return [expr {$wire / ($wire + $pins)}]
    }
    return 0.0
}

set share [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $element $inst] && [dict get $element $inst] ne "registers"} {
        dict set share $inst [wire_share $inst]
    }
}

# ------------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------------

proc sta_inst {inst} { return [get_cells [$inst getName]] }

set table [open $dir/power_elements.txt w]
puts $table "# generated by scripts/power_elements.tcl from [file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SPEF)] and the activity in $dir"
puts $table "# mW at the typical corner; 'cell' is the cells' internal power, 'wire' and 'pins' the switching power"
puts $table "# that charges their output nets' wire and load pins; leakage is listed in its own row"
puts $table [format "%-8s %-22s %6s %9s %9s %9s %9s" run element cells cell wire pins total]

set registers_sta {}
foreach inst $registers { lappend registers_sta [sta_inst $inst] }

foreach run $runs {
    read_saif -scope power_window/bench/dut $dir/$run.saif
    set sums [dict create]
    set counts [dict create]
    set leak 0.0
    set total 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [sta_inst $inst]
        if {$cell eq ""} continue
        lassign [sta::instance_power $cell $corner] internal switching leakage all
        set total [expr {$total + $all}]
        set leak [expr {$leak + $leakage}]
        set kind [expr {[dict exists $element $inst] ? [dict get $element $inst] : "logic"}]
        set wire [expr {[dict exists $share $inst] ? [dict get $share $inst] : 0.0}]
        dict incr counts $kind
        foreach {part value} [list cell $internal wire [expr {$switching * $wire}] pins [expr {$switching * (1.0 - $wire)}]] {
            dict set sums $kind,$part [expr {([dict exists $sums $kind,$part] ? [dict get $sums $kind,$part] : 0.0) + $value}]
        }
    }
    # registers' clock pins: the registers' internal power with their
    # other pins held still
    set register_internal [dict get $sums registers,cell]
    set held {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend held [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set_power_activity -pins $held -activity 0 -duty 0.5
    set clock_part 0.0
    foreach cell $registers_sta {
        lassign [sta::instance_power $cell $corner] internal
        set clock_part [expr {$clock_part + $internal}]
    }
    unset_power_activity -pins $held
    if {$clock_part > $register_internal * 1.0001} {
        fail [format "%s: clock pins' share %.4f mW exceeds the registers' internal power %.4f mW" $run [expr {1e3 * $clock_part}] [expr {1e3 * $register_internal}]]
    }

    set listed 0.0
    foreach kind [concat $rows logic registers] {
        if {![dict exists $counts $kind]} { set count 0 } else { set count [dict get $counts $kind] }
        foreach part {cell wire pins} {
            set $part [expr {[dict exists $sums $kind,$part] ? 1e3 * [dict get $sums $kind,$part] : 0.0}]
        }
        if {$kind eq "registers"} {
            set clock_mw [expr {1e3 * $clock_part}]
            puts $table [format "%-8s %-22s %6d %9.4f %9.4f %9.4f %9.4f" $run register_clock_pins $count $clock_mw 0 0 $clock_mw]
            set cell [expr {$cell - $clock_mw}]
            set kind register_data
        }
        puts $table [format "%-8s %-22s %6d %9.4f %9.4f %9.4f %9.4f" $run $kind $count $cell $wire $pins [expr {$cell + $wire + $pins}]]
    }
    puts $table [format "%-8s %-22s %6s %9.4f %9s %9s %9.4f" $run leakage - [expr {1e3 * $leak}] - - [expr {1e3 * $leak}]]
    puts $table [format "%-8s %-22s %6s %9s %9s %9s %9.4f" $run standard_cells - - - - [expr {1e3 * $total}]]
    flush $table
}
close $table

# ------------------------------------------------------------------
# Gate openings in the workload run
# ------------------------------------------------------------------

read_saif -scope power_window/bench/dut $dir/workload.saif
set stream [open $dir/workload.window]
lassign [read $stream] start end
close $stream
set cycles [expr {int(round(($end - $start) / $period))}]

# toggles in the window of a pin, from its activity (density per cycle of
# the pin's clock, or per second)
proc toggles {pin} {
    set activity [get_property $pin activity]
    lassign $activity density duty origin
    if {$origin eq "" || $origin eq "unknown"} { fail "no activity on [get_full_name $pin]" }
    # density is in transitions per second
    return [expr {$density * ($::end - $::start) * 1e-9}]
}

# registers below each gate, through buffers only
proc registers_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_gate $inst]} continue
                if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
            }
        }
        set front $next
    }
    return $found
}

set openings [open $dir/gate_openings.txt w]
puts $openings "# generated by scripts/power_elements.tcl from the workload run's activity in $dir"
puts $openings "# window $cycles cycles of core_clk (or cfg_clk for its gate); open: cycles with a GCLK pulse;"
puts $openings "# data low/high: bounds on the cycles in which one or more of the gate's registers take new data"
puts $openings [format "%-5s %7s %7s %7s %7s %6s  %s" kind regs open low high open% gate]
set lines {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} continue
    set open [expr {[toggles [get_pins [$inst getName]/GCLK]] / 2.0}]
    set low 0.0
    set high 0.0
    set regs [registers_below [$gclk getNet]]
    foreach reg $regs {
        set q ""
        foreach name {Q Q_N} {
            set pin [get_pins -quiet [$reg getName]/$name]
            if {$pin ne "" && [[$reg findITerm $name] getNet] ne "NULL"} { set q $pin; break }
        }
        if {$q eq ""} continue
        set n [toggles $q]
        set low [expr {max($low, $n)}]
        set high [expr {$high + $n}]
    }
    set high [expr {min($high, $open)}]
    set kind [expr {[gated [[$inst findITerm CLK] getNet]] ? "stage" : "unit"}]
    lappend lines [list $kind [llength $regs] $open $low $high [expr {100.0 * $open / $cycles}] [$inst getName]]
}
foreach line [lsort -index 6 $lines] {
    puts $openings [format "%-5s %7d %7.0f %7.0f %7.0f %5.1f%%  %s" {*}$line]
}
close $openings
puts "PASS power_elements: wrote $dir/power_elements.txt and $dir/gate_openings.txt"
