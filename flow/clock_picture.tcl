# ------------------------------------------------------------------
# clock_picture.tcl: clock network as lines for the picture
# ------------------------------------------------------------------

# usage: PICTURE_ODB=DB PICTURE_OUT=FILE openroad -exit -no_init flow/clock_picture.tcl

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT) w]

proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [microns $x] [microns $y]]
}

# outline and SRAMs
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "sram [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Walk from each clock port. A connection is "trunk" above the first
# gate, "gated" below it, and "balance" where a balance stage drives it.
proc walk {net port_xy gated} {
    set driver_xy $port_xy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_xy [place_of $iterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind [expr {$gated ? "gated" : "trunk"}]
        if {[string match clk_balance_* [$inst getName]] || [string match clk_sram_delay_* [$inst getName]]} {
            set kind balance
        }
        puts $::out "$kind [join $driver_xy] [join [place_of $iterm]]"
        if {[string match *lgcp* $master]} {
            puts $::out "gate [join [place_of $iterm]]"
            walk [[$inst findITerm GCLK] getNet] {} 1
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            walk [[$inst findITerm X] getNet] {} $gated
        }
    }
}

foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set xy [list [microns [$box xMin]] [microns [$box yMin]]]
    puts $out "port $port [join $xy]"
    walk [$bterm getNet] $xy 0
}
close $out
