#!/bin/bash
# ------------------------------------------------------------------
# power_ratio.sh: bench activity on the netlist, then power
# ------------------------------------------------------------------

# usage: scripts/power_ratio.sh [DATABASE.odb] [OUT_DIR] [TYPICAL.spef]

database=${1:-build/whinchat_hdr/place/3_place.odb}
out_dir=${2:-build/checks/power_ratio}
spef=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL power_ratio: $1"
    exit 1
}

[ -f "$database" ] || fail "no database at $database"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "cannot read the bench files of design.json"

# ------------------------------------------------------------------
# Netlist, cell models and build
# ------------------------------------------------------------------

echo "read_db $database
write_verilog $out_dir/netlist.v" > "$out_dir/write_netlist.tcl"
openroad -exit -no_init "$out_dir/write_netlist.tcl" > "$out_dir/write_netlist.log" 2>&1 \
    || fail "cannot write a netlist from $database (see $out_dir/write_netlist.log)"

# Liberty gives the cells' functions with no delay. It leaves out the
# integrated clock gate, whose model comes from tests/.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out_dir/liberty_cells.v" \
    > "$out_dir/cells.log" 2>&1 || fail "yosys could not write the cell models (see $out_dir/cells.log)"

start=$(date +%s)
# Names that start with an underscore are most of the netlist's cells
# and nets, and Verilator traces them only when told.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
    --trace-saif --trace-underscore --top-module power_window --Mdir "$out_dir/obj" -o bench \
    "$out_dir/liberty_cells.v" tests/clock_gate_cell.sv \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$out_dir/netlist.v" $bench_files tests/power_window.sv > "$out_dir/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out_dir/build.log"; fail "verilator could not build the bench on the netlist (see $out_dir/build.log)"; }
echo "netlist bench built in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Bench runs, then the same runs traced over their windows
# ------------------------------------------------------------------

for run in workload idle crop; do
    "$out_dir/obj/bench" +test=$run > "$out_dir/$run.log" 2>&1
    grep -q "^BENCH PASS" "$out_dir/$run.log" && ! grep -q "BENCH FAIL" "$out_dir/$run.log" \
        || fail "the $run run fails on the netlist (see $out_dir/$run.log)"
    window_start=$(awk '/^FIGURE window_start_ns/ { print $3; exit }' "$out_dir/$run.log")
    window_end=$(awk '/^FIGURE window_end_ns/ { print $3; exit }' "$out_dir/$run.log")
    [ -n "$window_start" ] && [ -n "$window_end" ] || fail "the $run run prints no window"

    "$out_dir/obj/bench" +test=$run +window_start_ns=$window_start +window_end_ns=$window_end \
        +saif="$out_dir/$run.raw.saif" > "$out_dir/$run.traced.log" 2>&1
    grep -q "^WINDOW" "$out_dir/$run.traced.log" || fail "the traced $run run did not reach its window end (see $out_dir/$run.traced.log)"

    # The trace counts toggles from its start but gives the whole run as
    # its duration, so the duration is set to the window. The bench's
    # package comes out as a second top scope, which OpenSTA refuses.
    sed "s/^(DURATION [0-9]*)/(DURATION $(( (window_end - window_start) * 1000 )))/" "$out_dir/$run.raw.saif" \
        | awk '/^ \(INSTANCE / { inside = 1; keep = ($2 == "power_window") }
               { if (!inside || keep) print }
               /^ \)$/ { inside = 0 }' > "$out_dir/$run.saif" \
        || fail "cannot rewrite the $run activity"
    echo "$window_start $window_end" > "$out_dir/$run.window"
    echo "$run: window $window_start to $window_end ns"
done

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

CHECK_SPEF=$spef CHECK_ODB=$database CHECK_ACTIVITY=$out_dir openroad -exit -no_init scripts/power_ratio.tcl > "$out_dir/power.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) power_ratio" "$out_dir/power.log" || fail "no verdict from the power analysis (see $out_dir/power.log)"
[ -f "$out_dir/power.txt" ] && cat "$out_dir/power.txt"
echo "power_ratio took $(( $(date +%s) - start )) s after the netlist"
exit $status
