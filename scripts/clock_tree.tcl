# ------------------------------------------------------------------
# clock_tree.tcl: clock skew and insertion delay after CTS
# ------------------------------------------------------------------

# usage: CHECK_ODB=DATABASE [CHECK_SPEF=SLOW.spef] openroad -exit -no_init scripts/clock_tree.tcl

set skew_max       0.30
set insertion_gap  0.10
set root_fanout    8
set kit            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set failures 0

proc result {name ok detail} {
    puts [format "%-4s clock_tree %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc fail {text} {
    puts "FAIL clock_tree: $text"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "CHECK_ODB names no database"
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Tree present
# ------------------------------------------------------------------

# A built tree leaves each clock port driving a few root buffers.
# Without one the port drives the gates and flops itself.
foreach clock {core_clk cfg_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no $clock port"
    }
    set loads [llength [[$port getNet] getITerms]]
    if {$loads > $root_fanout} {
        fail "$clock has no clock tree: its port drives $loads pins directly (a tree leaves $root_fanout at most)"
    }
}

# ------------------------------------------------------------------
# Latency at the registers, slow corner
# ------------------------------------------------------------------

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# extracted parasitics where the layout is routed
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        fail "no parasitics at $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Registers only. Clock gates are nodes of the tree and the SRAM clocks
# are moved early on purpose, so neither counts toward skew.
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_*df* $master] && ![string match sg13g2_dll* $master]} continue
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "no register clock pins found for $clock"
    }
    return $arrivals
}

foreach clock {core_clk cfg_clk} {
    set arrivals [lsort -real [register_arrivals $clock]]
    set low  [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set insertion($clock) $mean
    set skew [expr {$high - $low}]
    result "$clock" [expr {$skew <= $skew_max}] \
        [format "skew %.3f ns over %d registers (%.3f to %.3f ns, mean %.3f ns), limit %.2f ns" \
            $skew [llength $arrivals] $low $high $mean $skew_max]
}

# insertion delay as the mean register arrival of each clock
set gap [expr {$insertion(cfg_clk) - $insertion(core_clk)}]
result insertion [expr {abs($gap) <= $insertion_gap}] \
    [format "cfg_clk %.3f ns against core_clk %.3f ns, difference %+.3f ns, limit %.2f ns" \
        $insertion(cfg_clk) $insertion(core_clk) $gap $insertion_gap]

if {$failures > 0} {
    exit 1
}
