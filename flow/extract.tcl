# ------------------------------------------------------------------
# extract.tcl: routed parasitics at each corner
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# this session only writes SPEF and never the database.
set layout $::env(EXTRACT_ODB)
set out    $::env(EXTRACT_DIR)
read_db $layout

# ------------------------------------------------------------------
# Nominal extraction
# ------------------------------------------------------------------

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# ------------------------------------------------------------------
# Corner scaling
# ------------------------------------------------------------------

# The kit's pattern rules are nominal. Maximum and minimum RC take the
# capacitance 12% up and down, as sign-off reads them. Each adjust_rc
# scales the nominal extraction, not the previous adjustment.
set factors {slow 1.12 typ 1.00 fast 0.88}

foreach {corner factor} $factors {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $out/$corner.spef
}
