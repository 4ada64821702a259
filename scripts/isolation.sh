#!/bin/bash
# ------------------------------------------------------------------
# isolation.sh: multiplier operand isolation, Verilator
# ------------------------------------------------------------------

# usage: scripts/isolation.sh [RTL_DIR] [OUT_DIR]

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/isolation}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL isolation: $1"
    exit 1
}

mkdir -p "$out_dir" || fail "cannot make $out_dir"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir") \
    || fail "cannot read the file list of design.json"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module isolation_tb --Mdir "$out_dir/obj" -o isolation \
    tests/clock_gate_cell.sv \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    $rtl_files tests/isolation_tb.sv > "$out_dir/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out_dir/build.log"; fail "verilator could not build the design (see $out_dir/build.log)"; }

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

"$out_dir/obj/isolation" > "$out_dir/run.log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) isolation" "$out_dir/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation printed no verdict, exit $status (see $out_dir/run.log)"
echo "$verdict"
[ $status -eq 0 ] || fail "the simulation exited with $status"
[[ $verdict == PASS* ]]
