#!/bin/bash
# ------------------------------------------------------------------
# scan_shift.sh: shift simulation through every scan chain
# ------------------------------------------------------------------

# usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v] [OUT_DIR]

source=${1:-build/whinchat_hdr/place/3_place.odb}
out_dir=${2:-build/checks/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL scan_shift: $1"
    exit 1
}

[ -f "$source" ] || fail "no database or netlist at $source"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# ------------------------------------------------------------------
# Netlist and chains
# ------------------------------------------------------------------

netlist=$source
if [[ $source == *.odb ]]; then
    netlist=$out_dir/netlist.v
    echo "read_db $source
write_verilog $netlist" > "$out_dir/write_netlist.tcl"
    openroad -exit -no_init "$out_dir/write_netlist.tcl" > "$out_dir/write_netlist.log" 2>&1 \
        || fail "cannot write a netlist from $source (see $out_dir/write_netlist.log)"
fi

CHECK_NETLIST=$netlist CHECK_CHAINS=$out_dir/chains.txt \
    openroad -exit -no_init scripts/scan_chains.tcl > "$out_dir/chains.log" 2>&1
status=$?
grep -E "^(chain|FAIL)" "$out_dir/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced (see $out_dir/chains.log)"

lengths=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3 }' "$out_dir/chains.txt")

# ------------------------------------------------------------------
# Cell models and build
# ------------------------------------------------------------------

# Liberty gives the cells' functions with no delay. It leaves out the
# integrated clock gate, whose model comes from tests/.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out_dir/liberty_cells.v" \
    > "$out_dir/cells.log" 2>&1 || fail "yosys could not write the cell models (see $out_dir/cells.log)"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
    --top-module scan_shift_tb --Mdir "$out_dir/obj" -o scan_shift \
    "$out_dir/liberty_cells.v" tests/clock_gate_cell.sv \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$netlist" tests/scan_shift_tb.sv > "$out_dir/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out_dir/build.log"; fail "verilator could not build the netlist (see $out_dir/build.log)"; }

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

"$out_dir/obj/scan_shift" $lengths > "$out_dir/run.log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) scan_shift" "$out_dir/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation printed no verdict, exit $status (see $out_dir/run.log)"
echo "$verdict"
[ $status -eq 0 ] || fail "the simulation exited with $status"
[[ $verdict == PASS* ]]
