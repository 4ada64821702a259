# ------------------------------------------------------------------
# judge.tcl: slack of a routed layout on its own extraction
# ------------------------------------------------------------------

# usage: JUDGE_ODB=DB JUDGE_SPEF=DIR openroad -exit -no_init flow/judge.tcl
# Prints one line, "judge SETUP_WNS SETUP_TNS HOLD_WNS HOLD_TNS" in ns,
# setup at the slow corner and hold at both, with the flow's constraints.
# The ECO stage compares rounds by it.

set ::clock_tree_built 1
source flow/setup.tcl
open_stage $::env(JUDGE_ODB)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    set spef $::env(JUDGE_SPEF)/$corner.spef
    if {![file readable $spef]} { error "judge: no parasitics at $spef" }
    read_spef -corner $corner $spef
}

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
# Hold is taken at both corners: run 16 read -0.087 ns at the fast corner
# here, and sign-off found -0.203 ns at the slow one on scan paths.
set hold_wns  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
set hold_tns  [expr {[sta::total_negative_slack -min -corner fast] + [sta::total_negative_slack -min -corner slow]}]
puts [format "judge %.3f %.3f %.3f %.3f" $setup_wns $setup_tns $hold_wns $hold_tns]
