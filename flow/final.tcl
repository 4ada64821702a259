# ------------------------------------------------------------------
# final.tcl: final database, DEF, netlist and GDS
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
open_stage $build_dir/eco/5_eco.odb
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set final   $build_dir/final
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db      $final/6_final.odb
write_def     $final/6_final.def
write_verilog $final/6_final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout reads the DEF with the LEFs named in a technology file made
# from the platform's, whose paths count from the DEF's folder.
set lefs [list $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef]
set gds  [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach sram [list $sram_large $sram_small] {
    lappend lefs $sram_dir/lef/$sram.lef
    lappend gds  $sram_dir/gds/$sram.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $final/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $final --map-files $platform/sg13g2.map

# The SRAM views name bit-cell kit cells whose layout is empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$final/6_final.def \
    -rd in_files=[join $gds " "] \
    -rd seal_file= \
    -rd out_file=$final/6_final.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $final/stream.log

exec klayout -zz -rd gds=$final/6_final.gds -rd layers=$platform/sg13g2.lyp \
    -rd png=$final/6_final.png -r flow/layout_picture.py

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

sta::redirect_file_begin $final/final.rpt
report_design_area
sta::redirect_file_end
