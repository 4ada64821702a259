# ------------------------------------------------------------------
# whinchat_hdr.toml: sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/whinchat_hdr.limits.toml"
design  = "design.json"

# cfg_clk is divided from the core_clk source, rising on every second core edge
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/whinchat_hdr/synth/1_synth.v"
odb   = "build/whinchat_hdr/place/3_place.odb"
gds   = "build/whinchat_hdr/final/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and chains are stitched in layout, and scan_out is tied low in the RTL until then"
