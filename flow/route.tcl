# ------------------------------------------------------------------
# route.tcl: filler cells and detailed routing
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
open_stage $build_dir/grt/5_1_grt.odb
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/route

if {![grt::have_routes]} { error "the database holds no global routes" }

# ------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b next to some cells,
# and fill placed ahead of detailed routing routes clean.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Diodes need room, so the fill is taken out around each repair round.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt

write_db $build_dir/route/5_route.odb
