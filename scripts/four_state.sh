#!/bin/bash
# ------------------------------------------------------------------
# four_state.sh: Icarus run for unknown control outputs
# ------------------------------------------------------------------

# usage: scripts/four_state.sh [RTL_DIR] [OUT_DIR]

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/four_state}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL four_state: $1"
    exit 1
}

mkdir -p "$out_dir" || fail "cannot make $out_dir"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir") \
    || fail "cannot read the file list of design.json"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The kit's timing checks and the RTL's concurrent assertions are
# beyond Icarus, and neither bears on four-state values.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out_dir/four_state.vvp" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    $rtl_files tests/four_state_tb.sv > "$out_dir/build.log" 2>&1 \
    || { grep -v "sorry:" "$out_dir/build.log" | head -20; fail "iverilog could not build the design (see $out_dir/build.log)"; }

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

vvp -n "$out_dir/four_state.vvp" > "$out_dir/run.log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) four_state" "$out_dir/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation printed no verdict, exit $status (see $out_dir/run.log)"
echo "$verdict"
[ $status -eq 0 ] || fail "vvp exited with $status"
[[ $verdict == PASS* ]]
