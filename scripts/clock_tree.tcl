# ------------------------------------------------------------------
# clock_tree.tcl: clock skew and insertion delay after CTS
# ------------------------------------------------------------------

# usage: CHECK_ODB=build/whinchat_hdr/cts/4_cts.odb openroad -exit -no_init scripts/clock_tree.tcl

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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 3
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $report -> low high]} {
        fail "no latency figures for $clock in report_clock_latency"
    }
    return [list $low $high]
}

lassign [latency core_clk] core_low core_high
lassign [latency cfg_clk]  cfg_low  cfg_high

foreach {clock low high} [list core_clk $core_low $core_high cfg_clk $cfg_low $cfg_high] {
    set skew [expr {$high - $low}]
    result "$clock" [expr {$skew <= $skew_max}] \
        [format "skew %.3f ns (latency %.3f to %.3f ns), limit %.2f ns" $skew $low $high $skew_max]
}

# insertion delay as the middle of each clock's latency range
set core_insertion [expr {($core_low + $core_high) / 2.0}]
set cfg_insertion  [expr {($cfg_low + $cfg_high) / 2.0}]
set gap [expr {$cfg_insertion - $core_insertion}]
result insertion [expr {abs($gap) <= $insertion_gap}] \
    [format "cfg_clk %.3f ns against core_clk %.3f ns, difference %+.3f ns, limit %.2f ns" \
        $cfg_insertion $core_insertion $gap $insertion_gap]

if {$failures > 0} {
    exit 1
}
