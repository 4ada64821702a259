# ------------------------------------------------------------------
# tree_power.tcl: tree-stage power estimate of a trial
# ------------------------------------------------------------------

# usage: CHECK_ODB=TRIAL.odb CHECK_ACTIVITY=DIR openroad -exit -no_init scripts/tree_power.tcl
#
# DIR holds workload.saif, written by scripts/power_ratio.sh on another
# database of the same netlist (the reference). A trial's new clock
# buffers are not in that file, and the timer would give them the full
# clock rate, so each one takes the activity of the net that feeds it,
# from the ports and gates down. Registers, gates and logic keep the
# file's activity. The result is an estimate for comparing trials of one
# netlist on placement parasitics, not the sign-off's figure.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
    puts "FAIL tree_power: $text"
    exit 1
}

foreach name {CHECK_ODB CHECK_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(CHECK_ODB)]} { fail "cannot read $::env(CHECK_ODB)" }
if {![file readable $::env(CHECK_ACTIVITY)/workload.saif]} { fail "no workload.saif in $::env(CHECK_ACTIVITY)" }

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
read_saif -scope power_window/bench/dut $::env(CHECK_ACTIVITY)/workload.saif

set block  [ord::get_db_block]
set corner [sta::cmd_scene]

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Activity of the new clock buffers
# ------------------------------------------------------------------

# Every query comes before the first setting, which would otherwise make
# the timer propagate the activities again on each query.
set front {}
foreach port {core_clk cfg_clk} {
    lappend front [list [[$block findBTerm $port] getNet] [get_property [get_ports $port] activity]]
}
set seen    [dict create]
set assign  [dict create]
set derived 0
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net activity
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        lassign $activity density duty
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set out [$inst findITerm X]
                if {$out eq "NULL"} { set out [$inst findITerm Y] }
                if {$out eq "NULL"} { fail "no output on [$inst getName]" }
                set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
                set own [get_property $pin activity]
                if {[lindex $own 2] in {saif vcd user}} {
                    lappend next [list [$out getNet] $own]
                } else {
                    dict lappend assign [list $density $duty] [get_pins [$inst getName]/A] $pin
                    incr derived
                    lappend next [list [$out getNet] $activity]
                }
            } elseif {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set gclk [get_pins [$inst getName]/GCLK]
                lappend next [list [[$inst findITerm GCLK] getNet] [get_property $gclk activity]]
            }
        }
    }
    set front $next
}

# get_property gives transitions per second, the command takes them per ns
dict for {key pins} $assign {
    lassign $key density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
puts "clock buffers given the activity of their feed: $derived"

# ------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------

set sums   [dict create]
set counts [dict create]
set total  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [sta::instance_power [get_cells [$inst getName]] $corner] internal switching leakage all
    set total [expr {$total + $all}]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_(core|cfg)_(root|centre|l[0-9]+_[0-9]+|tap[0-9]+)[0-9]*$} $name]} {
        set group trunk
    } elseif {[string match clk_balance_* $name]} {
        set group balance
    } elseif {[string match clk_sram_* $name]} {
        set group sram_lead
    } elseif {[string match *lgcp* $master]} {
        set group gates
    } elseif {[regexp {^(clk|clock_split|clkbuf)} $name] && [is_buffer $inst]} {
        set group leaf_buffers
    } elseif {[regexp {df|dll} $master]} {
        set group registers
    } else {
        set group logic
    }
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $all}]
    dict incr counts $group
}
foreach group [lsort [dict keys $sums]] {
    puts [format "%-14s %6d %8.4f mW" $group [dict get $counts $group] [expr {1e3 * [dict get $sums $group]}]]
}
puts [format "standard cells        %8.4f mW" [expr {1e3 * $total}]]
