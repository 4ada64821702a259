# ------------------------------------------------------------------
# diode_removed.tcl: bad input for scripts/macro_diodes.tcl
# ------------------------------------------------------------------
# Takes the diodes off the net of one line-store SRAM's A_ADDR[4]
# and writes the copy.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [$block findInst u_line_store.u_ram1.u_macro]
if {$sram eq "NULL"} { error "diode_removed: no SRAM u_line_store.u_ram1.u_macro" }
set net [[$sram findITerm {A_ADDR[4]}] getNet]
set removed 0
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    $iterm disconnect
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { error "diode_removed: no diode on [$net getName]" }
puts "diode_removed: $removed diodes taken off [$net getName]"
write_db $::env(FAULT_OUT)
