# ------------------------------------------------------------------
# pdn.tcl: power grid for cells and SRAMs
# ------------------------------------------------------------------

source flow/setup.tcl
open_stage $build_dir/floorplan/2_floorplan.odb

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------

# Metal1 rails feed straight up to TopMetal1 stripes, which are also the
# block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross
# them at a 20 um pitch. That pitch also puts two VDD stripes over the
# periphery pins, which cover only the 38.8 um next to the pin edge.
define_pdn_grid -name sram -macro -cells [list $sram_large $sram_small] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 20.00 -offset 4.00 -spacing 8.20
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/pdn/2_pdn.odb
