# ------------------------------------------------------------------
# gating_share.tcl: share of flops behind clock gates
# ------------------------------------------------------------------

# usage: CHECK_NETLIST=build/whinchat_hdr/synth/1_synth.v openroad -exit -no_init scripts/gating_share.tcl

set share_min  90.0
set gate_cell  sg13g2_slgcp_1
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
    puts "FAIL gating_share: $text"
    exit 1
}

set netlist build/whinchat_hdr/synth/1_synth.v
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
}
if {![file exists $netlist]} {
    fail "no netlist at $netlist"
}

# the netlist is read without Liberty, so every master lacks a timing view
suppress_message ORD 2011

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {[catch {read_verilog $netlist} message] || [catch {link_design whinchat_hdr} message]} {
    fail "cannot read $netlist: $message"
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock source of every flop
# ------------------------------------------------------------------

# Walk up from a clock pin through buffers and inverters, and return
# the master that drives the clock there (or "port" or "none").
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
            return [$master getName]
        }
        set iterm [lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }] 0]
    }
    return none
}

set flops  0
set gated  0
set ungated {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        fail "flop [$inst getName] ([$master getName]) has no CLK pin"
    }
    incr flops
    if {[clock_source $clock_pin] eq $gate_cell} {
        incr gated
    } else {
        lappend ungated [$inst getName]
    }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if {$flops == 0} {
    fail "no flops found in $netlist"
}
set share [expr {100.0 * $gated / $flops}]
set detail [format "%.2f %% of %d flops behind %s (%d ungated), limit %.0f %%" $share $flops $gate_cell \
    [llength $ungated] $share_min]
if {$share < $share_min} {
    foreach name [lrange [lsort $ungated] 0 9] {
        puts "ungated $name"
    }
    fail $detail
}
puts "PASS gating_share: $detail"
