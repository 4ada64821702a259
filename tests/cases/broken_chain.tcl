# ------------------------------------------------------------------
# broken_chain.tcl: deliberate fault, scan chain 3 cut
# ------------------------------------------------------------------

# Writes the netlist of a stitched database with the scan input of the
# first flop of chain 3 disconnected, for the scan shift check to reject.
read_db $::env(FAULT_IN)

set scan_in [[ord::get_db_block] findBTerm "scan_in\[3\]"]
if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "no net on scan_in\[3\]" }

# The port reaches its chain head through the port buffer.
set net [$scan_in getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    set cut 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            incr cut
        } elseif {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$cut || $next eq ""} break
    set net $next
}
if {$cut != 1} { error "scan_in\[3\] feeds $cut scan inputs" }

write_verilog $::env(FAULT_OUT)
