# ------------------------------------------------------------------
# power_ratio.tcl: idle and crop power against full load
# ------------------------------------------------------------------

# usage: CHECK_ODB=DB.odb CHECK_ACTIVITY=DIR openroad -exit -no_init scripts/power_ratio.tcl
#        CHECK_POWER_REPORT=REPORT openroad -exit -no_init scripts/power_ratio.tcl
#
# The first form measures the workload, idle and crop runs from
# DIR/RUN.saif and writes DIR/power.txt. The second judges a report
# of that format without measuring.

set idle_max       15.0
set crop_max       62.0
set window_ns      [expr {12 * 2960 * 8.340}]
set window_slack   0.01
set annotated_min  95.0
set runs           {workload idle crop}
set kit            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
    puts "FAIL power_ratio: $text"
    exit 1
}

# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

if {[info exists ::env(CHECK_POWER_REPORT)]} {
    set report_file $::env(CHECK_POWER_REPORT)
} else {
    foreach name {CHECK_ODB CHECK_ACTIVITY} {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
    if {![file exists $::env(CHECK_ODB)]} {
        fail "no database at $::env(CHECK_ODB)"
    }
    foreach run $runs {
        foreach file [list $run.saif $run.window] {
            if {![file readable $::env(CHECK_ACTIVITY)/$file]} {
                fail "no $file in $::env(CHECK_ACTIVITY)"
            }
        }
    }

    # typical corner, as sign-off reports power
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
    read_db $::env(CHECK_ODB)
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    # extracted parasitics where the layout is routed
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file readable $::env(CHECK_SPEF)]} {
            fail "no parasitics at $::env(CHECK_SPEF)"
        }
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted, $::env(CHECK_SPEF)"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    set report_file $::env(CHECK_ACTIVITY)/power.txt
    set output [open $report_file w]
    puts $output "# parasitics: $parasitics"
    puts $output [format "%-10s %12s %12s %12s %10s" run std_cell_mw macro_mw window_ns annotated]

    # The split of the standard-cell power for the documents: dynamic
    # power of the clock network (tree buffers and clock gates), of the
    # registers and of the combinational logic, the cells' leakage, and
    # the SRAMs beside them.
    set split_file $::env(CHECK_ACTIVITY)/power_split.txt
    set split [open $split_file w]
    puts $split "# parasitics: $parasitics"
    puts $split "# mW at the typical corner; clock, registers and logic are internal plus switching power"
    puts $split [format "%-10s %9s %9s %9s %9s %9s %9s" run clock registers logic leakage std_cell sram]

    foreach run $runs {
        set stream [open $::env(CHECK_ACTIVITY)/$run.window]
        lassign [read $stream] start end
        close $stream

        read_saif -scope power_window/bench/dut $::env(CHECK_ACTIVITY)/$run.saif

        sta::redirect_string_begin
        report_activity_annotation
        set annotation [sta::redirect_string_end]
        if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
            || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
            fail "no activity annotation figures for $run"
        }
        set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

        # Six digits: with the default three, the total moved in steps of
        # 0.1 mW at full load (run 20: 11.502 against 11.456 mW summed
        # from the groups).
        sta::redirect_string_begin
        report_power -digits 6
        set power [sta::redirect_string_end]
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> \
                    internal($group) switching($group) leakage($group) watts($group)]} {
                fail "no $group line in the power report of $run"
            }
        }
        set cells [expr {1e3 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
        foreach group {Sequential Combinational Clock} {
            set dynamic($group) [expr {1e3 * ($internal($group) + $switching($group))}]
        }
        set leak [expr {1e3 * ($leakage(Sequential) + $leakage(Combinational) + $leakage(Clock))}]
        set parts [expr {$dynamic(Clock) + $dynamic(Sequential) + $dynamic(Combinational) + $leak}]
        if {abs($parts - $cells) > 0.001 * $cells + 1e-4} {
            fail [format "the groups of %s add up to %.4f mW, not %.4f mW" $run $parts $cells]
        }
        puts $split [format "%-10s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $run $dynamic(Clock) \
            $dynamic(Sequential) $dynamic(Combinational) $leak $cells [expr {1e3 * $watts(Macro)}]]
        puts $output [format "%-10s %12.4f %12.4f %12.1f %9.1f%%" $run $cells [expr {1e3 * $watts(Macro)}] \
            [expr {$end - $start}] $annotated_pct]
    }
    close $output
    close $split
}

# ------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------

if {![file readable $report_file]} {
    fail "no power report at $report_file"
}
set stream [open $report_file]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [lindex $line 0] eq "run"} {
        continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 3]]} {
        close $stream
        fail "a line of $report_file is not understood: $line"
    }
    lassign $line run cells macro length annotated
    set cell_power($run) $cells
    set window($run)     $length
    set coverage($run)   [string trimright $annotated %]
}
close $stream

set failed 0
foreach run $runs {
    if {![info exists cell_power($run)]} {
        fail "$report_file has no $run line"
    }
    if {abs($window($run) - $window_ns) > $window_slack * $window_ns} {
        puts [format "FAIL power_ratio: the %s window is %.0f ns, not 12 line times (%.0f ns)" $run $window($run) $window_ns]
        set failed 1
    }
    if {$coverage($run) < $annotated_min} {
        puts [format "FAIL power_ratio: activity of %s reaches %.1f %% of the pins, below %.0f %%" $run $coverage($run) $annotated_min]
        set failed 1
    }
}
if {$cell_power(workload) <= 0} {
    fail "full-load power is $cell_power(workload) mW"
}

foreach {run limit} [list idle $idle_max crop $crop_max] {
    set ratio [expr {100.0 * $cell_power($run) / $cell_power(workload)}]
    set ok [expr {$ratio <= $limit}]
    puts [format "%-4s power_ratio %-4s %.1f %% of full load (%.4f of %.4f mW standard-cell power), limit %.0f %%" \
        [expr {$ok ? "PASS" : "FAIL"}] $run $ratio $cell_power($run) $cell_power(workload) $limit]
    if {!$ok} {
        set failed 1
    }
}

if {$failed} {
    exit 1
}
