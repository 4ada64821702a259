# ------------------------------------------------------------------
# flipped_macro.tcl: deliberate fault, line store 0 mirrored
# ------------------------------------------------------------------

# Writes a copy of a placed database with line store 0 turned from R0 to
# MX, for the floorplan check to reject.
read_db $::env(FAULT_IN)

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_line_store*ram0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocationOrient MX
        $inst setPlacementStatus FIRM
        incr flipped
    }
}
if {$flipped != 1} { error "found $flipped instances of line store 0" }

write_db $::env(FAULT_OUT)
